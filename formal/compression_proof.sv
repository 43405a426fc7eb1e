// Lemma: the limb compression keeps the exact sum of its five operands.
module compression_proof
  import ulladulla_pkg::*;
(
  input logic                    clk,
  input launch_t                 launch,
  input logic [255:0]            operand_data,
  input logic [PRODUCT_BITS-1:0] product_sum,
  input logic [PRODUCT_BITS-1:0] product_carry,
  input logic [63:0]             carry_value,
  input logic [63:0]             other_value,
  input logic                    fold_value
);

  localparam int WIDE = 133;

  accumulator dut (
    .clk           (clk),
    .core_rst_n    (1'b1),
    .scan_enable   (1'b0),
    .launch        (launch),
    .operand_data  (operand_data),
    .product_sum   (product_sum),
    .product_carry (product_carry),
    .carry_value   (carry_value),
    .other_value   (other_value),
    .fold_value    (fold_value),
    .mac_stage     (),
    .fold_clear    (),
    .record_5      (),
    .record_9      (),
    .addend_limb   (),
    .result_limbs  (),
    .high_part     (),
    .fold_limb     (),
    .fold_carry    (),
    .result_valid  (),
    .result_carry  (),
    .result_status ()
  );

  logic [WIDE-1:0] total_in;
  logic [WIDE-1:0] total_out;

  assign total_in = WIDE'(product_sum) + WIDE'(product_carry) + WIDE'(dut.addend_limb) + WIDE'(dut.high_sum_in) + WIDE'(dut.high_carry_in);
  assign total_out = WIDE'(dut.third_out[0]) + WIDE'(dut.third_out[1]);

  always_comb begin
    if (total_in < (WIDE'(1) << PRODUCT_BITS)) begin
      assert (total_out == total_in);
    end
    if (dut.fresh_start) begin
      assert (WIDE'(dut.high_sum_in) + WIDE'(dut.high_carry_in) == WIDE'(carry_value) + (WIDE'(3) << LIMB_BITS));
    end
  end

endmodule
