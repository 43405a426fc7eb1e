`timescale 1ns / 1ps

// Directed tests of the checks and error injection at the ports of ulladulla,
// for cases that the main testbench does not reach. Every accepted command is
// run through the reference model (tb/ulladulla_model.sv); each result's
// status and carry, and the check pulse one cycle after it, must equal the
// model's. Each test also checks that its operands give the case it is named
// for, so that a change of data cannot turn it into a weaker test.
//
// +test=fold_copy
//   Error injection bit 4 (second copy of the fold bit inverted) on MACs with
//   fold whose carry out of the top is 1, and on one whose carry is 0, in all
//   four contexts. The next MAC with fold of the context must report the fold
//   check (Ulladulla-MAC specification, Checks and error injection). With the
//   second copy written as an OR in place of the XOR, which differs only on a
//   carry of 1, every run of the main testbench passes and this test fails
//   (tests/faults/fold_copy_or.patch).
module ulladulla_checks_tb;
  import ulladulla_pkg::*;
  import ulladulla_model::*;

  localparam int RESET_EDGES = 8;
  localparam int RESULT_TIMEOUT = 400;
  localparam longint WATCHDOG_CYCLES = 20000;

  // PORTS
  // Declared with every functional input idle, and the design as dut
  `include "scripts/netlist_ports.svh"

  // CLOCK
  real    period_ns = 1.0666;
  longint edge_count = 0;
  string  test_name = "";

  initial begin
    clk = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    if ($realtime > 0)
      edge_count = edge_count + 1;

  // RANDOM NUMBERS
  // SplitMix64, so that every run is repeatable whatever seeds $urandom
  logic [63:0] random_state;

  function automatic logic [63:0] random64();
    logic [63:0] z;
    random_state = random_state + 64'h9e37_79b9_7f4a_7c15;
    z = random_state;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  // COMMANDS
  // Fields of a MAC command, from bit 31 down (Ulladulla-MAC interface, Command formats)
  typedef struct packed {
    logic [1:0] opcode;
    logic [2:0] register;
    logic       chain_start;
    logic [3:0] multiplicand_slot;
    logic [3:0] multiplicand_window;
    logic [3:0] addend_slot;
    logic [5:0] addend_limb;
    logic [3:0] destination_slot;
    logic [3:0] destination_window;
  } mac_command_t;

  function automatic logic [31:0] mac(logic [1:0] opcode, int register, bit chain_start, int multiplicand_slot,
                                      int multiplicand_window, int addend_slot, int addend_limb,
                                      int destination_slot, int destination_window);
    mac_command_t command;
    command.opcode = opcode;
    command.register = 3'(register);
    command.chain_start = chain_start;
    command.multiplicand_slot = 4'(multiplicand_slot);
    command.multiplicand_window = 4'(multiplicand_window);
    command.addend_slot = 4'(addend_slot);
    command.addend_limb = 6'(addend_limb);
    command.destination_slot = 4'(destination_slot);
    command.destination_window = 4'(destination_window);
    return command;
  endfunction

  // A configuration packet: item in bits 29:26, context in 25:24, value in 4:0
  function automatic logic [31:0] configuration(logic [3:0] item, int context_index, int value);
    return {OP_CONFIG, item, 2'(context_index), 19'd0, 5'(value)};
  endfunction

  // SCOREBOARD
  typedef struct packed {
    longint      accept_edge;
    logic [31:0] command;
    outcome_t    outcome;
  } issue_record_t;

  issue_record_t expected_results[$];
  logic [7:0]    expected_code = '0;  // of the check pulse in the next cycle
  bit            failed = 0;
  bit            armed = 0;          // from the first cycle with both readies high
  bit            issue_fired = 0;
  bit            l2_fired = 0;
  int            l2_outstanding = 0;
  int            commands = 0;
  int            results = 0;
  int            pulses = 0;

  // The first failure ends the run
  task automatic fail(string reason);
    if (failed)
      return;
    failed = 1;
    $display("BENCH FAIL %s (cycle %0d)", reason, edge_count);
    $finish;
  endtask

  // Runs at the falling edge: inputs are stable, and outputs show what the next
  // rising edge samples.
  always @(negedge clk) if ($realtime > 0) begin
    logic [7:0] code;
    issue_fired = issue_valid && issue_ready;
    l2_fired = l2_request_valid && l2_request_ready;
    if (armed) begin
      code = expected_code;
      expected_code = '0;
      if (check_error !== (code != '0) || check_code !== code)
        fail($sformatf("check_error %b check_code %02h, expected %b %02h", check_error, check_code, code != '0,
                       code));
      if (code != '0)
        pulses++;

      if (result_valid) begin
        issue_record_t record;
        if (expected_results.size() == 0) begin
          fail("result_valid with no command outstanding");
        end else begin
          record = expected_results.pop_front();
          if (result_status !== record.outcome.status || result_carry !== record.outcome.carry)
            fail($sformatf("result of command %08h accepted at %0d: status %0d carry %016h, expected %0d %016h",
                           record.command, record.accept_edge, result_status, result_carry,
                           record.outcome.status, record.outcome.carry));
          expected_code = record.outcome.code;
          results++;
        end
      end else if (expected_results.size() > 0 && edge_count - expected_results[0].accept_edge > RESULT_TIMEOUT) begin
        fail($sformatf("no result for command %08h accepted at %0d", expected_results[0].command,
                       expected_results[0].accept_edge));
      end

      if (l2_response_valid) begin
        if (l2_outstanding == 0)
          fail("l2_response_valid with no request outstanding");
        l2_outstanding--;
      end

      if (issue_fired) begin
        issue_record_t record;
        record.accept_edge = edge_count + 1;
        record.command = issue_command;
        record.outcome = ulladulla_model::execute(issue_command, issue_multiplier);
        if (record.outcome.unknown)
          fail($sformatf("bench error: command %08h reads a limb that the model does not know", issue_command));
        expected_results.push_back(record);
        commands++;
      end

      if (l2_fired) begin
        if (!l2_request_write)
          fail("bench error: this bench makes L2 writes only");
        ulladulla_model::l2_write(l2_request_address, l2_request_data);
        l2_outstanding++;
      end
    end
  end

  // DRIVERS
  // Inputs change at 20% of the cycle.
  task automatic step();
    @(posedge clk);
    #(period_ns * 0.2);
  endtask

  task automatic issue(logic [31:0] command, logic [63:0] multiplier);
    issue_valid = 1;
    issue_command = command;
    issue_multiplier = multiplier;
    do step(); while (!issue_fired);
    issue_valid = 0;
    issue_command = 32'(random64());
    issue_multiplier = random64();
  endtask

  task automatic l2_write(int physical_slot, int window, logic [255:0] data);
    l2_request_valid = 1;
    l2_request_write = 1;
    l2_request_address = 10'(16 * physical_slot + window);
    l2_request_data = data;
    do step(); while (!l2_fired);
    l2_request_valid = 0;
    l2_request_address = 10'(random64());
    l2_request_data = {random64(), random64(), random64(), random64()};
  endtask

  task automatic wait_quiet();
    while (expected_results.size() > 0 || expected_code != '0 || l2_outstanding > 0)
      step();
    step();
  endtask

  // The fold bit of a context and whether its second copy was written inverted,
  // as the model holds them after the last accepted command
  task automatic expect_fold(int context_index, bit fold_bit, bit planted, string where);
    if (ulladulla_model::fold_bit[context_index] != fold_bit ||
        ulladulla_model::fold_planted[context_index] != planted)
      fail($sformatf("bench error: %s in context %0d gives fold bit %0d, planted %0d, meant %0d, %0d", where,
                     context_index, ulladulla_model::fold_bit[context_index],
                     ulladulla_model::fold_planted[context_index], fold_bit, planted));
  endtask

  // The last accepted command must make a check pulse with this code (0: none)
  task automatic expect_code(logic [7:0] code, string where);
    if (expected_results.size() == 0 || expected_results[$].outcome.code != code)
      fail($sformatf("bench error: %s expects check code %02h from the model, which gives %02h", where, code,
                     expected_results.size() == 0 ? 8'h00 : expected_results[$].outcome.code));
  endtask

  // FOLD COPY
  // Slots are logical, context c owning physical slots 16c to 16c + 15 after
  // reset. Slot 6 is all ones: a MAC from its window 0 and limb 0 with
  // chain start and multiplier 2^64 - 1 has high part 2^64 - 1. Slots 0 and 1
  // hold random data. Destinations are in slot 2.
  task automatic fold_carry_one(int context_index, bit inject_copy, bit check_on);
    int r0 = 2 * context_index;
    int r1 = r0 + 1;
    issue(configuration(ITEM_CHECK_ENABLE, 0, 4'b1111), random64());
    issue(mac(OP_MAC, r0, 1, 6, 0, 6, 0, 2, 9), '1);
    issue(configuration(ITEM_INJECT, 0, inject_copy ? 1 << INJECT_FOLD_COPY : 0), random64());
    // high part 2^64 - 1 plus register r0's 2^64 - 1: carry 1 whatever the fold bit
    issue(mac(OP_MAC_FOLD, r1, 1, 6, 0, 6, 0, 2, 10), '1);
    expect_fold(context_index, 1, inject_copy, "the MAC with fold of carry 1");
    issue(configuration(ITEM_INJECT, 0, 0), random64());
    if (!check_on)
      issue(configuration(ITEM_CHECK_ENABLE, 0, 4'b1111 & ~(4'b1 << CHECK_FOLD)), random64());
    issue(mac(OP_MAC_FOLD, r1, 0, 0, 8, 1, 8, 2, 12), random64());
    expect_code(inject_copy && check_on ? 8'h80 | 8'(r1) : 8'h00, "the MAC with fold after it");
    expect_fold(context_index, ulladulla_model::fold_bit[context_index], 0, "the MAC with fold after it");
    issue(configuration(ITEM_CHECK_ENABLE, 0, 4'b1111), random64());
    // The fault was removed by the write of the fold bits
    issue(mac(OP_MAC_FOLD, r1, 0, 0, 9, 1, 12, 2, 14), random64());
    expect_code(8'h00, "the second MAC with fold after it");
  endtask

  task automatic fold_carry_zero(int context_index);
    int r0 = 2 * context_index;
    int r1 = r0 + 1;
    issue(configuration(ITEM_FOLD_CLEAR, context_index, 0), random64());
    issue(mac(OP_MAC, r0, 1, 0, 0, 0, 0, 2, 0), 64'd0);
    issue(configuration(ITEM_INJECT, 0, 1 << INJECT_FOLD_COPY), random64());
    // high part 0, register r0 holds 0 and the fold bit is 0: carry 0
    issue(mac(OP_MAC_FOLD, r1, 1, 1, 0, 1, 0, 2, 1), 64'd0);
    expect_fold(context_index, 0, 1, "the MAC with fold of carry 0");
    issue(configuration(ITEM_INJECT, 0, 0), random64());
    issue(mac(OP_MAC_FOLD, r1, 0, 0, 8, 1, 8, 2, 3), random64());
    expect_code(8'h80 | 8'(r1), "the MAC with fold after it");
  endtask

  task automatic test_fold_copy();
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int w = 0; w < 16; w++) begin
        l2_write(16 * c + 6, w, '1);
        l2_write(16 * c, w, {random64(), random64(), random64(), random64()});
        l2_write(16 * c + 1, w, {random64(), random64(), random64(), random64()});
      end
    end
    wait_quiet();
    for (int c = 0; c < CONTEXTS; c++) begin
      fold_carry_one(c, 1, 1);    // the case itself
      fold_carry_one(c, 0, 1);    // no fault: no pulse on a carry of 1
      fold_carry_one(c, 1, 0);    // fault with the fold check off: no pulse, and the next write removes it
      fold_carry_zero(c);
    end
    wait_quiet();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    random_state = 64'h2545_f491_4f6c_dd1d;
    ulladulla_model::clear_memory();
    ulladulla_model::reset_state();
    scan_enable = 0;
    fork
      #(WATCHDOG_CYCLES * period_ns) fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
    join_none

    rst_n = 0;
    repeat (RESET_EDGES) step();
    rst_n = 1;
    while (!(issue_ready === 1'b1 && l2_request_ready === 1'b1))
      step();
    armed = 1;

    case (test_name)
      "fold_copy": test_fold_copy();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (expected_results.size() > 0 || l2_outstanding > 0)
      fail("commands still outstanding at the end");
    $display("INFO commands %0d results %0d check pulses %0d cycles %0d", commands, results, pulses, edge_count);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
