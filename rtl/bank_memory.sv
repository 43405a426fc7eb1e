// One 256x64 SRAM bank with its own clock gate and clock buffer.
module bank_memory
  import ulladulla_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_enable,
  input  logic                 chip_enable,
  input  logic                 write_enable,
  input  logic [7:0]           address,
  input  logic [LIMB_BITS-1:0] write_data,
  output logic [LIMB_BITS-1:0] read_data
);

  logic gated_clk;
  logic sram_clk;

  // CLOCK
  clock_gate u_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // The SRAM clock pin is 25 fF. BUFx10 drives it with about 28 ps of slew at
  // TT and 43 ps at SS, inside the 60 ps limit with room for the wire.
  BUFx10_ASAP7_75t_R u_clock_buffer (
    .A (gated_clk),
    .Y (sram_clk)
  );

  // SRAM
  // Scan shift opens the gate, so the enables are held low to keep the
  // contents.
  fakeram_256x64 sram (
    .clk     (sram_clk),
    .ce_in   (chip_enable & ~scan_enable),
    .we_in   (write_enable & ~scan_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
