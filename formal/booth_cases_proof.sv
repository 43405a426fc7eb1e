// Directed check of the review cases through the array pipeline: b = 3 with a limb of 1, and b = 2^64 - 1 with a limb of 1.
module booth_cases_proof
  import ulladulla_pkg::*;
(
  input logic clk
);

  localparam int WIDE = 132;
  localparam logic [WIDE-1:0] FRAME_BIAS = (WIDE'(3) << 128) - (WIDE'(3) << 64);
  localparam logic [63:0] MULTIPLIERS [2] = '{64'd3, 64'hFFFF_FFFF_FFFF_FFFF};

  logic [3:0] step = 4'd0;

  always_ff @(posedge clk) begin
    if (step != 4'd15) begin
      step <= step + 4'd1;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : review_case
    localparam logic [66:0] EXTENDED = {2'b00, MULTIPLIERS[index], 1'b0};

    launch_t         launch;
    logic [PRODUCT_BITS-1:0] product_sum;
    logic [PRODUCT_BITS-1:0] product_carry;

    // Launch in cycle 1 with the decoder's recoding, limb 0 of A is 1
    always_comb begin
      launch = '0;
      launch.valid = step == 4'd1;
      launch.mac = step == 4'd1;
      for (int digit = 0; digit < DIGITS; digit++) begin
        launch.digits[digit].one = EXTENDED[2*digit+1] ^ EXTENDED[2*digit];
        launch.digits[digit].two = (EXTENDED[2*digit+2] && !EXTENDED[2*digit+1] && !EXTENDED[2*digit])
                                || (!EXTENDED[2*digit+2] && EXTENDED[2*digit+1] && EXTENDED[2*digit]);
        launch.digits[digit].negative = EXTENDED[2*digit+2] && !(EXTENDED[2*digit+1] && EXTENDED[2*digit]);
      end
    end

    booth_array dut (
      .clk               (clk),
      .core_rst_n        (step != 4'd0),
      .scan_enable       (1'b0),
      .launch            (launch),
      .operand_data      (256'd1),
      .multiplicand_limb (),
      .product_sum       (product_sum),
      .product_carry     (product_carry)
    );

    // Limb 0 leaves Booth stage 2 at edge 5
    always_comb begin
      if (step == 4'd5) begin
        assert (WIDE'(product_sum) + WIDE'(product_carry) == WIDE'(MULTIPLIERS[index]) + FRAME_BIAS);
      end
    end
  end

endmodule
