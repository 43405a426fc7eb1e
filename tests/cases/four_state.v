// A netlist whose issue_ready comes from a flop that no reset reaches.
// expect: FOUR STATE issue_ready        FAIL
module ulladulla (clk, rst_n, issue_valid, issue_ready, issue_command, issue_multiplier,
    result_valid, result_carry, result_status, check_error, check_code,
    l2_request_valid, l2_request_ready, l2_request_write, l2_request_address, l2_request_data,
    l2_response_valid, l2_response_data, scan_enable, scan_in, scan_out);
  input clk;
  input rst_n;
  input issue_valid;
  output issue_ready;
  input [31:0] issue_command;
  input [63:0] issue_multiplier;
  output result_valid;
  output [63:0] result_carry;
  output [3:0] result_status;
  output check_error;
  output [7:0] check_code;
  input l2_request_valid;
  output l2_request_ready;
  input l2_request_write;
  input [9:0] l2_request_address;
  input [255:0] l2_request_data;
  output l2_response_valid;
  output [255:0] l2_response_data;
  input scan_enable;
  input [15:0] scan_in;
  output [15:0] scan_out;

  wire low;
  wire ready_n;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  SDFHx1_ASAP7_75t_R ready_q (.CLK(clk), .D(ready_n), .SE(scan_enable), .SI(scan_in[0]), .QN(ready_n));
  INVx1_ASAP7_75t_R ready_buffer (.A(ready_n), .Y(issue_ready));

  assign result_valid = low;
  assign result_carry = 64'b0;
  assign result_status = 4'b0;
  assign check_error = low;
  assign check_code = 8'b0;
  assign l2_request_ready = low;
  assign l2_response_valid = low;
  assign l2_response_data = 256'b0;
  assign scan_out = 16'b0;
endmodule
