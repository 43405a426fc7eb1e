`timescale 1ns / 1ps

module ulladulla_tb;
  import ulladulla_pkg::*;
  import ulladulla_model::*;

  // BOUNDS
  localparam int MODMUL_BOUND = 8250 * 64 / SLICE_WIDTH;
  localparam int L2_LATENCY_MIN = 4;
  localparam int L2_LATENCY_MAX = 3 + ISSUE_INTERVAL;
  localparam int RESET_EDGES = 8;
  localparam int RESULT_TIMEOUT = 400;
  localparam longint WATCHDOG_CYCLES = 120000;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         issue_valid;
  logic         issue_ready;
  logic [31:0]  issue_command;
  logic [63:0]  issue_multiplier;
  logic         result_valid;
  logic [63:0]  result_carry;
  logic [3:0]   result_status;
  logic         check_error;
  logic [7:0]   check_code;
  logic         l2_request_valid;
  logic         l2_request_ready;
  logic         l2_request_write;
  logic [9:0]   l2_request_address;
  logic [255:0] l2_request_data;
  logic         l2_response_valid;
  logic [255:0] l2_response_data;
  logic         scan_enable;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ulladulla dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .issue_valid        (issue_valid),
    .issue_ready        (issue_ready),
    .issue_command      (issue_command),
    .issue_multiplier   (issue_multiplier),
    .result_valid       (result_valid),
    .result_carry       (result_carry),
    .result_status      (result_status),
    .check_error        (check_error),
    .check_code         (check_code),
    .l2_request_valid   (l2_request_valid),
    .l2_request_ready   (l2_request_ready),
    .l2_request_write   (l2_request_write),
    .l2_request_address (l2_request_address),
    .l2_request_data    (l2_request_data),
    .l2_response_valid  (l2_response_valid),
    .l2_response_data   (l2_response_data),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // CLOCK
  real    period_ns = 1.0666;
  longint edge_count = 0;
  string  test_name = "smoke";
  int     seed = 1;

  // The clock starts high so that the monitor sees cycle 0 before edge 1.
  // Events at time 0 are ignored, whatever the start value of clk.
  initial begin
    clk = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    if ($realtime > 0)
      edge_count = edge_count + 1;

  // RANDOM NUMBERS
  // Own generator, so every run is repeatable whatever seeds the simulator's $urandom.
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic logic [255:0] random_window();
    logic [255:0] data;
    case (random_below(8))
      0: data = '1;
      1: data = '0;
      2: data = 256'd1;
      3: begin
        for (int j = 0; j < 4; j++)
          case (random_below(4))
            0: data[64*j +: 64] = '0;
            1: data[64*j +: 64] = 64'd1;
            2: data[64*j +: 64] = '1;
            default: data[64*j +: 64] = 64'h8000_0000_0000_0000;
          endcase
      end
      default: data = {random64(), random64(), random64(), random64()};
    endcase
    return data;
  endfunction

  function automatic logic [63:0] random_multiplier();
    case (random_below(8))
      0: return 64'd0;
      1: return 64'd1;
      2: return 64'd3;
      3: return '1;
      4: return 64'h8000_0000_0000_0000;
      default: return random64();
    endcase
  endfunction

  // COMMANDS
  function automatic logic [31:0] mac(logic [1:0] opcode, int register, bit chain_start, int multiplicand_slot,
                                      int multiplicand_window, int addend_slot, int addend_limb,
                                      int destination_slot, int destination_window);
    return {opcode, 3'(register), chain_start, 4'(multiplicand_slot), 4'(multiplicand_window), 4'(addend_slot),
            6'(addend_limb), 4'(destination_slot), 4'(destination_window)};
  endfunction

  function automatic logic [31:0] configuration(int item, int context_index, int base, int count, int value);
    logic [31:0] command = '0;
    command[31:30] = OP_CONFIG;
    command[29:26] = 4'(item);
    command[25:24] = 2'(context_index);
    command[21:16] = 6'(base);
    command[12:8] = 5'(count);
    command[4:0] = 5'(value);
    return command;
  endfunction

  function automatic logic [9:0] window_address(int physical_slot, int window);
    return 10'(16 * physical_slot + window);
  endfunction

  // SCOREBOARD STATE
  typedef struct packed {
    longint      accept_edge;
    longint      result_edge;
    logic [31:0] command;
    logic [63:0] multiplier;
    outcome_t    outcome;
    touch_t      touch;
  } issue_record_t;

  typedef struct packed {
    longint       accept_edge;
    longint       access_edge;
    logic         write;
    logic [9:0]   address;
    logic [255:0] data;
    logic [3:0]   unknown_mask;
  } l2_record_t;

  typedef struct packed {
    longint     cycle;
    logic [7:0] code;
  } check_record_t;

  issue_record_t expected_results[$];
  l2_record_t    expected_l2[$];
  check_record_t expected_checks[$];
  touch_t        pending_touch[$];
  logic [63:0]   low_results[$];
  logic [255:0]  l2_read_log[$];

  bit     failed = 0;
  bit     issue_fired = 0;
  bit     l2_fired = 0;
  bit     issue_held = 0;
  bit     l2_held = 0;

  bit     reset_active = 0;
  bit     reset_seen = 0;
  bit     armed = 0;
  bit     quiet = 0;
  longint armed_cycle = 0;
  longint reset_edge = 0;           // R, first edge with rst_n sampled low
  longint release_edge = 0;         // Q, first edge with rst_n sampled high again

  longint issue_accepts = 0;
  longint l2_accepts = 0;
  longint results_seen = 0;
  longint l2_responses_seen = 0;
  longint discarded = 0;
  longint last_issue_accept_edge = 0;
  longint last_mac_accept_edge = -100;
  longint last_l2_accept_edge = 0;
  longint last_result_edge = 0;
  int     last_result_latency = 0;

  bit     interval_measure = 0;
  int     interval_max = 0;
  bit     l2_interval_measure = 0;
  int     l2_interval_max = 0;
  int     l2_interval_min = 0;
  int     l2_latency_max = 0;
  int     l2_latency_min = 0;
  int     last_l2_latency = 0;

  longint faults = 0;
  longint configuration_faults = 0;
  longint check_pulses = 0;

  bit     log_reads = 0;
  bit     conflict_tracking = 0;
  int     instruction_busy [WINDOWS];
  int     l2_busy [WINDOWS];
  logic [9:0] recent_windows[$];
  longint conflict_waits = 0;

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (cycle %0d)", reason, edge_count);
      $finish;
    end
  endtask

  function automatic string describe(logic [31:0] command, logic [63:0] multiplier);
    return $sformatf("command %08h multiplier %016h", command, multiplier);
  endfunction

  // BANK ENABLES
  // Expected chip and write enables at the SRAM pins, by cycle. Instruction and
  // L2 accesses are kept apart because the two resets drop them at different times.
  localparam int FRAME_CYCLES = 4;
  localparam int MULTIPLICAND_CYCLE = 1;
  localparam int ADDEND_CYCLE = 3;
  localparam int WRITE_CYCLE = 10;
  localparam int RESULT_EDGE = 12;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  typedef struct packed {
    logic [BANKS-1:0] enable;
    logic [BANKS-1:0] write;
  } bank_access_t;

  typedef struct packed {
    longint write_edge;
    int     first_limb;
    int     count;
  } pending_write_t;

  bank_access_t   instruction_access [longint];
  bank_access_t   l2_access [longint];
  pending_write_t pending_writes[$];

  longint pin_check_from = NEVER;
  longint instruction_cutoff = NEVER;
  longint instruction_busy_until = -1;
  longint l2_busy_until = -1;
  int     frame_phase = 3;
  bit     pins_found = 0;
  bit     clock_checked = 0;
  logic [BANKS-1:0] previous_enable = '0;
  longint held_slots = 0;
  longint bank_cycles = 0;

  function automatic logic [BANKS-1:0] quad_banks(int quad);
    return BANKS'(16'h000f) << (4 * (quad % 4));
  endfunction

  function automatic logic [BANKS-1:0] addend_banks(int first_limb);
    logic [BANKS-1:0] banks = '0;
    for (int i = 0; i < WINDOW_LIMBS; i++)
      banks[(first_limb + i) % BANKS] = 1;
    return banks;
  endfunction

  function automatic void expect_access(bit from_l2, longint cycle, logic [BANKS-1:0] banks, bit write);
    bank_access_t access = '0;
    if (!from_l2 && cycle >= instruction_cutoff)
      return;
    if (from_l2 && l2_access.exists(cycle))
      access = l2_access[cycle];
    if (!from_l2 && instruction_access.exists(cycle))
      access = instruction_access[cycle];
    access.enable |= banks;
    if (write)
      access.write |= banks;
    if (from_l2)
      l2_access[cycle] = access;
    else
      instruction_access[cycle] = access;
  endfunction

  function automatic bit held(int multiplicand, int addend, longint slot);
    foreach (pending_writes[i])
      if (pending_writes[i].write_edge > slot &&
          (ulladulla_model::limbs_overlap(multiplicand, 4, pending_writes[i].first_limb, pending_writes[i].count) ||
           ulladulla_model::limbs_overlap(addend, 4, pending_writes[i].first_limb, pending_writes[i].count)))
        return 1;
    return 0;
  endfunction

  // Returns the cycle in which the instruction leaves the issue register
  function automatic longint expect_instruction(logic [31:0] command, longint accept_edge, bit fault);
    logic [1:0] opcode = command[31:30];
    longint launch = accept_edge;
    int multiplicand;
    int addend;
    int destination;

    while (pending_writes.size() > 0 && pending_writes[0].write_edge <= accept_edge)
      void'(pending_writes.pop_front());

    if (opcode != OP_CONFIG) begin
      multiplicand = ulladulla_model::multiplicand_limb(command);
      addend = ulladulla_model::addend_limb(command);
      destination = ulladulla_model::destination_limb(command);
      if (!fault)
        while (held(multiplicand, addend, launch)) begin
          launch += FRAME_CYCLES;
          held_slots++;
        end

      // Every MAC reads its multiplicand, faulted or not, and reads it again in each slot it waits
      for (longint slot = accept_edge; slot <= launch; slot += FRAME_CYCLES)
        expect_access(0, slot + MULTIPLICAND_CYCLE, quad_banks(int'(command[19:18])), 0);

      if (!fault) begin
        expect_access(0, launch + ADDEND_CYCLE, addend_banks(int'(command[13:8])), 0);
        expect_access(0, launch + WRITE_CYCLE, quad_banks(int'(command[1:0])), 1);
        if (opcode == OP_MAC_FOLD)
          expect_access(0, launch + WRITE_CYCLE, quad_banks(int'(command[1:0]) + 1) & 16'h1111, 1);
        pending_writes.push_back('{write_edge: launch + WRITE_CYCLE + 1, first_limb: destination,
                                   count: opcode == OP_MAC_FOLD ? 5 : 4});
      end
    end

    // Configuration packets and faulted MACs keep the frame running as long as a write would
    if (launch + WRITE_CYCLE > instruction_busy_until)
      instruction_busy_until = launch + WRITE_CYCLE;
    if (instruction_busy_until >= instruction_cutoff)
      instruction_busy_until = instruction_cutoff - 1;
    return launch;
  endfunction

  // The access edge is the first phase-1 edge at least two edges after acceptance
  function automatic longint expect_l2(bit write, logic [9:0] address, longint accept_edge);
    longint access_edge = accept_edge + 2;
    while ((frame_phase + int'(access_edge - accept_edge)) % FRAME_CYCLES != 1)
      access_edge++;
    expect_access(1, access_edge - 1, quad_banks(int'(address[1:0])), write);
    if (access_edge > l2_busy_until)
      l2_busy_until = access_edge;
    return access_edge;
  endfunction

  // The early reset drops instruction accesses from cycle R+2 on. Accepted L2
  // requests all reach their banks before the late reset, so theirs stand.
  function automatic void drop_instruction_accesses(longint reset_edge);
    longint dropped[$];
    instruction_cutoff = reset_edge + 2;
    foreach (instruction_access[cycle])
      if (cycle >= instruction_cutoff)
        dropped.push_back(cycle);
    foreach (dropped[i])
      instruction_access.delete(dropped[i]);
    if (instruction_busy_until >= instruction_cutoff)
      instruction_busy_until = instruction_cutoff - 1;
    pending_writes.delete();
    if (pin_check_from == NEVER)
      pin_check_from = reset_edge + 7;
  endfunction

  // Phase of the coming edge: the frame steps on while the unit is busy and
  // waits at phase 3 otherwise
  task automatic advance_frame(longint cycle);
    bit busy = cycle <= instruction_busy_until || cycle <= l2_busy_until;
    int next_phase = busy ? (frame_phase + 1) % FRAME_CYCLES : 3;
    if (issue_fired) begin
      if (busy && next_phase != 0)
        fail($sformatf("instruction accepted at a phase-%0d edge", next_phase));
      next_phase = 0;
    end
    frame_phase = next_phase;
  endtask

  // Only the bank model in tb/ reports its pins. Under any other SRAM model the
  // enables cannot be seen, and the run fails rather than pass unchecked.
  task automatic verify_pins();
    int seen [BANKS];
    pins_found = 1;
    foreach (seen[b])
      seen[b] = 0;
    foreach (ulladulla_model::pin_banks[i]) begin
      int bank = ulladulla_model::pin_banks[i];
      if (bank < 0 || bank >= BANKS)
        fail($sformatf("no bank number in the SRAM instance %s", ulladulla_model::pin_instances[i]));
      else
        seen[bank]++;
    end
    foreach (seen[b])
      if (seen[b] != 1)
        fail($sformatf("bank enables cannot be checked: %0d SRAM models report the pins of bank %0d", seen[b], b));
  endtask

  task automatic check_bank_pins(longint cycle);
    bank_access_t expected = '0;
    logic [BANKS-1:0] enable = ulladulla_model::pin_chip_enable;
    logic [BANKS-1:0] write = ulladulla_model::pin_write_enable;

    if (!pins_found)
      verify_pins();
    if (instruction_access.exists(cycle)) begin
      expected = instruction_access[cycle];
      instruction_access.delete(cycle);
    end
    if (l2_access.exists(cycle)) begin
      if (expected.enable != '0)
        fail($sformatf("bench error: an instruction and an L2 access expected in cycle %0d", cycle));
      expected = l2_access[cycle];
      l2_access.delete(cycle);
    end
    if (enable !== expected.enable || write !== expected.write)
      fail($sformatf("bank chip enables %04h and write enables %04h, expected %04h and %04h", enable, write,
                     expected.enable, expected.write));
    bank_cycles += $countones(enable);

    // The clock gate passes only the edge after an enabled cycle. The flags are
    // unknown before the first check, so that cycle only clears them.
    if (clock_checked && ulladulla_model::pin_clocked !== previous_enable)
      fail($sformatf("bank clocks rose at edge %0d for %04h, expected %04h", cycle, ulladulla_model::pin_clocked,
                     previous_enable));
    ulladulla_model::pin_clocked = '0;
    clock_checked = 1;
    previous_enable = expected.enable;
  endtask

  // MONITOR
  // Runs at the falling edge: outputs show what the core samples at the next rising
  // edge, and inputs are stable because the drivers change them early in the cycle.
  always @(negedge clk) if ($realtime > 0) begin
    longint cycle;
    longint upcoming;
    cycle = edge_count;
    upcoming = cycle + 1;

    // Reset tracking
    if (!rst_n && !reset_active) begin
      reset_active = 1;
      reset_seen = 1;
      reset_edge = upcoming;
      drop_instruction_accesses(upcoming);
    end else if (rst_n && reset_active) begin
      reset_active = 0;
      release_edge = upcoming;
      instruction_cutoff = NEVER;
      if (!armed) begin
        armed = 1;
        armed_cycle = upcoming;
      end
      quiet = 1;
    end

    // Ready outputs around reset
    if (reset_seen && cycle >= reset_edge) begin
      if (reset_active || cycle <= release_edge + 5) begin
        if (issue_ready !== 1'b0 || l2_request_ready !== 1'b0)
          fail($sformatf("ready output high in reset, %0d cycles after R", cycle - reset_edge));
      end else if (cycle == release_edge + 6) begin
        if (issue_ready !== 1'b1 || l2_request_ready !== 1'b1)
          fail($sformatf("ready outputs %b/%b in the cycle after Q+6", issue_ready, l2_request_ready));
      end
    end

    issue_fired = issue_valid && issue_ready;
    l2_fired = l2_request_valid && l2_request_ready;
    if (!issue_valid)
      issue_held = 0;
    if (!l2_request_valid)
      l2_held = 0;

    if (armed && cycle >= armed_cycle) begin
      check_outputs(cycle, upcoming);
      advance_frame(cycle);
      take_transfers(upcoming);
    end

    // Every bank in every cycle, from the first cycle that the reset fixes
    if (cycle >= pin_check_from)
      check_bank_pins(cycle);

    if (reset_seen && upcoming == reset_edge)
      ulladulla_model::reset_state();
  end

  task automatic flush_instructions();
    while (expected_results.size() > 0) begin
      issue_record_t record;
      record = expected_results.pop_front();
      ulladulla_model::mark_discarded(record.outcome);
      release_touch(record.touch);
      discarded++;
    end
  endtask

  function automatic void release_touch(touch_t touch);
    if (!conflict_tracking)
      return;
    for (int i = 0; i < int'(touch.count); i++)
      instruction_busy[touch.window[i]]--;
  endfunction

  task automatic check_outputs(longint cycle, longint upcoming);
    logic [7:0] expected_code;

    // Results
    if (reset_seen && cycle == reset_edge + 2) begin
      flush_instructions();
      expected_checks.delete();
    end
    if (result_valid) begin
      issue_record_t record;
      int latency;
      if (expected_results.size() == 0) begin
        fail("result_valid with no command outstanding");
        return;
      end
      record = expected_results.pop_front();
      latency = int'(upcoming - record.accept_edge);
      if (upcoming != record.result_edge)
        fail($sformatf("result of %s accepted at %0d sampled at edge %0d, expected at %0d",
                       describe(record.command, record.multiplier), record.accept_edge, upcoming,
                       record.result_edge));
      if (result_status !== record.outcome.status || result_carry !== record.outcome.carry)
        fail($sformatf("result of %s accepted at %0d: status %0d carry %016h, expected status %0d carry %016h",
                       describe(record.command, record.multiplier), record.accept_edge, result_status,
                       result_carry, record.outcome.status, record.outcome.carry));
      results_seen++;
      if (result_status == STATUS_RANGE)
        faults++;
      if (result_status == STATUS_CONFIG)
        configuration_faults++;
      last_result_edge = upcoming;
      last_result_latency = latency;
      if (record.command[31:30] == OP_MAC_LOW && record.outcome.status == STATUS_DONE)
        low_results.push_back(result_carry);
      expected_checks.push_back('{cycle: cycle + 1, code: record.outcome.code});
      release_touch(record.touch);
    end else if (expected_results.size() > 0 && upcoming - expected_results[0].accept_edge > RESULT_TIMEOUT) begin
      fail($sformatf("no result for %s accepted at %0d",
                     describe(expected_results[0].command, expected_results[0].multiplier),
                     expected_results[0].accept_edge));
    end

    // Checks, one cycle after their result
    expected_code = '0;
    if (expected_checks.size() > 0 && expected_checks[0].cycle == cycle) begin
      expected_code = expected_checks[0].code;
      void'(expected_checks.pop_front());
    end
    if (expected_code != '0)
      check_pulses++;
    if (check_error !== (expected_code != '0) || check_code !== expected_code)
      fail($sformatf("check_error %b check_code %02h, expected %b %02h", check_error, check_code,
                     expected_code != '0, expected_code));

    // L2 responses
    if (l2_response_valid) begin
      l2_record_t record;
      int latency;
      if (expected_l2.size() == 0) begin
        fail("l2_response_valid with no request outstanding");
        return;
      end
      record = expected_l2.pop_front();
      latency = int'(upcoming - record.accept_edge);
      if (latency < L2_LATENCY_MIN || latency > L2_LATENCY_MAX)
        fail($sformatf("L2 response %0d edges after the request at %0d", latency, record.accept_edge));
      if (upcoming != record.access_edge + 2)
        fail($sformatf("L2 response to the request at %0d sampled at edge %0d, expected at %0d",
                       record.accept_edge, upcoming, record.access_edge + 2));
      last_l2_latency = latency;
      if (latency > l2_latency_max)
        l2_latency_max = latency;
      if (l2_latency_min == 0 || latency < l2_latency_min)
        l2_latency_min = latency;
      if (record.write) begin
        if (l2_response_data !== '0)
          fail($sformatf("L2 write response to %03h carries data", record.address));
      end else begin
        check_read(record);
        if (log_reads)
          l2_read_log.push_back(l2_response_data);
      end
      if (conflict_tracking)
        l2_busy[record.address]--;
      l2_responses_seen++;
    end else if (expected_l2.size() > 0 && upcoming - expected_l2[0].accept_edge > L2_LATENCY_MAX) begin
      fail($sformatf("no L2 response to the request accepted at %0d", expected_l2[0].accept_edge));
    end

    // Every output is zero after a reset until new traffic
    if (quiet && cycle >= release_edge) begin
      if (result_valid !== 1'b0 || result_carry !== '0 || result_status !== '0 || check_error !== 1'b0 ||
          check_code !== '0 || l2_response_valid !== 1'b0 || l2_response_data !== '0)
        fail("outputs not zero after reset");
    end
  endtask

  // A window that a discarded instruction wrote must hold all of its old value or all of its result
  task automatic check_read(l2_record_t record);
    bit any_ambiguous = 0;
    bit all_old = 1;
    bit all_new = 1;
    for (int j = 0; j < 4; j++) begin
      int limb = 4 * int'(record.address) + j;
      logic [63:0] observed = l2_response_data[64*j +: 64];
      if (ulladulla_model::ambiguous[limb]) begin
        any_ambiguous = 1;
        if (observed !== ulladulla_model::ambiguous_old[limb])
          all_old = 0;
        if (observed !== ulladulla_model::ambiguous_new[limb])
          all_new = 0;
      end else if (!record.unknown_mask[j] && observed !== record.data[64*j +: 64]) begin
        fail($sformatf("L2 read of %03h accepted at %0d: limb %0d is %016h, expected %016h", record.address,
                       record.accept_edge, j, observed, record.data[64*j +: 64]));
      end
    end
    if (any_ambiguous && !all_old && !all_new)
      fail($sformatf("window %03h of a discarded instruction holds neither its old value nor its result",
                     record.address));
    for (int j = 0; j < 4; j++)
      if (ulladulla_model::ambiguous[4 * int'(record.address) + j])
        ulladulla_model::adopt_limb(4 * int'(record.address) + j, l2_response_data[64*j +: 64]);
  endtask

  task automatic take_transfers(longint upcoming);
    if (issue_fired) begin
      issue_record_t record;
      quiet = 0;
      record.accept_edge = upcoming;
      record.command = issue_command;
      record.multiplier = issue_multiplier;
      record.touch = '0;
      if (conflict_tracking && pending_touch.size() > 0)
        record.touch = pending_touch.pop_front();
      record.outcome = ulladulla_model::execute(issue_command, issue_multiplier);
      if (record.outcome.unknown)
        fail($sformatf("bench error: %s reads a limb the reference does not know",
                       describe(issue_command, issue_multiplier)));
      record.result_edge = RESULT_EDGE +
          expect_instruction(issue_command, upcoming, record.outcome.status == STATUS_RANGE);
      expected_results.push_back(record);

      // While an earlier MAC still has its bank write ahead the frame runs on, so
      // every acceptance falls on a phase-0 edge of that MAC's frame.
      if (upcoming - last_mac_accept_edge < LATENCY_BOUND && (upcoming - last_mac_accept_edge) % ISSUE_INTERVAL != 0)
        fail($sformatf("%s accepted %0d edges after the MAC at %0d, off its frame",
                       describe(issue_command, issue_multiplier), upcoming - last_mac_accept_edge,
                       last_mac_accept_edge));
      if (issue_command[31:30] != OP_CONFIG && record.outcome.status == STATUS_DONE)
        last_mac_accept_edge = upcoming;

      if (issue_held && interval_measure && int'(upcoming - last_issue_accept_edge) > interval_max)
        interval_max = int'(upcoming - last_issue_accept_edge);
      issue_accepts++;
      last_issue_accept_edge = upcoming;
      issue_held = 1;
    end

    if (l2_fired) begin
      l2_record_t record;
      quiet = 0;
      record.accept_edge = upcoming;
      record.write = l2_request_write;
      record.address = l2_request_address;
      record.access_edge = expect_l2(l2_request_write, l2_request_address, upcoming);
      record.unknown_mask = '0;
      if (l2_request_write) begin
        record.data = '0;
        ulladulla_model::l2_write(l2_request_address, l2_request_data);
      end else begin
        record.data = ulladulla_model::l2_read(l2_request_address, record.unknown_mask);
      end
      expected_l2.push_back(record);
      if (l2_held && l2_interval_measure) begin
        int interval = int'(upcoming - last_l2_accept_edge);
        if (l2_interval_max == 0 || interval > l2_interval_max)
          l2_interval_max = interval;
        if (l2_interval_min == 0 || interval < l2_interval_min)
          l2_interval_min = interval;
      end
      l2_accepts++;
      last_l2_accept_edge = upcoming;
      l2_held = 1;
    end
  endtask

  // DRIVERS
  // Instruction drivers change inputs at 20% of the cycle and L2 drivers at 30%,
  // so an L2 choice made in a cycle already sees the instruction chosen in it.
  task automatic issue_step();
    @(posedge clk);
    #(period_ns * 0.2);
  endtask

  task automatic l2_step();
    @(posedge clk);
    #(period_ns * 0.3);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) issue_step();
  endtask

  task automatic issue(logic [31:0] command, logic [63:0] multiplier);
    issue_valid = 1;
    issue_command = command;
    issue_multiplier = multiplier;
    do issue_step(); while (!issue_fired);
    issue_valid = 0;
    issue_command = 32'(random64());
    issue_multiplier = random64();
  endtask

  task automatic l2_transfer(bit write, logic [9:0] address, logic [255:0] data);
    l2_request_valid = 1;
    l2_request_write = write;
    l2_request_address = address;
    l2_request_data = data;
    do l2_step(); while (!l2_fired);
    l2_request_valid = 0;
    l2_request_write = 1'(random64());
    l2_request_address = 10'(random64());
    l2_request_data = {random64(), random64(), random64(), random64()};
  endtask

  task automatic l2_write(logic [9:0] address, logic [255:0] data);
    l2_transfer(1, address, data);
  endtask

  task automatic l2_read(logic [9:0] address);
    l2_transfer(0, address, '0);
  endtask

  task automatic wait_results();
    while (expected_results.size() > 0 || expected_checks.size() > 0)
      issue_step();
  endtask

  task automatic wait_next_result();
    longint seen = results_seen;
    while (results_seen == seen)
      issue_step();
  endtask

  task automatic wait_l2();
    while (expected_l2.size() > 0)
      issue_step();
  endtask

  task automatic wait_quiet();
    while (expected_results.size() > 0 || expected_checks.size() > 0 || expected_l2.size() > 0)
      issue_step();
    issue_step();
  endtask

  // The reset is sampled low at exactly `edges` edges, starting at the next one
  task automatic reset_pulse(int edges);
    rst_n = 0;
    repeat (edges) issue_step();
    rst_n = 1;
  endtask

  // First cycle in which a transfer can be presented after reset_pulse
  task automatic wait_release();
    idle(7);
  endtask

  // MEMORY FILL AND READBACK
  task automatic fill_slot(int physical_slot);
    for (int w = 0; w < 16; w++)
      l2_write(window_address(physical_slot, w), random_window());
  endtask

  task automatic fill_slot_value(int physical_slot, logic [255:0] data);
    for (int w = 0; w < 16; w++)
      l2_write(window_address(physical_slot, w), data);
  endtask

  task automatic readback_touched();
    for (int w = 0; w < WINDOWS; w++)
      if (ulladulla_model::touched[w])
        l2_read(10'(w));
    wait_quiet();
  endtask

  // SMOKE
  task automatic test_smoke();
    for (int w = 0; w < 4; w++) begin
      l2_write(window_address(0, w), random_window());
      l2_write(window_address(1, w), random_window());
    end
    l2_write(window_address(2, 0), '1);
    l2_read(window_address(0, 0));
    l2_read(window_address(1, 3));
    l2_read(window_address(2, 0));
    wait_quiet();

    issue(mac(OP_MAC, 0, 1, 0, 0, 1, 0, 2, 0), random64());
    issue(mac(OP_MAC_LOW, 0, 0, 0, 1, 1, 6, 2, 1), random64());
    issue(mac(OP_MAC_FOLD, 1, 1, 0, 2, 1, 9, 2, 2), random64());
    issue(configuration(ITEM_CHECK_ENABLE, 0, 0, 0, 4'b1111), random64());
    issue(mac(OP_MAC_FOLD, 1, 0, 0, 3, 1, 3, 2, 4), random64());
    wait_quiet();
  endtask

  // RANDOM
  // Corner operands of the Booth array: b = 3 against a limb of 1, A = 1 against b = 2^64 - 1, all ones
  task automatic booth_corners();
    l2_write(window_address(5, 0), 256'd1);
    l2_write(window_address(5, 1), {64'd1, 64'd1, 64'd1, 64'd1});
    l2_write(window_address(5, 2), '1);
    l2_write(window_address(5, 3), '0);
    l2_write(window_address(5, 4), {64'd0, 64'd1, 64'd0, 64'd0});
    l2_write(window_address(5, 5), {64'd1, 64'd0, 64'd0, 64'd0});
    for (int w = 0; w < 4; w++)
      l2_write(window_address(6, w), random_window());
    wait_l2();

    issue(mac(OP_MAC, 0, 1, 5, 0, 5, 12, 6, 0), '1);
    issue(mac(OP_MAC, 0, 1, 5, 1, 5, 12, 6, 1), 64'd3);
    issue(mac(OP_MAC_LOW, 1, 1, 5, 1, 5, 12, 6, 2), 64'd3);
    issue(mac(OP_MAC, 0, 1, 5, 4, 5, 12, 6, 3), '1);
    issue(mac(OP_MAC, 0, 0, 5, 5, 5, 12, 6, 4), '1);
    issue(mac(OP_MAC_FOLD, 1, 0, 5, 1, 5, 12, 6, 5), 64'd3);
    issue(mac(OP_MAC, 0, 1, 5, 2, 5, 8, 6, 6), '1);
    issue(mac(OP_MAC, 0, 0, 5, 2, 5, 8, 6, 7), '1);
    issue(mac(OP_MAC_FOLD, 1, 0, 5, 2, 5, 8, 6, 8), '1);
    issue(mac(OP_MAC, 0, 1, 5, 0, 5, 8, 6, 10), '1);
    issue(mac(OP_MAC_LOW, 0, 0, 5, 2, 5, 9, 6, 11), 64'd3);
    wait_quiet();
  endtask

  // Slots 0 to 2 are favoured so that instructions meet each other's destinations
  function automatic int random_slot(int context_index);
    int count = int'(ulladulla_model::partition_count[context_index]);
    if (random_below(16) == 0 || count == 0)
      return random_below(16);
    if (random_below(5) < 2)
      return random_below(count < 3 ? count : 3);
    return random_below(count);
  endfunction

  function automatic logic [31:0] random_configuration();
    logic [31:0] command = 32'(random64());
    int pick = random_below(100);
    int c = random_below(4);
    int count;
    command[31:30] = OP_CONFIG;
    command[25:24] = 2'(c);
    if (pick < 40) begin
      command[29:26] = ITEM_PARTITION;
      count = 8 + random_below(9);
      command[21:16] = 6'(random_below(65 - count));
      if (random_below(6) == 0)
        command[21:16] = 6'(random_below(64));
      if (random_below(8) == 0)
        count = 17 + random_below(15);
      if (random_below(4) == 0) begin
        count = 16;
        command[21:16] = 6'(16 * c);
      end
      command[12:8] = 5'(count);
    end else if (pick < 55) begin
      command[29:26] = ITEM_CHECK_ENABLE;
      if (random_below(2) == 0)
        command[3:0] = 4'b1111;
    end else if (pick < 70) begin
      command[29:26] = ITEM_INJECT;
      if (random_below(3) != 0)
        command[4:0] = '0;
    end else if (pick < 88) begin
      command[29:26] = ITEM_FOLD_CLEAR;
    end else begin
      command[29:26] = 4'(4 + random_below(12));
    end
    return command;
  endfunction

  function automatic logic [31:0] random_mac();
    int pick = random_below(100);
    int register = random_below(8);
    int c = register / 2;
    logic [1:0] opcode = pick < 40 ? OP_MAC : (pick < 65 ? OP_MAC_LOW : OP_MAC_FOLD);
    return mac(opcode, register, random_below(4) == 0, random_slot(c), random_below(16), random_slot(c),
               random_below(64), random_slot(c), random_below(16));
  endfunction

  function automatic bit l2_conflict(touch_t touch);
    for (int i = 0; i < int'(touch.count); i++)
      if (l2_busy[touch.window[i]] > 0)
        return 1;
    return 0;
  endfunction

  // An instruction is presented only when no L2 request to its windows is pending,
  // and an L2 request only when no instruction on its window is pending, so every
  // meeting of the two ports is one the specification orders.
  task automatic random_instructions(int total);
    for (int i = 0; i < total; i++) begin
      logic [31:0] command;
      touch_t touch;
      if (random_below(4) == 0)
        idle(random_below(5));
      command = random_below(100) < 8 ? random_configuration() : random_mac();
      touch = ulladulla_model::touched_windows(command);
      while (l2_conflict(touch)) begin
        conflict_waits++;
        issue_step();
      end
      for (int j = 0; j < int'(touch.count); j++) begin
        instruction_busy[touch.window[j]]++;
        recent_windows.push_back(touch.window[j]);
      end
      while (recent_windows.size() > 24)
        void'(recent_windows.pop_front());
      pending_touch.push_back(touch);
      issue(command, random_multiplier());
    end
  endtask

  // Half of the L2 traffic goes to windows that recent instructions touched
  function automatic logic [9:0] pick_l2_address();
    if (recent_windows.size() > 0 && random_below(2) == 0)
      return recent_windows[random_below(recent_windows.size())];
    return 10'(random64());
  endfunction

  task automatic random_l2(int total);
    l2_step();
    for (int i = 0; i < total; i++) begin
      logic [9:0] address;
      int tries;
      if (random_below(3) == 0)
        repeat (random_below(8)) l2_step();
      address = pick_l2_address();
      tries = 0;
      while (instruction_busy[address] > 0) begin
        address = pick_l2_address();
        tries++;
        if (tries > 16) begin
          l2_step();
          tries = 0;
        end
      end
      l2_busy[address]++;
      l2_transfer(1'(random64()), address, random_window());
    end
  endtask

  task automatic test_random();
    for (int a = 0; a < WINDOWS; a++)
      l2_write(10'(a), random_window());
    wait_l2();
    booth_corners();

    for (int w = 0; w < WINDOWS; w++) begin
      instruction_busy[w] = 0;
      l2_busy[w] = 0;
    end
    conflict_tracking = 1;
    fork
      random_instructions(700);
      random_l2(300);
    join
    wait_quiet();
    conflict_tracking = 0;
    $display("INFO random instruction_waits_for_l2 %0d", conflict_waits);
  endtask

  // DEPENDENT STREAMS
  task automatic test_dependent();
    for (int c = 0; c < 2; c++) begin
      fill_slot(16 * c);
      fill_slot(16 * c + 1);
    end
    wait_quiet();

    interval_measure = 1;
    interval_max = 0;

    // One carry register
    for (int i = 0; i < 64; i++)
      issue(mac(OP_MAC, 0, i == 0, 0, i % 16, 1, random_below(61), 2, i % 16), random64());

    // Two registers taking turns
    for (int i = 0; i < 64; i++)
      issue(mac(OP_MAC, i % 2, i < 2, 0, random_below(16), 1, random_below(61), 3, i % 16), random64());

    // Every opcode, register and context back to back, each high part checked
    for (int i = 0; i < 96; i++) begin
      int pick = random_below(3);
      logic [1:0] opcode = pick == 0 ? OP_MAC : (pick == 1 ? OP_MAC_LOW : OP_MAC_FOLD);
      issue(mac(opcode, random_below(4), random_below(4) == 0, 0, random_below(16), 1, random_below(61),
                2 + random_below(2), random_below(15)), random_multiplier());
    end
    wait_quiet();
    interval_measure = 0;

    $display("FIGURE issue_interval %0d", interval_max);
    if (interval_max > ISSUE_INTERVAL)
      fail($sformatf("dependent issue interval %0d exceeds %0d", interval_max, ISSUE_INTERVAL));
  endtask

  // LATENCY
  task automatic lone_instruction(logic [31:0] command, string label, output int latency);
    longint present_edge;
    idle(20);
    present_edge = edge_count + 1;
    issue(command, random64());
    if (last_issue_accept_edge != present_edge)
      fail($sformatf("lone %s waited %0d edges on an idle unit", label, last_issue_accept_edge - present_edge));
    wait_quiet();
    latency = last_result_latency;
    $display("INFO latency %s %0d", label, latency);
  endtask

  task automatic test_latency();
    int latency;
    int worst = 0;
    int wait_edges;
    longint present_edge;

    fill_slot(0);
    fill_slot(1);
    wait_quiet();

    lone_instruction(mac(OP_MAC, 0, 1, 0, 0, 1, 0, 2, 0), "mac", latency);
    worst = latency > worst ? latency : worst;
    lone_instruction(mac(OP_MAC_LOW, 0, 0, 0, 1, 1, 7, 2, 1), "mac_low", latency);
    worst = latency > worst ? latency : worst;
    lone_instruction(mac(OP_MAC_FOLD, 1, 0, 0, 2, 1, 63, 2, 15), "mac_fold", latency);
    worst = latency > worst ? latency : worst;
    lone_instruction(mac(OP_MAC, 0, 0, 0, 0, 15, 62, 2, 0), "faulted", latency);
    worst = latency > worst ? latency : worst;
    $display("FIGURE latency_cycles %0d", worst);
    lone_instruction(configuration(ITEM_CHECK_ENABLE, 0, 0, 0, 4'b1111), "configuration", latency);
    if (worst > LATENCY_BOUND)
      fail($sformatf("isolated latency %0d exceeds %0d", worst, LATENCY_BOUND));

    idle(20);
    l2_read(window_address(0, 5));
    wait_quiet();
    $display("INFO l2_latency isolated %0d", last_l2_latency);

    // A lone instruction in each phase of an L2 read stream
    l2_interval_measure = 1;
    l2_interval_max = 0;
    l2_interval_min = 0;
    l2_latency_max = 0;
    l2_latency_min = 0;
    fork
      begin
        for (int i = 0; i < 48; i++)
          l2_read(window_address(1, i % 16));
      end
      begin
        idle(12);
        for (int phase = 0; phase < ISSUE_INTERVAL; phase++) begin
          longint accepts = l2_accepts;
          while (l2_accepts == accepts)
            issue_step();
          idle(phase);
          present_edge = edge_count + 1;
          issue(mac(OP_MAC, 0, 1, 0, phase, 0, 4 * phase + 16, 2, phase), random64());
          wait_edges = int'(last_issue_accept_edge - present_edge);
          wait_results();
          $display("INFO l2_stream phase %0d issue_wait %0d latency %0d", phase, wait_edges,
                   last_result_latency);
          if (last_result_latency > LATENCY_BOUND)
            fail($sformatf("latency %0d beside an L2 stream exceeds %0d", last_result_latency, LATENCY_BOUND));
          if (wait_edges > ISSUE_INTERVAL - 1)
            fail($sformatf("instruction waited %0d edges for a frame slot", wait_edges));
        end
      end
    join
    wait_quiet();
    l2_interval_measure = 0;
    $display("INFO l2_stream interval %0d..%0d latency %0d..%0d", l2_interval_min, l2_interval_max,
             l2_latency_min, l2_latency_max);
  endtask

  // WORKLOAD
  localparam int BITS = 4096;

  function automatic logic [BITS-1:0] random_big();
    logic [BITS-1:0] value;
    for (int i = 0; i < BITS / 64; i++)
      value[64*i +: 64] = random64();
    return value;
  endfunction

  // Operands below the modulus; the wide operators of the simulator stop at 4096 bits
  function automatic logic [BITS:0] add_mod(logic [BITS:0] x, logic [BITS:0] y, logic [BITS-1:0] modulus);
    logic [BITS+1:0] sum = {1'b0, x} + {1'b0, y};
    if (sum >= {2'b0, modulus})
      sum = sum - {2'b0, modulus};
    return sum[BITS:0];
  endfunction

  function automatic logic [BITS+127:0] montgomery(logic [BITS-1:0] a, logic [BITS-1:0] b,
                                                   logic [BITS-1:0] modulus, logic [63:0] n_prime);
    logic [BITS+127:0] t = '0;
    logic [63:0] m;
    for (int i = 0; i < BITS / 64; i++) begin
      t = t + {128'd0, a} * {{(BITS+64){1'b0}}, b[64*i +: 64]};
      m = t[63:0] * n_prime;
      t = (t + {128'd0, modulus} * {{(BITS+64){1'b0}}, m}) >> 64;
    end
    return t;
  endfunction

  task automatic test_workload();
    logic [BITS-1:0] modulus;
    logic [BITS-1:0] a;
    logic [BITS-1:0] b;
    logic [BITS:0] t;
    logic [BITS:0] left;
    logic [BITS:0] right;
    logic [63:0] inverse;
    logic [63:0] n_prime;
    logic [63:0] m;
    logic [BITS+127:0] expected;
    longint first_edge;
    int cycles;
    int tries;

    // A modulus close to 2^4096 makes a result of 2^4096 or more likely
    modulus = random_big();
    modulus[BITS-1 -: 8] = '1;
    modulus[0] = 1;
    a = random_big() % modulus;

    // n' = -N^-1 mod 2^64 by Newton iteration
    inverse = 64'd1;
    for (int i = 0; i < 6; i++)
      inverse = inverse * (64'd2 - modulus[63:0] * inverse);
    n_prime = -inverse;

    // Draw b until the final fold bit is set, so that the run also shows bit 4096
    tries = 0;
    do begin
      b = random_big() % modulus;
      expected = montgomery(a, b, modulus, n_prime);
      tries++;
    end while (!expected[BITS] && tries < 64);
    if (!expected[BITS])
      fail("bench error: no operands with the fold bit set");

    // a in slot 0, N in slot 1, T in slot 2 and the fold limb in slot 3
    for (int w = 0; w < 16; w++) begin
      l2_write(window_address(0, w), a[256*w +: 256]);
      l2_write(window_address(1, w), modulus[256*w +: 256]);
      l2_write(window_address(2, w), '0);
    end
    l2_write(window_address(3, 0), '0);
    issue(configuration(ITEM_FOLD_CLEAR, 0, 0, 0, 0), random64());
    wait_quiet();

    low_results.delete();
    for (int row = 0; row < 64; row++) begin
      for (int w = 0; w < 16; w++) begin
        issue(mac(w == 0 ? OP_MAC_LOW : OP_MAC, 0, w == 0, 0, w, 2, 4 * w + 1, 2, w), b[64*row +: 64]);
        if (row == 0 && w == 0)
          first_edge = last_issue_accept_edge;
      end
      while (low_results.size() == 0)
        issue_step();
      m = low_results.pop_front() * n_prime;
      for (int w = 0; w < 16; w++)
        issue(mac(w == 15 ? OP_MAC_FOLD : OP_MAC, 1, w == 0, 1, w, 2, 4 * w, 2, w), m);
    end
    wait_quiet();
    cycles = int'(last_result_edge - first_edge);
    $display("FIGURE modmul_cycles %0d", cycles);
    if (cycles > MODMUL_BOUND)
      fail($sformatf("Montgomery multiply took %0d cycles, bound %0d", cycles, MODMUL_BOUND));

    // Fold bit into a spare limb: clear carry register 0, then fold zero data
    l2_write(window_address(4, 0), '0);
    l2_write(window_address(4, 1), '0);
    issue(mac(OP_MAC, 0, 1, 4, 0, 4, 0, 5, 0), 64'd0);
    issue(mac(OP_MAC_FOLD, 1, 1, 4, 0, 4, 0, 5, 0), 64'd0);
    wait_quiet();

    log_reads = 1;
    l2_read_log.delete();
    for (int w = 0; w < 16; w++)
      l2_read(window_address(2, w));
    l2_read(window_address(3, 0));
    l2_read(window_address(5, 1));
    wait_quiet();
    log_reads = 0;

    // T is limbs 1..63 of slot 2, limb 0 of slot 3 and the fold bit
    t = '0;
    for (int w = 0; w < 16; w++)
      for (int j = 0; j < 4; j++)
        if (4 * w + j > 0)
          t[64*(4*w+j-1) +: 64] = l2_read_log[w][64*j +: 64];
    t[64*63 +: 64] = l2_read_log[16][63:0];
    t[BITS] = l2_read_log[17][0];
    if (l2_read_log[17][63:1] !== '0)
      fail("fold limb after clearing the carry registers is not 0 or 1");
    if (t !== expected[BITS:0])
      fail("Montgomery result differs from the word-level recurrence");

    if ({1'b0, t} >= {modulus, 1'b0})
      fail("Montgomery result is not below 2N");
    left = t >= {1'b0, modulus} ? t - {1'b0, modulus} : t;
    for (int i = 0; i < BITS; i++)
      left = add_mod(left, left, modulus);
    right = '0;
    for (int i = BITS - 1; i >= 0; i--) begin
      right = add_mod(right, right, modulus);
      if (b[i])
        right = add_mod(right, {1'b0, a}, modulus);
    end
    if (left !== right)
      fail("Montgomery result times 2^4096 differs from a*b mod N");
    $display("INFO montgomery fold_bit %0d after %0d draws of b", t[BITS], tries);
  endtask

  // Fold of high part X with other register Y in context 0. The multiplicand
  // window of slot 4 has only limb 3 set, all ones, so the high part is b - 1.
  localparam int FOLD_KILLS [6] = '{62, 60, 56, 48, 32, 0};

  task automatic fold_top(logic [63:0] high, logic [63:0] other, int slot, int window);
    issue(mac(OP_MAC, 1, 1, 4, 0, 4, 4, 4, 4), other + 64'd1);
    issue(mac(OP_MAC_FOLD, 0, 1, 4, 0, 4, 4, slot, window), high + 64'd1);
  endtask

  // HAZARDS
  task automatic test_hazards();
    for (int s = 0; s < 6; s++)
      fill_slot(s);
    for (int s = 16; s < 22; s++)
      fill_slot(s);
    fill_slot_value(6, '1);
    fill_slot_value(8, '0);
    wait_quiet();

    // Read after write through the banks
    issue(mac(OP_MAC, 0, 1, 0, 1, 1, 4, 2, 3), random64());
    issue(mac(OP_MAC, 1, 1, 2, 3, 1, 8, 3, 0), random64());
    issue(mac(OP_MAC, 0, 0, 0, 2, 1, 9, 2, 4), random64());
    issue(mac(OP_MAC, 1, 0, 0, 0, 2, 18, 3, 1), random64());
    issue(mac(OP_MAC, 0, 0, 0, 3, 1, 2, 2, 5), random64());
    issue(mac(OP_MAC, 1, 0, 0, 4, 2, 17, 3, 2), random64());
    issue(mac(OP_MAC_LOW, 0, 0, 0, 5, 1, 3, 2, 6), random64());
    issue(mac(OP_MAC, 1, 0, 2, 6, 2, 26, 3, 3), random64());
    issue(mac(OP_MAC, 0, 0, 0, 6, 1, 5, 2, 7), random64());
    issue(mac(OP_MAC, 1, 0, 0, 7, 1, 6, 3, 4), random64());
    issue(mac(OP_MAC, 0, 0, 2, 7, 1, 7, 3, 5), random64());
    issue(mac(OP_MAC, 0, 0, 3, 5, 3, 20, 3, 6), random64());
    issue(mac(OP_MAC, 0, 0, 3, 6, 3, 24, 3, 7), random64());
    issue(mac(OP_MAC, 1, 1, 3, 7, 3, 28, 3, 7), random64());
    issue(mac(OP_MAC, 0, 0, 0, 8, 2, 40, 2, 9), random64());
    issue(mac(OP_MAC, 1, 0, 0, 9, 2, 40, 2, 10), random64());
    issue(mac(OP_MAC, 0, 0, 2, 10, 0, 0, 2, 10), random64());
    wait_quiet();

    // Fold limb inside the slot and in the next slot
    issue(mac(OP_MAC_FOLD, 1, 0, 0, 0, 1, 0, 2, 8), random64());
    issue(mac(OP_MAC, 0, 0, 2, 9, 1, 1, 3, 8), random64());
    issue(mac(OP_MAC_FOLD, 1, 0, 0, 1, 1, 2, 2, 10), random64());
    issue(mac(OP_MAC, 0, 0, 0, 3, 2, 41, 3, 9), random64());
    issue(mac(OP_MAC_FOLD, 1, 0, 0, 2, 1, 3, 2, 15), random64());
    issue(mac(OP_MAC, 0, 0, 3, 0, 1, 4, 3, 10), random64());
    issue(mac(OP_MAC_FOLD, 1, 0, 0, 3, 1, 5, 2, 15), random64());
    issue(mac(OP_MAC, 0, 0, 0, 4, 2, 61, 3, 11), random64());
    issue(mac(OP_MAC_FOLD, 1, 0, 0, 5, 1, 6, 2, 15), random64());
    issue(mac(OP_MAC, 0, 0, 0, 6, 3, 0, 3, 12), random64());
    issue(mac(OP_MAC_FOLD, 1, 0, 0, 7, 1, 7, 4, 15), random64());
    issue(mac(OP_MAC_LOW, 0, 0, 0, 8, 4, 62, 3, 13), random64());
    issue(mac(OP_MAC_FOLD, 1, 0, 0, 9, 1, 8, 4, 15), random64());
    issue(mac(OP_MAC, 0, 0, 5, 0, 5, 60, 3, 14), random64());
    wait_quiet();

    // Irregular gaps against the frame
    for (int i = 0; i < 100; i++) begin
      int pick = random_below(3);
      logic [1:0] opcode = pick == 0 ? OP_MAC : (pick == 1 ? OP_MAC_LOW : OP_MAC_FOLD);
      int register = random_below(4);
      idle(random_below(7));
      issue(mac(opcode, register, random_below(5) == 0, random_below(4), random_below(16), random_below(4),
                random_below(64), random_below(4), random_below(16)), random_multiplier());
    end
    wait_quiet();

    // L2 write, then an instruction accepted after its response
    l2_write(window_address(5, 2), random_window());
    wait_l2();
    issue(mac(OP_MAC, 0, 1, 5, 2, 1, 0, 3, 0), random64());
    l2_write(window_address(5, 5), random_window());
    wait_l2();
    issue(mac(OP_MAC, 0, 0, 0, 0, 5, 21, 3, 1), random64());
    wait_quiet();

    // L2 read accepted right after the result
    issue(mac(OP_MAC, 0, 0, 0, 0, 1, 0, 5, 3), random64());
    wait_next_result();
    l2_read(window_address(5, 3));
    issue(mac(OP_MAC_FOLD, 1, 0, 0, 1, 1, 1, 5, 6), random64());
    wait_next_result();
    l2_read(window_address(5, 7));
    l2_read(window_address(5, 6));
    issue(mac(OP_MAC_FOLD, 1, 0, 0, 2, 1, 2, 5, 15), random64());
    wait_next_result();
    l2_read(window_address(6, 0));
    wait_quiet();
    fill_slot_value(6, '1);
    wait_quiet();

    // Chaining after another register, a faulted MAC and a chain start
    issue(mac(OP_MAC, 0, 1, 0, 0, 1, 0, 3, 0), random64());
    issue(mac(OP_MAC, 1, 1, 0, 1, 1, 1, 3, 1), random64());
    issue(mac(OP_MAC, 0, 0, 0, 2, 15, 62, 3, 2), random64());
    issue(mac(OP_MAC, 0, 0, 0, 3, 1, 3, 3, 3), random64());
    issue(mac(OP_MAC, 0, 0, 6, 0, 6, 0, 3, 4), '1);
    issue(mac(OP_MAC, 0, 0, 6, 1, 6, 4, 3, 5), '1);
    issue(mac(OP_MAC, 0, 1, 6, 2, 6, 8, 3, 6), '1);
    issue(mac(OP_MAC, 0, 0, 6, 3, 6, 12, 3, 7), '1);
    issue(mac(OP_MAC, 0, 0, 0, 4, 1, 5, 3, 8), random64());
    issue(mac(OP_MAC, 0, 0, 0, 4, 15, 63, 3, 9), random64());
    issue(mac(OP_MAC, 0, 0, 0, 5, 1, 6, 3, 10), random64());
    issue(configuration(ITEM_CHECK_ENABLE, 0, 0, 0, 4'b1111), random64());
    issue(mac(OP_MAC, 0, 0, 0, 6, 1, 7, 3, 11), random64());
    issue(mac(OP_MAC, 2, 1, 0, 0, 1, 8, 2, 0), random64());
    issue(mac(OP_MAC, 0, 0, 0, 7, 1, 9, 3, 12), random64());
    issue(mac(OP_MAC, 1, 0, 0, 8, 1, 10, 3, 13), random64());
    issue(mac(OP_MAC, 0, 0, 0, 9, 1, 11, 3, 14), random64());
    issue(mac(OP_MAC, 0, 0, 0, 0, 15, 63, 3, 15), random64());
    issue(mac(OP_MAC, 0, 0, 0, 10, 1, 12, 3, 15), random64());
    issue(mac(OP_MAC, 1, 1, 0, 11, 1, 13, 2, 0), random64());
    wait_quiet();

    // Fold tops above 2^64
    issue(mac(OP_MAC, 0, 1, 6, 0, 6, 0, 7, 0), '1);
    issue(mac(OP_MAC_FOLD, 1, 1, 6, 1, 6, 4, 7, 1), '1);
    issue(mac(OP_MAC_FOLD, 1, 0, 6, 2, 6, 8, 7, 3), '1);
    issue(mac(OP_MAC_FOLD, 1, 1, 8, 0, 8, 0, 7, 5), 64'd0);
    issue(mac(OP_MAC_FOLD, 1, 1, 8, 1, 8, 4, 7, 7), 64'd0);
    issue(mac(OP_MAC_FOLD, 1, 1, 8, 2, 8, 8, 7, 9), 64'd0);
    issue(mac(OP_MAC, 0, 1, 8, 3, 8, 12, 7, 11), 64'd0);
    issue(mac(OP_MAC_FOLD, 1, 1, 8, 4, 8, 16, 7, 13), 64'd0);
    wait_quiet();

    // Fold tops with a carry killed at each bit. Carry-in 1 against a single
    // kill reaches every propagate group of the top adder. The generate at
    // bit 63 keeps the fold bit set for the next one.
    l2_write(window_address(4, 0), {64'hffff_ffff_ffff_ffff, 192'd0});
    l2_write(window_address(4, 1), '0);
    wait_l2();
    issue(configuration(ITEM_FOLD_CLEAR, 0, 0, 0, 0), random64());
    fold_top(64'hffff_ffff_ffff_fffe, 64'd2, 4, 6);
    for (int k = 0; k < 63; k++)
      fold_top(~(64'd1 << k), 64'd1 << 63, 7 + k / 8, 2 * (k % 8));
    fold_top(~(64'd1 << 63), 64'd0, 14, 14);

    // Groups that end at bit 63 show only in the carry-out
    foreach (FOLD_KILLS[i]) begin
      fold_top(64'hffff_ffff_ffff_fffe, 64'd2, 4, 6);
      fold_top(~(64'd1 << FOLD_KILLS[i]), 64'd0, 15, 2 * i);
    end
    wait_quiet();
  endtask

  // CONFIGURATION
  task automatic injection_sequence(int bit_index);
    case (bit_index)
      INJECT_RESULT_7, INJECT_RESULT_15: begin
        issue(configuration(ITEM_INJECT, 0, 0, 0, 1 << bit_index), random64());
        issue(mac(OP_MAC, 0, 1, 0, 0, 1, 0, 2, 0), random64());
        issue(mac(OP_MAC, 0, 0, 0, 1, 1, 4, 2, 1), random64());
        issue(mac(OP_MAC_FOLD, 1, 0, 0, 2, 1, 8, 2, 2), random64());
        issue(mac(OP_MAC_LOW, 3, 1, 0, 2, 1, 8, 2, 2), random64());
        issue(mac(OP_MAC, 0, 0, 0, 3, 15, 62, 2, 4), random64());
        issue(configuration(ITEM_INJECT, 0, 0, 0, 0), random64());
        issue(mac(OP_MAC, 0, 0, 0, 4, 1, 12, 2, 5), random64());
      end
      INJECT_CARRY: begin
        issue(configuration(ITEM_INJECT, 0, 0, 0, 1 << bit_index), random64());
        issue(mac(OP_MAC, 2, 1, 0, 0, 1, 0, 2, 0), random64());
        issue(mac(OP_MAC_FOLD, 0, 1, 0, 1, 1, 1, 2, 1), random64());
        issue(configuration(ITEM_INJECT, 0, 0, 0, 0), random64());
        issue(mac(OP_MAC_FOLD, 3, 1, 0, 2, 1, 2, 2, 2), random64());
        issue(mac(OP_MAC_FOLD, 1, 0, 0, 2, 1, 2, 2, 2), random64());
        issue(mac(OP_MAC, 2, 0, 0, 3, 1, 3, 2, 3), random64());
        issue(mac(OP_MAC, 2, 0, 0, 4, 1, 4, 2, 4), random64());
        issue(mac(OP_MAC_LOW, 0, 0, 0, 5, 1, 5, 2, 5), random64());
        issue(mac(OP_MAC_LOW, 0, 0, 0, 5, 1, 5, 2, 5), random64());
        issue(configuration(ITEM_INJECT, 0, 0, 0, 1 << bit_index), random64());
        issue(mac(OP_MAC, 2, 0, 0, 6, 1, 6, 2, 6), random64());
        issue(configuration(ITEM_INJECT, 0, 0, 0, 0), random64());
        issue(mac(OP_MAC, 2, 1, 0, 7, 1, 7, 2, 7), random64());
        issue(mac(OP_MAC, 2, 0, 0, 8, 1, 8, 2, 8), random64());
      end
      INJECT_FOLD: begin
        issue(configuration(ITEM_INJECT, 0, 0, 0, 1 << bit_index), random64());
        issue(mac(OP_MAC_FOLD, 1, 1, 0, 0, 1, 0, 2, 0), random64());
        issue(mac(OP_MAC, 0, 0, 0, 1, 1, 1, 2, 1), random64());
        issue(mac(OP_MAC_FOLD, 0, 0, 0, 1, 1, 1, 2, 15), random64());
        issue(configuration(ITEM_INJECT, 0, 0, 0, 0), random64());
        issue(mac(OP_MAC_FOLD, 1, 0, 0, 2, 1, 2, 2, 2), random64());
      end
      INJECT_FOLD_COPY: begin
        issue(configuration(ITEM_INJECT, 0, 0, 0, 1 << bit_index), random64());
        issue(mac(OP_MAC_FOLD, 1, 1, 0, 0, 1, 0, 2, 0), random64());
        issue(configuration(ITEM_INJECT, 0, 0, 0, 0), random64());
        issue(mac(OP_MAC, 0, 0, 0, 1, 1, 1, 2, 1), random64());
        issue(mac(OP_MAC_FOLD, 3, 1, 0, 1, 1, 1, 2, 2), random64());
        issue(mac(OP_MAC_FOLD, 1, 0, 0, 2, 1, 2, 2, 3), random64());
        issue(mac(OP_MAC_FOLD, 0, 0, 0, 3, 1, 3, 2, 4), random64());
        issue(configuration(ITEM_INJECT, 0, 0, 0, 1 << bit_index), random64());
        issue(mac(OP_MAC_FOLD, 1, 0, 0, 4, 1, 4, 2, 5), random64());
        issue(configuration(ITEM_FOLD_CLEAR, 0, 0, 0, 0), random64());
        issue(configuration(ITEM_INJECT, 0, 0, 0, 0), random64());
        issue(mac(OP_MAC_FOLD, 1, 0, 0, 5, 1, 5, 2, 6), random64());
        issue(configuration(ITEM_INJECT, 0, 0, 0, 1 << bit_index), random64());
        issue(mac(OP_MAC_FOLD, 0, 0, 0, 6, 1, 6, 2, 7), random64());
        issue(configuration(ITEM_FOLD_CLEAR, 1, 0, 0, 0), random64());
        issue(configuration(ITEM_INJECT, 0, 0, 0, 0), random64());
        issue(mac(OP_MAC_FOLD, 1, 0, 0, 7, 1, 7, 2, 8), random64());
      end
      default: ;
    endcase
  endtask

  task automatic test_config();
    for (int s = 0; s < 4; s++)
      fill_slot(s);
    for (int s = 8; s < 12; s++)
      fill_slot(s);
    for (int s = 16; s < 20; s++)
      fill_slot(s);
    fill_slot_value(6, '1);
    wait_quiet();

    // Partition change in a back-to-back stream
    issue(mac(OP_MAC, 0, 1, 1, 0, 2, 0, 3, 0), random64());
    issue(configuration(ITEM_PARTITION, 0, 8, 8, 0), random64());
    issue(mac(OP_MAC, 0, 0, 1, 0, 2, 0, 3, 0), random64());
    issue(mac(OP_MAC, 0, 0, 9, 0, 2, 0, 3, 1), random64());
    issue(mac(OP_MAC, 0, 0, 1, 1, 2, 61, 3, 1), random64());
    issue(configuration(ITEM_PARTITION, 0, 0, 16, 0), random64());
    issue(mac(OP_MAC, 0, 0, 9, 0, 2, 61, 3, 1), random64());
    issue(configuration(ITEM_PARTITION, 1, 0, 4, 0), random64());
    issue(mac(OP_MAC, 2, 1, 1, 1, 2, 1, 3, 2), random64());
    issue(mac(OP_MAC, 2, 0, 4, 1, 2, 1, 3, 2), random64());
    issue(configuration(ITEM_PARTITION, 1, 16, 16, 0), random64());
    issue(mac(OP_MAC, 2, 0, 1, 1, 2, 1, 3, 2), random64());
    wait_quiet();

    // Each injection with every enable, one enable off, and none
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      int relevant;
      case (bit_index)
        INJECT_RESULT_7: relevant = CHECK_RESULT_7;
        INJECT_RESULT_15: relevant = CHECK_RESULT_15;
        INJECT_CARRY: relevant = CHECK_CARRY;
        default: relevant = CHECK_FOLD;
      endcase
      issue(configuration(ITEM_CHECK_ENABLE, 0, 0, 0, 4'b1111), random64());
      injection_sequence(bit_index);
      issue(configuration(ITEM_CHECK_ENABLE, 0, 0, 0, 4'b1111 & ~(1 << relevant)), random64());
      injection_sequence(bit_index);
      issue(configuration(ITEM_CHECK_ENABLE, 0, 0, 0, 4'b0000), random64());
      injection_sequence(bit_index);
      issue(configuration(ITEM_CHECK_ENABLE, 0, 0, 0, 4'b1111), random64());
      injection_sequence(bit_index);
      wait_quiet();
    end

    // Enables toggled between MACs with every injection on
    issue(configuration(ITEM_INJECT, 0, 0, 0, 5'b11111), random64());
    for (int i = 0; i < 24; i++) begin
      issue(configuration(ITEM_CHECK_ENABLE, 0, 0, 0, random_below(16)), random64());
      issue(mac(i % 3 == 0 ? OP_MAC : OP_MAC_FOLD, random_below(4), random_below(3) == 0, 0, random_below(16), 1,
                random_below(61), 2, random_below(15)), random64());
    end
    issue(configuration(ITEM_INJECT, 0, 0, 0, 0), random64());
    issue(configuration(ITEM_CHECK_ENABLE, 0, 0, 0, 4'b1111), random64());
    for (int r = 0; r < 4; r++)
      issue(mac(OP_MAC_FOLD, r, 1, 0, r, 1, r, 2, r), random64());
    wait_quiet();

    // Fold clear ordered with the fold MACs around it
    issue(mac(OP_MAC, 0, 1, 6, 0, 6, 0, 3, 0), '1);
    issue(mac(OP_MAC_FOLD, 1, 1, 6, 1, 6, 4, 3, 1), '1);
    issue(configuration(ITEM_FOLD_CLEAR, 0, 0, 0, 0), random64());
    issue(mac(OP_MAC_FOLD, 1, 1, 6, 2, 6, 8, 3, 3), '1);
    issue(configuration(ITEM_FOLD_CLEAR, 1, 0, 0, 0), random64());
    issue(mac(OP_MAC_FOLD, 1, 0, 6, 3, 6, 12, 3, 5), '1);
    issue(mac(OP_MAC_FOLD, 1, 0, 6, 4, 6, 16, 3, 7), '1);
    issue(configuration(ITEM_FOLD_CLEAR, 0, 0, 0, 0), random64());
    issue(configuration(ITEM_FOLD_CLEAR, 0, 0, 0, 0), random64());
    issue(mac(OP_MAC_FOLD, 1, 0, 6, 5, 6, 20, 3, 9), '1);
    wait_quiet();
  endtask

  // ERRORS
  task automatic test_errors();
    int slots [12] = '{0, 14, 15, 20, 23, 24, 47, 48, 60, 61, 62, 63};
    foreach (slots[i])
      fill_slot(slots[i]);
    wait_quiet();

    issue(configuration(ITEM_PARTITION, 1, 20, 5, 0), random64());
    issue(configuration(ITEM_PARTITION, 2, 60, 16, 0), random64());

    // Addend windows at limbs 60 to 63 of the last slot of a partition and of slot 63
    for (int limb = 60; limb < 64; limb++) begin
      issue(mac(OP_MAC, 0, 1, 15, 0, 15, 60, 14, 1), random64());
      issue(mac(OP_MAC, 0, 0, 14, 0, 15, limb, 14, 0), random64());
      issue(mac(OP_MAC, 0, 0, 14, 1, 14, 3, 14, 2), random64());
      issue(mac(OP_MAC, 2, 1, 0, 0, 4, 0, 3, 0), random64());
      issue(mac(OP_MAC_FOLD, 2, 0, 0, 0, 4, limb, 3, 1), random64());
      issue(mac(OP_MAC, 2, 0, 0, 1, 0, 2, 3, 2), random64());
      issue(mac(OP_MAC_LOW, 6, 1, 15, 0, 15, limb, 0, 0), random64());
      issue(mac(OP_MAC, 6, 0, 0, 1, 0, 2, 0, 1), random64());
      issue(mac(OP_MAC, 4, 1, 3, 0, 3, limb, 2, 0), random64());
      issue(mac(OP_MAC, 4, 0, 2, 1, 1, 2, 2, 1), random64());
      wait_quiet();
    end

    // Multiplicand, addend and destination slots outside the partition
    issue(mac(OP_MAC, 2, 1, 5, 0, 0, 0, 0, 0), random64());
    issue(mac(OP_MAC, 2, 1, 15, 0, 0, 0, 0, 0), random64());
    issue(mac(OP_MAC, 2, 1, 0, 0, 5, 0, 0, 0), random64());
    issue(mac(OP_MAC, 2, 1, 0, 0, 0, 0, 5, 0), random64());
    issue(mac(OP_MAC, 2, 1, 0, 0, 0, 0, 4, 15), random64());
    issue(mac(OP_MAC, 4, 1, 4, 0, 0, 0, 0, 0), random64());
    issue(mac(OP_MAC, 4, 1, 0, 0, 4, 0, 0, 0), random64());
    issue(mac(OP_MAC, 4, 1, 0, 0, 0, 0, 4, 0), random64());
    issue(mac(OP_MAC, 4, 1, 0, 0, 0, 0, 15, 15), random64());
    issue(mac(OP_MAC, 4, 1, 3, 15, 3, 60, 3, 15), random64());

    // Fold limb beyond the partition
    issue(mac(OP_MAC_FOLD, 2, 0, 0, 0, 0, 0, 4, 15), random64());
    issue(mac(OP_MAC_FOLD, 2, 0, 0, 0, 0, 0, 3, 15), random64());
    issue(mac(OP_MAC_FOLD, 4, 0, 0, 0, 0, 0, 3, 15), random64());
    issue(mac(OP_MAC_FOLD, 4, 0, 0, 0, 0, 0, 3, 14), random64());
    issue(mac(OP_MAC_FOLD, 6, 0, 0, 0, 0, 0, 15, 15), random64());
    issue(mac(OP_MAC_FOLD, 6, 0, 15, 0, 15, 0, 15, 14), random64());
    issue(mac(OP_MAC_FOLD, 0, 0, 14, 0, 14, 0, 15, 15), random64());
    issue(mac(OP_MAC_FOLD, 0, 0, 14, 0, 14, 0, 14, 15), random64());
    issue(mac(OP_MAC_FOLD, 1, 0, 14, 0, 14, 0, 15, 14), random64());
    wait_quiet();

    // An empty partition faults everything
    issue(configuration(ITEM_PARTITION, 1, 20, 0, 0), random64());
    issue(mac(OP_MAC, 2, 1, 0, 0, 0, 0, 0, 0), random64());
    issue(mac(OP_MAC_FOLD, 3, 0, 0, 0, 0, 0, 0, 0), random64());
    issue(configuration(ITEM_PARTITION, 1, 20, 5, 0), random64());

    // Undefined configuration changes nothing
    issue(configuration(ITEM_INJECT, 0, 0, 0, 1 << INJECT_RESULT_7), random64());
    for (int item = 4; item < 16; item++) begin
      logic [31:0] command = 32'(random64());
      command[31:30] = OP_CONFIG;
      command[29:26] = 4'(item);
      issue(command, random64());
    end
    for (int count = 17; count < 32; count += 3) begin
      issue(configuration(ITEM_PARTITION, 1, 40, count, 0), random64());
      issue(configuration(ITEM_PARTITION, 0, 3, count, 0), random64());
    end
    issue(mac(OP_MAC, 2, 1, 4, 0, 4, 0, 3, 3), random64());
    issue(mac(OP_MAC, 2, 1, 5, 0, 4, 0, 3, 3), random64());
    issue(mac(OP_MAC, 0, 1, 15, 0, 14, 0, 14, 3), random64());
    issue(mac(OP_MAC_FOLD, 0, 0, 14, 0, 14, 0, 14, 4), random64());
    issue(mac(OP_MAC, 3, 1, 0, 0, 4, 0, 3, 0), random64());
    issue(configuration(ITEM_INJECT, 0, 0, 0, 0), random64());
    issue(mac(OP_MAC, 0, 0, 15, 0, 14, 0, 14, 5), random64());
    wait_quiet();

    // Each slot of each context just outside and just inside the partition.
    // The base puts the last slot inside on physical slot 63, which is filled.
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int count = 0; count <= 16; count++) begin
        issue(configuration(ITEM_PARTITION, c, count == 0 ? 0 : 64 - count, count, 0), random64());
        if (count < 16)
          issue(mac(OP_MAC, 2 * c, 1, count, 0, count, 0, count, 0), random64());
        if (count > 0)
          issue(mac(OP_MAC, 2 * c, 1, count - 1, count % 16, count - 1, 4 * (count % 15), count - 1,
                    (count + 1) % 16), random64());
      end
      issue(configuration(ITEM_PARTITION, c, 16 * c, 16, 0), random64());
    end
    wait_quiet();
  endtask

  // RESET
  task automatic random_start();
    rst_n = 1;
    repeat (40) begin
      issue_valid = 1'(random64());
      issue_command = 32'(random64());
      issue_multiplier = random64();
      l2_request_valid = 1'(random64());
      l2_request_write = 1'(random64());
      l2_request_address = 10'(random64());
      l2_request_data = {random64(), random64(), random64(), random64()};
      issue_step();
    end
    issue_valid = 0;
    l2_request_valid = 0;
    reset_pulse(RESET_EDGES);
    wait_release();
  endtask

  // Gives every piece of state a value that differs from its reset value
  task automatic leave_reset_values();
    issue(configuration(ITEM_PARTITION, 1, 0, 4, 0), random64());
    issue(mac(OP_MAC, 0, 1, 4, 0, 4, 0, 2, 0), '1);
    issue(mac(OP_MAC_FOLD, 1, 1, 4, 1, 4, 4, 2, 4), '1);
    for (int r = 2; r < 8; r++)
      issue(mac(OP_MAC, r, 1, 0, 0, 1, 0, 2, r), random64() | 64'd1);
    issue(mac(OP_MAC, 2, 1, 5, 0, 0, 0, 2, 8), random64());
    issue(configuration(ITEM_CHECK_ENABLE, 0, 0, 0, 4'b0001), random64());
    issue(configuration(ITEM_INJECT, 0, 0, 0, 5'b00011), random64());
  endtask

  // Every carry register, fold bit, partition, enable and the mask must be back at its reset value
  task automatic observe_reset_values();
    for (int r = 0; r < 8; r++)
      issue(mac(OP_MAC, r, 0, 6, 0, 6, 0, 7, r), 64'd0);
    for (int c = 0; c < 4; c++)
      issue(mac(OP_MAC_FOLD, 2 * c + 1, 1, 6, 0, 6, 0, 7, 8 + c), 64'd0);
    issue(mac(OP_MAC, 2, 1, 5, 0, 5, 0, 7, 13), random64());
    issue(configuration(ITEM_INJECT, 0, 0, 0, 1 << INJECT_RESULT_15), random64());
    issue(mac(OP_MAC, 0, 1, 0, 0, 1, 0, 7, 14), random64());
    issue(configuration(ITEM_INJECT, 0, 0, 0, 0), random64());
    wait_quiet();
  endtask

  task automatic readback_window(logic [9:0] address);
    l2_read(address);
    wait_l2();
  endtask

  task automatic test_reset();
    int latency;
    longint accept_edge;
    longint results_before;
    longint r_edge;
    bit expected_delivered;

    for (int c = 0; c < 4; c++)
      for (int s = 0; s < 8; s++)
        fill_slot(16 * c + s);
    fill_slot(10);
    fill_slot(11);
    fill_slot_value(4, '1);
    for (int c = 0; c < 4; c++) begin
      l2_write(window_address(16 * c + 6, 0), '0);
      l2_write(window_address(16 * c + 6, 1), '0);
    end
    wait_quiet();

    issue(mac(OP_MAC, 0, 1, 0, 0, 1, 0, 2, 0), random64());
    wait_quiet();
    latency = last_result_latency;

    // Reset in every cycle of an instruction's life
    for (int offset = 0; offset <= LATENCY_BOUND + 2; offset++) begin
      leave_reset_values();
      wait_quiet();
      results_before = results_seen;
      if (offset == 0) begin
        issue_valid = 1;
        issue_command = mac(OP_MAC_FOLD, 0, 0, 0, 0, 1, 5, 2, 15);
        issue_multiplier = random64();
        rst_n = 0;
        issue_step();
        if (!issue_fired)
          fail("instruction presented to an idle unit was not accepted");
        issue_valid = 0;
        accept_edge = edge_count;
        r_edge = edge_count;
        repeat (RESET_EDGES - 1) issue_step();
        rst_n = 1;
      end else begin
        issue(mac(OP_MAC_FOLD, 0, 0, 0, 0, 1, 5, 2, 15), random64());
        accept_edge = last_issue_accept_edge;
        idle(offset - 1);
        r_edge = edge_count + 1;
        reset_pulse(RESET_EDGES);
      end
      wait_release();

      // First cycle after release on both ports. The MAC continues the victim's
      // carry register without chain start, so it must take k = 0 from the reset.
      fork
        issue(mac(OP_MAC, 0, 0, 0, 1, 1, 9, 4, 0), random64());
        l2_read(window_address(2, 15));
      join
      if (last_issue_accept_edge != release_edge + 7 || last_l2_accept_edge != release_edge + 7)
        fail($sformatf("first transfers after reset accepted at Q+%0d and Q+%0d", last_issue_accept_edge -
                       release_edge, last_l2_accept_edge - release_edge));
      expected_delivered = accept_edge + latency <= r_edge + 2;
      if ((results_seen - results_before == 1) != expected_delivered)
        fail($sformatf("reset %0d edges after acceptance: result %s", offset,
                       expected_delivered ? "lost" : "delivered"));
      readback_window(window_address(3, 0));
      observe_reset_values();
    end

    // Reset in every cycle of an L2 transfer
    for (int offset = 0; offset <= L2_LATENCY_MAX + 1; offset++) begin
      logic [9:0] address = window_address(10, offset);
      bit write = offset % 2 == 0;
      if (offset == 0) begin
        l2_request_valid = 1;
        l2_request_write = write;
        l2_request_address = address;
        l2_request_data = random_window();
        rst_n = 0;
        issue_step();
        if (!l2_fired)
          fail("L2 request presented to an idle port was not accepted");
        l2_request_valid = 0;
        repeat (RESET_EDGES - 1) issue_step();
        rst_n = 1;
      end else begin
        l2_transfer(write, address, random_window());
        idle(offset - 1);
        reset_pulse(RESET_EDGES);
      end
      wait_release();
      fork
        l2_read(address);
        issue(mac(OP_MAC, 0, 0, 0, 0, 1, 0, 7, 15), random64());
      join
      if (last_issue_accept_edge != release_edge + 7 || last_l2_accept_edge != release_edge + 7)
        fail("first transfers after an L2 reset not accepted at Q+7");
      wait_quiet();
    end

    // Reset in an L2 stream and a back-to-back instruction stream ending in a held instruction
    for (int offset = 0; offset < 8; offset++) begin
      fork
        for (int i = 0; i < 6; i++)
          l2_transfer(i % 2 == 0, window_address(11, i + offset), random_window());
        begin
          for (int i = 0; i < 6; i++)
            issue(mac(OP_MAC, i % 2, 0, 0, i, 1, 4 * i, 2, i), random64());
          issue(mac(OP_MAC_FOLD, 1, 0, 2, 5, 1, 0, 3, 0), random64());
        end
      join
      idle(offset);
      reset_pulse(RESET_EDGES);
      wait_release();
      wait_quiet();
      for (int w = 0; w < 6; w++)
        l2_read(window_address(2, w));
      l2_read(window_address(3, 0));
      l2_read(window_address(3, 1));
      wait_quiet();
    end
    observe_reset_values();

    // A pulse below the minimum length still holds both ready outputs low
    // until it has passed the last reset stage, and resets the idle unit.
    leave_reset_values();
    wait_quiet();
    reset_pulse(1);
    wait_release();
    observe_reset_values();
  endtask

  // MAIN
  initial begin
    string label;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    if (random_state == '0)
      random_state = 64'd1;

    // Bench state is set here as well, because gate-level runs start uninitialised variables at random
    edge_count = 0;
    failed = 0;
    issue_fired = 0;
    l2_fired = 0;
    issue_held = 0;
    l2_held = 0;
    reset_active = 0;
    reset_seen = 0;
    armed = 0;
    last_mac_accept_edge = -100;
    quiet = 0;
    interval_measure = 0;
    l2_interval_measure = 0;
    log_reads = 0;
    conflict_tracking = 0;
    conflict_waits = 0;
    instruction_access.delete();
    l2_access.delete();
    pending_writes.delete();
    pin_check_from = NEVER;
    instruction_cutoff = NEVER;
    instruction_busy_until = -1;
    l2_busy_until = -1;
    frame_phase = 3;
    pins_found = 0;
    clock_checked = 0;
    previous_enable = '0;
    held_slots = 0;
    bank_cycles = 0;
    ulladulla_model::clear_memory();
    ulladulla_model::reset_state();
    issue_valid = 0;
    issue_command = '0;
    issue_multiplier = '0;
    l2_request_valid = 0;
    l2_request_write = 0;
    l2_request_address = '0;
    l2_request_data = '0;
    scan_enable = 0;
    scan_in = '0;

    fork
      begin
        #(WATCHDOG_CYCLES * period_ns);
        fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
      end
    join_none

    if (test_name == "reset") begin
      random_start();
    end else begin
      rst_n = 0;
      repeat (RESET_EDGES) issue_step();
      rst_n = 1;
      wait_release();
    end

    case (test_name)
      "smoke": test_smoke();
      "random": test_random();
      "dependent": test_dependent();
      "latency": test_latency();
      "workload": test_workload();
      "hazards": test_hazards();
      "config": test_config();
      "errors": test_errors();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
    readback_touched();
    if (expected_results.size() > 0 || expected_l2.size() > 0)
      fail("commands still outstanding at the end");
    if (!pins_found)
      fail("bank enables were never checked");
    $display("INFO commands %0d results %0d range_faults %0d configuration_faults %0d checks %0d discarded %0d",
             issue_accepts, results_seen, faults, configuration_faults, check_pulses, discarded);
    $display("INFO l2_requests %0d cycles %0d", l2_accepts, edge_count);
    $display("INFO bank_enables checked from cycle %0d, %0d bank cycles enabled, %0d held slots", pin_check_from,
             bank_cycles, held_slots);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
