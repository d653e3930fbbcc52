module fau_ahb_regs
  import fau_pkg::*;
(
  input  logic          hclk,
  input  logic          rst_hclk_n,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  // htrans[0] (SEQ against NONSEQ) and hwdata[31:24] hold nothing for this register map
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic          ahb_hready,
  input  logic [31:0]   ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  input  logic          core_in_reset,
  input  logic          transfer_idle,
  input  logic          transfer_busy_next,
  output logic          transfer_start,
  input  logic          snapshot_idle,
  input  logic          snapshot_busy_next,
  output logic          snapshot_start,
  output logic [3:0]    lock_count,
  output logic [3:0]    unlock_misses,
  output logic [15:0]   pilot_symbol,
  output logic [7:0]    pilot_threshold,
  output logic [7:0]    lane_enable,
  input  logic [7:0]    snapshot_present,
  input  logic [7:0]    snapshot_locked,
  input  logic [7:0]    snapshot_aligned,
  input  logic          snapshot_fec_aligned,
  input  logic          snapshot_order_known,
  input  logic [23:0]   snapshot_offset,
  input  logic [23:0]   snapshot_logical,
  input  logic [55:0]   snapshot_read_delay,
  input  logic [7:0]    snapshot_pilot_lock,
  input  logic [47:0]   snapshot_pilot_phase,
  input  logic [511:0]  snapshot_counts
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_LOCK_CFG = 12'h004;
  localparam logic [11:0] ADDRESS_PILOT_CFG = 12'h008;
  localparam logic [11:0] ADDRESS_LANE_ENABLE = 12'h00C;
  localparam logic [11:0] ADDRESS_CTRL = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS = 12'h014;
  localparam logic [11:0] ADDRESS_PILOT_STATUS = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4641_5501;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  logic address_phase;
  logic ready_held;
  logic error_held;
  logic control_first;
  logic control_held;
  logic [1:0] control_bits_held;
  logic [1:0] control_bits;
  logic control_phase;
  logic control_first_next;
  logic control_held_next;
  logic control_error;
  logic control_wait;
  logic pending;
  logic [11:0] pending_address;
  logic pending_write;
  logic error_second;
  logic write_commit;
  logic [11:0] write_address;
  logic [11:0] access_address;
  logic access_write;
  logic access_valid;
  logic select_id;
  logic select_config;
  logic select_control;
  logic select_lane_info;
  logic select_counter;
  logic select_snapshot;
  logic access_illegal;
  logic access_needs_core;
  logic access_error;
  logic access_wait;
  logic response_ready;
  logic response_error;
  logic error_second_next;
  logic pending_next;
  logic write_commit_next;
  logic read_load;
  logic [31:0] read_value;
  logic [2:0] lane_index;
  logic [4:0] counter_index;
  logic commit_lock;
  logic commit_pilot;
  logic commit_lane;
  logic commit_control;
  logic [3:0] lock_count_next;
  logic [3:0] unlock_misses_next;
  logic [15:0] pilot_symbol_next;
  logic [7:0] pilot_threshold_next;
  logic [7:0] lane_enable_next;
  logic auto_transfer_pending;

  // access under evaluation, new or held in wait states
  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign access_valid = pending || address_phase;
  assign access_address = pending ? pending_address : ahb_haddr;
  assign access_write = pending ? pending_write : ahb_hwrite;

  // address decode
  assign select_id = access_address == ADDRESS_ID;
  assign select_config = access_address == ADDRESS_LOCK_CFG || access_address == ADDRESS_PILOT_CFG || access_address == ADDRESS_LANE_ENABLE;
  assign select_control = access_address == ADDRESS_CTRL;
  assign select_lane_info = access_address[11:5] == 7'h01 && access_address[1:0] == 2'b00;
  assign select_counter = access_address[11:7] == 5'h02 && access_address[1:0] == 2'b00;
  assign select_snapshot = access_address == ADDRESS_STATUS || access_address == ADDRESS_PILOT_STATUS || select_lane_info || select_counter;

  // response class
  // Size is checked on the address phase only, because a held access was legal.
  always_comb begin
    access_illegal = !(select_id || select_config || select_control || select_snapshot);
    if (!pending && ahb_hsize != SIZE_WORD) begin
      access_illegal = 1'b1;
    end
    if (access_write && (select_id || select_snapshot)) begin
      access_illegal = 1'b1;
    end
  end

  // A CTRL write needs the core domain, and waits, only by the command bits
  // that it sets, which its data phase brings; the address phase decides the
  // rest.
  assign access_needs_core = select_snapshot && !access_write;
  assign access_error = access_illegal || (access_needs_core && core_in_reset);

  always_comb begin
    access_wait = 1'b0;
    if (select_config && access_write && transfer_busy_next) begin
      access_wait = 1'b1;
    end
    if (select_snapshot && !access_write && snapshot_busy_next) begin
      access_wait = 1'b1;
    end
  end

  // data phase of a CTRL write: its first cycle is always a wait state, in
  // which the command bits are taken from the write data and held. Each cycle
  // then decides the next one's response from registers: ERROR where a
  // command bit is set while the core domain is in reset, otherwise wait
  // states while the handshake of a set bit is busy, otherwise OKAY.
  assign control_phase = control_first || control_held;
  assign control_bits = control_first ? ahb_hwdata[1:0] : control_bits_held;
  assign control_error = control_phase && (control_bits[0] || control_bits[1]) && core_in_reset;
  assign control_wait = control_phase && !control_error && ((control_bits[0] && !transfer_idle) || (control_bits[1] && !snapshot_idle));

  // response, registered for the next cycle
  // An address phase during the synchronized reset is ignored with an OKAY,
  // because the master can leave reset up to two hclk cycles before this
  // slave does. A CTRL write holds the bus in wait states until its response
  // is decided, so no address phase meets its data phase.
  always_comb begin
    response_ready = 1'b1;
    response_error = 1'b0;
    error_second_next = 1'b0;
    pending_next = 1'b0;
    write_commit_next = 1'b0;
    control_first_next = 1'b0;
    control_held_next = 1'b0;
    read_load = 1'b0;
    if (error_second) begin
      response_error = 1'b1;
    end else if (!rst_hclk_n) begin
      response_ready = 1'b1;
    end else if (control_error) begin
      response_ready = 1'b0;
      response_error = 1'b1;
      error_second_next = 1'b1;
    end else if (control_wait) begin
      response_ready = 1'b0;
      control_held_next = 1'b1;
    end else if (control_phase) begin
      response_ready = 1'b1;
    end else if (access_valid) begin
      if (access_error) begin
        response_ready = 1'b0;
        response_error = 1'b1;
        error_second_next = 1'b1;
      end else if (access_wait) begin
        response_ready = 1'b0;
        pending_next = 1'b1;
      end else if (access_write && select_control) begin
        response_ready = 1'b0;
        control_first_next = 1'b1;
      end else if (access_write) begin
        write_commit_next = 1'b1;
      end else begin
        read_load = 1'b1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    ready_held <= response_ready;
    error_held <= response_error;
    error_second <= error_second_next;
  end

  assign ahb_hreadyout = ready_held;
  assign ahb_hresp = error_held;

  always_ff @(posedge hclk) begin
    if (!rst_hclk_n) begin
      pending <= 1'b0;
      pending_address <= '0;
      pending_write <= 1'b0;
      write_commit <= 1'b0;
      write_address <= '0;
      control_first <= 1'b0;
      control_held <= 1'b0;
      control_bits_held <= '0;
    end else begin
      pending <= pending_next;
      pending_address <= access_address;
      pending_write <= access_write;
      write_commit <= write_commit_next;
      write_address <= access_address;
      control_first <= control_first_next;
      control_held <= control_held_next;
      control_bits_held <= control_bits;
    end
  end

  // register writes, at the end of the write's data phase
  assign commit_lock = write_commit && write_address == ADDRESS_LOCK_CFG;
  assign commit_pilot = write_commit && write_address == ADDRESS_PILOT_CFG;
  assign commit_lane = write_commit && write_address == ADDRESS_LANE_ENABLE;
  assign commit_control = control_phase && !control_error && !control_wait;

  assign lock_count_next = commit_lock ? ahb_hwdata[3:0] : lock_count;
  assign unlock_misses_next = commit_lock ? ahb_hwdata[7:4] : unlock_misses;
  assign pilot_symbol_next = commit_pilot ? ahb_hwdata[15:0] : pilot_symbol;
  assign pilot_threshold_next = commit_pilot ? ahb_hwdata[23:16] : pilot_threshold;
  assign lane_enable_next = commit_lane ? ahb_hwdata[7:0] : lane_enable;

  always_ff @(posedge hclk) begin
    if (!rst_hclk_n) begin
      lock_count <= 4'd2;
      unlock_misses <= 4'd4;
      pilot_symbol <= PILOT_SYMBOL_DEFAULT;
      pilot_threshold <= PILOT_THRESHOLD_DEFAULT;
      lane_enable <= 8'hFF;
    end else begin
      lock_count <= lock_count_next;
      unlock_misses <= unlock_misses_next;
      pilot_symbol <= pilot_symbol_next;
      pilot_threshold <= pilot_threshold_next;
      lane_enable <= lane_enable_next;
    end
  end

  // transfer and snapshot commands
  // One transfer starts by itself once the core domain is seen leaving reset.
  assign transfer_start = transfer_idle && !core_in_reset && ((commit_control && control_bits[0]) || auto_transfer_pending);
  assign snapshot_start = snapshot_idle && !core_in_reset && commit_control && control_bits[1];

  always_ff @(posedge hclk) begin
    if (!rst_hclk_n) begin
      auto_transfer_pending <= 1'b0;
    end else if (core_in_reset) begin
      auto_transfer_pending <= 1'b1;
    end else if (transfer_start) begin
      auto_transfer_pending <= 1'b0;
    end
  end

  // read data
  // Configuration reads see a write that ends at the same edge.
  assign lane_index = access_address[4:2];
  assign counter_index = {access_address[3:2], access_address[6:4]};

  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (access_address == ADDRESS_LOCK_CFG) begin
      read_value = {24'd0, unlock_misses_next, lock_count_next};
    end
    if (access_address == ADDRESS_PILOT_CFG) begin
      read_value = {8'd0, pilot_threshold_next, pilot_symbol_next};
    end
    if (access_address == ADDRESS_LANE_ENABLE) begin
      read_value = {24'd0, lane_enable_next};
    end
    if (select_control) begin
      read_value = {23'd0, core_in_reset, 6'd0, snapshot_busy_next, transfer_busy_next};
    end
    if (access_address == ADDRESS_STATUS) begin
      read_value = {6'd0, snapshot_order_known, snapshot_fec_aligned, snapshot_aligned, snapshot_locked, snapshot_present};
    end
    if (access_address == ADDRESS_PILOT_STATUS) begin
      read_value = {24'd0, snapshot_pilot_lock};
    end
    if (select_lane_info) begin
      read_value[2:0] = snapshot_offset[3*lane_index +: 3];
      read_value[6:4] = snapshot_logical[3*lane_index +: 3];
      read_value[14:8] = snapshot_read_delay[7*lane_index +: 7];
      read_value[21:16] = snapshot_pilot_phase[6*lane_index +: 6];
    end
    if (select_counter) begin
      read_value[15:0] = snapshot_counts[16*counter_index +: 16];
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_hclk_n) begin
      ahb_hrdata <= '0;
    end else if (read_load) begin
      ahb_hrdata <= read_value;
    end else begin
      ahb_hrdata <= '0;
    end
  end

endmodule
