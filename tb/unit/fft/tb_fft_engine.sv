// ============================================================================
// tb_fft_engine.sv
// Unit testbench of the IFFT engine
// ============================================================================

`timescale 1ns / 1ps

module tb_fft_engine;

  import bw_pkg::*;

  localparam int TRANSFORM_LIMIT = (BUTTERFLIES == 2) ? 12792 : 25080;
  localparam int ACCESS_LIMIT    = 2200;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    start = 1'b0;
  logic [15:0]             peak_in = '0;
  logic [PRBS-1:0]         written_map = '0;
  logic                    done;
  logic [4:0]              exponent;
  logic [BANKS-1:0][7:0]   bank_addr;
  logic [BANKS-1:0]        bank_ce;
  logic [BANKS-1:0]        bank_we;
  logic [BANKS-1:0][127:0] bank_wd;
  logic [1:0]              read_bank_a;
  logic [1:0]              read_bank_b;
  logic [127:0]            read_data_a;
  logic [127:0]            read_data_b;
  logic [7:0]              twd0_addr;
  logic                    twd0_ce;
  logic                    twd0_we;
  logic [31:0]             twd0_wd;
  logic [31:0]             twd0_rd;
  logic [7:0]              twd1_addr;
  logic                    twd1_ce;
  logic                    twd1_we;
  logic [31:0]             twd1_wd;
  logic [31:0]             twd1_rd;
  logic                    twd_req = 1'b0;
  logic                    twd_write = 1'b0;
  logic [8:0]              twd_index = '0;
  logic [31:0]             twd_wdata = '0;
  logic                    twd_ack;
  logic [31:0]             twd_rdata;

  int errors = 0;

  always #0.5 clk = ~clk;

  bw_fft_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .start       (start),
    .peak_in     (peak_in),
    .written_map (written_map),
    .done        (done),
    .exponent    (exponent),
    .bank_addr   (bank_addr),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_wd     (bank_wd),
    .read_bank_a (read_bank_a),
    .read_bank_b (read_bank_b),
    .read_data_a (read_data_a),
    .read_data_b (read_data_b),
    .twd0_addr   (twd0_addr),
    .twd0_ce     (twd0_ce),
    .twd0_we     (twd0_we),
    .twd0_wd     (twd0_wd),
    .twd0_rd     (twd0_rd),
    .twd1_addr   (twd1_addr),
    .twd1_ce     (twd1_ce),
    .twd1_we     (twd1_we),
    .twd1_wd     (twd1_wd),
    .twd1_rd     (twd1_rd),
    .twd_req     (twd_req),
    .twd_write   (twd_write),
    .twd_index   (twd_index),
    .twd_wdata   (twd_wdata),
    .twd_ack     (twd_ack),
    .twd_rdata   (twd_rdata)
  );

  // ==========================================================================
  // Twiddle macros
  // ==========================================================================

  bw_sram_256x32 u_twd0 (
    .clk  (clk),
    .ce   (twd0_ce),
    .we   (twd0_we),
    .addr (twd0_addr),
    .wd   (twd0_wd),
    .rd   (twd0_rd)
  );

  bw_sram_256x32 u_twd1 (
    .clk  (clk),
    .ce   (twd1_ce),
    .we   (twd1_we),
    .addr (twd1_addr),
    .wd   (twd1_wd),
    .rd   (twd1_rd)
  );

  // ==========================================================================
  // Banks with the partition's request and capture flops
  // ==========================================================================

  logic [127:0] memory [BANKS][256];
  logic [7:0]   pin_addr [BANKS];
  logic         pin_ce [BANKS];
  logic         pin_we [BANKS];
  logic [127:0] pin_wd [BANKS];
  logic [127:0] macro_rd [BANKS];
  logic [1:0]   select_a [2];
  logic [1:0]   select_b [2];
  logic [1:0]   read_pending;
  logic         read_now;

  assign read_now = |(bank_ce & ~bank_we);

  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      pin_addr[k] <= bank_addr[k];
      pin_ce[k]   <= bank_ce[k];
      pin_we[k]   <= bank_we[k];
      pin_wd[k]   <= bank_wd[k];
      if (pin_ce[k]) begin
        if (pin_we[k]) begin
          memory[k][pin_addr[k]] <= pin_wd[k];
        end
        macro_rd[k] <= memory[k][pin_addr[k]];
      end
    end
    select_a[0]  <= read_bank_a;
    select_b[0]  <= read_bank_b;
    select_a[1]  <= select_a[0];
    select_b[1]  <= select_b[0];
    read_pending <= {read_pending[0], read_now};
    // Garbage on cycles without a read catches a late or early capture
    if (read_pending[1]) begin
      read_data_a <= macro_rd[select_a[1]];
      read_data_b <= macro_rd[select_b[1]];
    end else begin
      read_data_a <= {4{$urandom()}};
      read_data_b <= {4{$urandom()}};
    end
  end

  // Request rules
  always_ff @(posedge clk) begin
    if (rst_n && |bank_ce) begin
      if ($countones(bank_ce) != 2) begin
        $display("ERROR: %0d banks requested in one cycle", $countones(bank_ce));
        errors++;
      end
      if ((bank_ce & bank_we) != '0 && (bank_ce & bank_we) != bank_ce) begin
        $display("ERROR: read and write mixed in one cycle");
        errors++;
      end
      if (read_now && (read_bank_a == read_bank_b || !bank_ce[read_bank_a] ||
                       !bank_ce[read_bank_b])) begin
        $display("ERROR: read banks %0d %0d do not match the requests", read_bank_a, read_bank_b);
        errors++;
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  int access_worst = 0;

  task automatic table_access(input logic write, input int index, input logic [31:0] data,
                              output logic [31:0] result);
    int wait_cycles;
    @(posedge clk);
    twd_req   <= 1'b1;
    twd_write <= write;
    twd_index <= 9'(index);
    twd_wdata <= data;
    @(posedge clk);
    twd_req <= 1'b0;
    wait_cycles = 0;
    while (!twd_ack) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > ACCESS_LIMIT) begin
        $display("ERROR: twiddle access %0d not acknowledged", index);
        errors++;
        break;
      end
    end
    result = twd_rdata;
    if (wait_cycles > access_worst) begin
      access_worst = wait_cycles;
    end
  endtask

  logic [31:0] table_image [512];

  task automatic load_table(input string file);
    logic [31:0] ignored;
    $readmemh(file, table_image);
    for (int k = 0; k < 512; k++) begin
      table_access(1'b1, k, table_image[k], ignored);
    end
  endtask

  task automatic check_table(input string label);
    logic [31:0] value;
    for (int k = 0; k < 512; k++) begin
      table_access(1'b0, k, '0, value);
      if (value !== table_image[k]) begin
        $display("ERROR: %s table entry %0d reads %08x, expected %08x", label, k, value,
                 table_image[k]);
        errors++;
      end
    end
  endtask

  // Reads and same-value writes while a transform runs
  logic background = 1'b0;
  logic background_active = 1'b0;
  int   background_count = 0;

  always begin
    logic [31:0] value;
    int          index;
    if (background) begin
      background_active = 1'b1;
      index = $urandom_range(0, 511);
      if ($urandom_range(0, 1) == 1) begin
        table_access(1'b1, index, table_image[index], value);
      end else begin
        table_access(1'b0, index, '0, value);
        if (value !== table_image[index]) begin
          $display("ERROR: table entry %0d reads %08x during a transform", index, value);
          errors++;
        end
      end
      background_count++;
      background_active = 1'b0;
      repeat ($urandom_range(0, 40)) @(posedge clk);
    end else begin
      @(posedge clk);
    end
  end

  // ==========================================================================
  // Transforms
  // ==========================================================================

  logic [127:0]    words [1024];
  logic [127:0]    expected [1024];
  logic [PRBS-1:0] map_image [1];
  logic [15:0]     meta [2];
  logic [31:0]     case_count [1];

  int done_total = 0;

  always_ff @(posedge clk) begin
    if (done) begin
      done_total++;
    end
  end

  function automatic logic [1:0] bank_of(input int w);
    logic [9:0] word;
    word = 10'(w);
    return {^word, word[1]};
  endfunction

  task automatic run_case(input string directory, input bit with_background, output int cycles);
    int mismatches;
    int done_count;
    bit finished;
    $readmemh({directory, "/data.hex"}, words);
    $readmemh({directory, "/expect.hex"}, expected);
    $readmemh({directory, "/map.hex"}, map_image);
    $readmemh({directory, "/meta.hex"}, meta);
    for (int w = 0; w < 1024; w++) begin
      memory[bank_of(w)][w >> 2] = words[w];
    end
    written_map = map_image[0];
    peak_in     = meta[0];
    background  = with_background;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start  <= 1'b0;
    cycles = 1;
    done_count = done_total;
    while (!done) begin
      @(posedge clk);
      cycles++;
      if (cycles > TRANSFORM_LIMIT + 100) begin
        break;
      end
    end
    finished   = done;
    background = 1'b0;
    while (background_active) begin
      @(posedge clk);
    end
    if (!finished) begin
      $display("ERROR: %s no done", directory);
      errors++;
    end else if (cycles > TRANSFORM_LIMIT) begin
      $display("ERROR: %s took %0d cycles", directory, cycles);
      errors++;
    end
    repeat (8) @(posedge clk);
    if (done_total - done_count != 1) begin
      $display("ERROR: %s done high for %0d cycles", directory, done_total - done_count);
      errors++;
    end
    if (exponent != 5'(meta[1])) begin
      $display("ERROR: %s exponent %0d, expected %0d", directory, exponent, meta[1]);
      errors++;
    end
    mismatches = 0;
    for (int w = 0; w < 1024; w++) begin
      if (memory[bank_of(w)][w >> 2] !== expected[w]) begin
        if (mismatches < 4) begin
          $display("ERROR: %s word %0d is %032x, expected %032x", directory, w,
                   memory[bank_of(w)][w >> 2], expected[w]);
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      $display("ERROR: %s %0d words differ", directory, mismatches);
      errors++;
    end
    $display("%-28s cycles %0d exponent %0d mismatching words %0d", directory, cycles, exponent,
             mismatches);
  endtask

  string vectors;
  int    cycles;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("ERROR: +vectors=<directory> missing");
      $fatal(1);
    end
    $readmemh({vectors, "/count.hex"}, case_count);
    if (case_count[0] == 0) begin
      $display("ERROR: no test cases");
      $fatal(1);
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    for (int index = 0; index < int'(case_count[0]); index++) begin
      string directory;
      directory = $sformatf("%s/case%0d", vectors, index);
      load_table({directory, "/table.hex"});
      check_table(directory);
      run_case(directory, index % 2 == 1, cycles);
    end

    // Reset in the middle of a transform keeps the table
    begin
      string directory;
      directory = $sformatf("%s/case0", vectors);
      load_table({directory, "/table.hex"});
      $readmemh({directory, "/map.hex"}, map_image);
      written_map = map_image[0];
      @(posedge clk);
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      repeat (700) @(posedge clk);
      rst_n <= 1'b0;
      repeat (3) @(posedge clk);
      rst_n <= 1'b1;
      repeat (3) @(posedge clk);
      check_table("after reset");
      run_case(directory, 1'b0, cycles);
    end

    $display("register accesses during transforms %0d, longest wait %0d cycles",
             background_count, access_worst);
    if (background_count == 0) begin
      $display("ERROR: no register access overlapped a transform");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
