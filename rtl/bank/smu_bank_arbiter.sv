// Stage A: picks the read-modify-write that the bank starts this cycle.
// An age matrix orders the four queue heads by the cycle each became a head, ascending port
// among equals. A head is eligible when no older head is on its entry and its port has a response
// slot, the round-robin pointer picks one, and the younger heads on that entry join it in age order
// while each carries the same mergeable program and holds a slot. A configuration operation
// takes the cycle instead of any port.
module smu_bank_arbiter
  import smu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               reset,

  input  logic                               config_pending,

  input  logic [PIPES-1:0]                   head_valid,
  input  logic [PIPES-1:0]                   head_valid_next,
  input  logic [PIPES-1:0][ENTRY_WIDTH-1:0]  head_entry,
  input  logic [PIPES-1:0][PROG_WIDTH-1:0]   head_prog,
  input  logic [PIPES-1:0]                   head_mergeable,
  input  logic [PIPES-1:0]                   slot_free,

  output logic [PIPES-1:0]                   grant,
  output logic [PIPES-1:0]                   pop,
  output logic [PIPES-1:0][1:0]              position,
  output logic [PIPES-1:0]                   deq
);

  // Age matrix, one bit for each pair p < q, set while the head of p is older than that of q
  localparam int PAIRS = PIPES * (PIPES - 1) / 2;

  logic [PAIRS-1:0] older_q;
  logic [PAIRS-1:0] older_next;

  // Pairwise relations, one row for each head q and one column for each other head r
  logic [1:0]                  pointer;
  logic [PIPES-1:0]            eligible;
  logic [PIPES-1:0]            mergeable_ready;
  logic [PIPES-1:0][PIPES-1:0] same_entry;
  logic [PIPES-1:0][PIPES-1:0] ahead;
  logic [PIPES-1:0][PIPES-1:0] chained;
  logic [PIPES-1:0][PIPES-1:0] beaten;
  logic [PIPES-1:0][PIPES-1:0] joined;

  for (genvar q = 0; q < PIPES; q++) begin : g_row
    for (genvar r = 0; r < PIPES; r++) begin : g_column
      if (q == r) begin : g_self
        assign same_entry[q][r] = 1'b0;
        assign ahead[q][r] = 1'b0;
        assign chained[q][r] = 1'b1;
        assign beaten[q][r] = 1'b0;
        assign joined[q][r] = 1'b0;
      end else begin : g_other
        localparam int LOW = (q < r) ? q : r;
        localparam int HIGH = (q < r) ? r : q;
        localparam int PAIR = LOW * PIPES - LOW * (LOW + 1) / 2 + HIGH - LOW - 1;

        logic r_older;
        logic r_first;

        assign r_older = (r < q) ? older_q[PAIR] : !older_q[PAIR];
        assign same_entry[q][r] = head_entry[q] == head_entry[r];
        assign ahead[q][r] = head_valid[r] && r_older && same_entry[q][r];
        assign chained[q][r] = !ahead[q][r] || (mergeable_ready[r] && head_prog[r] == head_prog[q]);

        // r comes before q in round-robin order from the pointer
        assign r_first = 2'(r - pointer) < 2'(q - pointer);
        assign beaten[q][r] = eligible[r] && r_first;
        assign joined[q][r] = grant[r] && same_entry[q][r];
      end
    end
  end

  // Eligibility, grant and merge
  // A follower is a head whose older heads on its entry could all merge with it, so it joins
  // whenever the oldest of them is granted. This keeps the program compares out of the grant path.
  logic [PIPES-1:0] blocked;
  logic [PIPES-1:0] follower;
  logic [PIPES-1:0] joins;

  for (genvar q = 0; q < PIPES; q++) begin : g_head
    assign blocked[q] = |ahead[q];
    assign eligible[q] = head_valid[q] && slot_free[q] && !blocked[q] && !config_pending;
    assign mergeable_ready[q] = head_valid[q] && head_mergeable[q] && slot_free[q];
    assign follower[q] = mergeable_ready[q] && blocked[q] && &chained[q];
    assign grant[q] = eligible[q] && !(|beaten[q]);
    assign joins[q] = |joined[q];

    // Position in a merged group, counted from the oldest head on the entry
    always_comb begin
      position[q] = '0;
      for (int r = 0; r < PIPES; r++) begin
        position[q] = position[q] + 2'(ahead[q][r]);
      end
    end
  end

  assign pop = grant | (follower & joins);

  // Pointer and ages
  logic [1:0]       pointer_next;
  logic [PIPES-1:0] new_head;

  always_comb begin
    pointer_next = pointer;
    for (int p = 0; p < PIPES; p++) begin
      if (grant[p]) begin
        pointer_next = 2'(p + 1);
      end
    end
  end

  assign new_head = head_valid_next & (pop | ~head_valid);

  for (genvar p = 0; p < PIPES; p++) begin : g_age
    for (genvar q = p + 1; q < PIPES; q++) begin : g_pair
      localparam int PAIR = p * PIPES - p * (p + 1) / 2 + q - p - 1;
      assign older_next[PAIR] = new_head[q] || (!new_head[p] && older_q[PAIR]);
    end
  end

  always_ff @(posedge clk) begin
    // Reset to ascending port order, which the heads captured in the first
    // cycle after reset still need, since reset is registered one cycle late.
    if (reset) begin
      pointer <= '0;
      older_q <= '1;
    end else begin
      pointer <= pointer_next;
      older_q <= older_next;
    end
  end

  // Queue credits
  // Gate the pulse with rst_n itself, so that none leaves after the first cycle of a reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      deq <= '0;
    end else begin
      deq <= pop & {PIPES{rst_n}};
    end
  end

endmodule
