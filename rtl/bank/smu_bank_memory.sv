// The bank's 1,024 entries in eight 128 x 64 macros, with the read select of stage E.
// An entry's macro is e[9:7] and its row e[6:0]. The macro returns the old row when one row is
// read and written at the same edge, and the pipeline forwards around that.
module smu_bank_memory
  import smu_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,

  input  logic                    read_valid,
  input  logic [ENTRY_WIDTH-1:0]  read_entry,
  input  logic [7:0]              select,
  output logic [2*WORD_WIDTH-1:0] read_data,

  input  logic                    write_valid,
  input  logic [ENTRY_WIDTH-1:0]  write_entry,
  input  logic [2*WORD_WIDTH-1:0] write_data
);

  localparam int MACROS = 8;

  logic [MACROS-1:0][2*WORD_WIDTH-1:0] macro_data;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    smu_sram_128x64 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .read_en(read_valid && read_entry[9:7] == 3'(m)),
      .read_addr(read_entry[6:0]),
      .read_data(macro_data[m]),
      .write_en(write_valid && write_entry[9:7] == 3'(m)),
      .write_addr(write_entry[6:0]),
      .write_data(write_data)
    );
  end

  // The select is one-hot, or zero when the pipeline forwards instead.
  always_comb begin
    read_data = '0;
    for (int m = 0; m < MACROS; m++) begin
      read_data = read_data | (select[m] ? macro_data[m] : '0);
    end
  end

endmodule
