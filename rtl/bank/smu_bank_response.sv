// Response side of one bank port: slot reservation, the response queue and the output register.
// A slot is taken at grant and given back when its response leaves, so a port never has more than
// RSP_QUEUE_DEPTH responses in the bank. The output register loads only for a cycle in which it
// presents, to keep rsp_data and rsp_tag still while rsp_valid is low, and the queue behind it
// therefore holds every response that can wait.
module smu_bank_response
  import smu_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_n,
  input  logic                  reset,

  input  logic                  taken,
  output logic                  slot_free,

  input  logic                  write_valid,
  input  logic [WORD_WIDTH-1:0] write_data,
  input  logic [TAG_WIDTH-1:0]  write_tag,

  input  logic                  credit,
  output logic                  rsp_valid,
  output logic [WORD_WIDTH-1:0] rsp_data,
  output logic [TAG_WIDTH-1:0]  rsp_tag
);

  localparam int COUNT_WIDTH = $clog2(RSP_QUEUE_DEPTH + 1);
  localparam int POINTER_WIDTH = $clog2(RSP_QUEUE_DEPTH);
  localparam int CREDIT_WIDTH = $clog2(RSP_BUFFER_DEPTH + 1);

  typedef struct packed {
    logic [WORD_WIDTH-1:0] data;
    logic [TAG_WIDTH-1:0]  tag;
  } response_t;

  // Slots
  logic [COUNT_WIDTH-1:0] slots;

  assign slot_free = slots != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      slots <= COUNT_WIDTH'(RSP_QUEUE_DEPTH);
    end else begin
      slots <= slots - COUNT_WIDTH'(taken) + COUNT_WIDTH'(rsp_valid);
    end
  end

  // Credits towards the top's response buffer
  logic [CREDIT_WIDTH-1:0] credits;
  logic [CREDIT_WIDTH-1:0] credits_next;

  assign credits_next = credits - CREDIT_WIDTH'(rsp_valid) + CREDIT_WIDTH'(credit);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_WIDTH'(RSP_BUFFER_DEPTH);
    end else begin
      credits <= credits_next;
    end
  end

  // Queue pointers
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]   waiting;
  logic                     queue_empty;
  logic                     present;
  logic                     queue_pop;
  logic                     queue_push;

  function automatic logic [POINTER_WIDTH-1:0] advance(logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(RSP_QUEUE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign queue_empty = waiting == '0;
  // rst_n itself also stops the next response, as for the queue credits.
  assign present = rst_n && !reset && (!queue_empty || write_valid) && credits_next != '0;
  assign queue_pop = present && !queue_empty;
  assign queue_push = write_valid && !(present && queue_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      waiting <= '0;
    end else begin
      if (queue_pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (queue_push) begin
        write_pointer <= advance(write_pointer);
      end
      waiting <= waiting - COUNT_WIDTH'(queue_pop) + COUNT_WIDTH'(queue_push);
    end
  end

  // Queue storage
  response_t queue [RSP_QUEUE_DEPTH];

  for (genvar i = 0; i < RSP_QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;

    smu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(queue_push && write_pointer == POINTER_WIDTH'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    response_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= {write_data, write_tag};
    end

    assign queue[i] = stored;
  end

  // Output register
  logic output_clk;

  smu_clock_gate u_output_gate (
    .clk(clk),
    .enable(present),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  response_t head;

  assign head = queue[read_pointer];

  always_ff @(posedge output_clk) begin
    if (queue_empty) begin
      rsp_data <= write_data;
      rsp_tag <= write_tag;
    end else begin
      rsp_data <= head.data;
      rsp_tag <= head.tag;
    end
  end

  always_ff @(posedge clk) begin
    rsp_valid <= present;
  end

endmodule
