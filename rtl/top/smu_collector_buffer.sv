// Response buffer for one pipeline and bank, bypassed when empty.
// The bank presents a response only while it holds one of this buffer's
// RSP_BUFFER_DEPTH credits, so a response that the collector does not take at
// once always finds a free entry. The offer is the oldest held entry, or the
// bank's own output register while the buffer is empty.
module smu_collector_buffer
  import smu_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  core_reset,
  input  logic                  scan_en,

  input  logic                  bank_valid,
  input  logic [WORD_WIDTH-1:0] bank_data,
  input  logic [TAG_WIDTH-1:0]  bank_tag,

  output logic                  offer_valid,
  output logic [WORD_WIDTH-1:0] offer_data,
  output logic [TAG_WIDTH-1:0]  offer_tag,
  input  logic                  take
);

  localparam int DEPTH = RSP_BUFFER_DEPTH;
  localparam int FILL_WIDTH = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = WORD_WIDTH + TAG_WIDTH;

  logic [ENTRY_BITS-1:0] entries [DEPTH];
  logic [DEPTH-1:0]      write_slot;
  logic [DEPTH-1:0]      read_slot;
  logic [FILL_WIDTH-1:0] fill;
  logic                  buffer_empty;
  logic                  push;
  logic                  pop;
  logic [ENTRY_BITS-1:0] buffer_head;

  assign buffer_empty = (fill == '0);
  assign push = bank_valid & ~(buffer_empty & take);
  assign pop = take & ~buffer_empty;

  // entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    smu_clock_gate u_entry_gate (
      .clk(clk_core),
      .enable(push & write_slot[slot]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {bank_data, bank_tag};
    end

    assign entries[slot] = entry;
  end

  always_comb begin
    buffer_head = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      buffer_head = buffer_head | (entries[slot] & {ENTRY_BITS{read_slot[slot]}});
    end
  end

  // offer, bank output bypassed in
  assign offer_valid = bank_valid | ~buffer_empty;
  assign {offer_data, offer_tag} = buffer_empty ? {bank_data, bank_tag} : buffer_head;

  // pointers and fill
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      fill <= '0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      if (push & ~pop) begin
        fill <= fill + 1'b1;
      end else if (pop & ~push) begin
        fill <= fill - 1'b1;
      end
    end
  end

  // A bank that keeps to its response credits can never overflow the buffer.
  always @(posedge clk_core) begin
    if (!core_reset) begin
      assert (!(push && !pop && fill == FILL_WIDTH'(DEPTH)));
    end
  end

endmodule
