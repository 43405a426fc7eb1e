// One level of full adders that reduces every group of three operands to two.
module carry_save_level #(
  parameter int WIDTH = 130,
  parameter int INPUTS = 3,
  parameter bit END_AROUND = 1'b0,           // modulo 2^WIDTH - 1 instead of 2^WIDTH
  parameter int OUTPUTS = 2 * (INPUTS / 3) + INPUTS % 3
) (
  input  logic [WIDTH-1:0] operand [INPUTS],
  output logic [WIDTH-1:0] result [OUTPUTS]
);

  localparam int GROUPS = INPUTS / 3;

  // FULL ADDER GROUPS
  for (genvar group = 0; group < GROUPS; group++) begin : adder
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;
    logic [WIDTH-1:0] majority;

    assign x = operand[3*group];
    assign y = operand[3*group+1];
    assign z = operand[3*group+2];
    assign majority = (x & y) | (x & z) | (y & z);
    assign result[2*group] = x ^ y ^ z;

    if (END_AROUND) begin : wrap
      assign result[2*group+1] = {majority[WIDTH-2:0], majority[WIDTH-1]};
    end else begin : drop
      assign result[2*group+1] = {majority[WIDTH-2:0], 1'b0};
    end
  end

  // LEFTOVER OPERANDS
  for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : pass
    assign result[2*GROUPS+rest] = operand[3*GROUPS+rest];
  end

endmodule
