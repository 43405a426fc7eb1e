// Bank macro model that reports its enables and clock edges to the testbench.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:255];
  int        bank = -1;

  // ACCESS
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end

  // PINS FOR THE TESTBENCH
  // The bank number is taken from the instance path, which holds bank[N] in
  // the RTL and u_bank[N] in the flattened netlists.
  initial begin
    string path;
    int number;
    int position;
    path = $sformatf("%m");
    number = -1;
    for (int i = 0; i + 5 < path.len(); i++)
      if (number < 0 && path.substr(i, i + 4) == "bank[") begin
        number = 0;
        position = i + 5;
        while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
          number = 10 * number + int'(path[position] - "0");
          position++;
        end
        if (position == i + 5 || position >= path.len() || path[position] != "]")
          number = -1;
      end
    bank = number;
    ulladulla_model::pin_banks.push_back(number);
    ulladulla_model::pin_instances.push_back(path);
  end

  always_comb
    if (bank >= 0 && bank < $bits(ulladulla_model::pin_chip_enable)) begin
      ulladulla_model::pin_chip_enable[bank] = ce_in;
      ulladulla_model::pin_write_enable[bank] = we_in;
    end

  always @(posedge clk)
    if (bank >= 0 && bank < $bits(ulladulla_model::pin_clocked))
      ulladulla_model::pin_clocked[bank] = 1'b1;

endmodule
