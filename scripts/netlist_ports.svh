// Ports of the ulladulla netlist, with every functional input idle.
logic         clk = 1'b0;
logic         rst_n;
logic         issue_valid = 1'b0;
logic         issue_ready;
logic [31:0]  issue_command = '0;
logic [63:0]  issue_multiplier = '0;
logic         result_valid;
logic [63:0]  result_carry;
logic [3:0]   result_status;
logic         check_error;
logic [7:0]   check_code;
logic         l2_request_valid = 1'b0;
logic         l2_request_ready;
logic         l2_request_write = 1'b0;
logic [9:0]   l2_request_address = '0;
logic [255:0] l2_request_data = '0;
logic         l2_response_valid;
logic [255:0] l2_response_data;
logic         scan_enable;
logic [15:0]  scan_in = '0;
logic [15:0]  scan_out;

ulladulla dut (.*);
