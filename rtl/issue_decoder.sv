// Issue register, 4-cycle frame, configuration, decode, hazards and launch record.
module issue_decoder
  import ulladulla_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        l2_rst_n,
  input  logic        released,

  input  logic        issue_valid,
  output logic        issue_ready,
  input  logic [31:0] issue_command,
  input  logic [63:0] issue_multiplier,

  input  logic        l2_busy,           // L2 request held or in its access cycle
  output logic        l2_slot,           // the next edge is a phase-0 edge

  output logic        read_valid,        // multiplicand read, channels load at the next edge
  output logic [1:0]  read_quad,
  output logic [7:0]  read_row,

  output logic        write_valid,       // result write, channels load at the next edge
  output logic [9:0]  write_window,
  output logic [9:0]  write_next_window,
  output logic        write_fold,

  output launch_t     launch
);

  localparam int TRACKER_STAGES = 9;     // launch ages 1 to 9 still have their write ahead
  localparam int WRITE_STAGE = 8;        // write channels load at the next edge

  // ISSUE REGISTER
  logic        ready_q;
  logic        issue_full;
  logic [31:0] command_q;
  logic [63:0] multiplier_q;
  logic        accept;
  logic        launch_now;

  assign issue_ready = ready_q & released;
  assign accept = issue_valid & issue_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      command_q <= issue_command;
      multiplier_q <= issue_multiplier;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      issue_full <= 1'b0;
    end else if (accept) begin
      issue_full <= 1'b1;
    end else if (launch_now) begin
      issue_full <= 1'b0;
    end
  end

  // FIELDS
  logic [1:0] opcode;
  logic [2:0] carry_select;
  logic [1:0] context_select;
  logic       chain_start;
  logic [3:0] multiplicand_slot;
  logic [3:0] multiplicand_window;
  logic [3:0] addend_slot;
  logic [5:0] addend_start;
  logic [3:0] destination_slot;
  logic [3:0] destination_window;
  logic [3:0] item;
  logic [1:0] item_context;
  logic [5:0] item_base;
  logic [4:0] item_count;
  logic [4:0] item_value;

  assign opcode = command_q[31:30];
  assign carry_select = command_q[29:27];
  assign context_select = command_q[29:28];
  assign chain_start = command_q[26];
  assign multiplicand_slot = command_q[25:22];
  assign multiplicand_window = command_q[21:18];
  assign addend_slot = command_q[17:14];
  assign addend_start = command_q[13:8];
  assign destination_slot = command_q[7:4];
  assign destination_window = command_q[3:0];
  assign item = command_q[29:26];
  assign item_context = command_q[25:24];
  assign item_base = command_q[21:16];
  assign item_count = command_q[12:8];
  assign item_value = command_q[4:0];

  logic is_config;
  logic is_fold;

  assign is_config = opcode == OP_CONFIG;
  assign is_fold = opcode == OP_MAC_FOLD;

  // CONFIGURATION STATE
  // Each context keeps its base slot and a mask of the relative slots that lie
  // inside both the partition and physical slot 63, so that the range check is
  // a lookup rather than an add and compare.
  logic [CONTEXTS-1:0][5:0]  partition_base;
  logic [CONTEXTS-1:0][15:0] slot_mask;
  logic [3:0]                check_enable;
  logic [4:0]                inject;
  logic [15:0]               item_mask;
  logic                      item_fault;
  logic                      configure;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      item_mask[slot] = (5'(slot) < item_count) && ({1'b0, item_base} + 7'(slot) <= 7'd63);
    end
  end

  assign item_fault = (item > ITEM_FOLD_CLEAR) || ((item == ITEM_PARTITION) && (item_count > 5'd16));
  assign configure = launch_now && is_config && !item_fault;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        partition_base[c] <= 6'(16 * c);
        slot_mask[c] <= 16'hffff;
      end
      check_enable <= 4'b1111;
      inject <= 5'b00000;
    end else if (configure) begin
      if (item == ITEM_PARTITION) begin
        partition_base[item_context] <= item_base;
        slot_mask[item_context] <= item_mask;
      end
      if (item == ITEM_CHECK_ENABLE) begin
        check_enable <= item_value[3:0];
      end
      if (item == ITEM_INJECT) begin
        inject <= item_value;
      end
    end
  end

  // PHYSICAL ADDRESSES
  logic [5:0]  base;
  logic [5:0]  multiplicand_physical;
  logic [5:0]  addend_physical;
  logic [5:0]  destination_physical;
  logic [9:0]  multiplicand_global;   // window index
  logic [11:0] addend_global;         // limb index
  logic [9:0]  destination_global;    // window index

  assign base = partition_base[context_select];
  assign multiplicand_physical = base + {2'b00, multiplicand_slot};
  assign addend_physical = base + {2'b00, addend_slot};
  assign destination_physical = base + {2'b00, destination_slot};
  assign multiplicand_global = {multiplicand_physical, multiplicand_window};
  assign addend_global = {addend_physical, addend_start};
  assign destination_global = {destination_physical, destination_window};

  // RANGE CHECK
  logic [15:0] mask;
  logic [15:0] next_mask;            // relative slot s + 1 is inside
  logic        addend_crosses;
  logic        fold_crosses;
  logic        range_ok;
  logic        fault;

  assign mask = slot_mask[context_select];
  assign next_mask = {1'b0, mask[15:1]};
  assign addend_crosses = addend_start > 6'd60;
  assign fold_crosses = is_fold && (destination_window == 4'd15);

  assign range_ok = mask[multiplicand_slot]
                  && mask[addend_slot]
                  && (!addend_crosses || next_mask[addend_slot])
                  && mask[destination_slot]
                  && (!fold_crosses || next_mask[destination_slot]);
  assign fault = !is_config && !range_ok;

  // FRAME
  // While idle the frame waits at phase 3. An L2 request taken then makes the
  // next edge phase 0, and an instruction taken then restarts the frame at
  // phase 0. Either way the next edge can take an instruction, so the registered
  // ready is decided a cycle ahead without looking at the L2 port.
  logic [1:0] phase;
  logic       frame_idle;
  logic       fresh;
  logic [1:0] phase_now;
  logic [1:0] phase_next;
  logic       in_flight;
  logic       busy;

  logic [TRACKER_STAGES:1] tracker_valid;

  assign in_flight = launch.valid || (|tracker_valid);
  assign busy = issue_full || in_flight || l2_busy;
  assign fresh = issue_full && frame_idle;
  assign phase_now = fresh ? 2'd0 : phase;
  assign phase_next = busy ? phase_now + 2'd1 : 2'd3;
  assign l2_slot = phase_now == 2'd3;

  always_ff @(posedge clk) begin
    if (!l2_rst_n) begin
      phase <= 2'd3;
      frame_idle <= 1'b1;
    end else begin
      phase <= phase_next;
      frame_idle <= !busy;
    end
  end

  // An instruction is taken only at the edge after a phase-3 edge, idle edges
  // included.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !accept && !issue_full && (phase_next == 2'd3);
    end
  end

  // WRITE TRACKER
  logic [WRITE_STAGE:1]      tracker_writes;
  logic [WRITE_STAGE:1]      tracker_fold;
  logic [WRITE_STAGE:1][9:0] tracker_window;
  logic [WRITE_STAGE:1][9:0] tracker_next;       // destination window + 1 (fold limb)
  logic [WRITE_STAGE:1][9:0] tracker_previous;   // destination window - 1

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tracker_valid <= '0;
      tracker_writes <= '0;
    end else begin
      tracker_valid <= {tracker_valid[TRACKER_STAGES-1:1], launch.valid};
      tracker_writes <= {tracker_writes[WRITE_STAGE-1:1], launch.mac};
    end
  end

  always_ff @(posedge clk) begin
    tracker_fold[1] <= launch.opcode == OP_MAC_FOLD;
    tracker_window[1] <= launch.destination_window;
    tracker_next[1] <= launch.destination_window + 10'd1;
    tracker_previous[1] <= launch.destination_window - 10'd1;
    for (int stage = 2; stage <= WRITE_STAGE; stage++) begin
      tracker_fold[stage] <= tracker_fold[stage-1];
      tracker_window[stage] <= tracker_window[stage-1];
      tracker_next[stage] <= tracker_next[stage-1];
      tracker_previous[stage] <= tracker_previous[stage-1];
    end
  end

  assign write_valid = tracker_writes[WRITE_STAGE];
  assign write_window = tracker_window[WRITE_STAGE];
  assign write_next_window = tracker_next[WRITE_STAGE];
  assign write_fold = tracker_fold[WRITE_STAGE];

  // READ-AFTER-WRITE HOLD
  // Launches fall on phase-1 edges only, so the older writes still ahead of this
  // instruction's reads are those launched 3 and 7 edges ago. The limb intervals
  // are compared as window indices: an addend covers its first window and, when
  // it starts off a window boundary, the next one as well.
  localparam int HAZARD_AGES = 2;
  localparam int HAZARD_AGE [HAZARD_AGES] = '{3, 7};

  logic [9:0]            addend_window;
  logic                  addend_offset;
  logic [HAZARD_AGES-1:0] overlap;
  logic                  hazard;

  assign addend_window = addend_global[11:2];
  assign addend_offset = addend_global[1:0] != 2'd0;

  always_comb begin
    for (int index = 0; index < HAZARD_AGES; index++) begin
      overlap[index] = tracker_writes[HAZARD_AGE[index]] && (
          (multiplicand_global == tracker_window[HAZARD_AGE[index]])
       || (tracker_fold[HAZARD_AGE[index]] && (multiplicand_global == tracker_next[HAZARD_AGE[index]]))
       || (addend_window == tracker_window[HAZARD_AGE[index]])
       || (addend_offset && (addend_window == tracker_previous[HAZARD_AGE[index]]))
       || (tracker_fold[HAZARD_AGE[index]] && !addend_offset && (addend_window == tracker_next[HAZARD_AGE[index]])));
    end
  end

  assign hazard = !is_config && !fault && (|overlap);
  assign launch_now = issue_full && (phase_now == 2'd0) && !hazard;

  // MULTIPLICAND READ
  // The read goes out in every phase-0 cycle while a MAC waits, held or not. A
  // held instruction simply reads again later, which keeps the hazard compare
  // off this path to the banks.
  assign read_valid = issue_full && (phase_now == 2'd0) && !is_config;
  assign read_quad = multiplicand_window[1:0];
  assign read_row = {multiplicand_physical, multiplicand_window[3:2]};

  // CARRY CHAIN
  logic       last_clean;        // previous launched MAC raised no fault
  logic [2:0] last_carry;
  logic       dependent;

  assign dependent = !is_config && !fault && !chain_start && last_clean && (last_carry == carry_select);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      last_clean <= 1'b0;
      last_carry <= 3'd0;
    end else if (launch_now && !is_config) begin
      last_clean <= !fault;
      last_carry <= carry_select;
    end
  end

  // BOOTH RECODING
  // A digit of three ones is a plain zero, never a negative zero.
  logic [66:0]                multiplier_extended;
  booth_digit_t [DIGITS-1:0]  digits;

  assign multiplier_extended = {2'b00, multiplier_q, 1'b0};

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      digits[digit].one = multiplier_extended[2*digit+1] ^ multiplier_extended[2*digit];
      digits[digit].two = (multiplier_extended[2*digit+2] && !multiplier_extended[2*digit+1] && !multiplier_extended[2*digit])
                       || (!multiplier_extended[2*digit+2] && multiplier_extended[2*digit+1] && multiplier_extended[2*digit]);
      digits[digit].negative = multiplier_extended[2*digit+2] && !(multiplier_extended[2*digit+1] && multiplier_extended[2*digit]);
    end
  end

  // LAUNCH RECORD
  logic [3:0] status;

  always_comb begin
    if (is_config) begin
      status = item_fault ? STATUS_CONFIG : STATUS_DONE;
    end else begin
      status = fault ? STATUS_RANGE : STATUS_DONE;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      launch.valid <= 1'b0;
      launch.mac <= 1'b0;
      launch.fold_clear <= 1'b0;
    end else begin
      launch.valid <= launch_now;
      launch.mac <= launch_now && !is_config && !fault;
      launch.fold_clear <= launch_now && is_config && (item == ITEM_FOLD_CLEAR);
    end
  end

  always_ff @(posedge clk) begin
    if (launch_now) begin
      launch.opcode <= opcode;
      launch.carry_select <= carry_select;
      launch.chain_start <= chain_start;
      launch.dependent <= dependent;
      launch.status <= status;
      launch.digits <= digits;
      launch.multiplier <= multiplier_q;
      launch.check_enable <= check_enable;
      launch.inject <= inject;
      launch.fold_clear_context <= item_context;
      launch.addend_limb <= addend_global;
      launch.destination_window <= destination_global;
    end
  end

endmodule
