// Shared sizes, encodings and the launch record of Ulladulla-MAC.
package ulladulla_pkg;

  // SIZES
  localparam int SLICE_WIDTH = 64;                   // array slice width in bits
  localparam int LIMB_CYCLES = 64 / SLICE_WIDTH;     // cycles per limb
  localparam int ISSUE_INTERVAL = 256 / SLICE_WIDTH; // cycles between launches
  localparam int LATENCY_BOUND = 8 + ISSUE_INTERVAL; // issue to result, no contention
  localparam int BANKS = 16;
  localparam int BANK_ROWS = 256;
  localparam int LIMB_BITS = 64;
  localparam int WINDOW_LIMBS = 4;
  localparam int DIGITS = 33;                        // radix-4 Booth digits of an unsigned 64-bit b
  localparam int PRODUCT_BITS = 130;                 // carry-save frame, products kept modulo 2^130
  localparam int HIGH_BITS = PRODUCT_BITS - LIMB_BITS;
  localparam int CARRY_REGISTERS = 8;
  localparam int CONTEXTS = 4;
  localparam int RESET_STAGES = 7;

  // OPCODES
  localparam logic [1:0] OP_MAC = 2'd0;
  localparam logic [1:0] OP_MAC_LOW = 2'd1;
  localparam logic [1:0] OP_MAC_FOLD = 2'd2;
  localparam logic [1:0] OP_CONFIG = 2'd3;

  // CONFIGURATION ITEMS
  localparam logic [3:0] ITEM_PARTITION = 4'd0;
  localparam logic [3:0] ITEM_CHECK_ENABLE = 4'd1;
  localparam logic [3:0] ITEM_INJECT = 4'd2;
  localparam logic [3:0] ITEM_FOLD_CLEAR = 4'd3;

  // RESULT STATUS
  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_RANGE = 4'd1;
  localparam logic [3:0] STATUS_CONFIG = 4'd2;

  // CHECK ENABLE AND INJECTION BITS
  localparam int CHECK_RESULT_7 = 0;
  localparam int CHECK_RESULT_15 = 1;
  localparam int CHECK_CARRY = 2;
  localparam int CHECK_FOLD = 3;
  localparam int INJECT_RESULT_7 = 0;
  localparam int INJECT_RESULT_15 = 1;
  localparam int INJECT_CARRY = 2;
  localparam int INJECT_FOLD = 3;
  localparam int INJECT_FOLD_COPY = 4;

  // Booth digit as magnitude one, magnitude two and sign
  typedef struct packed {
    logic negative;
    logic two;
    logic one;
  } booth_digit_t;

  // Everything an instruction carries down the pipeline, registered at launch (edge 1)
  typedef struct packed {
    logic                   valid;              // any launched instruction, configuration and faulted ones included
    logic                   mac;                // a MAC without fault: reads, computes and writes
    logic [1:0]             opcode;
    logic [2:0]             carry_select;       // carry register; its top two bits are the context
    logic                   chain_start;        // k = 0
    logic                   dependent;          // continue the limb loop of the previous MAC
    logic [3:0]             status;
    booth_digit_t [DIGITS-1:0] digits;
    logic [63:0]            multiplier;
    logic [3:0]             check_enable;
    logic [4:0]             inject;
    logic                   fold_clear;         // configuration packet clearing a context's fold bit
    logic [1:0]             fold_clear_context;
    logic [11:0]            addend_limb;        // global limb index (physical slot, limb) of the first addend limb
    logic [9:0]             destination_window; // global window index (physical slot, window)
  } launch_t;

endpackage
