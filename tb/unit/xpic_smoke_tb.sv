// ============================================================================
// xpic_smoke_tb.sv : integration smoke testbench of xpic_rls
// ============================================================================

`timescale 1ns/1ps

module xpic_smoke_tb;

  parameter int ROT_CELLS = 2;

  localparam int    SYMBOLS_MAX = 65536;
  localparam int    WARMUP      = 385;
  localparam real   CORE_HALF   = 4.255;
  localparam real   APB_HALF    = 10.0;

  // ==========================================================================
  // Clocks and device under test
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_apb_n = 1'b0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        smp_valid = 1'b0;
  logic [95:0] smp_data = '0;
  logic        dec_valid = 1'b0;
  logic [8:0]  dec_tag = '0;
  logic [47:0] dec_data = '0;
  logic        tap_valid;
  logic        tap_ready = 1'b1;
  logic        tap_last;
  logic [63:0] tap_data;
  logic [7:0]  scan_out;

  always #(CORE_HALF) clk_core = !clk_core;
  always #(APB_HALF) clk_apb = !clk_apb;

  xpic_rls #(
    .ROT_CELLS (ROT_CELLS)
  ) dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_apb    (clk_apb),
    .rst_apb_n  (rst_apb_n),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .dec_valid  (dec_valid),
    .dec_tag    (dec_tag),
    .dec_data   (dec_data),
    .tap_valid  (tap_valid),
    .tap_ready  (tap_ready),
    .tap_last   (tap_last),
    .tap_data   (tap_data),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'b0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [95:0] sample_memory [SYMBOLS_MAX];
  logic [47:0] decision_memory [SYMBOLS_MAX];

  int    symbols = 4000;
  int    lateness = 24;
  int    update_target = 20;
  int    stall_test = 0;
  int    forget = -1;
  int    decimation = -1;
  int    init_after = -1;
  int    init_scale = 'h1800;
  int    core_reset_after = -1;
  int    apb_reset_after = -1;
  int    sets_before_reset = 0;
  int    read_during = 0;
  int    read_index = 0;
  int    read_first = 0;
  string stimulus_dir = "build/seq/smoke";

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %0t: %s", $time, text);
  endtask

  always @(posedge clk_core) cycle <= cycle + 1;

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits;
    @(posedge clk_apb);
    apb_sel    <= 1'b1;
    apb_enable <= 1'b0;
    apb_write  <= write;
    apb_addr   <= address;
    apb_wdata  <= wdata;
    @(posedge clk_apb);
    apb_enable <= 1'b1;
    waits = 0;
    do begin
      @(posedge clk_apb);
      waits++;
    end while (!apb_ready && waits < 100);
    if (!apb_ready) fail($sformatf("APB access to 0x%03x never ready", address));
    rdata = apb_rdata;
    error = apb_slverr;
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;
    apb_write  <= 1'b0;
  endtask

  // ==========================================================================
  // Samples and decisions
  // ==========================================================================

  bit sending = 1'b0;
  bit deciding = 1'b0;
  bit decision_phase = 1'b0;
  int symbol = 0;

  // A sample set every second cycle, its decision L symbols late in the cycle between
  always @(posedge clk_core) begin
    smp_valid <= 1'b0;
    dec_valid <= 1'b0;
    if (!sending) begin
      decision_phase <= 1'b0;
    end else if (symbol < symbols) begin
      decision_phase <= !decision_phase;
      if (!decision_phase) begin
        smp_valid <= 1'b1;
        smp_data  <= sample_memory[symbol];
      end else begin
        if (deciding && symbol >= WARMUP + lateness + 16) begin
          dec_valid <= 1'b1;
          dec_tag   <= 9'((symbol - lateness) % 512);
          dec_data  <= decision_memory[symbol - lateness];
        end
        symbol <= symbol + 1;
      end
    end
  end

  // Filter side stalls
  always @(posedge clk_core) begin
    if (stall_test == 2) begin
      tap_ready <= (cycle % 700) >= 600;
    end else if (stall_test != 0) begin
      tap_ready <= ($urandom % 4) != 0;
    end else begin
      tap_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Tap-load monitor
  // ==========================================================================

  logic [63:0] tap_set [16];
  logic [63:0] last_set [16];
  int beat = 0;
  int sets = 0;
  int load_start_cycle = -1;
  int interval = 0;
  int interval_max = 0;
  int steady_from = 3;
  bit held_valid = 1'b0;
  logic [63:0] held_data;
  logic held_last;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      beat = 0;
      load_start_cycle = -1;
      if (tap_valid !== 1'b0) fail("tap_valid not low during the core reset");
    end
    if (rst_core_n && held_valid) begin
      if (!tap_valid || tap_data != held_data || tap_last != held_last) fail("tap beat changed while not taken");
    end
    held_valid = rst_core_n && tap_valid && !tap_ready;
    held_data  = tap_data;
    held_last  = tap_last;
    if (rst_core_n && dut.weight_start && tap_valid) fail("weight update started during a tap-load");
    if (rst_core_n && tap_valid) begin
      if (beat == 0 && tap_ready) begin
        if (load_start_cycle >= 0) begin
          interval = cycle - load_start_cycle;
          if (sets >= steady_from && interval > interval_max) interval_max = interval;
        end
        load_start_cycle = cycle;
      end
      if (tap_ready) begin
        if ($isunknown(tap_data)) fail("tap_data unknown");
        tap_set[beat] = tap_data;
        if (tap_last != (beat == 15)) fail($sformatf("tap_last %0d at beat %0d", tap_last, beat));
        if (beat == 15) begin
          $write("TAP %0d", sets);
          for (int b = 0; b < 16; b++) $write(" %016x", tap_set[b]);
          $write("\n");
          for (int b = 0; b < 16; b++) last_set[b] = tap_set[b];
          sets++;
          beat = 0;
        end else begin
          beat++;
        end
      end
    end
  end

  // ==========================================================================
  // Internal trace for the model comparison
  // ==========================================================================

  int debug_from = -1;
  int debug_to = -1;
  int update_index = 0;
  int product_column = 0;
  int coef_column = 0;
  logic gain_seen = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (dut.init_start) $display("INIT %0d cycle %0d scale %04x", update_index, cycle, dut.init_scale);
      if (dut.update_start) begin
        $display("UPD %0d cycle %0d gain %05x hold %04x bank %0d d %012x u %096x", update_index, cycle,
                 dut.column_gain, dut.hold, dut.read_bank, dut.regressor_d, dut.regressor_u);
        product_column = 0;
        coef_column = 0;
        gain_seen = 1'b0;
      end
      if ((&dut.product_valid) && dut.product_ready) begin
        $write("PROD %0d %0d", update_index, product_column);
        for (int c = 0; c < ROT_CELLS; c++) $write(" %017x", dut.product[68*c +: 68]);
        $write("\n");
        product_column++;
      end
      if (dut.coef_valid && (&dut.coef_ready)) begin
        $display("COEF %0d %0d %05x %09x %010x", update_index, coef_column, dut.coef_cp, dut.coef_ch, dut.coef_fg);
        coef_column++;
      end
      if (dut.gain_valid && !gain_seen && !dut.update_start) begin
        $display("GAIN %0d %05x %0d", update_index, dut.inv, dut.inv_shift);
        gain_seen = 1'b1;
      end
      if (dut.rotation_done != '0) $display("ROTDONE %0d cycle %0d cells %b", update_index, cycle, dut.rotation_done);
      if (dut.regressor_release) $display("RELEASE %0d cycle %0d", update_index, cycle);
      if (dut.weight_start) $display("WSTART %0d cycle %0d", update_index, cycle);
      if (cycle >= debug_from && cycle <= debug_to) begin
        $display("DBG %0d pv %b pr %b cv %b cr %b col %0d gv %b rd %b ed %b wd %b ld %b", cycle, dut.product_valid,
                 dut.product_ready, dut.coef_valid, dut.coef_ready, dut.column, dut.gain_valid,
                 dut.rotation_done, dut.error_done, dut.weight_done, dut.load_busy);
      end
      if (dut.weight_done) begin
        $display("WDONE %0d cycle %0d cell_hold %0x", update_index, cycle, dut.cell_hold);
        update_index++;
      end
    end
  end

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin : watchdog
    #20ms;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  logic [31:0] value;
  bit          error;
  int          waits;

  initial begin : test
    void'($value$plusargs("symbols=%d", symbols));
    void'($value$plusargs("late=%d", lateness));
    void'($value$plusargs("updates=%d", update_target));
    void'($value$plusargs("stall=%d", stall_test));
    void'($value$plusargs("stim=%s", stimulus_dir));
    void'($value$plusargs("forget=%d", forget));
    void'($value$plusargs("decim=%d", decimation));
    void'($value$plusargs("read_during=%d", read_during));
    void'($value$plusargs("init_after=%d", init_after));
    void'($value$plusargs("core_reset_after=%d", core_reset_after));
    void'($value$plusargs("apb_reset_after=%d", apb_reset_after));
    void'($value$plusargs("debug_from=%d", debug_from));
    void'($value$plusargs("debug_to=%d", debug_to));
    $readmemh({stimulus_dir, "/samples.hex"}, sample_memory, 0, symbols - 1);
    $readmemh({stimulus_dir, "/decisions.hex"}, decision_memory, 0, symbols - 1);

    // Resets
    repeat (6) @(posedge clk_apb);
    rst_apb_n <= 1'b1;
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    repeat (8) @(posedge clk_core);

    // Configuration from reset values, checked over APB
    apb_access(1'b0, 12'h000, '0, value, error);
    $display("APB ID %08x", value);
    if (value != 32'h58500100 || error) fail("ID register");
    waits = 0;
    do begin
      apb_access(1'b0, 12'h014, '0, value, error);
      waits++;
    end while (!value[0] && waits < 50);
    if (!value[0]) fail("STATUS.READY never set");

    // Forgetting factor
    if (forget >= 0) begin
      apb_access(1'b1, 12'h008, 32'(forget), value, error);
      apb_access(1'b0, 12'h008, '0, value, error);
      if (value != 32'(forget) || error) fail("FORGET write");
    end

    // Decimation
    if (decimation >= 0) begin
      apb_access(1'b1, 12'h00C, 32'(decimation), value, error);
      if (error) fail("DECIM write");
    end

    // Traffic
    @(posedge clk_core);
    sending  <= 1'b1;
    deciding <= 1'b1;
    waits = 0;
    while (sets < update_target && symbol < symbols && waits < 2000000) begin
      @(posedge clk_core);
      waits++;

      // Weight reads in mid-traffic, each whole from one update
      if (read_during != 0) begin
        read_index = (read_index + 7) % 32;
        read_first = update_index;
        apb_access(1'b0, 12'h100 + 12'(4 * read_index), '0, value, error);
        if (error) fail($sformatf("WEIGHT[%0d] read error in traffic", read_index));
        $display("WREAD %0d %08x %0d %0d", read_index, value, read_first, update_index);
      end

      // INIT command with a new scale in mid-traffic
      if (init_after >= 0 && sets == init_after) begin
        init_after = -1;
        apb_access(1'b1, 12'h010, 32'(init_scale), value, error);
        apb_access(1'b1, 12'h004, 32'h3, value, error);
        if (error) fail("CTRL write");
      end

      // Core reset alone in mid-traffic, with the modem restarting its symbol count
      if (core_reset_after >= 0 && sets == core_reset_after) begin
        core_reset_after = -1;
        repeat (37) @(posedge clk_core);
        sending  <= 1'b0;
        rst_core_n <= 1'b0;
        repeat (4) @(posedge clk_core);
        rst_core_n <= 1'b1;
        symbol <= 0;
        steady_from = sets + 3;
        sets_before_reset = sets;
        repeat (4) @(posedge clk_core);
        sending <= 1'b1;
        $display("RESET core at cycle %0d", cycle);
      end

      // APB reset alone: the reset configuration returns to the core
      if (apb_reset_after >= 0 && sets == apb_reset_after) begin
        apb_reset_after = -1;
        @(posedge clk_apb);
        rst_apb_n <= 1'b0;
        repeat (4) @(posedge clk_apb);
        rst_apb_n <= 1'b1;
        $display("RESET apb at cycle %0d", cycle);
      end
    end
    deciding <= 1'b0;
    if (sets < update_target) fail($sformatf("only %0d tap-loads", sets));

    // Drain and read back
    stall_test = 0;
    repeat (800) @(posedge clk_core);
    sending <= 1'b0;
    apb_access(1'b0, 12'h014, '0, value, error);
    $display("APB STATUS %08x", value);
    if (value[31:16] != 16'(sets - sets_before_reset)) begin
      fail($sformatf("STATUS.UPDATES %0d, tap-loads since the core reset %0d", value[31:16], sets - sets_before_reset));
    end
    if (value[1]) fail("STATUS.BUSY after the drain");
    for (int address = 'h018; address <= 'h024; address += 4) begin
      apb_access(1'b0, 12'(address), '0, value, error);
      $display("APB %03x %08x", address, value);
    end
    for (int n = 0; n < 32; n++) begin
      apb_access(1'b0, 12'h100 + 12'(4 * n), '0, value, error);
      if (error) fail($sformatf("WEIGHT[%0d] read error", n));
      if (value != (n % 2 == 0 ? last_set[n / 2][31:0] : last_set[n / 2][63:32])) begin
        fail($sformatf("WEIGHT[%0d] %08x, last tap-load %08x", n, value,
                       n % 2 == 0 ? last_set[n / 2][31:0] : last_set[n / 2][63:32]));
      end
    end

    // CLEAR zeroes the counters and UPDATES
    apb_access(1'b1, 12'h004, 32'h5, value, error);
    repeat (40) @(posedge clk_apb);
    apb_access(1'b0, 12'h014, '0, value, error);
    if (value[31:16] != 16'd0 || value[2]) fail($sformatf("STATUS %08x after CLEAR", value));
    for (int address = 'h018; address <= 'h020; address += 4) begin
      apb_access(1'b0, 12'(address), '0, value, error);
      if (value != 32'd0 || error) fail($sformatf("register 0x%03x %08x after CLEAR", address, value));
    end

    $display("FIGURE update_cycles %0d", interval_max);
    $display("tap-loads %0d, symbols %0d", sets, symbol);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
