// Two-stage radix-4 Booth carry-save array taking one multiplicand limb per cycle.
module booth_array
  import ulladulla_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    scan_enable,
  input  launch_t                 launch,
  input  logic [255:0]            operand_data,
  output logic [63:0]             multiplicand_limb,  // limb in Booth stage 1
  output logic [PRODUCT_BITS-1:0] product_sum,
  output logic [PRODUCT_BITS-1:0] product_carry
);

  localparam int ROWS = DIGITS + 2;
  localparam int STAGE_ROWS = 8;

  // With this row the array rows sum to exactly a*b + 3*2^128 - 3*2^64, every row non-negative.
  // The constant is that bias less the 2^(65+2j) that the inverted row signs add.
  localparam logic [PRODUCT_BITS-1:0] BIAS_ROW = 130'h055555555555555530000000000000000;

  // INSTRUCTION STAGES
  logic [7:2] mac_stage;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mac_stage <= '0;
    end else begin
      mac_stage <= {mac_stage[6:2], launch.mac};
    end
  end

  // OPERAND AND DIGIT REGISTERS
  logic                      operand_clk;
  logic [255:0]              multiplicand;
  booth_digit_t [DIGITS-1:0] digits;

  clock_gate operand_gate (
    .clk         (clk),
    .enable      (mac_stage[2]),
    .test_enable (scan_enable),
    .gated_clk   (operand_clk)
  );

  // The decoder holds the digits until its next launch, four edges later at the earliest.
  always_ff @(posedge operand_clk) begin
    multiplicand <= operand_data;
    digits <= launch.digits;
  end

  // LIMB SELECT
  always_comb begin
    multiplicand_limb = '0;
    for (int limb = 0; limb < WINDOW_LIMBS; limb++) begin
      multiplicand_limb = multiplicand_limb | ({64{mac_stage[3+limb]}} & multiplicand[64*limb +: 64]);
    end
  end

  // BOOTH ROWS
  // A negative digit's +1 sits in the free bit 2j of row j+1.
  logic [PRODUCT_BITS-1:0] row [ROWS];

  for (genvar digit = 0; digit < DIGITS; digit++) begin : booth
    logic [65:0] field;
    logic [67:0] placed;

    booth_row select (
      .limb  (multiplicand_limb),
      .digit (digits[digit]),
      .row   (field)
    );

    if (digit == 0) begin : first
      assign placed = {2'b00, field};
      assign row[digit] = PRODUCT_BITS'(placed);
    end else begin : next
      assign placed = {field, 1'b0, digits[digit-1].negative};
      assign row[digit] = PRODUCT_BITS'(placed) << (2*digit-2);
    end
  end

  assign row[DIGITS] = BIAS_ROW;
  assign row[DIGITS+1] = PRODUCT_BITS'({digits[DIGITS-1].negative, 64'd0});

  // STAGE 1: 35 ROWS TO 8
  logic [PRODUCT_BITS-1:0] level_1 [24];
  logic [PRODUCT_BITS-1:0] level_2 [16];
  logic [PRODUCT_BITS-1:0] level_3 [11];
  logic [PRODUCT_BITS-1:0] level_4 [STAGE_ROWS];

  carry_save_level #(.WIDTH(PRODUCT_BITS), .INPUTS(ROWS)) reduce_1 (.operand(row), .result(level_1));
  carry_save_level #(.WIDTH(PRODUCT_BITS), .INPUTS(24)) reduce_2 (.operand(level_1), .result(level_2));
  carry_save_level #(.WIDTH(PRODUCT_BITS), .INPUTS(16)) reduce_3 (.operand(level_2), .result(level_3));
  carry_save_level #(.WIDTH(PRODUCT_BITS), .INPUTS(11)) reduce_4 (.operand(level_3), .result(level_4));

  logic                    stage_1_clk;
  logic [PRODUCT_BITS-1:0] stage_1 [STAGE_ROWS];

  clock_gate stage_1_gate (
    .clk         (clk),
    .enable      (|mac_stage[6:3]),
    .test_enable (scan_enable),
    .gated_clk   (stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    stage_1 <= level_4;
  end

  // STAGE 2: 8 ROWS TO 2
  logic [PRODUCT_BITS-1:0] level_5 [6];
  logic [PRODUCT_BITS-1:0] level_6 [4];
  logic [PRODUCT_BITS-1:0] level_7 [3];
  logic [PRODUCT_BITS-1:0] level_8 [2];

  carry_save_level #(.WIDTH(PRODUCT_BITS), .INPUTS(STAGE_ROWS)) reduce_5 (.operand(stage_1), .result(level_5));
  carry_save_level #(.WIDTH(PRODUCT_BITS), .INPUTS(6)) reduce_6 (.operand(level_5), .result(level_6));
  carry_save_level #(.WIDTH(PRODUCT_BITS), .INPUTS(4)) reduce_7 (.operand(level_6), .result(level_7));
  carry_save_level #(.WIDTH(PRODUCT_BITS), .INPUTS(3)) reduce_8 (.operand(level_7), .result(level_8));

  logic stage_2_clk;

  clock_gate stage_2_gate (
    .clk         (clk),
    .enable      (|mac_stage[7:4]),
    .test_enable (scan_enable),
    .gated_clk   (stage_2_clk)
  );

  always_ff @(posedge stage_2_clk) begin
    product_sum <= level_8[0];
    product_carry <= level_8[1];
  end

endmodule
