// Unsigned a < b as a tree of log2(WIDTH) levels, for the same reason as the bank's adder.
// The tree is stored as a heap, node n having the more significant child 2n+1 and the other
// child 2n+2, with the leaves from the most significant bit down.
module smu_bank_less #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             less
);

  localparam int NODES = 2 * WIDTH - 1;

  // A field is below when it is below in its upper half, or equal there and below in its lower half.
  // The nodes 0, 2, 6, 14 and so on never feed an equal term, so they have none.
  logic [NODES-1:0] below;
  // verilator lint_off UNUSEDSIGNAL
  logic [NODES-1:0] equal;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_leaf
    localparam int NODE = WIDTH - 1 + (WIDTH - 1 - bit_index);
    assign below[NODE] = !a[bit_index] && b[bit_index];
    if (((NODE + 2) & (NODE + 1)) != 0) begin : g_equal
      assign equal[NODE] = a[bit_index] == b[bit_index];
    end
  end

  for (genvar node = 0; node < WIDTH - 1; node++) begin : g_node
    assign below[node] = below[2*node+1] || (equal[2*node+1] && below[2*node+2]);
    if (((node + 2) & (node + 1)) != 0) begin : g_equal
      assign equal[node] = equal[2*node+1] && equal[2*node+2];
    end
  end

  assign less = below[0];

endmodule
