// ============================================================================
// xpic_apb_cdc_tb.sv : self-checking unit testbench of registers and crossings
// ============================================================================

`timescale 1ns/1ps

module xpic_apb_cdc_tb;

  // ===========================================================================
  // Clocks, resets and devices
  // ===========================================================================
  logic clk_core = 1'b0;
  logic clk_apb  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n  = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;

  always #4.255 clk_core = ~clk_core;
  realtime apb_half_period = 10.0;

  always #(apb_half_period) clk_apb = ~clk_apb;

  xpic_reset_sync u_rst_core (.clk(clk_core), .rst_in_n(rst_core_n), .scan_mode(1'b0), .rst_out_n(core_rst_n));
  xpic_reset_sync u_rst_apb  (.clk(clk_apb),  .rst_in_n(rst_apb_n),  .scan_mode(1'b0), .rst_out_n(apb_rst_n));

  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        cfg_enable;
  logic [12:0] cfg_forget;
  logic [7:0]  cfg_decim;
  logic [14:0] cfg_init_scale;
  logic        cfg_dirty_pulse;
  logic        cmd_init;
  logic        cmd_clear;
  logic        read_request;
  logic [5:0]  read_word;
  logic        read_done;
  logic        read_error;
  logic [31:0] read_value;
  logic        core_cfg_valid;
  logic        core_cfg_enable;
  logic [12:0] core_cfg_forget;
  logic [7:0]  core_cfg_decim;
  logic [14:0] core_cfg_init_scale;
  logic        core_cmd_init;
  logic        core_cmd_clear;
  logic        core_read_strobe;
  logic [5:0]  core_read_word;
  logic [31:0] core_read_value = '0;

  xpic_apb_regs u_apb_regs (
    .clk (clk_apb), .rst_n (apb_rst_n),
    .apb_sel, .apb_enable, .apb_write, .apb_addr, .apb_wdata, .apb_rdata, .apb_ready, .apb_slverr,
    .cfg_enable, .cfg_forget, .cfg_decim, .cfg_init_scale, .cfg_dirty_pulse, .cmd_init, .cmd_clear,
    .read_request, .read_word, .read_done, .read_error, .read_value
  );

  xpic_cdc u_cdc (
    .clk_apb (clk_apb), .rst_apb_n (apb_rst_n), .clk_core (clk_core), .rst_core_n (core_rst_n),
    .cfg_enable, .cfg_forget, .cfg_decim, .cfg_init_scale, .cfg_dirty_pulse, .cmd_init, .cmd_clear,
    .read_request, .read_word, .read_done, .read_error, .read_value,
    .core_cfg_valid, .core_cfg_enable, .core_cfg_forget, .core_cfg_decim, .core_cfg_init_scale,
    .core_cmd_init, .core_cmd_clear, .core_read_strobe, .core_read_word, .core_read_value
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endtask

  // ===========================================================================
  // Core register file model
  // ===========================================================================
  // The value of word w changes every core cycle and carries its own
  // complement, so a capture that mixes two cycles is detected.
  int unsigned core_cycle = 0;

  function automatic logic [31:0] core_word_value(input logic [5:0] word, input int unsigned cycle);
    logic [15:0] low;
    low = {word, cycle[9:0]};
    return {~low, low};
  endfunction

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (core_read_strobe)
      core_read_value <= core_word_value(core_read_word, core_cycle);
  end

  // ===========================================================================
  // Configuration monitor
  // ===========================================================================
  // Every set the core takes must be one that software held at some time.
  typedef logic [36:0] config_set;
  config_set written_sets [$];
  config_set core_set;
  config_set core_set_last = '0;
  bit        core_valid_last = 1'b0;
  int        init_pulses = 0;
  int        clear_pulses = 0;

  function automatic config_set apb_set();
    return {cfg_enable, cfg_forget, cfg_decim, cfg_init_scale};
  endfunction

  always @(posedge clk_apb) begin
    #1;
    if (written_sets.size() == 0 || written_sets[$] != apb_set())
      written_sets.push_back(apb_set());
  end

  always @(posedge clk_core) begin
    #1;
    core_set = {core_cfg_enable, core_cfg_forget, core_cfg_decim, core_cfg_init_scale};
    if (core_cfg_valid && (!core_valid_last || core_set != core_set_last)) begin
      bit found;
      found = 0;
      foreach (written_sets[i])
        if (written_sets[i] == core_set)
          found = 1;
      if (!found)
        fail($sformatf("core took a set never held by software: %h", core_set));
    end
    core_set_last   = core_set;
    core_valid_last = core_cfg_valid;
    if (core_cmd_init)
      init_pulses++;
    if (core_cmd_clear)
      clear_pulses++;
  end

  // ===========================================================================
  // Payload stability
  // ===========================================================================
  // Zero-delay simulation cannot show a mixed capture, so the hold flops are
  // checked instead: each must be stable for a full period of the capturing
  // clock before a capture, and the read hold changes at most once for one
  // APB request.
  realtime config_hold_changed = 0;
  realtime value_hold_changed  = 0;
  int      value_hold_loads    = 0;

  always @(u_cdc.hold_enable or u_cdc.hold_forget or u_cdc.hold_decim or u_cdc.hold_init_scale or
           u_cdc.hold_init or u_cdc.hold_clear)
    config_hold_changed = $realtime;

  always @(u_cdc.value_hold) begin
    value_hold_changed = $realtime;
    value_hold_loads++;
    if (value_hold_loads > 1)
      fail("read hold reloaded within one APB request");
  end

  always @(posedge u_cdc.value_request)
    value_hold_loads = 0;

  always @(posedge clk_core) begin
    if (core_rst_n && u_cdc.cfg_capture && $realtime - config_hold_changed < 8.51)
      fail("configuration hold changed just before the core captured it");
  end

  always @(posedge clk_apb) begin
    if (apb_rst_n && u_cdc.value_complete && $realtime - value_hold_changed < 20.0)
      fail("read hold changed just before the APB side captured it");
  end

  // ===========================================================================
  // APB master
  // ===========================================================================
  int last_wait;
  int wait_min = 99;
  int wait_max = 0;
  bit last_cut;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int guard;
    last_cut = 0;
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    @(posedge clk_apb);
    #1;
    apb_enable = 1'b1;
    last_wait  = 0;
    guard      = 0;
    forever begin
      @(posedge clk_apb);
      if (!rst_apb_n) begin
        last_cut = 1;
        break;
      end
      if (apb_ready)
        break;
      last_wait++;
      guard++;
      if (guard > 50) begin
        fail($sformatf("access to %h never completed", addr));
        break;
      end
    end
    rdata  = apb_rdata;
    slverr = apb_slverr;
    #1;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic expect_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                               input logic [31:0] expected, input bit error);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(write, addr, wdata, rdata, slverr);
    if (slverr !== error)
      fail($sformatf("%s %h: slverr %b, expected %b", write ? "write" : "read", addr, slverr, error));
    if (!write && rdata !== expected)
      fail($sformatf("read %h: %h, expected %h", addr, rdata, expected));
    if (write && rdata !== 32'd0)
      fail($sformatf("write %h: rdata %h not zero", addr, rdata));
  endtask

  // Reads a core register while the core runs: a consistent value of the
  // right word, with 4 to 8 wait cycles.
  task automatic expect_core_read(input logic [11:0] addr);
    logic [31:0] rdata;
    logic        slverr;
    logic [5:0]  word;
    word = {addr[8], addr[6:2]};
    apb_access(1'b0, addr, 32'd0, rdata, slverr);
    if (slverr)
      fail($sformatf("core read %h: slverr", addr));
    if (rdata[31:16] !== ~rdata[15:0] || rdata[15:10] !== word)
      fail($sformatf("core read %h: inconsistent value %h", addr, rdata));
    wait_min = (last_wait < wait_min) ? last_wait : wait_min;
    wait_max = (last_wait > wait_max) ? last_wait : wait_max;
    if (last_wait < 4 || last_wait > 8)
      fail($sformatf("core read %h: %0d wait cycles", addr, last_wait));
  endtask

  task automatic apb_idle(input int cycles);
    repeat (cycles) @(posedge clk_apb);
    #1;
  endtask

  // Waits until the core holds the APB side's set
  task automatic expect_core_config(input string where);
    int guard;
    guard = 0;
    while (!(core_cfg_valid && core_set_last == apb_set()) && guard < 40) begin
      apb_idle(1);
      guard++;
    end
    if (guard >= 40)
      fail($sformatf("%s: core set %h valid %b, APB set %h", where, core_set_last, core_cfg_valid, apb_set()));
  endtask

  task automatic core_reset_pulse(input int core_cycles);
    @(posedge clk_core);
    #1 rst_core_n = 1'b0;
    repeat (core_cycles) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input int apb_cycles);
    #1 rst_apb_n = 1'b0;
    repeat (apb_cycles) @(posedge clk_apb);
    #1 rst_apb_n = 1'b1;
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  logic [31:0] rdata;
  logic        slverr;
  int          init_expected;
  logic [11:0] unmapped [8] = '{12'h028, 12'h0FC, 12'h180, 12'h200, 12'hFFC, 12'h005, 12'h102, 12'h904};
  int          clear_expected;

  initial begin
    // --------------------------------------------------------------------------
    // Both resets, then an access in the first APB cycle after release
    // --------------------------------------------------------------------------
    repeat (6) @(posedge clk_apb);
    #1;
    rst_core_n = 1'b1;
    rst_apb_n  = 1'b1;
    expect_access(0, 12'h000, 0, 32'h5850_0100, 0);
    if (last_wait > 2)
      fail("first access after reset waited too long");
    expect_access(0, 12'h004, 0, 32'h0000_0001, 0);
    expect_access(0, 12'h008, 0, 32'h0000_0294, 0);
    expect_access(0, 12'h00C, 0, 32'h0000_0000, 0);
    expect_access(0, 12'h010, 0, 32'h0000_2000, 0);
    expect_core_config("reset set");

    // --------------------------------------------------------------------------
    // Configuration registers: no wait, field masks, transfer to the core
    // --------------------------------------------------------------------------
    expect_access(1, 12'h008, 32'hFFFF_FFFF, 0, 0);
    if (last_wait != 0)
      fail("configuration write waited");
    expect_access(0, 12'h008, 0, 32'h0000_1FFF, 0);
    if (last_wait != 0)
      fail("configuration read waited");
    expect_access(1, 12'h00C, 32'hFFFF_FF05, 0, 0);
    expect_access(0, 12'h00C, 0, 32'h0000_0005, 0);
    expect_access(1, 12'h010, 32'hFFFF_9234, 0, 0);
    expect_access(0, 12'h010, 0, 32'h0000_1234, 0);
    expect_access(1, 12'h004, 32'hFFFF_FFF8, 0, 0);
    expect_access(0, 12'h004, 0, 32'h0000_0000, 0);
    expect_core_config("written set");
    expect_access(1, 12'h008, 32'h0000_0294, 0, 0);
    expect_access(1, 12'h004, 32'h0000_0001, 0, 0);
    expect_core_config("enable set");

    // Commands: INIT and CLEAR act once and read as zero
    init_expected  = init_pulses + 1;
    clear_expected = clear_pulses + 1;
    expect_access(1, 12'h004, 32'h0000_0007, 0, 0);
    expect_access(0, 12'h004, 0, 32'h0000_0001, 0);
    apb_idle(20);
    if (init_pulses != init_expected || clear_pulses != clear_expected)
      fail($sformatf("commands: %0d init and %0d clear pulses, expected %0d and %0d",
                     init_pulses, clear_pulses, init_expected, clear_expected));
    init_expected = init_pulses + 1;
    expect_access(1, 12'h004, 32'h0000_0003, 0, 0);
    expect_access(1, 12'h008, 32'h0000_0100, 0, 0);
    expect_access(1, 12'h00C, 32'h0000_0001, 0, 0);
    apb_idle(30);
    if (init_pulses != init_expected || clear_pulses != clear_expected)
      fail("commands: INIT with later writes acted more than once");
    expect_core_config("back-to-back writes");

    // --------------------------------------------------------------------------
    // Errors: read-only, unmapped and unaligned
    // --------------------------------------------------------------------------
    expect_access(1, 12'h000, 32'h1234_5678, 0, 1);
    expect_access(0, 12'h000, 0, 32'h5850_0100, 0);
    expect_access(1, 12'h014, 32'h1, 0, 1);
    expect_access(1, 12'h024, 32'h1, 0, 1);
    expect_access(1, 12'h100, 32'h1, 0, 1);
    expect_access(1, 12'h17C, 32'h1, 0, 1);
    foreach (unmapped[i]) begin
      expect_access(0, unmapped[i], 0, 32'd0, 1);
      expect_access(1, unmapped[i], 32'hFFFF_FFFF, 0, 1);
    end
    expect_core_config("after errors");

    // --------------------------------------------------------------------------
    // Core register reads: every word
    // --------------------------------------------------------------------------
    for (int a = 12'h014; a <= 12'h024; a += 4)
      expect_core_read(12'(a));
    for (int n = 0; n < 32; n++)
      expect_core_read(12'(12'h100 + 4 * n));

    // --------------------------------------------------------------------------
    // Core held in reset: core reads fail, configuration still completes
    // --------------------------------------------------------------------------
    @(posedge clk_core);
    #1 rst_core_n = 1'b0;
    apb_idle(4);
    expect_access(0, 12'h014, 0, 32'd0, 1);
    expect_access(0, 12'h100, 0, 32'd0, 1);
    expect_access(1, 12'h00C, 32'h7, 0, 0);
    if (last_wait != 0)
      fail("configuration write waited with the core in reset");
    expect_access(0, 12'h00C, 0, 32'h7, 0);
    #1 rst_core_n = 1'b1;
    expect_core_config("core reset released");
    apb_idle(3);
    expect_core_read(12'h018);

    // --------------------------------------------------------------------------
    // Core reset alone, at every core cycle of a configuration transfer and of
    // a register read, at the minimum length
    // --------------------------------------------------------------------------
    for (int offset = 0; offset < 40; offset++) begin
      fork
        expect_access(1, 12'h008, 32'(offset + 100), 0, 0);
        begin
          repeat (offset) @(posedge clk_core);
          core_reset_pulse(4);
        end
      join
      expect_core_config($sformatf("core reset %0d cycles into a transfer", offset));
      apb_idle(3);
      expect_core_read(12'h01C);
    end

    for (int offset = 0; offset < 50; offset++) begin
      fork
        begin
          apb_access(0, 12'(12'h100 + 4 * (offset % 32)), 0, rdata, slverr);
          if (slverr && rdata !== 0)
            fail("read cut by a core reset: error with data");
          if (!slverr && (rdata[31:16] !== ~rdata[15:0] || rdata[15:10] !== 6'(32 + offset % 32)))
            fail($sformatf("read cut by a core reset: mixed value %h", rdata));
        end
        begin
          repeat (offset) @(posedge clk_core);
          core_reset_pulse(4);
        end
      join
      expect_core_config($sformatf("core reset %0d cycles into a read", offset));
      apb_idle(3);
      expect_core_read(12'h020);
    end

    // --------------------------------------------------------------------------
    // APB reset alone, at every APB cycle of a transfer and of a read. The
    // core keeps its set until the reset values arrive.
    // --------------------------------------------------------------------------
    for (int offset = 0; offset < 16; offset++) begin
      expect_access(1, 12'h010, 32'(offset + 16'h300), 0, 0);
      fork
        begin
          apb_access(0, 12'h014, 0, rdata, slverr);
        end
        begin
          repeat (offset) @(posedge clk_apb);
          apb_reset_pulse(4);
        end
      join
      apb_idle(1);
      expect_access(0, 12'h010, 0, 32'h0000_2000, 0);
      expect_core_config($sformatf("APB reset %0d cycles into a transfer", offset));
      expect_core_read(12'h024);
    end

    // First access in the first cycle after an APB reset alone
    apb_reset_pulse(4);
    expect_access(1, 12'h00C, 32'h42, 0, 0);
    expect_access(0, 12'h00C, 0, 32'h42, 0);
    expect_core_config("first access after an APB reset");

    // First access right after a core reset alone
    core_reset_pulse(4);
    apb_access(0, 12'h018, 0, rdata, slverr);
    if (slverr ? rdata !== 0 : rdata[31:16] !== ~rdata[15:0])
      fail($sformatf("first read after a core reset: %h, slverr %b", rdata, slverr));
    apb_idle(4);
    expect_core_read(12'h018);

    // --------------------------------------------------------------------------
    // Both resets together, from several phases of traffic
    // --------------------------------------------------------------------------
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          expect_access(1, 12'h008, 32'(offset + 7), 0, 0);
          apb_access(0, 12'h100, 0, rdata, slverr);
        end
        begin
          repeat (offset) @(posedge clk_apb);
          #1;
          rst_core_n = 1'b0;
          rst_apb_n  = 1'b0;
          repeat (4) @(posedge clk_apb);
          #1;
          rst_core_n = 1'b1;
          rst_apb_n  = 1'b1;
        end
      join
      apb_idle(1);
      expect_access(0, 12'h008, 0, 32'h0000_0294, 0);
      expect_core_config($sformatf("both resets %0d cycles in", offset));
      expect_core_read(12'h014);
    end

    // --------------------------------------------------------------------------
    // Core reset during reads with a slow APB clock (60 ns), where the core
    // leaves its reset before the APB side can see it
    // --------------------------------------------------------------------------
    apb_idle(2);
    apb_half_period = 30.0;
    apb_idle(2);
    for (int offset = 0; offset < 60; offset++) begin
      fork
        begin
          apb_access(0, 12'(12'h100 + 4 * (offset % 32)), 0, rdata, slverr);
          if (slverr ? rdata !== 0 : (rdata[31:16] !== ~rdata[15:0] || rdata[15:10] !== 6'(32 + offset % 32)))
            fail($sformatf("slow APB clock, read cut by a core reset: %h, slverr %b", rdata, slverr));
        end
        begin
          repeat (offset) @(posedge clk_core);
          core_reset_pulse(4);
        end
      join
      apb_idle(4);
      apb_access(0, 12'h014, 0, rdata, slverr);
      if (slverr || rdata[31:16] !== ~rdata[15:0] || rdata[15:10] !== 6'd5)
        fail($sformatf("slow APB clock, read after a core reset: %h, slverr %b", rdata, slverr));
    end
    apb_half_period = 10.0;

    apb_idle(10);
    $display("FIGURE core_read_wait_min %0d", wait_min);
    $display("FIGURE core_read_wait_max %0d", wait_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
