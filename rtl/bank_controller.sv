// Bank channels, read rotation network, write data select and the L2 port.
module bank_controller
  import ulladulla_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_rst_n,
  input  logic                         l2_rst_n,
  input  logic                         released,
  input  logic                         scan_enable,

  input  logic                         l2_slot,
  output logic                         l2_busy,

  input  logic                         read_valid,
  input  logic [1:0]                   read_quad,
  input  logic [7:0]                   read_row,
  input  launch_t                      launch,
  input  logic                         write_valid,
  input  logic [9:0]                   write_window,
  input  logic [9:0]                   write_next_window,
  input  logic                         write_fold,
  input  logic [255:0]                 result_limbs,
  input  logic [63:0]                  fold_limb,

  input  logic                         l2_request_valid,
  output logic                         l2_request_ready,
  input  logic                         l2_request_write,
  input  logic [9:0]                   l2_request_address,
  input  logic [255:0]                 l2_request_data,
  output logic                         l2_response_valid,
  output logic [255:0]                 l2_response_data,

  output logic [BANKS-1:0]             bank_enable,
  output logic [BANKS-1:0]             bank_write,
  output logic [BANKS-1:0][7:0]        bank_address,
  output logic [BANKS-1:0][LIMB_BITS-1:0] bank_write_data,
  input  logic [BANKS-1:0][LIMB_BITS-1:0] bank_read_data,

  output logic [255:0]                 operand_data
);

  typedef enum logic [1:0] {
    SELECT_RESULT = 2'd0,
    SELECT_FOLD   = 2'd1,
    SELECT_L2     = 2'd2
  } write_select_t;

  // L2 REQUEST REGISTER
  logic         l2_ready_q;
  logic         l2_accept;
  logic         l2_held;
  logic         l2_write_q;
  logic [9:0]   l2_address_q;
  logic [255:0] l2_data_q;
  logic         l2_load;
  logic         l2_load_q;      // channels hold an L2 access for the next edge
  logic         l2_access_q;    // banks sampled the L2 access at the last edge
  logic         l2_access_write_q;
  logic         l2_data_clk;

  assign l2_request_ready = l2_ready_q & released;
  assign l2_accept = l2_request_valid & l2_request_ready;

  always_ff @(posedge clk) begin
    if (l2_accept) begin
      l2_write_q <= l2_request_write;
      l2_address_q <= l2_request_address;
    end
  end

  clock_gate u_l2_data_gate (
    .clk         (clk),
    .enable      (l2_accept),
    .test_enable (scan_enable),
    .gated_clk   (l2_data_clk)
  );

  always_ff @(posedge l2_data_clk) begin
    l2_data_q <= l2_request_data;
  end

  // The request is held until the edge of its bank access, and the port is
  // ready again from that edge.
  assign l2_load = l2_held && l2_slot;
  assign l2_busy = l2_held || l2_access_q;

  always_ff @(posedge clk) begin
    if (!l2_rst_n) begin
      l2_ready_q <= 1'b1;
      l2_held <= 1'b0;
      l2_load_q <= 1'b0;
      l2_access_q <= 1'b0;
      l2_access_write_q <= 1'b0;
    end else begin
      l2_ready_q <= !l2_accept && (l2_ready_q || l2_load_q);
      l2_held <= l2_accept || (l2_held && !l2_load_q);
      l2_load_q <= l2_load;
      l2_access_q <= l2_load_q;
      l2_access_write_q <= l2_write_q;
    end
  end

  // L2 RESPONSE
  // Loaded every cycle, zero unless a read was sampled, so the port never shows
  // data of banks that were not read.
  logic l2_read_data_valid;

  assign l2_read_data_valid = l2_access_q && !l2_access_write_q;

  always_ff @(posedge clk) begin
    if (!l2_rst_n) begin
      l2_response_valid <= 1'b0;
    end else begin
      l2_response_valid <= l2_access_q;
    end
  end

  always_ff @(posedge clk) begin
    l2_response_data <= operand_data & {256{l2_read_data_valid}};
  end

  // ADDEND REQUEST
  logic        addend_valid_q;
  logic [11:0] addend_limb_q;
  logic [3:0]  addend_start;
  logic [7:0]  addend_row;
  logic [7:0]  addend_next_row;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      addend_valid_q <= 1'b0;
    end else begin
      addend_valid_q <= launch.mac;
    end
  end

  always_ff @(posedge clk) begin
    addend_limb_q <= launch.addend_limb;
  end

  assign addend_start = addend_limb_q[3:0];
  assign addend_row = addend_limb_q[11:4];
  assign addend_next_row = addend_row + 8'd1;

  // CHANNEL REQUESTS
  // A, C, W and L2 loads fall in different phases of the frame, so at most one
  // of them is present in any cycle.
  logic [BANKS-1:0]      read_enable;
  logic [BANKS-1:0]      addend_enable;
  logic [BANKS-1:0]      write_enable;
  logic [BANKS-1:0]      fold_enable;
  logic [BANKS-1:0]      l2_enable;
  logic [BANKS-1:0][7:0] addend_bank_row;
  logic [3:0]            fold_bank;

  assign fold_bank = {write_next_window[1:0], 2'b00};

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_enable[bank] = read_valid && (read_quad == 2'(bank / 4));
      addend_enable[bank] = addend_valid_q && (4'(bank - addend_start) < 4'd4);
      addend_bank_row[bank] = (4'(bank) < addend_start) ? addend_next_row : addend_row;
      write_enable[bank] = write_valid && (write_window[1:0] == 2'(bank / 4));
      fold_enable[bank] = write_valid && write_fold && (fold_bank == 4'(bank));
      l2_enable[bank] = l2_load && (l2_address_q[1:0] == 2'(bank / 4));
    end
  end

  // BANK CHANNELS
  // Instruction enables are cleared by the core reset and L2 enables by the
  // later L2 reset, so accepted L2 requests finish while instructions are dropped.
  logic [BANKS-1:0]   instruction_enable;
  logic [BANKS-1:0]   l2_channel_enable;
  write_select_t [BANKS-1:0] write_select;

  assign instruction_enable = (read_enable | addend_enable | write_enable | fold_enable) & {BANKS{core_rst_n}};
  assign l2_channel_enable = l2_enable & {BANKS{l2_rst_n}};

  always_ff @(posedge clk) begin
    bank_enable <= instruction_enable | l2_channel_enable;
    bank_write <= ((write_enable | fold_enable) & {BANKS{core_rst_n}}) | (l2_channel_enable & {BANKS{l2_write_q}});
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (read_enable[bank]) begin
        bank_address[bank] <= read_row;
      end else if (write_enable[bank]) begin
        bank_address[bank] <= write_window[9:2];
        write_select[bank] <= SELECT_RESULT;
      end else if (fold_enable[bank]) begin
        bank_address[bank] <= write_next_window[9:2];
        write_select[bank] <= SELECT_FOLD;
      end else if (addend_enable[bank]) begin
        bank_address[bank] <= addend_bank_row[bank];
      end else if (l2_enable[bank]) begin
        bank_address[bank] <= l2_address_q[9:2];
        write_select[bank] <= SELECT_L2;
      end
    end
  end

  // WRITE DATA
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      case (write_select[bank])
        SELECT_FOLD: bank_write_data[bank] = fold_limb;
        SELECT_L2:   bank_write_data[bank] = l2_data_q[64*(bank%4) +: 64];
        default:     bank_write_data[bank] = result_limbs[64*(bank%4) +: 64];
      endcase
    end
  end

  // READ ROTATION
  // The start bank is taken when the channels load and moved on with the
  // access, so the select matches the cycle the read data is out.
  logic [3:0] pending_start;
  logic [3:0] rotation_start;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      pending_start <= {read_quad, 2'b00};
    end else if (addend_valid_q) begin
      pending_start <= addend_start;
    end else if (l2_load) begin
      pending_start <= {l2_address_q[1:0], 2'b00};
    end
    rotation_start <= pending_start;
  end

  always_comb begin
    for (int limb = 0; limb < WINDOW_LIMBS; limb++) begin
      operand_data[64*limb +: 64] = bank_read_data[4'(rotation_start + 4'(limb))];
    end
  end

endmodule
