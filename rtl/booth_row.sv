// One Booth row: the digit's multiple of the limb, complemented when negative, with its sign bit inverted.
module booth_row
  import ulladulla_pkg::*;
(
  input  logic [63:0]  limb,
  input  booth_digit_t digit,
  output logic [65:0]  row            // digit * limb + 2^65 - digit.negative
);

  logic [65:0] single;
  logic [65:0] double;
  logic [65:0] multiple;

  assign single = {2'b00, limb};
  assign double = {1'b0, limb, 1'b0};
  assign multiple = (({66{digit.one}} & single) | ({66{digit.two}} & double)) ^ {66{digit.negative}};
  assign row = {~multiple[65], multiple[64:0]};

endmodule
