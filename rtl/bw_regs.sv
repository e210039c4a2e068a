// ============================================================================
// bw_regs.sv
// Register port, register file, counters and channel register bus
// ============================================================================

module bw_regs
  import bw_pkg::*;
(
  input  logic                     cfg_clk,
  input  logic                     cfg_rst_n,
  input  logic                     core_clk,
  input  logic                     core_rst_n,

  // Both reset ports seen on cfg_clk, asserted asynchronously
  input  logic                     cfg_rst_fast_n,
  input  logic                     core_rst_fast_n,

  // Register port, cfg_clk
  input  logic                     cfg_req,
  input  logic                     cfg_write,
  input  logic [11:0]              cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_ack,
  output logic [31:0]              cfg_rdata,

  // Configuration, core_clk
  output logic [3:0]               ch_enable,
  output logic [3:0][15:0]         eaxc,
  output logic [15:0]              gain,
  output logic [4:0]               shift,
  output logic [31:0]              mc_valid,
  output logic [31:0][1:0]         mc_channel,
  output logic [31:0][11:0]        mc_section,
  output logic [31:0]              mc_csf,
  output logic [31:0][14:0]        mc_scaler,

  // Counter events, core_clk
  input  logic                     count_msg_rx,
  input  logic                     count_msg_drop_format,
  input  logic                     count_msg_drop_eaxc,
  input  logic                     count_sec_drop_format,
  input  logic                     count_sec_drop_noscale,
  input  logic                     count_sec_trunc,

  // Register bus to the channels, core_clk
  output logic [3:0]               reg_req,
  output logic                     reg_write,
  output logic [9:0]               reg_addr,
  output logic [31:0]              reg_wdata,
  input  logic [3:0]               reg_ack,
  input  logic [3:0][31:0]         reg_rdata
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [31:0] ID_VALUE      = 32'h4257_0100;
  localparam logic [15:0] GAIN_RESET    = 16'h8000;
  localparam logic [4:0]  SHIFT_RESET   = 5'd12;
  localparam int          MC_ENTRIES    = 32;
  localparam int          COUNTERS      = 6;
  localparam logic [3:0]  CHANNEL_REGS  = 4'd12;
  localparam logic [2:0]  ACK_WINDOW    = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    READ,
    CHANNEL,
    DONE
  } state_t;

  // ==========================================================================
  // Register port, cfg_clk side
  // ==========================================================================

  logic        core_rst_n_cfg;
  logic        core_rst_slow_n;
  logic        core_ack;
  logic        core_ack_cfg;
  logic        cfg_request;
  logic        cfg_start;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] read_data;
  logic [2:0]  ack_age;
  logic        ack_last;
  logic        ack_rise;
  logic        ack_kept;
  logic        replay;
  logic        replay_start;
  logic        hold_twiddle;

  bw_sync u_core_rst_sync (
    .clk (cfg_clk),
    .d   (core_rst_n),
    .q   (core_rst_slow_n)
  );

  // core_rst_n is seen at the first cfg_clk edge after its assertion through
  // the port's own synchronizer, and released only once the synchronized
  // core reset has left, so the core side is out of reset by then.
  assign core_rst_n_cfg = core_rst_fast_n && core_rst_slow_n;

  bw_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack),
    .q   (core_ack_cfg)
  );

  // A new request waits until the core side has dropped the previous
  // acknowledge, so the two sides never disagree about which access is open.
  // The held fields change only here, while the core side sees no request.
  assign cfg_start    = cfg_rst_n && core_rst_n_cfg && cfg_req && !cfg_request && !cfg_ack && !core_ack_cfg
                        && !replay && ack_age == 3'd0;
  assign replay_start = core_rst_n_cfg && replay && !cfg_request && !core_ack_cfg;

  // Handshake state
  // cfg_ack rises only while neither reset port is seen low, so that no
  // acknowledge passes in the cycles before a reset reaches the logic.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n || !core_rst_n_cfg) begin
      cfg_request <= 1'b0;
      cfg_ack     <= 1'b0;
    end else if (cfg_ack) begin
      if (!cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end else if (cfg_request) begin
      if (core_ack_cfg) begin
        cfg_request <= 1'b0;
        cfg_ack     <= !replay && cfg_rst_fast_n;
      end
    end else if (cfg_start || replay_start) begin
      cfg_request <= 1'b1;
    end
  end

  // Replay window
  // A write acknowledged less than 30 ns before core_rst_n is performed
  // again after the reset, without a second acknowledge. The window counts
  // from the registered cfg_ack, so that it opens for exactly the writes
  // whose cfg_ack rose, and closes 30 ns (six cycles at 200 MHz) after the
  // edge at which the master sees cfg_ack. Twiddle writes are left out,
  // because the macros keep them through the reset.
  assign hold_twiddle = hold_addr[11:9] == 3'b010;
  assign ack_rise     = cfg_ack && !ack_last;
  assign ack_kept     = ack_rise && hold_write && !hold_twiddle;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ack_last <= 1'b0;
    end else begin
      ack_last <= cfg_ack;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ack_age <= 3'd0;
    end else if (ack_kept) begin
      ack_age <= ACK_WINDOW;
    end else if (ack_age != 3'd0) begin
      ack_age <= ack_age - 3'd1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      replay <= 1'b0;
    end else if (!core_rst_n_cfg && (ack_age != 3'd0 || ack_kept)) begin
      replay <= 1'b1;
    end else if (core_rst_n_cfg && cfg_request && core_ack_cfg) begin
      replay <= 1'b0;
    end
  end

  // Request fields, held while cfg_request is up
  always_ff @(posedge cfg_clk) begin
    if (cfg_start) begin
      hold_write <= cfg_write;
      hold_addr  <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
  end

  // Read data, taken while the core side holds read_data
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_rdata <= '0;
    end else if (core_rst_n_cfg && cfg_request && core_ack_cfg && !replay) begin
      cfg_rdata <= read_data;
    end
  end

  // ==========================================================================
  // Register port, core_clk side
  // ==========================================================================

  logic        cfg_rst_n_core;
  logic        request_core;
  logic        request_live;
  state_t      state;
  logic        withdrawn;
  logic        finish;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  pending;
  logic [1:0]  target;
  logic        global_access;
  logic        channel_access;
  logic        table_access;
  logic        twiddle_access;
  logic        local_write;
  logic [4:0]  entry;

  bw_sync u_cfg_rst_sync (
    .clk (core_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_core)
  );

  bw_sync u_request_sync (
    .clk (core_clk),
    .d   (cfg_request),
    .q   (request_core)
  );

  assign request_live = request_core && cfg_rst_n_core;

  // Address decode
  assign global_access  = access_addr[11:4] == 8'h00;
  assign channel_access = access_addr[11:6] == 6'b000100 && access_addr[3:0] < CHANNEL_REGS;
  assign table_access   = access_addr[11:6] == 6'b001000;
  assign twiddle_access = access_addr[11:9] == 3'b010;
  assign local_write    = state == EXECUTE && access_write;
  assign entry          = access_addr[5:1];

  // Access sequence
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state    <= IDLE;
      core_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_live) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (channel_access || twiddle_access) begin
            state <= CHANNEL;
          end else begin
            state <= READ;
          end
        end
        READ, CHANNEL: begin
          if (finish && (withdrawn || !request_live)) begin
            state <= IDLE;
          end else if (finish) begin
            state    <= DONE;
            core_ack <= 1'b1;
          end
        end
        default: begin
          if (!request_live) begin
            state    <= IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // A cfg_rst_n that drops the request in mid-access leaves the core side to
  // finish it without an acknowledge. The flag is kept because a new request
  // can be raised again before a twiddle write has been accepted everywhere.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || state == IDLE) begin
      withdrawn <= 1'b0;
    end else if (state != DONE && !request_live) begin
      withdrawn <= 1'b1;
    end
  end

  // Request fields, taken once from the cfg_clk side. Only access_write is
  // reset, because it leaves the block as reg_write.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_write <= 1'b0;
    end else if (state == IDLE && request_live) begin
      access_write <= hold_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == IDLE && request_live) begin
      access_addr  <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // ==========================================================================
  // Global registers
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ch_enable <= '0;
    end else if (local_write && global_access && access_addr[3:0] == 4'h1) begin
      ch_enable <= access_wdata[3:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      gain  <= GAIN_RESET;
      shift <= SHIFT_RESET;
    end else if (local_write && global_access && access_addr[3:0] == 4'h2) begin
      gain  <= access_wdata[15:0];
      shift <= access_wdata[20:16];
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_eaxc
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        eaxc[n] <= 16'(n);
      end else if (local_write && global_access && access_addr[3:0] == 4'(4 + n)) begin
        eaxc[n] <= access_wdata[15:0];
      end
    end
  end

  // ==========================================================================
  // Modulation-compression table
  // ==========================================================================

  for (genvar e = 0; e < MC_ENTRIES; e++) begin : g_table
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        mc_valid[e]   <= 1'b0;
        mc_channel[e] <= '0;
        mc_section[e] <= '0;
      end else if (local_write && table_access && entry == 5'(e) && !access_addr[0]) begin
        mc_valid[e]   <= access_wdata[31];
        mc_channel[e] <= access_wdata[13:12];
        mc_section[e] <= access_wdata[11:0];
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        mc_csf[e]    <= 1'b0;
        mc_scaler[e] <= '0;
      end else if (local_write && table_access && entry == 5'(e) && access_addr[0]) begin
        mc_csf[e]    <= access_wdata[15];
        mc_scaler[e] <= access_wdata[14:0];
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0][15:0] counter;

  // Count inputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_event <= '0;
    end else begin
      count_event <= {count_sec_trunc,
                      count_sec_drop_noscale,
                      count_sec_drop_format,
                      count_msg_drop_eaxc,
                      count_msg_drop_format,
                      count_msg_rx};
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        counter[i] <= '0;
      end else if (count_event[i]) begin
        counter[i] <= counter[i] + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Read path
  // ==========================================================================

  logic [15:0] table_data;
  logic [31:0] local_data;

  // Table word, one cycle ahead of the final select
  always_ff @(posedge core_clk) begin
    if (state == EXECUTE) begin
      if (access_addr[0]) begin
        table_data <= {mc_csf[entry], mc_scaler[entry]};
      end else begin
        table_data <= {mc_valid[entry], 1'b0, mc_channel[entry], mc_section[entry]};
      end
    end
  end

  // Local register select
  always_comb begin
    local_data = '0;
    if (global_access) begin
      case (access_addr[3:0])
        4'h0:    local_data = ID_VALUE;
        4'h1:    local_data = {28'd0, ch_enable};
        4'h2:    local_data = {11'd0, shift, gain};
        4'h4:    local_data = {16'd0, eaxc[0]};
        4'h5:    local_data = {16'd0, eaxc[1]};
        4'h6:    local_data = {16'd0, eaxc[2]};
        4'h7:    local_data = {16'd0, eaxc[3]};
        4'h8:    local_data = {16'd0, counter[0]};
        4'h9:    local_data = {16'd0, counter[1]};
        4'hA:    local_data = {16'd0, counter[2]};
        4'hB:    local_data = {16'd0, counter[3]};
        4'hC:    local_data = {16'd0, counter[4]};
        4'hD:    local_data = {16'd0, counter[5]};
        default: local_data = '0;
      endcase
    end else if (table_access && access_addr[0]) begin
      local_data = {16'd0, table_data};
    end else if (table_access) begin
      local_data = {table_data[15], 17'd0, table_data[13:0]};
    end
  end

  // ==========================================================================
  // Channel register bus
  // ==========================================================================

  assign target    = twiddle_access ? 2'd0 : access_addr[5:4];
  assign finish    = state == READ || (state == CHANNEL && (pending & ~reg_ack) == 4'd0);
  assign reg_write = access_write;
  assign reg_wdata = access_wdata;

  // Requests and outstanding acknowledges
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reg_req <= '0;
      pending <= '0;
    end else if (state == EXECUTE && twiddle_access && access_write) begin
      reg_req <= 4'b1111;
      pending <= 4'b1111;
    end else if (state == EXECUTE && (channel_access || twiddle_access)) begin
      reg_req <= 4'b0001 << target;
      pending <= 4'b0001 << target;
    end else begin
      reg_req <= '0;
      pending <= pending & ~reg_ack;
    end
  end

  // Local address, 0x200 + r for a channel register and k for a twiddle
  always_ff @(posedge core_clk) begin
    if (state == EXECUTE) begin
      reg_addr <= twiddle_access ? {1'b0, access_addr[8:0]} : {6'b100000, access_addr[3:0]};
    end
  end

  // Read data, zero for a write and for an unmapped address
  always_ff @(posedge core_clk) begin
    if (state == EXECUTE) begin
      read_data <= '0;
    end else if (state == READ && !access_write) begin
      read_data <= local_data;
    end else if (state == CHANNEL && !access_write && pending[target] && reg_ack[target]) begin
      read_data <= reg_rdata[target];
    end
  end

endmodule
