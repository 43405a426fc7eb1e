// Lemma: each radix-4 Booth digit equals -2*b[2j+1] + b[2j] + b[2j-1], and the top digit is never negative.
module booth_recoding_proof
  import ulladulla_pkg::*;
(
  input logic [63:0] multiplier
);

  logic [66:0]               extended;
  booth_digit_t [DIGITS-1:0] digits;

  assign extended = {2'b00, multiplier, 1'b0};

  // Recoding rule of the issue decoder
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      digits[digit].one = extended[2*digit+1] ^ extended[2*digit];
      digits[digit].two = (extended[2*digit+2] && !extended[2*digit+1] && !extended[2*digit])
                       || (!extended[2*digit+2] && extended[2*digit+1] && extended[2*digit]);
      digits[digit].negative = extended[2*digit+2] && !(extended[2*digit+1] && extended[2*digit]);
    end
  end

  for (genvar digit = 0; digit < DIGITS; digit++) begin : digit_check
    logic signed [3:0] magnitude;
    logic signed [3:0] value;
    logic signed [3:0] weighted;

    assign magnitude = digits[digit].two ? 4'sd2 : (digits[digit].one ? 4'sd1 : 4'sd0);
    assign value = digits[digit].negative ? -magnitude : magnitude;
    assign weighted = -4'sd2 * $signed({3'b000, extended[2*digit+2]}) + $signed({3'b000, extended[2*digit+1]}) + $signed({3'b000, extended[2*digit]});

    always_comb begin
      assert (!(digits[digit].one && digits[digit].two));
      assert (value == weighted);
    end
  end

  always_comb begin
    assert (!digits[DIGITS-1].negative);
  end

endmodule
