// Lemma: the array places row j at bit 2j, the +1 of digit j-1 at bit 2j-2, and a bias row that cancels the inverted signs.
module booth_placement_proof
  import ulladulla_pkg::*;
(
  input logic         clk,
  input launch_t      launch,
  input logic [255:0] operand_data
);

  localparam int WIDE = 136;
  localparam logic [WIDE-1:0] FRAME_BIAS = (WIDE'(3) << 128) - (WIDE'(3) << 64);

  booth_array dut (
    .clk               (clk),
    .core_rst_n        (1'b1),
    .scan_enable       (1'b0),
    .launch            (launch),
    .operand_data      (operand_data),
    .multiplicand_limb (),
    .product_sum       (),
    .product_carry     ()
  );

  // Register state is free in the first step, so the limb and digits are any values.
  logic [WIDE-1:0] sign_total;              // sum of 2^(65+2j)

  always_comb begin
    sign_total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      sign_total = sign_total + (WIDE'(1) << (65 + 2 * digit));
    end
  end

  for (genvar digit = 0; digit < DIGITS; digit++) begin : row_check
    always_comb begin
      assert (dut.row[digit][2*digit +: 66] == dut.booth[digit].field);
    end

    if (2 * digit + 66 < PRODUCT_BITS) begin : above
      always_comb begin
        assert (dut.row[digit][PRODUCT_BITS-1:2*digit+66] == '0);
      end
    end

    if (digit > 0) begin : carried
      always_comb begin
        assert (dut.row[digit][2*digit-1:2*digit-2] == {1'b0, dut.digits[digit-1].negative});
      end
    end

    if (digit > 1) begin : below
      always_comb begin
        assert (dut.row[digit][2*digit-3:0] == '0);
      end
    end
  end

  always_comb begin
    assert (WIDE'(dut.row[DIGITS+1]) == WIDE'(dut.digits[DIGITS-1].negative) << 64);
    assert (WIDE'(dut.row[DIGITS]) + sign_total == FRAME_BIAS);
  end

endmodule
