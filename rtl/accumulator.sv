// Limb compression, carry loop, high part, fold top and result register.
module accumulator
  import ulladulla_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    scan_enable,
  input  launch_t                 launch,
  input  logic [255:0]            operand_data,
  input  logic [PRODUCT_BITS-1:0] product_sum,
  input  logic [PRODUCT_BITS-1:0] product_carry,
  input  logic [63:0]             carry_value,    // k of a MAC that starts a loop, cycle 5
  input  logic [63:0]             other_value,    // cycle 10
  input  logic                    fold_value,     // cycle 10
  output logic [11:2]             mac_stage,      // bit n: MAC without fault in cycle n
  output logic                    fold_clear,     // configuration packet clearing a fold bit, cycle 10
  output launch_t                 record_5,       // launch record, cycles 5 to 8
  output launch_t                 record_9,       // launch record, cycles 9 to 12
  output logic [63:0]             addend_limb,    // cycles 5 to 8
  output logic [255:0]            result_limbs,
  output logic [63:0]             high_part,      // cycle 10
  output logic [63:0]             fold_limb,      // cycle 10
  output logic                    fold_carry,     // cycle 10
  output logic                    result_valid,
  output logic [63:0]             result_carry,
  output logic [3:0]              result_status
);

  // The high vectors carry H + 3*2^64 and the array adds 3*2^128 - 3*2^64, so every
  // frame holds its sum plus 3*2^128. Every vector then stays non-negative and below
  // 2^130, and no carry is lost at the top of the frame.
  localparam logic [1:0] HIGH_BIAS = 2'b11;

  // INSTRUCTION STAGES
  logic [10:2] valid_stage;
  logic [10:2] clear_stage;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_stage <= '0;
      mac_stage <= '0;
      clear_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[9:2], launch.valid};
      mac_stage <= {mac_stage[10:2], launch.mac};
      clear_stage <= {clear_stage[9:2], launch.fold_clear};
    end
  end

  assign fold_clear = clear_stage[10];

  // LAUNCH RECORDS
  logic record_5_clk;
  logic record_9_clk;

  clock_gate record_5_gate (
    .clk         (clk),
    .enable      (valid_stage[4]),
    .test_enable (scan_enable),
    .gated_clk   (record_5_clk)
  );

  clock_gate record_9_gate (
    .clk         (clk),
    .enable      (valid_stage[8]),
    .test_enable (scan_enable),
    .gated_clk   (record_9_clk)
  );

  // The decoder holds the record fields until its next launch, so cycle 4 still sees them.
  always_ff @(posedge record_5_clk) begin
    record_5 <= launch;
  end

  always_ff @(posedge record_9_clk) begin
    record_9 <= record_5;
  end

  // ADDEND REGISTER
  logic         addend_clk;
  logic [255:0] addend;

  clock_gate addend_gate (
    .clk         (clk),
    .enable      (mac_stage[4]),
    .test_enable (scan_enable),
    .gated_clk   (addend_clk)
  );

  always_ff @(posedge addend_clk) begin
    addend <= operand_data;
  end

  always_comb begin
    addend_limb = '0;
    for (int limb = 0; limb < WINDOW_LIMBS; limb++) begin
      addend_limb = addend_limb | ({64{mac_stage[5+limb]}} & addend[64*limb +: 64]);
    end
  end

  // HIGH VECTOR SELECT
  logic [PRODUCT_BITS-1:0] frame_sum;
  logic [PRODUCT_BITS-1:0] frame_carry;
  logic                    fresh_start;
  logic [HIGH_BITS-1:0]    high_sum_in;
  logic [HIGH_BITS-1:0]    high_carry_in;

  assign fresh_start = mac_stage[5] && !record_5.dependent;
  assign high_sum_in = fresh_start ? {HIGH_BIAS, carry_value} : frame_sum[PRODUCT_BITS-1:LIMB_BITS];
  assign high_carry_in = fresh_start ? '0 : frame_carry[PRODUCT_BITS-1:LIMB_BITS];

  // COMPRESSION
  logic [PRODUCT_BITS-1:0] first_in [3];
  logic [PRODUCT_BITS-1:0] first_out [2];
  logic [PRODUCT_BITS-1:0] second_in [3];
  logic [PRODUCT_BITS-1:0] second_out [2];
  logic [PRODUCT_BITS-1:0] third_in [3];
  logic [PRODUCT_BITS-1:0] third_out [2];

  assign first_in[0] = product_sum;
  assign first_in[1] = product_carry;
  assign first_in[2] = PRODUCT_BITS'(addend_limb);

  carry_save_level #(.WIDTH(PRODUCT_BITS), .INPUTS(3)) first (.operand(first_in), .result(first_out));

  assign second_in[0] = first_out[0];
  assign second_in[1] = first_out[1];
  assign second_in[2] = PRODUCT_BITS'(high_sum_in);

  carry_save_level #(.WIDTH(PRODUCT_BITS), .INPUTS(3)) second (.operand(second_in), .result(second_out));

  assign third_in[0] = second_out[0];
  assign third_in[1] = second_out[1];
  assign third_in[2] = PRODUCT_BITS'(high_carry_in);

  carry_save_level #(.WIDTH(PRODUCT_BITS), .INPUTS(3)) third (.operand(third_in), .result(third_out));

  // The frame only loads on MAC limbs, so it keeps the last high vectors for a dependent MAC.
  logic frame_clk;

  clock_gate frame_gate (
    .clk         (clk),
    .enable      (|mac_stage[8:5]),
    .test_enable (scan_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_sum <= third_out[0];
    frame_carry <= third_out[1];
  end

  // LIMB LOOP
  logic        loop_carry;
  logic        carry_in;
  logic [63:0] limb_sum;
  logic        limb_carry;

  assign carry_in = (mac_stage[6] && !record_5.dependent) ? 1'b0 : loop_carry;

  prefix_adder #(.WIDTH(LIMB_BITS)) limb_adder (
    .a         (frame_sum[LIMB_BITS-1:0]),
    .b         (frame_carry[LIMB_BITS-1:0]),
    .carry_in  (carry_in),
    .sum       (limb_sum),
    .carry_out (limb_carry)
  );

  always_ff @(posedge clk) begin
    if (|mac_stage[9:6]) begin
      loop_carry <= limb_carry;
    end
  end

  for (genvar limb = 0; limb < WINDOW_LIMBS; limb++) begin : result_limb
    logic limb_clk;

    clock_gate limb_gate (
      .clk         (clk),
      .enable      (mac_stage[6+limb]),
      .test_enable (scan_enable),
      .gated_clk   (limb_clk)
    );

    logic [63:0] limb_value;

    always_ff @(posedge limb_clk) begin
      limb_value <= limb_sum;
    end

    assign result_limbs[64*limb +: 64] = limb_value;
  end

  // HIGH PART
  // Limb 3's carry-out arrives late in cycle 9 and enters after the prefix tree.
  // The bias sits in bits 129:128 of the frame, so bits 127:64 give the high part.
  logic        high_clk;
  logic [63:0] high_next;

  prefix_adder #(.WIDTH(LIMB_BITS)) high_adder (
    .a         (frame_sum[2*LIMB_BITS-1:LIMB_BITS]),
    .b         (frame_carry[2*LIMB_BITS-1:LIMB_BITS]),
    .carry_in  (limb_carry),
    .sum       (high_next),
    .carry_out ()
  );

  clock_gate high_gate (
    .clk         (clk),
    .enable      (mac_stage[9]),
    .test_enable (scan_enable),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_part <= high_next;
  end

  // FOLD TOP
  prefix_adder #(.WIDTH(LIMB_BITS)) top_adder (
    .a         (high_part),
    .b         (other_value),
    .carry_in  (fold_value),
    .sum       (fold_limb),
    .carry_out (fold_carry)
  );

  // RESULT REGISTER
  logic [63:0] carry_result;

  assign carry_result = (record_9.opcode == OP_MAC_LOW) ? result_limbs[63:0] : high_part;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      result_valid <= 1'b0;
      result_carry <= '0;
      result_status <= '0;
    end else begin
      result_valid <= valid_stage[10];
      result_carry <= mac_stage[10] ? carry_result : '0;
      result_status <= valid_stage[10] ? record_9.status : '0;
    end
  end

endmodule
