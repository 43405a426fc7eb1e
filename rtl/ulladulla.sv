// Ulladulla-MAC top level: issue, banks, L2 port and the arithmetic group.
module ulladulla
  import ulladulla_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         issue_valid,
  output logic         issue_ready,
  input  logic [31:0]  issue_command,
  input  logic [63:0]  issue_multiplier,

  output logic         result_valid,
  output logic [63:0]  result_carry,
  output logic [3:0]   result_status,
  output logic         check_error,
  output logic [7:0]   check_code,

  input  logic         l2_request_valid,
  output logic         l2_request_ready,
  input  logic         l2_request_write,
  input  logic [9:0]   l2_request_address,
  input  logic [255:0] l2_request_data,
  output logic         l2_response_valid,
  output logic [255:0] l2_response_data,

  input  logic         scan_enable,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESET
  logic core_rst_n;
  logic l2_rst_n;
  logic released;

  reset_pipeline u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .l2_rst_n   (l2_rst_n),
    .released   (released)
  );

  // ISSUE
  logic       l2_busy;
  logic       l2_slot;
  logic       read_valid;
  logic [1:0] read_quad;
  logic [7:0] read_row;
  logic       write_valid;
  logic [9:0] write_window;
  logic [9:0] write_next_window;
  logic       write_fold;
  launch_t    launch;

  issue_decoder u_issue (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .l2_rst_n          (l2_rst_n),
    .released          (released),
    .issue_valid       (issue_valid),
    .issue_ready       (issue_ready),
    .issue_command     (issue_command),
    .issue_multiplier  (issue_multiplier),
    .l2_busy           (l2_busy),
    .l2_slot           (l2_slot),
    .read_valid        (read_valid),
    .read_quad         (read_quad),
    .read_row          (read_row),
    .write_valid       (write_valid),
    .write_window      (write_window),
    .write_next_window (write_next_window),
    .write_fold        (write_fold),
    .launch            (launch)
  );

  // BANK CONTROL
  logic [255:0]                    operand_data;
  logic [255:0]                    result_limbs;
  logic [63:0]                     fold_limb;
  logic [BANKS-1:0]                bank_enable;
  logic [BANKS-1:0]                bank_write;
  logic [BANKS-1:0][7:0]           bank_address;
  logic [BANKS-1:0][LIMB_BITS-1:0] bank_write_data;
  logic [BANKS-1:0][LIMB_BITS-1:0] bank_read_data;

  bank_controller u_bank_control (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .l2_rst_n           (l2_rst_n),
    .released           (released),
    .scan_enable        (scan_enable),
    .l2_slot            (l2_slot),
    .l2_busy            (l2_busy),
    .read_valid         (read_valid),
    .read_quad          (read_quad),
    .read_row           (read_row),
    .launch             (launch),
    .write_valid        (write_valid),
    .write_window       (write_window),
    .write_next_window  (write_next_window),
    .write_fold         (write_fold),
    .result_limbs       (result_limbs),
    .fold_limb          (fold_limb),
    .l2_request_valid   (l2_request_valid),
    .l2_request_ready   (l2_request_ready),
    .l2_request_write   (l2_request_write),
    .l2_request_address (l2_request_address),
    .l2_request_data    (l2_request_data),
    .l2_response_valid  (l2_response_valid),
    .l2_response_data   (l2_response_data),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (bank_read_data),
    .operand_data       (operand_data)
  );

  // BANKS
  for (genvar n = 0; n < BANKS; n++) begin : bank
    bank_memory u_memory (
      .clk          (clk),
      .scan_enable  (scan_enable),
      .chip_enable  (bank_enable[n]),
      .write_enable (bank_write[n]),
      .address      (bank_address[n]),
      .write_data   (bank_write_data[n]),
      .read_data    (bank_read_data[n])
    );
  end

  // ARITHMETIC GROUP
  logic [11:2]             mac_stage;
  logic                    fold_clear;
  launch_t                 record_5;
  launch_t                 record_9;
  logic [63:0]             multiplicand_limb;
  logic [63:0]             addend_limb;
  logic [PRODUCT_BITS-1:0] product_sum;
  logic [PRODUCT_BITS-1:0] product_carry;
  logic [63:0]             high_part;
  logic                    fold_carry;
  logic [63:0]             carry_value;
  logic [63:0]             own_value;
  logic [2:0]              own_residue_7;
  logic [3:0]              own_residue_15;
  logic [63:0]             other_value;
  logic [2:0]              other_residue_7;
  logic [3:0]              other_residue_15;
  logic                    fold_value;
  logic                    fold_mismatch;
  logic [2:0]              high_residue_7;
  logic [3:0]              high_residue_15;

  booth_array u_booth_array (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_enable       (scan_enable),
    .launch            (launch),
    .operand_data      (operand_data),
    .multiplicand_limb (multiplicand_limb),
    .product_sum       (product_sum),
    .product_carry     (product_carry)
  );

  accumulator u_accumulator (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_enable   (scan_enable),
    .launch        (launch),
    .operand_data  (operand_data),
    .product_sum   (product_sum),
    .product_carry (product_carry),
    .carry_value   (carry_value),
    .other_value   (other_value),
    .fold_value    (fold_value),
    .mac_stage     (mac_stage),
    .fold_clear    (fold_clear),
    .record_5      (record_5),
    .record_9      (record_9),
    .addend_limb   (addend_limb),
    .result_limbs  (result_limbs),
    .high_part     (high_part),
    .fold_limb     (fold_limb),
    .fold_carry    (fold_carry),
    .result_valid  (result_valid),
    .result_carry  (result_carry),
    .result_status (result_status)
  );

  carry_registers u_carry_registers (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_enable      (scan_enable),
    .mac_stage        (mac_stage),
    .fold_clear       (fold_clear),
    .record_5         (record_5),
    .record_9         (record_9),
    .high_part        (high_part),
    .high_residue_7   (high_residue_7),
    .high_residue_15  (high_residue_15),
    .fold_carry       (fold_carry),
    .carry_value      (carry_value),
    .own_value        (own_value),
    .own_residue_7    (own_residue_7),
    .own_residue_15   (own_residue_15),
    .other_value      (other_value),
    .other_residue_7  (other_residue_7),
    .other_residue_15 (other_residue_15),
    .fold_value       (fold_value),
    .fold_mismatch    (fold_mismatch)
  );

  residue_check u_residue_check (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .launch            (launch),
    .mac_stage         (mac_stage),
    .record_9          (record_9),
    .multiplicand_limb (multiplicand_limb),
    .addend_limb       (addend_limb),
    .result_limbs      (result_limbs),
    .high_part         (high_part),
    .fold_limb         (fold_limb),
    .fold_carry        (fold_carry),
    .own_value         (own_value),
    .own_residue_7     (own_residue_7),
    .own_residue_15    (own_residue_15),
    .other_value       (other_value),
    .other_residue_7   (other_residue_7),
    .other_residue_15  (other_residue_15),
    .fold_value        (fold_value),
    .fold_mismatch     (fold_mismatch),
    .high_residue_7    (high_residue_7),
    .high_residue_15   (high_residue_15),
    .check_error       (check_error),
    .check_code        (check_code)
  );

  // SCAN
  assign scan_out = '0;

endmodule
