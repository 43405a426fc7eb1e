// Residue modulo 2^BITS - 1 of a sum of operands, by end-around-carry full adders.
module residue_tree #(
  parameter int BITS = 3,
  parameter int INPUTS = 2                  // at least two
) (
  input  logic [BITS-1:0] operand [INPUTS],
  output logic [BITS-1:0] sum_vector,       // carry-save form of the residue
  output logic [BITS-1:0] carry_vector,
  output logic [BITS-1:0] residue           // reduced, all ones mapped to zero
);

  function automatic int rows_after(int levels);
    int rows;
    rows = INPUTS;
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // END-AROUND CARRY-SAVE LEVELS
  for (genvar level = 0; level < LEVELS; level++) begin : tree
    localparam int ROWS = rows_after(level);
    localparam int NEXT = rows_after(level + 1);

    logic [BITS-1:0] level_in [ROWS];
    logic [BITS-1:0] level_out [NEXT];

    if (level == 0) begin : first
      assign level_in = operand;
    end else begin : next
      assign level_in = tree[level-1].level_out;
    end

    carry_save_level #(.WIDTH(BITS), .INPUTS(ROWS), .END_AROUND(1'b1)) reduce (
      .operand (level_in),
      .result  (level_out)
    );
  end

  if (LEVELS == 0) begin : direct
    assign sum_vector = operand[0];
    assign carry_vector = operand[1];
  end else begin : reduced
    assign sum_vector = tree[LEVELS-1].level_out[0];
    assign carry_vector = tree[LEVELS-1].level_out[1];
  end

  // FINAL END-AROUND ADDITION
  logic [BITS:0]   total;
  logic [BITS-1:0] folded;

  assign total = {1'b0, sum_vector} + {1'b0, carry_vector};
  assign folded = total[BITS-1:0] + {{(BITS-1){1'b0}}, total[BITS]};
  assign residue = (&folded) ? '0 : folded;

endmodule
