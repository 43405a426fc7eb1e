// Lemma: a full-adder group keeps the exact sum of its three operands below 2^130, and every level is made of such groups.
module carry_save_proof
  import ulladulla_pkg::*;
(
  input logic [PRODUCT_BITS-1:0] operand [35]
);

  localparam int WIDE = 132;
  localparam int SIZES [8] = '{35, 24, 16, 11, 8, 6, 4, 3};

  // One group
  logic [PRODUCT_BITS-1:0] group_in [3];
  logic [PRODUCT_BITS-1:0] group_out [2];
  logic [WIDE-1:0]         group_total_in;
  logic [WIDE-1:0]         group_total_out;

  assign group_in[0] = operand[0];
  assign group_in[1] = operand[1];
  assign group_in[2] = operand[2];

  carry_save_level #(.WIDTH(PRODUCT_BITS), .INPUTS(3)) group_dut (.operand(group_in), .result(group_out));

  assign group_total_in = WIDE'(group_in[0]) + WIDE'(group_in[1]) + WIDE'(group_in[2]);
  assign group_total_out = WIDE'(group_out[0]) + WIDE'(group_out[1]);

  always_comb begin
    if (group_total_in < (WIDE'(1) << PRODUCT_BITS)) begin
      assert (group_total_out == group_total_in);
    end
  end

  // Every level size: each group matches a single group, leftovers pass
  for (genvar size_index = 0; size_index < 8; size_index++) begin : size
    localparam int INPUTS = SIZES[size_index];
    localparam int GROUPS = INPUTS / 3;
    localparam int OUTPUTS = 2 * GROUPS + INPUTS % 3;

    logic [PRODUCT_BITS-1:0] level_in [INPUTS];
    logic [PRODUCT_BITS-1:0] level_out [OUTPUTS];

    for (genvar index = 0; index < INPUTS; index++) begin : feed
      assign level_in[index] = operand[index];
    end

    carry_save_level #(.WIDTH(PRODUCT_BITS), .INPUTS(INPUTS)) dut (.operand(level_in), .result(level_out));

    for (genvar group = 0; group < GROUPS; group++) begin : group_check
      logic [PRODUCT_BITS-1:0] single_in [3];
      logic [PRODUCT_BITS-1:0] single_out [2];

      assign single_in[0] = level_in[3*group];
      assign single_in[1] = level_in[3*group+1];
      assign single_in[2] = level_in[3*group+2];

      carry_save_level #(.WIDTH(PRODUCT_BITS), .INPUTS(3)) single (.operand(single_in), .result(single_out));

      always_comb begin
        assert (level_out[2*group] == single_out[0]);
        assert (level_out[2*group+1] == single_out[1]);
      end
    end

    for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : rest_check
      always_comb begin
        assert (level_out[2*GROUPS+rest] == level_in[3*GROUPS+rest]);
      end
    end
  end

endmodule
