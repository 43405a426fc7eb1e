// Clock gate cell as a plain wire; every proof here is a single step over free register state.
module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK;
endmodule
