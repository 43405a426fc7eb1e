// Kogge-Stone adder whose carry-in enters after the prefix tree.
module prefix_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_group [LEVELS+1];
  logic [WIDTH-1:0] propagate_group [LEVELS+1];
  logic [WIDTH-1:0] carry;

  // BIT GENERATE AND PROPAGATE
  assign generate_group[0] = a & b;
  assign propagate_group[0] = a ^ b;

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : tree
    localparam int SPAN = 1 << level;
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : node
      if (bit_index < SPAN) begin : pass
        assign generate_group[level+1][bit_index] = generate_group[level][bit_index];
        assign propagate_group[level+1][bit_index] = propagate_group[level][bit_index];
      end else begin : merge
        assign generate_group[level+1][bit_index] = generate_group[level][bit_index] | (propagate_group[level][bit_index] & generate_group[level][bit_index-SPAN]);
        assign propagate_group[level+1][bit_index] = propagate_group[level][bit_index] & propagate_group[level][bit_index-SPAN];
      end
    end
  end

  // The carry-in is applied after the tree so that a late carry-in costs one gate.
  assign carry[0] = carry_in;
  assign carry[WIDTH-1:1] = generate_group[LEVELS][WIDTH-2:0] | (propagate_group[LEVELS][WIDTH-2:0] & {(WIDTH-1){carry_in}});
  assign sum = propagate_group[0] ^ carry;
  assign carry_out = generate_group[LEVELS][WIDTH-1] | (propagate_group[LEVELS][WIDTH-1] & carry_in);

endmodule
