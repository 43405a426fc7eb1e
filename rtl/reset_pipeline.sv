// Synchronous reset stages for the instruction path and the later L2 path.
module reset_pipeline
  import ulladulla_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n,    // instruction pipeline, carry registers, configuration
  output logic l2_rst_n,      // L2 port, frame and bank channels, after the L2 drain
  output logic released       // every stage out of reset
);

  logic [RESET_STAGES-1:0] stage;

  // The L2 path leaves reset later by the depth of its drain, so that L2
  // requests accepted before the reset was sampled still get their responses.
  always_ff @(posedge clk) begin
    stage <= {stage[RESET_STAGES-2:0], rst_n};
  end

  assign core_rst_n = stage[1];
  assign l2_rst_n = stage[RESET_STAGES-1];
  assign released = &stage;

endmodule
