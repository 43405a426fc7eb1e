// Eight checked carry registers and the duplicated fold bits of the four contexts.
module carry_registers
  import ulladulla_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_enable,
  input  logic [11:2] mac_stage,
  input  logic        fold_clear,         // cycle 10
  input  launch_t     record_5,
  input  launch_t     record_9,
  input  logic [63:0] high_part,          // cycle 10
  input  logic [2:0]  high_residue_7,     // cycle 10
  input  logic [3:0]  high_residue_15,    // cycle 10
  input  logic        fold_carry,         // cycle 10
  output logic [63:0] carry_value,        // k, cycle 5
  output logic [63:0] own_value,          // cycles 9 to 12
  output logic [2:0]  own_residue_7,
  output logic [3:0]  own_residue_15,
  output logic [63:0] other_value,        // cycles 10 to 13
  output logic [2:0]  other_residue_7,
  output logic [3:0]  other_residue_15,
  output logic        fold_value,         // cycles 10 to 13
  output logic        fold_mismatch       // the two copies differ, cycles 10 to 13
);

  typedef struct packed {
    logic [63:0] value;
    logic [2:0]  residue_7;
    logic [3:0]  residue_15;
  } carry_entry_t;

  carry_entry_t               entry [CARRY_REGISTERS];
  logic [CONTEXTS-1:0]        fold_first;
  logic [CONTEXTS-1:0]        fold_second;

  // WRITE AT EDGE 11
  logic         write;
  logic         fold_write;
  logic [1:0]   write_context;
  carry_entry_t write_entry;

  assign write = mac_stage[10];
  assign fold_write = mac_stage[10] && (record_9.opcode == OP_MAC_FOLD);
  assign write_context = record_9.carry_select[2:1];
  assign write_entry.value = high_part;
  assign write_entry.residue_7 = high_residue_7 ^ {2'b00, record_9.inject[INJECT_CARRY]};
  assign write_entry.residue_15 = high_residue_15 ^ {3'b000, record_9.inject[INJECT_CARRY]};

  for (genvar index = 0; index < CARRY_REGISTERS; index++) begin : register
    logic entry_clk;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      ((write && (record_9.carry_select == index)) || !core_rst_n),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    carry_entry_t stored;

    always_ff @(posedge entry_clk) begin
      if (!core_rst_n) begin
        stored <= '0;
      end else begin
        stored <= write_entry;
      end
    end

    assign entry[index] = stored;
  end

  // A fold clear comes from a configuration packet at its own edge 11, so it
  // is ordered with the fold MACs around it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fold_first <= '0;
      fold_second <= '0;
    end else if (fold_write) begin
      fold_first[write_context] <= fold_carry;
      fold_second[write_context] <= fold_carry ^ record_9.inject[INJECT_FOLD_COPY];
    end else if (fold_clear) begin
      fold_first[record_9.fold_clear_context] <= 1'b0;
      fold_second[record_9.fold_clear_context] <= 1'b0;
    end
  end

  // K READ, CYCLE 5
  // The previous MAC on this register is either dependent, faulted or at least
  // eight edges older, so its write landed by edge 3.
  assign carry_value = record_5.chain_start ? '0 : entry[record_5.carry_select].value;

  // OWN REGISTER READ AT EDGE 9
  // A MAC launched four edges earlier writes at its edge 11, which is edge 7 here.
  logic own_clk;

  clock_gate own_gate (
    .clk         (clk),
    .enable      (mac_stage[8]),
    .test_enable (scan_enable),
    .gated_clk   (own_clk)
  );

  always_ff @(posedge own_clk) begin
    own_value <= entry[record_5.carry_select].value;
    own_residue_7 <= entry[record_5.carry_select].residue_7;
    own_residue_15 <= entry[record_5.carry_select].residue_15;
  end

  // OTHER REGISTER AND FOLD BIT READ AT EDGE 10
  logic       other_clk;
  logic [2:0] other_select;
  logic [1:0] read_context;

  assign other_select = record_9.carry_select ^ 3'd1;
  assign read_context = record_9.carry_select[2:1];

  clock_gate other_gate (
    .clk         (clk),
    .enable      (mac_stage[9]),
    .test_enable (scan_enable),
    .gated_clk   (other_clk)
  );

  always_ff @(posedge other_clk) begin
    other_value <= entry[other_select].value;
    other_residue_7 <= entry[other_select].residue_7;
    other_residue_15 <= entry[other_select].residue_15;
    fold_value <= fold_first[read_context];
    fold_mismatch <= fold_first[read_context] ^ fold_second[read_context];
  end

endmodule
