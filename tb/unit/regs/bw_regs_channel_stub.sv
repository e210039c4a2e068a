// ============================================================================
// bw_regs_channel_stub.sv
// Channel stand-in on the register bus
// ============================================================================

module bw_regs_channel_stub
  import bw_regs_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // Set by the testbench
  int unsigned register_delay_max = 20;
  int unsigned twiddle_delay_max  = 20;

  // Seen by the testbench
  int          errors             = 0;
  int          requests           = 0;
  int          twiddle_writes     = 0;
  logic        busy               = 1'b0;
  logic [23:0] air                = '0;
  logic [31:0] twiddle [512];

  int unsigned countdown;
  logic        reset_previous     = 1'b0;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;

  initial begin
    reg_ack   = 1'b0;
    reg_rdata = '0;
    for (int k = 0; k < 512; k++) begin
      twiddle[k] = initial_twiddle(CHANNEL, k);
    end
  end

  function automatic logic address_legal(input logic [9:0] address);
    if (!address[9]) begin
      return 1'b1;
    end
    return address[8:4] == 5'd0 && address[3:0] < 4'd12;
  endfunction

  // Read data is random outside the acknowledge cycle, so a late or early
  // capture in bw_regs is caught. The twiddle table survives every reset. A
  // request made in the last cycle before the reset meets the reset here and
  // is dropped, as bw_regs forgets it too.
  always @(posedge core_clk) begin
    reg_ack        <= 1'b0;
    reg_rdata      <= $urandom();
    reset_previous <= core_rst_n;

    if (!core_rst_n) begin
      busy <= 1'b0;
      air  <= '0;
      if (reg_req && !reset_previous) begin
        errors++;
        $display("%t ERROR channel %0d: request during core reset", $realtime, CHANNEL);
      end
    end else if (reg_req) begin
      requests++;
      if (busy) begin
        errors++;
        $display("%t ERROR channel %0d: request while one is open", $realtime, CHANNEL);
      end
      if (!address_legal(reg_addr)) begin
        errors++;
        $display("%t ERROR channel %0d: local address 0x%03h", $realtime, CHANNEL, reg_addr);
      end
      busy          <= 1'b1;
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
      if (reg_write && !reg_addr[9]) begin
        countdown <= $urandom_range(twiddle_delay_max, 0);
      end else begin
        countdown <= $urandom_range(register_delay_max, 0);
      end
    end else if (busy && countdown != 0) begin
      countdown <= countdown - 1;
    end else if (busy) begin
      busy    <= 1'b0;
      reg_ack <= 1'b1;

      // Local address 0x200 + r, r = 0 is AIR and the rest are read-only
      if (request_write && !request_addr[9]) begin
        twiddle[request_addr[8:0]] <= request_wdata;
        twiddle_writes++;
      end else if (request_write && request_addr[3:0] == 4'd0) begin
        air <= request_wdata[23:0];
      end

      if (!request_addr[9]) begin
        reg_rdata <= twiddle[request_addr[8:0]];
      end else if (request_addr[3:0] == 4'd0) begin
        reg_rdata <= {8'd0, air};
      end else begin
        reg_rdata <= status_value(CHANNEL, int'(request_addr[3:0]));
      end
    end
  end

endmodule
