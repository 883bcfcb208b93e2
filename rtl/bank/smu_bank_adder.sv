// Kogge-Stone adder for the bank's one-cycle arithmetic paths.
// Left to itself, synthesis maps a + b to a ripple carry chain that takes most of a clock cycle,
// so the carries are written out as a prefix tree of log2(WIDTH) levels.
module smu_bank_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] carry;

  assign propagate = a ^ b;

  always_comb begin
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    logic [WIDTH-1:0] next_generate;
    logic [WIDTH-1:0] next_propagate;

    group_generate = a & b;
    group_propagate = propagate;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);

    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << level)) begin
          next_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - (1 << level)]);
          next_propagate[i] = group_propagate[i] & group_propagate[i - (1 << level)];
        end else begin
          next_generate[i] = group_generate[i];
          next_propagate[i] = group_propagate[i];
        end
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end

    carry = {group_generate[WIDTH-2:0], carry_in};
  end

  assign sum = propagate ^ carry;

endmodule
