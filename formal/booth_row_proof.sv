// Lemma: a Booth row holds digit * limb + 2^65 - negative for any limb and any digit.
module booth_row_proof
  import ulladulla_pkg::*;
(
  input logic [63:0]  limb,
  input booth_digit_t digit
);

  logic [65:0] row;
  logic [66:0] multiple;
  logic [66:0] field;

  booth_row dut (
    .limb  (limb),
    .digit (digit),
    .row   (row)
  );

  assign multiple = digit.two ? {2'b00, limb, 1'b0} : (digit.one ? {3'b000, limb} : '0);
  assign field = {1'b0, row};

  // A negative digit is checked as 2^65 - 1 - multiple, which keeps the solver on additions.
  always_comb begin
    assume (!(digit.one && digit.two));
    if (digit.negative) begin
      assert (field + multiple + 67'd1 == (67'd1 << 65));
    end else begin
      assert (field == (67'd1 << 65) + multiple);
    end
  end

endmodule
