package ulladulla_model;
  import ulladulla_pkg::*;

  localparam int LIMBS = 64 * 64;
  localparam int WINDOWS = LIMBS / 4;

  // Expected outcome of one accepted command
  typedef struct packed {
    logic [63:0]  carry;
    logic [3:0]   status;
    logic [7:0]   code;            // check_code of the pulse, 0 for none
    logic         unknown;         // read a limb the model cannot predict
    logic [2:0]   write_count;     // 0, 4, or 5 with the fold limb
    logic [11:0]  write_limb;      // first destination limb
    logic [319:0] old_data;
    logic [319:0] new_data;
  } outcome_t;

  // Windows a command touches, for the L2 ordering rules
  typedef struct packed {
    logic [2:0]      count;
    logic [4:0][9:0] window;
  } touch_t;

  // STATE
  logic [63:0] memory [LIMBS];
  bit          known [LIMBS];
  bit          touched [WINDOWS];

  // A limb written by a discarded instruction holds either value
  bit          ambiguous [LIMBS];
  logic [63:0] ambiguous_old [LIMBS];
  logic [63:0] ambiguous_new [LIMBS];

  logic [5:0]  partition_base [CONTEXTS];
  logic [4:0]  partition_count [CONTEXTS];
  logic [63:0] carry_value [CARRY_REGISTERS];
  bit          carry_planted [CARRY_REGISTERS];
  bit          fold_bit [CONTEXTS];
  bit          fold_planted [CONTEXTS];
  logic [3:0]  check_enable;
  logic [4:0]  inject;

  // SRAM PINS
  // Written by the fakeram_256x64 model of every bank (tb/fakeram_256x64_model.sv)
  logic [BANKS-1:0] pin_chip_enable;
  logic [BANKS-1:0] pin_write_enable;
  logic [BANKS-1:0] pin_clocked;       // a rising clock edge since the bench last cleared it
  int               pin_banks[$];
  string            pin_instances[$];

  // RESET
  function automatic void reset_state();
    for (int c = 0; c < CONTEXTS; c++) begin
      partition_base[c] = 6'(16 * c);
      partition_count[c] = 5'd16;
      fold_bit[c] = 0;
      fold_planted[c] = 0;
    end
    for (int r = 0; r < CARRY_REGISTERS; r++) begin
      carry_value[r] = '0;
      carry_planted[r] = 0;
    end
    check_enable = 4'b1111;
    inject = '0;
  endfunction

  function automatic void clear_memory();
    for (int g = 0; g < LIMBS; g++) begin
      memory[g] = '0;
      known[g] = 0;
      ambiguous[g] = 0;
      ambiguous_old[g] = '0;
      ambiguous_new[g] = '0;
    end
    for (int w = 0; w < WINDOWS; w++)
      touched[w] = 0;
  endfunction

  // DECODE
  function automatic bit slot_bad(int context_index, int slot);
    return slot >= int'(partition_count[context_index]) || int'(partition_base[context_index]) + slot > 63;
  endfunction

  function automatic bit range_fault(logic [31:0] command);
    int c = int'(command[29:28]);
    int sa = int'(command[25:22]);
    int sc = int'(command[17:14]);
    int lc = int'(command[13:8]);
    int sd = int'(command[7:4]);
    int wd = int'(command[3:0]);
    bit fold = command[31:30] == OP_MAC_FOLD;
    bit fault = slot_bad(c, sa) || slot_bad(c, sc) || slot_bad(c, sd);
    if (lc > 60 && slot_bad(c, sc + 1))
      fault = 1;
    if (fold && wd == 15 && slot_bad(c, sd + 1))
      fault = 1;
    return fault;
  endfunction

  function automatic int multiplicand_limb(logic [31:0] command);
    int c = int'(command[29:28]);
    return 64 * (int'(partition_base[c]) + int'(command[25:22])) + 4 * int'(command[21:18]);
  endfunction

  function automatic int addend_limb(logic [31:0] command);
    int c = int'(command[29:28]);
    return 64 * (int'(partition_base[c]) + int'(command[17:14])) + int'(command[13:8]);
  endfunction

  function automatic int destination_limb(logic [31:0] command);
    int c = int'(command[29:28]);
    return 64 * (int'(partition_base[c]) + int'(command[7:4])) + 4 * int'(command[3:0]);
  endfunction

  function automatic bit limbs_overlap(int first, int count, int other_first, int other_count);
    return first < other_first + other_count && other_first < first + count;
  endfunction

  function automatic void add_window(inout touch_t touch, input int limb);
    logic [9:0] window = 10'(limb / 4);
    for (int i = 0; i < int'(touch.count); i++)
      if (touch.window[i] == window)
        return;
    touch.window[touch.count] = window;
    touch.count++;
  endfunction

  // Uses the partitions in force now, so call it only after every earlier command was accepted
  function automatic touch_t touched_windows(logic [31:0] command);
    touch_t touch = '0;
    int addend;
    if (command[31:30] == OP_CONFIG || range_fault(command))
      return touch;
    add_window(touch, multiplicand_limb(command));
    addend = addend_limb(command);
    add_window(touch, addend);
    add_window(touch, addend + 3);
    add_window(touch, destination_limb(command));
    if (command[31:30] == OP_MAC_FOLD)
      add_window(touch, destination_limb(command) + 4);
    return touch;
  endfunction

  // MEMORY
  function automatic logic [255:0] read_window(input int limb, inout bit unknown);
    logic [255:0] data;
    for (int j = 0; j < 4; j++) begin
      data[64*j +: 64] = memory[limb + j];
      if (!known[limb + j])
        unknown = 1;
    end
    return data;
  endfunction

  function automatic void write_limb(int limb, logic [63:0] data, bit valid);
    memory[limb] = data;
    known[limb] = valid;
    ambiguous[limb] = 0;
    touched[limb / 4] = 1;
  endfunction

  function automatic void l2_write(logic [9:0] address, logic [255:0] data);
    for (int j = 0; j < 4; j++)
      write_limb(4 * int'(address) + j, data[64*j +: 64], 1);
  endfunction

  // Returns the window and marks limbs the model cannot predict
  function automatic logic [255:0] l2_read(logic [9:0] address, output logic [3:0] unknown_mask);
    logic [255:0] data;
    for (int j = 0; j < 4; j++) begin
      data[64*j +: 64] = memory[4 * int'(address) + j];
      unknown_mask[j] = !known[4 * int'(address) + j];
    end
    return data;
  endfunction

  // Called when an L2 read returns limbs that a discarded instruction may or may not have written
  function automatic void adopt_limb(int limb, logic [63:0] data);
    memory[limb] = data;
    known[limb] = 1;
    ambiguous[limb] = 0;
  endfunction

  function automatic void mark_discarded(outcome_t outcome);
    for (int j = 0; j < int'(outcome.write_count); j++) begin
      int limb = int'(outcome.write_limb) + j;
      ambiguous[limb] = 1;
      ambiguous_old[limb] = outcome.old_data[64*j +: 64];
      ambiguous_new[limb] = outcome.new_data[64*j +: 64];
      known[limb] = 0;
    end
  endfunction

  // CONFIGURATION
  function automatic outcome_t configure(logic [31:0] command);
    outcome_t outcome = '0;
    int c = int'(command[25:24]);
    case (command[29:26])
      ITEM_PARTITION: begin
        if (command[12:8] > 5'd16) begin
          outcome.status = STATUS_CONFIG;
        end else begin
          partition_base[c] = command[21:16];
          partition_count[c] = command[12:8];
        end
      end
      ITEM_CHECK_ENABLE: check_enable = command[3:0];
      ITEM_INJECT: inject = command[4:0];
      ITEM_FOLD_CLEAR: begin
        fold_bit[c] = 0;
        fold_planted[c] = 0;
      end
      default: outcome.status = STATUS_CONFIG;
    endcase
    return outcome;
  endfunction

  // EXECUTION
  function automatic outcome_t execute(logic [31:0] command, logic [63:0] multiplier);
    outcome_t outcome = '0;
    logic [1:0] opcode = command[31:30];
    int r = int'(command[29:27]);
    int c = r / 2;
    int other = r ^ 1;
    bit chain_start = command[26];
    bit fold = opcode == OP_MAC_FOLD;
    bit unknown = 0;
    int destination;
    logic [255:0] multiplicand;
    logic [255:0] addend;
    logic [63:0] k;
    logic [319:0] sum;
    logic [63:0] high;
    logic [64:0] top;
    bit residue_bad;

    if (opcode == OP_CONFIG)
      return configure(command);

    if (range_fault(command)) begin
      outcome.status = STATUS_RANGE;
      return outcome;
    end

    multiplicand = read_window(multiplicand_limb(command), unknown);
    addend = read_window(addend_limb(command), unknown);
    k = chain_start ? 64'd0 : carry_value[r];
    sum = {64'd0, multiplicand} * {256'd0, multiplier} + {64'd0, addend} + {256'd0, k};
    high = sum[319:256];

    // Checks use the state before this instruction's writes
    residue_bad = !chain_start && carry_planted[r];
    if (check_enable[CHECK_RESULT_7] && (inject[INJECT_RESULT_7] || residue_bad))
      outcome.code[4] = 1;
    if (check_enable[CHECK_RESULT_15] && (inject[INJECT_RESULT_15] || residue_bad))
      outcome.code[5] = 1;
    if (check_enable[CHECK_CARRY] && residue_bad)
      outcome.code[6] = 1;
    if (fold) begin
      if (check_enable[CHECK_CARRY] && carry_planted[other])
        outcome.code[3] = 1;
      if (check_enable[CHECK_FOLD] && (inject[INJECT_FOLD] || fold_planted[c] || carry_planted[other]))
        outcome.code[7] = 1;
    end
    if (outcome.code[7:3] != '0)
      outcome.code[2:0] = 3'(r);

    // Writes
    destination = destination_limb(command);
    outcome.write_limb = 12'(destination);
    outcome.write_count = fold ? 3'd5 : 3'd4;
    for (int j = 0; j < int'(outcome.write_count); j++)
      outcome.old_data[64*j +: 64] = memory[destination + j];
    outcome.new_data[255:0] = sum[255:0];
    if (fold) begin
      top = {1'b0, high} + {1'b0, carry_value[other]} + {64'd0, fold_bit[c]};
      outcome.new_data[319:256] = top[63:0];
      fold_bit[c] = top[64];
      fold_planted[c] = inject[INJECT_FOLD_COPY];
    end
    for (int j = 0; j < int'(outcome.write_count); j++)
      write_limb(destination + j, outcome.new_data[64*j +: 64], !unknown);
    carry_value[r] = high;
    carry_planted[r] = inject[INJECT_CARRY];

    outcome.unknown = unknown;
    outcome.carry = opcode == OP_MAC_LOW ? sum[63:0] : high;
    return outcome;
  endfunction

endpackage
