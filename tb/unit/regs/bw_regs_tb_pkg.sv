// ============================================================================
// bw_regs_tb_pkg.sv
// Register map functions of the bw_regs unit testbench
// ============================================================================

package bw_regs_tb_pkg;

  // ==========================================================================
  // Address classes
  // ==========================================================================

  typedef enum int {
    KIND_ID,
    KIND_CTRL,
    KIND_GAIN,
    KIND_EAXC,
    KIND_COUNTER,
    KIND_CHANNEL,
    KIND_KEY,
    KIND_SCALE,
    KIND_TWIDDLE,
    KIND_UNMAPPED
  } kind_t;

  // Written as address ranges so that it does not mirror the decoder in RTL
  function automatic kind_t address_kind(input int address);
    if (address == 'h000) begin
      return KIND_ID;
    end
    if (address == 'h001) begin
      return KIND_CTRL;
    end
    if (address == 'h002) begin
      return KIND_GAIN;
    end
    if (address >= 'h004 && address <= 'h007) begin
      return KIND_EAXC;
    end
    if (address >= 'h008 && address <= 'h00D) begin
      return KIND_COUNTER;
    end
    if (address >= 'h100 && address < 'h140 && (address % 16) < 12) begin
      return KIND_CHANNEL;
    end
    if (address >= 'h200 && address < 'h240 && address % 2 == 0) begin
      return KIND_KEY;
    end
    if (address >= 'h200 && address < 'h240) begin
      return KIND_SCALE;
    end
    if (address >= 'h400 && address < 'h600) begin
      return KIND_TWIDDLE;
    end
    return KIND_UNMAPPED;
  endfunction

  // ==========================================================================
  // Channel stand-in contents
  // ==========================================================================

  // Read-only channel registers return a value that names channel and register
  function automatic logic [31:0] status_value(input int channel, input int register);
    return 32'hC500_0000 | 32'(channel << 8) | 32'(register);
  endfunction

  // Each channel starts with its own twiddle table, so a read from the wrong
  // channel is seen before any write
  function automatic logic [31:0] initial_twiddle(input int channel, input int entry);
    return 32'(channel) * 32'h1111_0000 ^ 32'(entry) * 32'h0001_0003;
  endfunction

endpackage
