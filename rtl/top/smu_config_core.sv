// Core side of the configuration handshake and driver of the bank cfg bus.
// Once core_ready is up, a synchronized request is taken from the operation
// fields that the APB side holds stable, and sent for one cycle on the
// registered broadcast bus. A write is acknowledged at once, and an entry read
// after its two beats (lo, then hi) come back on the ORed bank returns. The
// acknowledge stays high until the request falls.
module smu_config_core
  import smu_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_reset,
  input  logic                   core_ready,
  input  logic                   scan_en,

  input  logic                   request,
  input  logic [1:0]             request_op,
  input  logic [2:0]             request_bank,
  input  logic [ENTRY_WIDTH-1:0] request_addr,
  input  logic [WORD_WIDTH-1:0]  request_wdata,
  output logic                   acknowledge,
  output logic [WORD_WIDTH-1:0]  read_lo,
  output logic [WORD_WIDTH-1:0]  read_hi,

  output logic                   cfg_valid,
  output logic [2:0]             cfg_bank,
  output logic [1:0]             cfg_op,
  output logic [ENTRY_WIDTH-1:0] cfg_addr,
  output logic [WORD_WIDTH-1:0]  cfg_wdata,
  input  logic [BANKS-1:0]       bank_rvalid,
  input  logic [BANKS-1:0][WORD_WIDTH-1:0] bank_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    READ_LO,
    READ_HI,
    DONE
  } state_t;

  state_t                state;
  logic                  request_seen;
  logic                  start;
  logic                  return_valid;
  logic [WORD_WIDTH-1:0] return_data;
  logic                  capture_lo;
  logic                  capture_hi;
  logic                  bus_clk;
  logic                  lo_clk;
  logic                  hi_clk;

  // request synchronizer
  smu_sync u_request_sync (
    .clk(clk_core),
    .d(request),
    .q(request_seen)
  );

  assign start = (state == IDLE) & core_ready & request_seen;

  // ORed bank returns
  always_comb begin
    return_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      return_data = return_data | bank_rdata[bank];
    end
  end

  assign return_valid = |bank_rvalid;
  assign capture_lo = (state == READ_LO) & return_valid;
  assign capture_hi = (state == READ_HI) & return_valid;

  // handshake state
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (request_op == CFG_READ) begin
              state <= READ_LO;
            end else begin
              state <= DONE;
              acknowledge <= 1'b1;
            end
          end
        end
        READ_LO: begin
          if (return_valid) begin
            state <= READ_HI;
          end
        end
        READ_HI: begin
          if (return_valid) begin
            state <= DONE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // cfg bus register
  always_ff @(posedge clk_core) begin
    cfg_valid <= start & ~core_reset;
  end

  smu_clock_gate u_bus_gate (
    .clk(clk_core),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    cfg_bank <= request_bank;
    cfg_op <= request_op;
    cfg_addr <= request_addr;
    cfg_wdata <= request_wdata;
  end

  // read beats, held for the APB side
  smu_clock_gate u_lo_gate (
    .clk(clk_core),
    .enable(capture_lo),
    .test_enable(scan_en),
    .gated_clk(lo_clk)
  );

  always_ff @(posedge lo_clk) begin
    read_lo <= return_data;
  end

  smu_clock_gate u_hi_gate (
    .clk(clk_core),
    .enable(capture_hi),
    .test_enable(scan_en),
    .gated_clk(hi_clk)
  );

  always_ff @(posedge hi_clk) begin
    read_hi <= return_data;
  end

endmodule
