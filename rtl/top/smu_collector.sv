// Response collector of one pipeline over its eight bank response buffers.
// A round-robin arbiter takes one offer a cycle into the output register and
// returns a registered rsp{p}_credit pulse to the bank that it took from. The
// pointer is kept as a mask of the banks after the last one taken, so the
// selection is two priority encoders and an AND-OR select.
module smu_collector
  import smu_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  core_reset,
  input  logic                  scan_en,

  input  logic [BANKS-1:0]      bank_valid,
  input  logic [BANKS-1:0][WORD_WIDTH-1:0] bank_data,
  input  logic [BANKS-1:0][TAG_WIDTH-1:0]  bank_tag,
  output logic [BANKS-1:0]      bank_credit,

  output logic                  pipe_valid,
  output logic [WORD_WIDTH-1:0] pipe_data,
  output logic [TAG_WIDTH-1:0]  pipe_tag
);

  logic [BANKS-1:0]      offer_valid;
  logic [WORD_WIDTH-1:0] offer_data [BANKS];
  logic [TAG_WIDTH-1:0]  offer_tag [BANKS];

  logic [BANKS-1:0]      after_last;
  logic [BANKS-1:0]      masked;
  logic [BANKS-1:0]      masked_first;
  logic [BANKS-1:0]      any_first;
  logic [BANKS-1:0]      grant;
  logic                  collect;
  logic [WORD_WIDTH-1:0] selected_data;
  logic [TAG_WIDTH-1:0]  selected_tag;
  logic                  output_clk;

  // response buffers
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_buffer
    smu_collector_buffer u_buffer (
      .clk_core(clk_core),
      .core_reset(core_reset),
      .scan_en(scan_en),
      .bank_valid(bank_valid[bank]),
      .bank_data(bank_data[bank]),
      .bank_tag(bank_tag[bank]),
      .offer_valid(offer_valid[bank]),
      .offer_data(offer_data[bank]),
      .offer_tag(offer_tag[bank]),
      .take(grant[bank])
    );
  end

  // round-robin grant
  assign masked = offer_valid & after_last;

  always_comb begin
    masked_first = '0;
    any_first = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      masked_first[bank] = masked[bank] & ~|(masked & ((BANKS'(1) << bank) - 1'b1));
      any_first[bank] = offer_valid[bank] & ~|(offer_valid & ((BANKS'(1) << bank) - 1'b1));
    end
  end

  assign grant = (|masked) ? masked_first : any_first;
  assign collect = |offer_valid;

  // An all-zero mask starts the search at bank 0, as does the reset value.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      after_last <= '1;
    end else if (collect) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        after_last[bank] <= |(grant & ((BANKS'(1) << bank) - 1'b1));
      end
    end
  end

  // selected offer
  always_comb begin
    selected_data = '0;
    selected_tag = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      selected_data = selected_data | (offer_data[bank] & {WORD_WIDTH{grant[bank]}});
      selected_tag = selected_tag | (offer_tag[bank] & {TAG_WIDTH{grant[bank]}});
    end
  end

  // stage O output register
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      pipe_valid <= 1'b0;
      bank_credit <= '0;
    end else begin
      pipe_valid <= collect;
      bank_credit <= grant;
    end
  end

  // Data and tag have no reset and keep the last response through a core reset.
  smu_clock_gate u_output_gate (
    .clk(clk_core),
    .enable(collect),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    pipe_data <= selected_data;
    pipe_tag <= selected_tag;
  end

endmodule
