// Residue prediction and comparison modulo 7 and 15 for results, carry registers and folds.
module residue_check
  import ulladulla_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,
  input  launch_t      launch,
  input  logic [11:2]  mac_stage,
  input  launch_t      record_9,
  input  logic [63:0]  multiplicand_limb,  // cycles 3 to 6
  input  logic [63:0]  addend_limb,        // cycles 5 to 8
  input  logic [255:0] result_limbs,       // limb i from cycle 7+i
  input  logic [63:0]  high_part,          // cycle 10
  input  logic [63:0]  fold_limb,          // cycle 10
  input  logic         fold_carry,         // cycle 10
  input  logic [63:0]  own_value,          // cycle 9
  input  logic [2:0]   own_residue_7,
  input  logic [3:0]   own_residue_15,
  input  logic [63:0]  other_value,        // cycle 10
  input  logic [2:0]   other_residue_7,
  input  logic [3:0]   other_residue_15,
  input  logic         fold_value,         // cycles 10 and 11
  input  logic         fold_mismatch,      // cycle 11
  output logic [2:0]   high_residue_7,     // cycle 10
  output logic [3:0]   high_residue_15,    // cycle 10
  output logic         check_error,
  output logic [7:0]   check_code
);

  // NEWEST RESULT LIMB
  logic [63:0] low_limb;

  always_comb begin
    low_limb = '0;
    for (int limb = 0; limb < WINDOW_LIMBS; limb++) begin
      low_limb = low_limb | ({64{mac_stage[7+limb]}} & result_limbs[64*limb +: 64]);
    end
  end

  // FOLD TOP REGISTER
  logic [63:0] top_limb;
  logic        top_carry;

  always_ff @(posedge clk) begin
    if (mac_stage[10]) begin
      top_limb <= fold_limb;
      top_carry <= fold_carry;
    end
  end

  // RESIDUES MODULO 7 AND 15
  // Modulo 2^BITS - 1 a factor 2^s is a rotation by s, so limb weights
  // (2^64 and 2^256) and the step back by 2^-64 between limbs are wiring.

  for (genvar modulus = 0; modulus < 2; modulus++) begin : residue
    localparam int BITS = 3 + modulus;
    localparam int CHUNKS = (LIMB_BITS + BITS - 1) / BITS;
    localparam int PADDED = CHUNKS * BITS;
    localparam int LIMB_SHIFT = LIMB_BITS % BITS;
    localparam int WINDOW_SHIFT = (WINDOW_LIMBS * LIMB_BITS) % BITS;

    logic [BITS-1:0] own_stored;
    logic [BITS-1:0] other_stored;
    logic            inject_result;

    if (modulus == 0) begin : seven
      assign own_stored = own_residue_7;
      assign other_stored = other_residue_7;
      assign inject_result = record_9.inject[INJECT_RESULT_7];
    end else begin : fifteen
      assign own_stored = own_residue_15;
      assign other_stored = other_residue_15;
      assign inject_result = record_9.inject[INJECT_RESULT_15];
    end

    // CHUNKS OF 64-BIT SOURCES
    logic [PADDED-1:0] multiplier_padded;
    logic [PADDED-1:0] multiplicand_padded;
    logic [PADDED-1:0] addend_padded;
    logic [PADDED-1:0] low_padded;
    logic [PADDED-1:0] own_padded;
    logic [PADDED-1:0] high_padded;
    logic [PADDED-1:0] other_padded;
    logic [PADDED-1:0] top_padded;

    assign multiplier_padded = PADDED'(launch.multiplier);
    assign multiplicand_padded = PADDED'(multiplicand_limb);
    assign addend_padded = PADDED'(addend_limb);
    assign low_padded = PADDED'(low_limb);
    assign own_padded = PADDED'(own_value);
    assign high_padded = PADDED'(high_part);
    assign other_padded = PADDED'(other_value);
    assign top_padded = PADDED'(top_limb);

    logic [BITS-1:0] multiplier_chunks [CHUNKS];
    logic [BITS-1:0] multiplicand_chunks [CHUNKS+2];
    logic [BITS-1:0] addend_chunks [CHUNKS+2];
    logic [BITS-1:0] low_chunks [CHUNKS+2];
    logic [BITS-1:0] own_chunks [CHUNKS+1];
    logic [BITS-1:0] high_chunks [CHUNKS];
    logic [BITS-1:0] other_chunks [CHUNKS+1];
    logic [BITS-1:0] fold_chunks [CHUNKS+4];

    for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : split
      assign multiplier_chunks[chunk] = multiplier_padded[BITS*chunk +: BITS];
      assign multiplicand_chunks[chunk] = multiplicand_padded[BITS*chunk +: BITS];
      assign addend_chunks[chunk] = addend_padded[BITS*chunk +: BITS];
      assign low_chunks[chunk] = low_padded[BITS*chunk +: BITS];
      assign own_chunks[chunk] = own_padded[BITS*chunk +: BITS];
      assign high_chunks[chunk] = high_padded[BITS*chunk +: BITS];
      assign other_chunks[chunk] = other_padded[BITS*chunk +: BITS];
      assign fold_chunks[chunk] = ~top_padded[BITS*chunk +: BITS];
    end

    // MULTIPLIER, CYCLE 4
    logic [BITS-1:0] multiplier_residue;
    logic [BITS-1:0] multiplier_held;

    residue_tree #(.BITS(BITS), .INPUTS(CHUNKS)) multiplier_tree (
      .operand      (multiplier_chunks),
      .sum_vector   (),
      .carry_vector (),
      .residue      (multiplier_residue)
    );

    always_ff @(posedge clk) begin
      if (mac_stage[4]) begin
        multiplier_held <= multiplier_residue;
      end
    end

    // MULTIPLICAND, LIMBS IN CYCLES 3 TO 6
    logic [BITS-1:0] multiplicand_sum;
    logic [BITS-1:0] multiplicand_carry;
    logic [BITS-1:0] multiplicand_sum_next;
    logic [BITS-1:0] multiplicand_carry_next;

    assign multiplicand_chunks[CHUNKS] = mac_stage[3] ? '0 : (multiplicand_sum >> LIMB_SHIFT) | (multiplicand_sum << (BITS - LIMB_SHIFT));
    assign multiplicand_chunks[CHUNKS+1] = mac_stage[3] ? '0 : (multiplicand_carry >> LIMB_SHIFT) | (multiplicand_carry << (BITS - LIMB_SHIFT));

    residue_tree #(.BITS(BITS), .INPUTS(CHUNKS+2)) multiplicand_tree (
      .operand      (multiplicand_chunks),
      .sum_vector   (multiplicand_sum_next),
      .carry_vector (multiplicand_carry_next),
      .residue      ()
    );

    always_ff @(posedge clk) begin
      if (|mac_stage[6:3]) begin
        multiplicand_sum <= multiplicand_sum_next;
        multiplicand_carry <= multiplicand_carry_next;
      end
    end

    // MULTIPLICAND REDUCED, CYCLE 7
    logic [BITS-1:0] multiplicand_final [2];
    logic [BITS-1:0] multiplicand_residue;
    logic [BITS-1:0] multiplicand_held;

    assign multiplicand_final[0] = multiplicand_sum;
    assign multiplicand_final[1] = multiplicand_carry;

    residue_tree #(.BITS(BITS), .INPUTS(2)) multiplicand_reduce (
      .operand      (multiplicand_final),
      .sum_vector   (),
      .carry_vector (),
      .residue      (multiplicand_residue)
    );

    always_ff @(posedge clk) begin
      if (mac_stage[7]) begin
        multiplicand_held <= multiplicand_residue;
      end
    end

    // PRODUCT OF RESIDUES, CYCLE 8
    logic [2*BITS-1:0] small_product;
    logic [BITS-1:0]   product_halves [2];
    logic [BITS-1:0]   product_residue;
    logic [BITS-1:0]   product_held;

    assign small_product = multiplicand_held * multiplier_held;
    assign product_halves[0] = small_product[BITS-1:0];
    assign product_halves[1] = small_product[2*BITS-1:BITS];

    residue_tree #(.BITS(BITS), .INPUTS(2)) product_reduce (
      .operand      (product_halves),
      .sum_vector   (),
      .carry_vector (),
      .residue      (product_residue)
    );

    always_ff @(posedge clk) begin
      if (mac_stage[8]) begin
        product_held <= product_residue;
      end
    end

    // ADDEND, LIMBS IN CYCLES 5 TO 8
    logic [BITS-1:0] addend_sum;
    logic [BITS-1:0] addend_carry;
    logic [BITS-1:0] addend_sum_next;
    logic [BITS-1:0] addend_carry_next;

    assign addend_chunks[CHUNKS] = mac_stage[5] ? '0 : (addend_sum >> LIMB_SHIFT) | (addend_sum << (BITS - LIMB_SHIFT));
    assign addend_chunks[CHUNKS+1] = mac_stage[5] ? '0 : (addend_carry >> LIMB_SHIFT) | (addend_carry << (BITS - LIMB_SHIFT));

    residue_tree #(.BITS(BITS), .INPUTS(CHUNKS+2)) addend_tree (
      .operand      (addend_chunks),
      .sum_vector   (addend_sum_next),
      .carry_vector (addend_carry_next),
      .residue      ()
    );

    always_ff @(posedge clk) begin
      if (|mac_stage[8:5]) begin
        addend_sum <= addend_sum_next;
        addend_carry <= addend_carry_next;
      end
    end

    // PREDICTION, CYCLE 9
    // Injection adds 2, so that it cannot cancel the 1 that a planted carry
    // register fault moves res(k) by.
    logic [BITS-1:0] predict_operands [5];
    logic [BITS-1:0] predicted_residue;
    logic [BITS-1:0] predicted;

    assign predict_operands[0] = product_held;
    assign predict_operands[1] = addend_sum;
    assign predict_operands[2] = addend_carry;
    assign predict_operands[3] = record_9.chain_start ? '0 : own_stored;
    assign predict_operands[4] = BITS'({inject_result, 1'b0});

    residue_tree #(.BITS(BITS), .INPUTS(5)) predict_tree (
      .operand      (predict_operands),
      .sum_vector   (),
      .carry_vector (),
      .residue      (predicted_residue)
    );

    always_ff @(posedge clk) begin
      if (mac_stage[9]) begin
        predicted <= predicted_residue;
      end
    end

    // OWN CARRY REGISTER CHECK, CYCLE 9
    logic [BITS-1:0] own_difference;

    assign own_chunks[CHUNKS] = ~own_stored;

    residue_tree #(.BITS(BITS), .INPUTS(CHUNKS+1)) own_tree (
      .operand      (own_chunks),
      .sum_vector   (),
      .carry_vector (),
      .residue      (own_difference)
    );

    logic own_failed;

    always_ff @(posedge clk) begin
      if (mac_stage[9]) begin
        own_failed <= |own_difference;
      end
    end

    // LOW PART, LIMBS IN CYCLES 7 TO 10
    logic [BITS-1:0] low_sum;
    logic [BITS-1:0] low_carry;
    logic [BITS-1:0] low_sum_next;
    logic [BITS-1:0] low_carry_next;

    assign low_chunks[CHUNKS] = mac_stage[7] ? '0 : (low_sum >> LIMB_SHIFT) | (low_sum << (BITS - LIMB_SHIFT));
    assign low_chunks[CHUNKS+1] = mac_stage[7] ? '0 : (low_carry >> LIMB_SHIFT) | (low_carry << (BITS - LIMB_SHIFT));

    residue_tree #(.BITS(BITS), .INPUTS(CHUNKS+2)) low_tree (
      .operand      (low_chunks),
      .sum_vector   (low_sum_next),
      .carry_vector (low_carry_next),
      .residue      ()
    );

    always_ff @(posedge clk) begin
      if (|mac_stage[10:7]) begin
        low_sum <= low_sum_next;
        low_carry <= low_carry_next;
      end
    end

    // HIGH PART, CYCLE 10
    logic [BITS-1:0] high_residue;
    logic [BITS-1:0] high_held;

    residue_tree #(.BITS(BITS), .INPUTS(CHUNKS)) high_tree (
      .operand      (high_chunks),
      .sum_vector   (),
      .carry_vector (),
      .residue      (high_residue)
    );

    always_ff @(posedge clk) begin
      if (mac_stage[10]) begin
        high_held <= high_residue;
      end
    end

    // OTHER CARRY REGISTER CHECK, CYCLE 10
    logic [BITS-1:0] other_difference;

    assign other_chunks[CHUNKS] = ~other_stored;

    residue_tree #(.BITS(BITS), .INPUTS(CHUNKS+1)) other_tree (
      .operand      (other_chunks),
      .sum_vector   (),
      .carry_vector (),
      .residue      (other_difference)
    );

    logic other_failed;

    always_ff @(posedge clk) begin
      if (mac_stage[10]) begin
        other_failed <= |other_difference;
      end
    end

    // RESULT CHECK, CYCLE 11
    logic [BITS-1:0] result_operands [4];
    logic [BITS-1:0] result_difference;

    assign result_operands[0] = low_sum;
    assign result_operands[1] = low_carry;
    assign result_operands[2] = (high_held << WINDOW_SHIFT) | (high_held >> (BITS - WINDOW_SHIFT));
    assign result_operands[3] = ~predicted;

    residue_tree #(.BITS(BITS), .INPUTS(4)) result_tree (
      .operand      (result_operands),
      .sum_vector   (),
      .carry_vector (),
      .residue      (result_difference)
    );

    logic result_failed;

    assign result_failed = |result_difference;

    // FOLD CHECK, CYCLE 11
    logic [BITS-1:0] fold_difference;

    assign fold_chunks[CHUNKS] = ~(BITS'(top_carry) << LIMB_SHIFT);
    assign fold_chunks[CHUNKS+1] = high_held;
    assign fold_chunks[CHUNKS+2] = other_stored;
    assign fold_chunks[CHUNKS+3] = BITS'({record_9.inject[INJECT_FOLD], fold_value});  // injection adds 2

    residue_tree #(.BITS(BITS), .INPUTS(CHUNKS+4)) fold_tree (
      .operand      (fold_chunks),
      .sum_vector   (),
      .carry_vector (),
      .residue      (fold_difference)
    );

    logic fold_failed;

    assign fold_failed = |fold_difference;
  end

  assign high_residue_7 = residue[0].high_residue;
  assign high_residue_15 = residue[1].high_residue;

  logic [1:0] own_fail;
  logic [1:0] other_fail;
  logic [1:0] result_fail;
  logic [1:0] fold_fail;

  assign own_fail = {residue[1].own_failed, residue[0].own_failed};
  assign other_fail = {residue[1].other_failed, residue[0].other_failed};
  assign result_fail = {residue[1].result_failed, residue[0].result_failed};
  assign fold_fail = {residue[1].fold_failed, residue[0].fold_failed};

  // CHECK REGISTER AT EDGE 12
  logic       fold_mac;
  logic [4:0] failed;                       // code bits 7:3

  assign fold_mac = record_9.opcode == OP_MAC_FOLD;
  assign failed[4] = fold_mac && record_9.check_enable[CHECK_FOLD] && ((|fold_fail) || fold_mismatch);
  assign failed[3] = !record_9.chain_start && record_9.check_enable[CHECK_CARRY] && (|own_fail);
  assign failed[2] = record_9.check_enable[CHECK_RESULT_15] && result_fail[1];
  assign failed[1] = record_9.check_enable[CHECK_RESULT_7] && result_fail[0];
  assign failed[0] = fold_mac && record_9.check_enable[CHECK_CARRY] && (|other_fail);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      check_error <= 1'b0;
      check_code <= '0;
    end else if (mac_stage[11] && (|failed)) begin
      check_error <= 1'b1;
      check_code <= {failed, record_9.carry_select};
    end else begin
      check_error <= 1'b0;
      check_code <= '0;
    end
  end

endmodule
