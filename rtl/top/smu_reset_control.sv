// The core reset passes a two-flop synchronizer and a root register that
// resets the hub, and two more register stages carry it along the spine to
// each bank. After the root releases, we wait LINK_START_CYCLES cycles for
// every bank to leave reset and then raise core_ready, which starts the
// initial credits and the configuration side.
module smu_reset_control
  import smu_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_n,
  output logic             core_reset,
  output logic             core_ready,
  output logic [BANKS-1:0] bank_reset_n
);

  localparam int START_WIDTH = $clog2(LINK_START_CYCLES + 1);
  localparam int SPINE_HALVES = 2;

  logic                      reset_sync_n;
  logic [SPINE_HALVES-1:0]   spine_reset_n;
  logic [START_WIDTH-1:0]    start_count;

  // pin synchronizer
  smu_sync u_reset_sync (
    .clk(clk_core),
    .d(rst_n),
    .q(reset_sync_n)
  );

  // hub root
  always_ff @(posedge clk_core) begin
    core_reset <= ~reset_sync_n;
  end

  // One spine register for each half of the die and one beside each bank. They
  // are kept so that synthesis does not merge the copies into one flop.
  for (genvar half = 0; half < SPINE_HALVES; half++) begin : gen_spine
    logic spine_stage_n;

    (* keep *) always_ff @(posedge clk_core) begin
      spine_stage_n <= ~core_reset;
    end

    assign spine_reset_n[half] = spine_stage_n;
  end

  // bank leaf registers
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_leaf
    logic leaf_stage_n;

    (* keep *) always_ff @(posedge clk_core) begin
      leaf_stage_n <= spine_reset_n[bank / (BANKS / SPINE_HALVES)];
    end

    assign bank_reset_n[bank] = leaf_stage_n;
  end

  // Counting as edge 0 the first edge at which the synchronizer samples rst_n
  // high, core_reset falls after edge 2, core_ready rises after edge 19 and the
  // first credit pulse follows edge 20.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      start_count <= '0;
    end else if (start_count != START_WIDTH'(LINK_START_CYCLES)) begin
      start_count <= start_count + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    core_ready <= ~core_reset & (start_count == START_WIDTH'(LINK_START_CYCLES));
  end

endmodule
