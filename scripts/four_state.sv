// Four-state reset check of the ulladulla netlist from an unknown start.
module four_state;

  localparam int RESET_EDGES = 8;
  localparam int WATCH_EDGES = 64;

  `include "netlist_ports.svh"

  initial rst_n = 1'b0;
  initial scan_enable = 1'b0;

  always #5 clk = ~clk;

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 7;
  string name [OUTPUTS] = '{"issue_ready", "result_valid", "check_error", "l2_request_ready",
                            "l2_response_valid", "result_status", "check_code"};

  function automatic logic [7:0] sample(int index);
    case (index)
      0: return {7'b0, issue_ready};
      1: return {7'b0, result_valid};
      2: return {7'b0, check_error};
      3: return {7'b0, l2_request_ready};
      4: return {7'b0, l2_response_valid};
      5: return {4'b0, result_status};
      default: return check_code;
    endcase
  endfunction

  // RESET AND WATCH
  // The outputs are read at each falling edge, from the last edge with rst_n
  // low (edge 0) on. Status and code must also be zero, because no
  // instruction is issued.
  int unknown [OUTPUTS];
  int nonzero [OUTPUTS];
  int first_bad [OUTPUTS];
  logic [7:0] last_value [OUTPUTS];
  int first_high [OUTPUTS];

  initial begin
    int failed;
    logic [7:0] value;

    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      nonzero[i] = 0;
      first_bad[i] = -1;
      first_high[i] = -1;
    end

    repeat (RESET_EDGES - 1) @(posedge clk);
    for (int edge_count = 0; edge_count <= WATCH_EDGES; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      for (int i = 0; i < OUTPUTS; i++) begin
        value = sample(i);
        last_value[i] = value;
        if ($isunknown(value)) begin
          unknown[i]++;
          first_bad[i] = (first_bad[i] < 0) ? edge_count : first_bad[i];
        end else if (i >= 5 && value != 0) begin
          nonzero[i]++;
          first_bad[i] = (first_bad[i] < 0) ? edge_count : first_bad[i];
        end else if (value != 0 && first_high[i] < 0) begin
          first_high[i] = edge_count;
        end
      end
      rst_n = 1'b1;
    end

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0 && nonzero[i] == 0) begin
        if (first_high[i] < 0) begin
          $display("FOUR STATE %-18s known, low throughout", name[i]);
        end else begin
          $display("FOUR STATE %-18s known, high from edge %0d", name[i], first_high[i]);
        end
      end else begin
        failed++;
        $display("FOUR STATE %-18s FAIL: %0d unknown and %0d nonzero samples, first at edge %0d, last value %b",
                 name[i], unknown[i], nonzero[i], first_bad[i], last_value[i]);
      end
    end
    $display("FOUR STATE rst_n low for %0d edges, outputs watched for %0d edges after", RESET_EDGES, WATCH_EDGES);
    if (failed != 0) begin
      $fatal(1, "FOUR STATE FAIL: %0d of %0d control outputs", failed, OUTPUTS);
    end
    $display("FOUR STATE PASS");
    $finish;
  end

endmodule
