// Lemma: a frame holding X + 3*2^128 gives the limb X mod 2^64 and high vectors for floor(X/2^64).
module extraction_proof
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

  localparam int WIDE = 132;
  localparam logic [WIDE-1:0] FRAME_BIAS = WIDE'(3) << 128;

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

  // Frame registers and the loop carry are free in the first step.
  logic [WIDE-1:0] frame_total;
  logic [WIDE-1:0] partial;
  logic [WIDE-1:0] high_total;

  assign frame_total = WIDE'(dut.frame_sum) + WIDE'(dut.frame_carry) + WIDE'(dut.carry_in);
  assign partial = frame_total - FRAME_BIAS;
  assign high_total = WIDE'(dut.frame_sum[PRODUCT_BITS-1:LIMB_BITS]) + WIDE'(dut.frame_carry[PRODUCT_BITS-1:LIMB_BITS]) + WIDE'(dut.limb_carry);

  always_comb begin
    assume (frame_total >= FRAME_BIAS);
    assume (partial < (WIDE'(1) << 128));
    assert (dut.limb_sum == partial[63:0]);
    assert (high_total == WIDE'(partial[127:64]) + (WIDE'(3) << LIMB_BITS));
    assert (dut.high_next == partial[127:64]);
  end

endmodule
