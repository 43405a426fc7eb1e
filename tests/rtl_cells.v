// Behavioural model of the one kit buffer that the RTL instantiates, for the
// project's own RTL simulation (make checks-bench). The clock gates are in
// scripts/clock_gate_cells.v and the banks in scripts/fakeram_model.v.
module BUFx10_ASAP7_75t_R (input A, output Y);
  assign Y = A;
endmodule
