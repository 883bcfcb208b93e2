// One pipeline's input register, ingress queue and dispatch to the banks.
// The queue head (the input register itself when the queue is empty) is
// steered by index[2:0] and leaves for its bank when that bank's queue counter
// is above zero, and each departure returns one credit to the pipeline. The
// dispatch register drives the payload to all eight banks with one valid bit
// for each.
module smu_ingress
  import smu_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_reset,
  input  logic                   core_ready,
  input  logic                   scan_en,

  input  logic                   pipe_valid,
  input  logic [INDEX_WIDTH-1:0] pipe_index,
  input  logic [PROG_WIDTH-1:0]  pipe_prog,
  input  logic [WORD_WIDTH-1:0]  pipe_opa,
  input  logic [WORD_WIDTH-1:0]  pipe_opb,
  input  logic [TAG_WIDTH-1:0]   pipe_tag,
  output logic                   pipe_credit,

  input  logic [BANKS-1:0]       bank_deq,
  output logic [BANKS-1:0]       dispatch_valid,
  output logic [ENTRY_WIDTH-1:0] dispatch_entry,
  output logic [PROG_WIDTH-1:0]  dispatch_prog,
  output logic [WORD_WIDTH-1:0]  dispatch_opa,
  output logic [WORD_WIDTH-1:0]  dispatch_opb,
  output logic [TAG_WIDTH-1:0]   dispatch_tag
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int FILL_WIDTH = $clog2(INGRESS_DEPTH + 1);
  localparam int QUEUE_COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  typedef struct packed {
    logic [INDEX_WIDTH-1:0] index;
    logic [PROG_WIDTH-1:0]  prog;
    logic [WORD_WIDTH-1:0]  opa;
    logic [WORD_WIDTH-1:0]  opb;
    logic [TAG_WIDTH-1:0]   tag;
  } request_t;

  logic                       input_valid;
  request_t                   input_request;
  logic                       input_clk;

  request_t                   entries [INGRESS_DEPTH];
  logic [INGRESS_DEPTH-1:0]   write_slot;
  logic [INGRESS_DEPTH-1:0]   read_slot;
  logic [FILL_WIDTH-1:0]      fill;
  logic                       queue_empty;
  logic                       push;
  logic                       pop;
  request_t                   queue_head;

  logic                       head_valid;
  request_t                   head;
  logic [BANK_BITS-1:0]       head_bank;
  logic [QUEUE_COUNT_WIDTH-1:0] bank_count [BANKS];
  logic [BANKS-1:0]           bank_open;
  logic                       dispatch;
  logic [BANKS-1:0]           dispatch_select;
  logic                       dispatch_clk;

  logic [FILL_WIDTH-1:0]      initial_left;
  logic                       initial_grant;

  always_ff @(posedge clk_core) begin
    input_valid <= pipe_valid & ~core_reset;
  end

  smu_clock_gate u_input_gate (
    .clk(clk_core),
    .enable(pipe_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_request <= {pipe_index, pipe_prog, pipe_opa, pipe_opb, pipe_tag};
  end

  // ingress queue entries
  for (genvar slot = 0; slot < INGRESS_DEPTH; slot++) begin : gen_entry
    logic     entry_clk;
    request_t entry;

    smu_clock_gate u_entry_gate (
      .clk(clk_core),
      .enable(push & write_slot[slot]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= input_request;
    end

    assign entries[slot] = entry;
  end

  always_comb begin
    queue_head = '0;
    for (int slot = 0; slot < INGRESS_DEPTH; slot++) begin
      queue_head = queue_head | (entries[slot] & {$bits(request_t){read_slot[slot]}});
    end
  end

  // queue head, empty queue bypassed
  assign queue_empty = (fill == '0);
  assign head_valid = queue_empty ? input_valid : 1'b1;
  assign head = queue_empty ? input_request : queue_head;
  assign head_bank = head.index[BANK_BITS-1:0];

  // stage D bank credit check
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank_open
    assign bank_open[bank] = (bank_count[bank] != '0);
    assign dispatch_select[bank] = dispatch & (head_bank == BANK_BITS'(bank));
  end

  assign dispatch = head_valid & bank_open[head_bank];

  assign pop = dispatch & ~queue_empty;
  assign push = input_valid & ~(queue_empty & dispatch);

  // queue pointers and fill
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_slot <= INGRESS_DEPTH'(1);
      read_slot <= INGRESS_DEPTH'(1);
      fill <= '0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[INGRESS_DEPTH-2:0], write_slot[INGRESS_DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[INGRESS_DEPTH-2:0], read_slot[INGRESS_DEPTH-1]};
      end
      if (push & ~pop) begin
        fill <= fill + 1'b1;
      end else if (pop & ~push) begin
        fill <= fill - 1'b1;
      end
    end
  end

  // A pipeline that keeps to its credits can never overflow the queue.
  always @(posedge clk_core) begin
    if (!core_reset) begin
      assert (!(push && !pop && fill == FILL_WIDTH'(INGRESS_DEPTH)));
    end
  end

  // bank queue counters
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank_count
    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        bank_count[bank] <= QUEUE_COUNT_WIDTH'(QUEUE_DEPTH);
      end else if (dispatch_select[bank] & ~bank_deq[bank]) begin
        bank_count[bank] <= bank_count[bank] - 1'b1;
      end else if (bank_deq[bank] & ~dispatch_select[bank]) begin
        bank_count[bank] <= bank_count[bank] + 1'b1;
      end
    end
  end

  // dispatch register
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      dispatch_valid <= '0;
    end else begin
      dispatch_valid <= dispatch_select;
    end
  end

  smu_clock_gate u_dispatch_gate (
    .clk(clk_core),
    .enable(dispatch),
    .test_enable(scan_en),
    .gated_clk(dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_entry <= head.index[INDEX_WIDTH-1:BANK_BITS];
    dispatch_prog <= head.prog;
    dispatch_opa <= head.opa;
    dispatch_opb <= head.opb;
    dispatch_tag <= head.tag;
  end

  // An initial credit gives way to a departure credit in the same cycle and goes
  // out in the next one. The pulses then stay on consecutive cycles and none is
  // lost.
  assign initial_grant = core_ready & (initial_left != '0);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      initial_left <= FILL_WIDTH'(INGRESS_DEPTH);
    end else if (initial_grant & ~dispatch) begin
      initial_left <= initial_left - 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    pipe_credit <= ~core_reset & (dispatch | initial_grant);
  end

endmodule
