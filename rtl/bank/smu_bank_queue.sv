// One bank port: its port register, the queue behind it and the head that the arbiter sees.
// Every request lands in the port register and moves into the queue at the next edge,
// unless it is the head and is granted at once. The queue shifts towards slot 0 on a pop,
// so the head is always slot 0, or the port register itself while the queue is empty.
module smu_bank_queue
  import smu_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst_n,
  input  logic                   reset,

  input  logic                   in_valid,
  input  logic [ENTRY_WIDTH-1:0] in_entry,
  input  logic [PROG_WIDTH-1:0]  in_prog,
  input  logic [WORD_WIDTH-1:0]  in_opa,
  input  logic [WORD_WIDTH-1:0]  in_opb,
  input  logic [TAG_WIDTH-1:0]   in_tag,
  input  logic                   in_mergeable,

  input  logic                   clear_valid,
  input  logic [PROG_WIDTH-1:0]  clear_prog,

  input  logic                   pop,

  output logic                   head_valid,
  output logic                   head_valid_next,
  output logic [ENTRY_WIDTH-1:0] head_entry,
  output logic [PROG_WIDTH-1:0]  head_prog,
  output logic                   head_mergeable,
  output logic [WORD_WIDTH-1:0]  head_opa,
  output logic [WORD_WIDTH-1:0]  head_opb,
  output logic [TAG_WIDTH-1:0]   head_tag
);

  localparam int SLOTS = QUEUE_DEPTH - 1;

  typedef struct packed {
    logic [ENTRY_WIDTH-1:0] entry;
    logic [PROG_WIDTH-1:0]  prog;
    logic [WORD_WIDTH-1:0]  opa;
    logic [WORD_WIDTH-1:0]  opb;
    logic [TAG_WIDTH-1:0]   tag;
  } request_t;

  logic     port_valid;
  logic     port_mergeable;
  request_t port_request;

  logic [SLOTS-1:0]      slot_valid;
  logic [SLOTS-1:0]      slot_mergeable;
  request_t              slot_request [SLOTS];
  logic [PROG_WIDTH-1:0] slot_prog [SLOTS];

  // Movement
  logic capture;
  logic pop_slot;
  logic pop_port;
  logic port_moves;

  // A request that finds the port register and the queue full was sent without a credit, and is dropped.
  assign capture = rst_n && in_valid && !(port_valid && slot_valid[SLOTS-1]);

  assign pop_slot = pop && slot_valid[0];
  assign pop_port = pop && !slot_valid[0];
  assign port_moves = port_valid && !pop_port && (!slot_valid[SLOTS-1] || pop_slot);

  // Merge class after a program write
  logic             in_keep;
  logic             port_keep;
  logic [SLOTS-1:0] slot_keep;

  assign in_keep = in_mergeable && !(clear_valid && in_prog == clear_prog);
  assign port_keep = port_mergeable && !(clear_valid && port_request.prog == clear_prog);

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_keep[i] = slot_mergeable[i] && !(clear_valid && slot_prog[i] == clear_prog);
    end
  end

  // Port register
  logic port_clk;

  smu_clock_gate u_port_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_request <= {in_entry, in_prog, in_opa, in_opb, in_tag};
  end

  // Capture ignores the registered reset, to keep a request sent in the first cycle after rst_n rises.
  logic port_valid_next;

  assign port_valid_next = capture || (!reset && port_valid && !pop_port && !port_moves);

  always_ff @(posedge clk) begin
    port_valid <= port_valid_next;
    port_mergeable <= capture ? in_keep : port_keep;
  end

  // Queue slots
  logic [SLOTS-1:0] slot_valid_next;
  logic [SLOTS-1:0] slot_mergeable_next;
  request_t         slot_request_next [SLOTS];
  logic [SLOTS-1:0] slot_enable;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic above_valid;
      logic below_valid;
      above_valid = (i + 1 < SLOTS) ? slot_valid[(i + 1) % SLOTS] : 1'b0;
      below_valid = (i == 0) ? 1'b1 : slot_valid[(i + SLOTS - 1) % SLOTS];

      if (pop_slot) begin
        slot_valid_next[i] = above_valid || (port_moves && slot_valid[i]);
      end else begin
        slot_valid_next[i] = slot_valid[i] || (port_moves && below_valid);
      end

      // The data select covers shift, hold and fill, so the gate enable can stay off the arbiter loop.
      if (pop_slot ? above_valid : slot_valid[i]) begin
        slot_request_next[i] = pop_slot ? slot_request[(i + 1) % SLOTS] : slot_request[i];
        slot_mergeable_next[i] = pop_slot ? slot_keep[(i + 1) % SLOTS] : slot_keep[i];
      end else begin
        slot_request_next[i] = port_request;
        slot_mergeable_next[i] = port_keep;
      end

      slot_enable[i] = port_valid || above_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_next;
    end
    slot_mergeable <= slot_mergeable_next;
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clk;

    smu_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_enable[i]),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    request_t stored;

    always_ff @(posedge slot_clk) begin
      stored <= slot_request_next[i];
    end

    assign slot_request[i] = stored;
    assign slot_prog[i] = stored.prog;
  end

  // Head
  request_t head_request;

  assign head_valid = port_valid || slot_valid[0];
  assign head_valid_next = (!reset && slot_valid_next[0]) || port_valid_next;
  assign head_request = slot_valid[0] ? slot_request[0] : port_request;
  assign head_mergeable = slot_valid[0] ? slot_mergeable[0] : port_mergeable;

  assign head_entry = head_request.entry;
  assign head_prog = head_request.prog;
  assign head_opa = head_request.opa;
  assign head_opb = head_request.opb;
  assign head_tag = head_request.tag;

endmodule
