// ============================================================================
// bw_regs_tb.sv
// Unit testbench of the register block
// ============================================================================

`timescale 1ns / 1fs

module bw_regs_tb;
  import bw_regs_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam realtime CFG_PERIOD        = 5.0;
  localparam realtime CORE_PERIOD       = 0.8889;
  localparam realtime CFG_RESET_LENGTH  = 80.0;
  localparam realtime CORE_RESET_LENGTH = 131.0;
  localparam int      ACCESS_LIMIT      = 40;
  localparam int      ACCESS_TIMEOUT    = 5000;
  localparam int      REGISTER_DELAY    = 60;
  localparam int      TWIDDLE_DELAY     = 2200;

  localparam logic [31:0] ID_VALUE   = 32'h4257_0100;
  localparam logic [2:0]  STATE_IDLE = 3'd0;

  typedef enum int {
    COMPLETED,
    ABORTED,
    TIMED_OUT
  } outcome_t;

  typedef struct {
    logic        write;
    int          address;
    logic [31:0] data;
  } access_t;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic cfg_clk      = 1'b0;
  logic core_clk     = 1'b0;
  logic cfg_reset_n  = 1'b0;
  logic core_reset_n = 1'b0;
  logic cfg_rst_sync_n;
  logic core_rst_sync_n;
  logic cfg_rst_n;
  logic core_rst_n;

  initial begin
    #1.3;
    forever begin
      #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
    end
  end

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // Same reset path as in bw_top
  bw_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_reset_n),
    .test_mode (1'b0),
    .rst_n_out (cfg_rst_sync_n)
  );

  bw_reset_pipe u_cfg_reset_pipe (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_sync_n),
    .rst_n_out (cfg_rst_n)
  );

  bw_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_reset_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_sync_n)
  );

  bw_reset_pipe u_core_reset_pipe (
    .clk       (core_clk),
    .rst_n_in  (core_rst_sync_n),
    .rst_n_out (core_rst_n)
  );

  logic core_rst_cfg_sync_n;

  bw_reset_sync u_core_reset_cfg_sync (
    .clk       (cfg_clk),
    .rst_n_in  (core_reset_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_cfg_sync_n)
  );

  // ==========================================================================
  // Design under test and channel stand-ins
  // ==========================================================================

  logic                cfg_req   = 1'b0;
  logic                cfg_write = 1'b0;
  logic [11:0]         cfg_addr  = '0;
  logic [31:0]         cfg_wdata = '0;
  logic                cfg_ack;
  logic [31:0]         cfg_rdata;
  logic [3:0]          ch_enable;
  logic [3:0][15:0]    eaxc;
  logic [15:0]         gain;
  logic [4:0]          shift;
  logic [31:0]         mc_valid;
  logic [31:0][1:0]    mc_channel;
  logic [31:0][11:0]   mc_section;
  logic [31:0]         mc_csf;
  logic [31:0][14:0]   mc_scaler;
  logic [5:0]          count_in  = '0;
  logic [3:0]          reg_req;
  logic                reg_write;
  logic [9:0]          reg_addr;
  logic [31:0]         reg_wdata;
  logic [3:0]          reg_ack;
  logic [3:0][31:0]    reg_rdata;

  bw_regs u_dut (
    .cfg_clk                (cfg_clk),
    .cfg_rst_n              (cfg_rst_n),
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .cfg_rst_fast_n         (cfg_rst_sync_n),
    .core_rst_fast_n        (core_rst_cfg_sync_n),
    .cfg_req                (cfg_req),
    .cfg_write              (cfg_write),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_ack                (cfg_ack),
    .cfg_rdata              (cfg_rdata),
    .ch_enable              (ch_enable),
    .eaxc                   (eaxc),
    .gain                   (gain),
    .shift                  (shift),
    .mc_valid               (mc_valid),
    .mc_channel             (mc_channel),
    .mc_section             (mc_section),
    .mc_csf                 (mc_csf),
    .mc_scaler              (mc_scaler),
    .count_msg_rx           (count_in[0]),
    .count_msg_drop_format  (count_in[1]),
    .count_msg_drop_eaxc    (count_in[2]),
    .count_sec_drop_format  (count_in[3]),
    .count_sec_drop_noscale (count_in[4]),
    .count_sec_trunc        (count_in[5]),
    .reg_req                (reg_req),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_rdata              (reg_rdata)
  );

  bw_regs_channel_stub #(.CHANNEL(0)) u_channel0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req[0]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[0]),
    .reg_rdata  (reg_rdata[0])
  );

  bw_regs_channel_stub #(.CHANNEL(1)) u_channel1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req[1]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[1]),
    .reg_rdata  (reg_rdata[1])
  );

  bw_regs_channel_stub #(.CHANNEL(2)) u_channel2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req[2]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[2]),
    .reg_rdata  (reg_rdata[2])
  );

  bw_regs_channel_stub #(.CHANNEL(3)) u_channel3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req[3]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[3]),
    .reg_rdata  (reg_rdata[3])
  );

  // ==========================================================================
  // Stand-in access
  // ==========================================================================

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endfunction

  function automatic int stub_errors();
    return u_channel0.errors + u_channel1.errors + u_channel2.errors + u_channel3.errors;
  endfunction

  function automatic int stub_requests(input int channel);
    case (channel)
      0:       return u_channel0.requests;
      1:       return u_channel1.requests;
      2:       return u_channel2.requests;
      default: return u_channel3.requests;
    endcase
  endfunction

  function automatic logic stub_busy(input int channel);
    case (channel)
      0:       return u_channel0.busy;
      1:       return u_channel1.busy;
      2:       return u_channel2.busy;
      default: return u_channel3.busy;
    endcase
  endfunction

  function automatic logic [31:0] stub_twiddle(input int channel, input int entry);
    case (channel)
      0:       return u_channel0.twiddle[entry];
      1:       return u_channel1.twiddle[entry];
      2:       return u_channel2.twiddle[entry];
      default: return u_channel3.twiddle[entry];
    endcase
  endfunction

  function automatic logic [23:0] stub_air(input int channel);
    case (channel)
      0:       return u_channel0.air;
      1:       return u_channel1.air;
      2:       return u_channel2.air;
      default: return u_channel3.air;
    endcase
  endfunction

  task automatic set_delays(input int register_max, input int twiddle_max);
    u_channel0.register_delay_max = register_max;
    u_channel1.register_delay_max = register_max;
    u_channel2.register_delay_max = register_max;
    u_channel3.register_delay_max = register_max;
    u_channel0.twiddle_delay_max  = twiddle_max;
    u_channel1.twiddle_delay_max  = twiddle_max;
    u_channel2.twiddle_delay_max  = twiddle_max;
    u_channel3.twiddle_delay_max  = twiddle_max;
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [3:0]  model_ctrl;
  logic [15:0] model_gain;
  logic [4:0]  model_shift;
  logic [15:0] model_eaxc    [4];
  logic [31:0] model_key     [32];
  logic [31:0] model_scale   [32];
  logic [23:0] model_air     [4];
  logic [31:0] model_twiddle [4][512];
  int unsigned model_count   [6];

  initial begin
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 512; k++) begin
        model_twiddle[n][k] = initial_twiddle(n, k);
      end
    end
  end

  // Core reset, applied in every cycle of it
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      model_ctrl  = '0;
      model_gain  = 16'h8000;
      model_shift = 5'd12;
      for (int n = 0; n < 4; n++) begin
        model_eaxc[n] = 16'(n);
        model_air[n]  = '0;
      end
      for (int e = 0; e < 32; e++) begin
        model_key[e]   = '0;
        model_scale[e] = '0;
      end
      for (int i = 0; i < 6; i++) begin
        model_count[i] = 0;
      end
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (count_in[i]) begin
          model_count[i]++;
        end
      end
    end
  end

  function automatic logic [31:0] expected(input int address);
    int offset;
    offset = address % 16;
    case (address_kind(address))
      KIND_ID:      return ID_VALUE;
      KIND_CTRL:    return {28'd0, model_ctrl};
      KIND_GAIN:    return {11'd0, model_shift, model_gain};
      KIND_EAXC:    return {16'd0, model_eaxc[address - 'h004]};
      KIND_COUNTER: return {16'd0, model_count[address - 'h008][15:0]};
      KIND_CHANNEL: begin
        if (offset == 0) begin
          return {8'd0, model_air[(address - 'h100) / 16]};
        end
        return status_value((address - 'h100) / 16, offset);
      end
      KIND_KEY:     return model_key[(address - 'h200) / 2];
      KIND_SCALE:   return model_scale[(address - 'h200) / 2];
      KIND_TWIDDLE: return model_twiddle[0][address - 'h400];
      default:      return '0;
    endcase
  endfunction

  function automatic void model_write(input int address, input logic [31:0] data);
    case (address_kind(address))
      KIND_CTRL: begin
        model_ctrl = data[3:0];
      end
      KIND_GAIN: begin
        model_gain  = data[15:0];
        model_shift = data[20:16];
      end
      KIND_EAXC: begin
        model_eaxc[address - 'h004] = data[15:0];
      end
      KIND_CHANNEL: begin
        if (address % 16 == 0) begin
          model_air[(address - 'h100) / 16] = data[23:0];
        end
      end
      KIND_KEY: begin
        model_key[(address - 'h200) / 2] = data & 32'h8000_3FFF;
      end
      KIND_SCALE: begin
        model_scale[(address - 'h200) / 2] = data & 32'h0000_FFFF;
      end
      KIND_TWIDDLE: begin
        for (int n = 0; n < 4; n++) begin
          model_twiddle[n][address - 'h400] = data;
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Exported configuration against the model
  function automatic void check_outputs(input string where);
    if (ch_enable !== model_ctrl) begin
      fail($sformatf("%s: ch_enable %h, expected %h", where, ch_enable, model_ctrl));
    end
    if (gain !== model_gain || shift !== model_shift) begin
      fail($sformatf("%s: gain %h shift %0d, expected %h %0d", where, gain, shift, model_gain, model_shift));
    end
    for (int n = 0; n < 4; n++) begin
      if (eaxc[n] !== model_eaxc[n]) begin
        fail($sformatf("%s: eaxc[%0d] %h, expected %h", where, n, eaxc[n], model_eaxc[n]));
      end
      if (stub_air(n) !== model_air[n]) begin
        fail($sformatf("%s: channel %0d AIR %h, expected %h", where, n, stub_air(n), model_air[n]));
      end
    end
    for (int e = 0; e < 32; e++) begin
      if ({mc_valid[e], 16'd0, 1'b0, mc_channel[e], mc_section[e]} !== model_key[e]) begin
        fail($sformatf("%s: table key %0d differs", where, e));
      end
      if ({16'd0, mc_csf[e], mc_scaler[e]} !== model_scale[e]) begin
        fail($sformatf("%s: table scale %0d differs", where, e));
      end
    end
  endfunction

  // ==========================================================================
  // Register port master
  // ==========================================================================

  logic    check_at_ack  = 1'b1;
  access_t last_write;
  realtime last_write_ack = 0.0;
  int      access_cycles = 0;
  int      longest       = 0;
  realtime ack_time;

  // Drives after the edge and samples before it, as a cfg_clk master would.
  // A port cfg_rst_n abandons the access.
  task automatic cfg_access(input  logic        write,
                            input  int          address,
                            input  logic [31:0] data,
                            output logic [31:0] rdata,
                            output outcome_t    outcome,
                            input  logic        timed = 1'b1);
    int cycles;
    rdata   = 'x;
    outcome = COMPLETED;
    cycles  = 0;

    @(posedge cfg_clk);
    cfg_write <= write;
    cfg_addr  <= 12'(address);
    cfg_wdata <= data;
    cfg_req   <= 1'b1;

    // Wait for the acknowledge
    forever begin
      @(posedge cfg_clk);
      cycles++;
      if (!cfg_reset_n) begin
        cfg_req <= 1'b0;
        outcome = ABORTED;
        return;
      end
      if (cfg_ack) begin
        break;
      end
      if (cycles > ACCESS_TIMEOUT) begin
        fail($sformatf("access to 0x%03h timed out", address));
        cfg_req <= 1'b0;
        outcome = TIMED_OUT;
        return;
      end
    end

    rdata         = cfg_rdata;
    ack_time      = $realtime;
    if (write) begin
      last_write.write   = 1'b1;
      last_write.address = address;
      last_write.data    = data;
      last_write_ack     = ack_time;
    end
    access_cycles = cycles;
    if (timed && address_kind(address) != KIND_TWIDDLE) begin
      if (cycles > longest) begin
        longest = cycles;
      end
      if (cycles >= ACCESS_LIMIT) begin
        fail($sformatf("access to 0x%03h took %0d cfg_clk cycles", address, cycles));
      end
    end
    if (check_at_ack) begin
      check_outputs($sformatf("acknowledge of 0x%03h", address));
      if (write && address_kind(address) == KIND_TWIDDLE) begin
        for (int n = 0; n < 4; n++) begin
          if (stub_busy(n) || stub_twiddle(n, address - 'h400) !== data) begin
            fail($sformatf("twiddle 0x%03h acknowledged before channel %0d took it", address, n));
          end
        end
      end
    end

    // Return to zero
    cfg_req <= 1'b0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_ack || !cfg_reset_n) begin
        break;
      end
    end
  endtask

  task automatic write_register(input int address, input logic [31:0] data);
    logic [31:0] rdata;
    outcome_t    outcome;
    model_write(address, data);
    cfg_access(1'b1, address, data, rdata, outcome);
  endtask

  task automatic check_register(input int address, input string where);
    logic [31:0] rdata;
    outcome_t    outcome;
    cfg_access(1'b0, address, '0, rdata, outcome);
    if (outcome == COMPLETED && rdata !== expected(address)) begin
      fail($sformatf("%s: 0x%03h read %h, expected %h", where, address, rdata, expected(address)));
    end
  endtask

  task automatic check_all(input string where);
    int errors_before;
    errors_before = errors;
    for (int address = 0; address < 4096; address++) begin
      check_register(address, where);
      if (errors - errors_before > 20) begin
        break;
      end
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Handshake acknowledges against both resets. cfg_ack is sampled before the
  // edge, so a rise seen at edge m was made at edge m-1, and the two-flop
  // synchronizer lets a core reset take hold two edges after it is sampled.
  logic    ack_previous        = 1'b0;
  logic    cfg_rst_previous    = 1'b0;
  logic    req_previous        = 1'b0;
  int      core_low_streak     = 0;
  int      core_low_previous   = 0;
  int      port_reset_age      = 0;
  logic    core_idle_seen      = 1'b1;
  logic    idle_previous       = 1'b1;
  int      acknowledges        = 0;

  always @(posedge cfg_clk) begin
    if (cfg_ack && !ack_previous) begin
      acknowledges++;
      if (!cfg_rst_previous) begin
        fail("cfg_ack rose during cfg_rst_n");
      end
      if (core_low_previous >= 3) begin
        fail("cfg_ack rose while the core_clk side was in reset");
      end
      if (!idle_previous) begin
        fail("cfg_ack rose before the core_clk side was idle after cfg_rst_n");
      end
      if (!req_previous && port_reset_age > 8) begin
        fail("cfg_ack rose without a request");
      end
    end
    if (cfg_ack && !cfg_rst_previous) begin
      fail("cfg_ack high after a cfg_rst_n cycle");
    end

    ack_previous      = cfg_ack;
    cfg_rst_previous  = cfg_rst_n;
    req_previous      = cfg_req;
    core_low_streak   = core_rst_n ? 0 : core_low_streak + 1;
    core_low_previous = core_low_streak;
    port_reset_age    = cfg_reset_n ? port_reset_age + 1 : 0;
    idle_previous     = core_idle_seen;
  end

  always @(posedge core_clk) begin
    if (!cfg_rst_n) begin
      core_idle_seen = 1'b0;
    end else if (u_dut.state == STATE_IDLE) begin
      core_idle_seen = 1'b1;
    end
  end

  // Qualified data. The fields held on cfg_clk must be stable for two core_clk
  // cycles before the core side takes them, and read_data for two cfg_clk
  // cycles before cfg_rdata takes it.
  realtime hold_change_time = 0.0;
  realtime read_change_time = 0.0;

  always @(u_dut.hold_write or u_dut.hold_addr or u_dut.hold_wdata) begin
    hold_change_time = $realtime;
  end

  always @(u_dut.read_data) begin
    read_change_time = $realtime;
  end

  always @(posedge core_clk) begin
    if (core_rst_n && u_dut.state == STATE_IDLE && u_dut.request_live) begin
      if ($realtime - hold_change_time < 2 * CORE_PERIOD) begin
        fail("request fields taken less than two core_clk cycles after a change");
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n && u_dut.core_rst_n_cfg && u_dut.cfg_request && u_dut.core_ack_cfg) begin
      if ($realtime - read_change_time < 2 * CFG_PERIOD) begin
        fail("read data taken less than two cfg_clk cycles after a change");
      end
    end
  end

  // Where each reset met the handshake: the state of each side in the cycle
  // in which that side first sees the reset. Index 0 is cfg_rst_n and 1 is
  // core_rst_n. The cfg_clk side is idle, has its request up, or has its
  // acknowledge up.
  int   cfg_side_met  [2][3];
  int   core_side_met [2][5];
  logic cfg_rst_last       = 1'b0;
  logic core_rst_last      = 1'b0;
  logic cfg_rst_core_last  = 1'b0;
  logic core_rst_cfg_last  = 1'b0;

  function automatic int cfg_side_state();
    return u_dut.cfg_ack ? 2 : u_dut.cfg_request ? 1 : 0;
  endfunction

  // The handshake first sees cfg_rst_n at its synchronizer's output, which
  // holds cfg_ack down before the retimed reset clears it
  always @(posedge cfg_clk) begin
    if (cfg_rst_last && !u_dut.cfg_rst_fast_n) begin
      cfg_side_met[0][cfg_side_state()]++;
    end
    if (core_rst_cfg_last && !u_dut.core_rst_n_cfg) begin
      cfg_side_met[1][cfg_side_state()]++;
    end
    cfg_rst_last      = u_dut.cfg_rst_fast_n;
    core_rst_cfg_last = u_dut.core_rst_n_cfg;
  end

  always @(posedge core_clk) begin
    if (core_rst_last && !core_rst_n) begin
      core_side_met[1][u_dut.state]++;
    end
    if (cfg_rst_core_last && !u_dut.cfg_rst_n_core) begin
      core_side_met[0][u_dut.state]++;
    end
    core_rst_last     = core_rst_n;
    cfg_rst_core_last = u_dut.cfg_rst_n_core;
  end

  task automatic report_reset_cover(input string name, input int reset);
    $display("%t %s met cfg_clk side idle/request/acknowledge %0d/%0d/%0d, core_clk side idle/execute/read/channel/done %0d/%0d/%0d/%0d/%0d",
             $realtime, name, cfg_side_met[reset][0], cfg_side_met[reset][1], cfg_side_met[reset][2],
             core_side_met[reset][0], core_side_met[reset][1], core_side_met[reset][2],
             core_side_met[reset][3], core_side_met[reset][4]);
    for (int c = 0; c < 3; c++) begin
      if (cfg_side_met[reset][c] == 0) begin
        fail($sformatf("%s never met cfg_clk side state %0d", name, c));
      end
    end
    // A cfg_rst_n and a request leave cfg_clk on edges 5 ns apart and cross
    // by synchronizers of equal delay, so in simulation a cfg_rst_n never
    // reaches the core_clk side in its execute or read cycle.
    for (int k = 0; k < 5; k++) begin
      if (core_side_met[reset][k] == 0 && (reset == 1 || k == 0 || k > 2)) begin
        fail($sformatf("%s never met core_clk side state %0d", name, k));
      end
    end
  endtask

  // ==========================================================================
  // Counter events
  // ==========================================================================

  int count_mode    = 0;
  int count_percent = 10;

  always @(posedge core_clk) begin
    for (int i = 0; i < 6; i++) begin
      case (count_mode)
        1:       count_in[i] <= $urandom_range(99, 0) < count_percent;
        2:       count_in[i] <= 1'b1;
        default: count_in[i] <= 1'b0;
      endcase
    end
  end

  task automatic stop_counting();
    count_mode = 0;
    repeat (8) begin
      @(posedge core_clk);
    end
  endtask

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  function automatic int random_rw_address();
    int pick;
    pick = $urandom_range(9, 0);
    case (pick)
      0:       return 'h001;
      1:       return 'h002;
      2, 3:    return 'h004 + $urandom_range(3, 0);
      default: return 'h200 + $urandom_range(63, 0);
    endcase
  endfunction

  function automatic int random_local_address();
    if ($urandom_range(1, 0) == 1) begin
      return $urandom_range('h00D, 0);
    end
    return 'h200 + $urandom_range(63, 0);
  endfunction

  function automatic int random_channel_address(input int offset_max);
    return 'h100 + 16 * $urandom_range(3, 0) + $urandom_range(offset_max, 0);
  endfunction

  // An access of any class, for the reset tests
  function automatic access_t random_access();
    access_t access;
    access.data = $urandom();
    case ($urandom_range(5, 0))
      0: begin
        access.write   = 1'b1;
        access.address = random_rw_address();
      end
      1: begin
        access.write   = 1'b0;
        access.address = random_local_address();
      end
      2: begin
        access.write   = 1'b0;
        access.address = random_channel_address(11);
      end
      3: begin
        access.write   = 1'b1;
        access.address = 'h100 + 16 * $urandom_range(3, 0);
      end
      4: begin
        access.write   = 1'b1;
        access.address = 'h400 + $urandom_range(511, 0);
      end
      default: begin
        access.write   = 1'b0;
        access.address = 'h400 + $urandom_range(511, 0);
      end
    endcase
    return access;
  endfunction

  // A read whose value differs from the given one, so that an acknowledge
  // left over from an earlier access shows as a wrong value. The address of
  // an interrupted write is avoided, as that write may land first.
  function automatic int distinct_read_address(input logic [31:0] other, input int avoid);
    int address;
    for (int attempt = 0; attempt < 50; attempt++) begin
      address = random_local_address();
      if (expected(address) != other && expected(address) != 0 && address != avoid) begin
        return address;
      end
    end
    return expected('h000) != other ? 'h000 : 'h002;
  endfunction

  // Random write to a few registers, so that a reset has something to clear
  task automatic scramble_registers();
    write_register('h001, $urandom());
    write_register('h002, $urandom());
    write_register('h004 + $urandom_range(3, 0), $urandom());
    write_register('h200 + $urandom_range(63, 0), $urandom());
    write_register('h100 + 16 * $urandom_range(3, 0), $urandom());
  endtask

  // A third of the resets start within 6 ns of the request reaching the
  // core_clk side, so that its one-cycle states are met as well
  task automatic wait_reset_point(input access_t access);
    if ($urandom_range(2, 0) == 0) begin
      @(posedge u_dut.cfg_request);
      #(real'($urandom_range(6000, 0)) / 1000.0);
    end else begin
      #(random_offset(access));
    end
  endtask

  function automatic realtime random_offset(input access_t access);
    if (access.write && address_kind(access.address) == KIND_TWIDDLE) begin
      return real'($urandom_range(2400000, 0)) / 1000.0;
    end
    return real'($urandom_range(150000, 0)) / 1000.0;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  int test_errors_start;

  task automatic begin_test(input string name);
    test_errors_start = errors + stub_errors();
    $display("%t test %s", $realtime, name);
  endtask

  task automatic end_test(input string name);
    int found;
    found = errors + stub_errors() - test_errors_start;
    $display("%t test %s: %s (%0d errors)", $realtime, name, found == 0 ? "PASS" : "FAIL", found);
  endtask

  // Every address after power-up reset
  task automatic test_reset_values();
    begin_test("reset_values");
    check_outputs("after reset");
    check_all("reset value");
    end_test("reset_values");
  endtask

  // Every address written with random data and read back, twice. Writes to
  // read-only and unmapped addresses must change nothing and must not reach
  // a channel.
  task automatic test_write_read();
    int requests_before;
    int requests_after;
    int requests_expected;
    begin_test("write_read");
    for (int pass = 0; pass < 2; pass++) begin
      requests_before   = 0;
      requests_after    = 0;
      requests_expected = 0;
      for (int n = 0; n < 4; n++) begin
        requests_before += stub_requests(n);
      end
      for (int address = 0; address < 4096; address++) begin
        if (address_kind(address) == KIND_CHANNEL) begin
          requests_expected += 1;
        end else if (address_kind(address) == KIND_TWIDDLE) begin
          requests_expected += 4;
        end
        write_register(address, $urandom());
      end
      for (int n = 0; n < 4; n++) begin
        requests_after += stub_requests(n);
      end
      if (requests_after - requests_before != requests_expected) begin
        fail($sformatf("writing every address made %0d channel requests, expected %0d",
                       requests_after - requests_before, requests_expected));
      end
      check_all("read-back");
    end

    // Read-only registers keep their value
    write_register('h000, 32'hFFFF_FFFF);
    write_register('h008, 32'h0000_1234);
    write_register('h00D, 32'h0000_4321);
    check_register('h000, "ID after write");
    check_register('h008, "MSG_RX after write");
    check_register('h00D, "SEC_TRUNC after write");
    end_test("write_read");
  endtask

  // Random events, reads while counting and the wrap at 65,536
  task automatic test_counters();
    logic [31:0] rdata;
    outcome_t    outcome;
    int unsigned low;
    int unsigned high;
    int          index;
    begin_test("counters");

    count_percent = 30;
    count_mode    = 1;
    repeat (20000) begin
      @(posedge core_clk);
    end
    stop_counting();
    for (int address = 'h008; address <= 'h00D; address++) begin
      check_register(address, "counter after random events");
    end

    // Reads while counting, each between the counts at request and acknowledge
    count_mode = 1;
    for (int i = 0; i < 200; i++) begin
      index = $urandom_range(5, 0);
      low   = model_count[index];
      cfg_access(1'b0, 'h008 + index, '0, rdata, outcome);
      high  = model_count[index];
      if (high >= 65536 || rdata > high || rdata + 2 < low) begin
        fail($sformatf("counter %0d read %0d while counting from %0d to %0d", index, rdata, low, high));
      end
    end
    stop_counting();

    // Wrap
    count_mode = 2;
    repeat (65536 + 7) begin
      @(posedge core_clk);
    end
    stop_counting();
    for (int address = 'h008; address <= 'h00D; address++) begin
      check_register(address, "counter after wrap");
    end
    for (int i = 0; i < 6; i++) begin
      if (model_count[i] < 65536) begin
        fail("counter model did not pass 65,536");
      end
    end
    end_test("counters");
  endtask

  // Channel and twiddle accesses mixed with local ones, stand-ins acknowledging
  // after random delays
  task automatic test_channel_bus();
    int          requests [4];
    int          address;
    logic        write;
    logic [31:0] data;
    logic [31:0] rdata;
    outcome_t    outcome;
    int          target;
    begin_test("channel_bus");
    set_delays(REGISTER_DELAY, TWIDDLE_DELAY);
    longest = 0;

    for (int i = 0; i < 1500; i++) begin
      write = $urandom_range(1, 0);
      data  = $urandom();
      case ($urandom_range(5, 0))
        0, 1:    address = random_channel_address(15);
        2:       address = 'h100 + 16 * $urandom_range(3, 0);
        3, 4:    address = 'h400 + $urandom_range(511, 0);
        default: address = random_local_address();
      endcase
      for (int n = 0; n < 4; n++) begin
        requests[n] = stub_requests(n);
      end

      if (write) begin
        model_write(address, data);
      end
      cfg_access(write, address, data, rdata, outcome);
      if (!write && rdata !== expected(address)) begin
        fail($sformatf("0x%03h read %h, expected %h", address, rdata, expected(address)));
      end

      // Requests that reached each channel
      target = address_kind(address) == KIND_CHANNEL ? (address - 'h100) / 16 : 0;
      for (int n = 0; n < 4; n++) begin
        int delta;
        int wanted;
        delta  = stub_requests(n) - requests[n];
        wanted = 0;
        if (address_kind(address) == KIND_CHANNEL && n == target) begin
          wanted = 1;
        end else if (address_kind(address) == KIND_TWIDDLE && (write || n == 0)) begin
          wanted = 1;
        end
        if (delta != wanted) begin
          fail($sformatf("%s of 0x%03h made %0d requests to channel %0d", write ? "write" : "read", address, delta, n));
        end
      end
    end
    $display("%t longest access other than twiddle: %0d cfg_clk cycles", $realtime, longest);
    end_test("channel_bus");
  endtask

  // Resolves a write that a reset may or may not have let through
  task automatic settle_write(input access_t access, input logic [31:0] old_value, input string where);
    logic [31:0] rdata;
    outcome_t    outcome;
    logic [31:0] value;
    int          entry;
    if (address_kind(access.address) == KIND_TWIDDLE) begin
      entry = access.address - 'h400;
      for (int n = 0; n < 4; n++) begin
        value = stub_twiddle(n, entry);
        if (value !== old_value && value !== access.data) begin
          fail($sformatf("%s: channel %0d twiddle %0d holds %h", where, n, entry, value));
        end
        model_twiddle[n][entry] = value;
      end
      return;
    end
    cfg_access(1'b0, access.address, '0, rdata, outcome);
    model_write(access.address, access.data);
    if (rdata === expected(access.address)) begin
      return;
    end
    model_write(access.address, old_value);
    if (rdata !== expected(access.address)) begin
      fail($sformatf("%s: 0x%03h read %h, neither old nor new", where, access.address, rdata));
    end
  endtask

  // cfg_rst_n alone, at its minimum length, from a random point of an access,
  // with a new request in the first cfg_clk cycle after it
  task automatic test_cfg_reset(input int iterations);
    access_t     old_access;
    access_t     new_access;
    logic [31:0] old_value;
    logic [31:0] old_expected;
    logic [31:0] old_rdata;
    logic [31:0] new_rdata;
    outcome_t    old_outcome;
    outcome_t    new_outcome;
    int          twiddle_entry;
    int          twiddles_consistent;
    begin_test("cfg_reset");
    set_delays(REGISTER_DELAY, TWIDDLE_DELAY);
    check_at_ack = 1'b0;

    for (int i = 0; i < iterations; i++) begin
      old_access   = random_access();
      old_value    = expected(old_access.address);
      old_expected = old_access.write ? 32'd0 : old_value;
      if (address_kind(old_access.address) == KIND_TWIDDLE) begin
        old_value = model_twiddle[0][old_access.address - 'h400];
        for (int n = 1; n < 4; n++) begin
          if (model_twiddle[n][old_access.address - 'h400] !== old_value) begin
            fail("twiddle tables differ before the test");
          end
        end
      end

      // New request, a distinct read or a write to another register
      new_access.write = $urandom_range(3, 0) == 0;
      if (new_access.write) begin
        new_access.address = random_rw_address();
        if (new_access.address == old_access.address) begin
          new_access.address = new_access.address == 'h001 ? 'h002 : 'h001;
        end
        new_access.data = $urandom();
      end else begin
        new_access.address = distinct_read_address(old_expected, old_access.address);
        new_access.data    = '0;
      end

      fork
        begin
          cfg_access(old_access.write, old_access.address, old_access.data, old_rdata, old_outcome, 1'b0);
          if (old_outcome == COMPLETED && old_rdata !== old_expected) begin
            fail($sformatf("cfg reset %0d: 0x%03h read %h before the reset, expected %h", i, old_access.address, old_rdata, old_expected));
          end
          if (cfg_reset_n) begin
            @(negedge cfg_reset_n);
          end
          @(posedge cfg_reset_n);
          if (new_access.write) begin
            model_write(new_access.address, new_access.data);
          end
          cfg_access(new_access.write, new_access.address, new_access.data, new_rdata, new_outcome, 1'b0);
          if (new_outcome != COMPLETED) begin
            fail($sformatf("cfg reset %0d: request after the reset did not complete", i));
          end else if (!new_access.write && new_rdata !== expected(new_access.address)) begin
            fail($sformatf("cfg reset %0d: first read after the reset gave %h for 0x%03h, expected %h",
                           i, new_rdata, new_access.address, expected(new_access.address)));
          end
        end
        begin
          wait_reset_point(old_access);
          cfg_reset_n = 1'b0;
          #(CFG_RESET_LENGTH);
          cfg_reset_n = 1'b1;
        end
      join

      if (old_access.write) begin
        settle_write(old_access, old_value, $sformatf("cfg reset %0d", i));
      end
      check_outputs($sformatf("cfg reset %0d", i));
    end

    check_at_ack = 1'b1;
    report_reset_cover("cfg_rst_n", 0);
    check_all("after cfg resets");
    end_test("cfg_reset");
  endtask

  realtime release_time;
  realtime assert_time;
  logic    released;

  // A write acknowledged after core_rst_n was asserted must be kept. One
  // acknowledged more than REPLAY_MARGIN before it is lost with the reset,
  // and one in between may go either way. ack_at is the cfg_clk edge at which
  // the master saw the acknowledge, a cycle after it rose.
  localparam realtime REPLAY_MARGIN = 6 * CFG_PERIOD;
  localparam int      REPLAY_SETTLE = 60;

  task automatic judge_write(input access_t access, input realtime ack_at, input realtime reset_at,
                             input string where);
    logic [31:0] rdata;
    outcome_t    outcome;
    if (address_kind(access.address) == KIND_TWIDDLE) begin
      model_write(access.address, access.data);
      return;
    end
    cfg_access(1'b0, access.address, '0, rdata, outcome, 1'b0);
    if (ack_at - CFG_PERIOD >= reset_at) begin
      if (rdata !== written_value(access)) begin
        fail($sformatf("%s: write of %h to 0x%03h acknowledged %0.1f ns after core_rst_n, then lost (reads %h)",
                       where, access.data, access.address, ack_at - reset_at, rdata));
      end
      model_write(access.address, access.data);
    end else if (ack_at < reset_at - REPLAY_MARGIN) begin
      if (rdata !== expected(access.address)) begin
        fail($sformatf("%s: write to 0x%03h acknowledged %0.1f ns before core_rst_n survived (reads %h)",
                       where, access.address, reset_at - ack_at, rdata));
      end
    end else if (rdata === written_value(access)) begin
      model_write(access.address, access.data);
    end else if (rdata !== expected(access.address)) begin
      fail($sformatf("%s: 0x%03h reads %h, neither the written nor the reset value",
                     where, access.address, rdata));
    end
  endtask

  // Value read back after a write, which is what the model holds once it
  // has taken the write
  function automatic logic [31:0] written_value(input access_t access);
    logic [31:0] saved;
    logic [31:0] result;
    saved  = expected(access.address);
    model_write(access.address, access.data);
    result = expected(access.address);
    model_write(access.address, saved);
    return result;
  endfunction
  logic    new_sent;

  // core_rst_n alone, at its minimum length, from a random point of an access.
  // A pending request completes after the reset. One that was acknowledged
  // before it is followed by a request in the first cfg_clk cycle after it.
  task automatic test_core_reset(input int iterations);
    access_t     old_access;
    access_t     new_access;
    logic [31:0] old_expected;
    logic [31:0] old_rdata;
    logic [31:0] new_rdata;
    outcome_t    old_outcome;
    outcome_t    new_outcome;
    realtime     ack_before;
    int          after_count;
    access_t     previous_access;
    realtime     previous_ack;
    begin_test("core_reset");
    set_delays(REGISTER_DELAY, TWIDDLE_DELAY);
    after_count = 0;

    for (int i = 0; i < iterations; i++) begin
      check_at_ack = 1'b1;
      scramble_registers();
      check_at_ack = 1'b0;
      previous_access = last_write;
      previous_ack    = last_write_ack;

      old_access   = random_access();
      old_expected = old_access.write ? 32'd0 : expected(old_access.address);
      new_access.address = distinct_read_address(32'd0, -1);
      released     = 1'b0;
      new_sent     = 1'b0;

      fork
        begin
          cfg_access(old_access.write, old_access.address, old_access.data, old_rdata, old_outcome, 1'b0);
          ack_before = ack_time;
          if (!released) begin
            wait (released);
            new_sent = 1'b1;
            cfg_access(1'b0, new_access.address, '0, new_rdata, new_outcome, 1'b0);
          end
        end
        begin
          wait_reset_point(old_access);
          core_reset_n = 1'b0;
          assert_time  = $realtime;
          #(CORE_RESET_LENGTH);
          core_reset_n = 1'b1;
          release_time = $realtime;
          released     = 1'b1;
        end
      join

      // The last write of the scrambling may have been acknowledged just
      // before the reset
      repeat (REPLAY_SETTLE) begin
        @(posedge cfg_clk);
      end
      if (!(old_access.write && old_access.address == previous_access.address)) begin
        judge_write(previous_access, previous_ack, assert_time, $sformatf("core reset %0d, previous write", i));
      end

      // Acknowledged before the release, the access had completed ahead of
      // the reset, and a write is kept if its acknowledge came after the
      // reset was asserted. After the release, the access was carried out on
      // the reset state.
      if (old_outcome != COMPLETED) begin
        fail($sformatf("core reset %0d: access to 0x%03h did not complete", i, old_access.address));
      end else if (ack_before < release_time) begin
        if (!old_access.write && old_rdata !== old_expected) begin
          fail($sformatf("core reset %0d: 0x%03h read %h before the reset, expected %h",
                         i, old_access.address, old_rdata, old_expected));
        end
        if (old_access.write) begin
          repeat (REPLAY_SETTLE) begin
            @(posedge cfg_clk);
          end
          judge_write(old_access, ack_before, assert_time, $sformatf("core reset %0d", i));
        end
      end else begin
        after_count++;
        if (old_access.write) begin
          model_write(old_access.address, old_access.data);
        end else if (old_rdata !== expected(old_access.address)) begin
          fail($sformatf("core reset %0d: 0x%03h read %h after the reset, expected %h",
                         i, old_access.address, old_rdata, expected(old_access.address)));
        end
      end
      if (new_sent && (new_outcome != COMPLETED || new_rdata !== expected(new_access.address))) begin
        fail($sformatf("core reset %0d: first read after the reset gave %h for 0x%03h, expected %h",
                       i, new_rdata, new_access.address, expected(new_access.address)));
      end

      check_outputs($sformatf("core reset %0d", i));
      if (old_access.write) begin
        check_register(old_access.address, $sformatf("core reset %0d", i));
      end
      for (int address = 'h008; address <= 'h00D; address++) begin
        check_register(address, "counter after core reset");
      end
    end

    check_at_ack = 1'b1;
    $display("%t %0d of %0d accesses completed after the reset", $realtime, after_count, iterations);
    report_reset_cover("core_rst_n", 1);
    check_all("after core resets");
    end_test("core_reset");
  endtask

  // core_rst_n stepped through a write to EAXC1, from the request reaching
  // the cfg_clk side to past its acknowledge
  task automatic test_core_reset_sweep();
    access_t     access;
    logic [31:0] rdata;
    outcome_t    outcome;
    realtime     ack_at;
    int          kept;
    begin_test("core_reset_sweep");
    check_at_ack = 1'b0;
    kept = 0;
    for (int step = 0; step < 140; step++) begin
      access.write   = 1'b1;
      access.address = 'h005;
      access.data    = 32'h3000 + step;
      fork
        begin
          cfg_access(1'b1, access.address, access.data, rdata, outcome, 1'b0);
          ack_at = ack_time;
        end
        begin
          @(posedge u_dut.cfg_request);
          #(step * 0.41);
          core_reset_n = 1'b0;
          assert_time  = $realtime;
          #(CORE_RESET_LENGTH);
          core_reset_n = 1'b1;
        end
      join
      repeat (REPLAY_SETTLE) begin
        @(posedge cfg_clk);
      end
      if (outcome != COMPLETED) begin
        fail($sformatf("sweep step %0d: write did not complete", step));
      end else begin
        if (ack_at > assert_time) begin
          kept++;
        end
        judge_write(access, ack_at, assert_time, $sformatf("sweep step %0d", step));
      end
    end
    check_at_ack = 1'b1;
    $display("%t %0d of 140 writes acknowledged after core_rst_n was asserted", $realtime, kept);
    check_all("after the core reset sweep");
    end_test("core_reset_sweep");
  endtask

  // Both resets at their minimum lengths, starting up to 40 ns apart
  task automatic test_both_resets(input int iterations);
    access_t     old_access;
    logic [31:0] old_value;
    logic [31:0] old_expected;
    logic [31:0] old_rdata;
    logic [31:0] new_rdata;
    outcome_t    old_outcome;
    outcome_t    new_outcome;
    realtime     skew;
    int          new_address;
    logic [31:0] value;
    begin_test("both_resets");
    set_delays(REGISTER_DELAY, TWIDDLE_DELAY);

    for (int i = 0; i < iterations; i++) begin
      check_at_ack = 1'b1;
      scramble_registers();
      check_at_ack = 1'b0;

      old_access   = random_access();
      old_value    = expected(old_access.address);
      old_expected = old_access.write ? 32'd0 : old_value;
      skew         = real'($urandom_range(40000, 0)) / 1000.0;
      new_address  = distinct_read_address(old_expected, -1);
      if (address_kind(old_access.address) == KIND_TWIDDLE) begin
        old_value = model_twiddle[0][old_access.address - 'h400];
      end

      fork
        begin
          cfg_access(old_access.write, old_access.address, old_access.data, old_rdata, old_outcome, 1'b0);
          if (old_outcome == COMPLETED && old_rdata !== old_expected) begin
            fail($sformatf("both resets %0d: 0x%03h read %h before the reset", i, old_access.address, old_rdata));
          end
          if (cfg_reset_n) begin
            @(negedge cfg_reset_n);
          end
          @(posedge cfg_reset_n);
          cfg_access(1'b0, new_address, '0, new_rdata, new_outcome, 1'b0);
        end
        begin
          wait_reset_point(old_access);
          if ($urandom_range(1, 0) == 1) begin
            cfg_reset_n = 1'b0;
            #(skew);
            core_reset_n = 1'b0;
          end else begin
            core_reset_n = 1'b0;
            #(skew);
            cfg_reset_n = 1'b0;
          end
        end
        begin
          wait (!cfg_reset_n);
          #(CFG_RESET_LENGTH);
          cfg_reset_n = 1'b1;
        end
        begin
          wait (!core_reset_n);
          #(CORE_RESET_LENGTH);
          core_reset_n = 1'b1;
        end
      join

      // The model has been reset. A twiddle write may have reached some
      // channels only, because the core reset ended it.
      if (new_outcome != COMPLETED || new_rdata !== expected(new_address)) begin
        fail($sformatf("both resets %0d: first read after the resets gave %h for 0x%03h, expected %h",
                       i, new_rdata, new_address, expected(new_address)));
      end
      if (old_access.write && address_kind(old_access.address) == KIND_TWIDDLE) begin
        for (int n = 0; n < 4; n++) begin
          value = stub_twiddle(n, old_access.address - 'h400);
          if (value !== model_twiddle[n][old_access.address - 'h400] && value !== old_access.data) begin
            fail($sformatf("both resets %0d: channel %0d twiddle holds %h", i, n, value));
          end
          model_twiddle[n][old_access.address - 'h400] = value;
        end
      end
      check_outputs($sformatf("both resets %0d", i));
    end

    check_at_ack = 1'b1;
    check_all("after both resets");
    end_test("both_resets");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int unsigned seed = 1;
  int          iterations = 1000;

  initial begin
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("iterations=%d", iterations));
    void'($urandom(seed));
    $display("bw_regs_tb: seed %0d, %0d reset iterations", seed, iterations);
    set_delays(20, 20);

    // Power-up reset, both domains
    #(CORE_RESET_LENGTH);
    cfg_reset_n  = 1'b1;
    core_reset_n = 1'b1;
    repeat (10) begin
      @(posedge cfg_clk);
    end

    test_reset_values();
    test_write_read();
    test_counters();
    test_channel_bus();
    test_cfg_reset(iterations);
    test_core_reset_sweep();
    test_core_reset(iterations);
    test_both_resets(iterations / 3);

    errors += stub_errors();
    $display("bw_regs_tb: %0d acknowledges, %0d errors", acknowledges, errors);
    if (errors != 0) begin
      $fatal(1, "bw_regs_tb: FAIL");
    end
    $display("bw_regs_tb: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $fatal(1, "bw_regs_tb: FAIL, simulation time limit reached");
  end

endmodule
