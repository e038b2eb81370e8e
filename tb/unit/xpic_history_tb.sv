// ============================================================================
// xpic_history_tb.sv : self-checking unit testbench of the sample history
// ============================================================================

`timescale 1ns/1ps

module xpic_history_tb;

  localparam int DEPTH = 512;

  // ===========================================================================
  // Clock, reset and device
  // ===========================================================================
  logic         clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_n;
  logic         smp_valid = 1'b0;
  logic [95:0]  smp_data = '0;
  logic         dec_valid = 1'b0;
  logic [8:0]   dec_tag = '0;
  logic [47:0]  dec_data = '0;
  logic         cfg_valid = 1'b1;
  logic         cfg_enable = 1'b1;
  logic [7:0]   cfg_decim = '0;
  logic         counters_clear = 1'b0;
  logic         regressor_valid;
  logic [383:0] regressor_u;
  logic [47:0]  regressor_d;
  logic         regressor_release = 1'b0;
  logic [15:0]  drop_full;
  logic [15:0]  drop_late;
  logic [15:0]  drop_warmup;
  logic         overrun;

  always #5 clk = ~clk;

  xpic_reset_sync u_rst (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_n)
  );

  xpic_history dut (.*);

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endtask

  // ===========================================================================
  // Reference model
  // ===========================================================================
  // Runs at every rising edge on the inputs that the bench set at the falling
  // edge before. Order within an edge: release, sample, decision.
  logic [95:0] model_memory [DEPTH];
  bit          model_written [DEPTH];
  int          model_pointer;
  int          model_filled;
  int          model_decim_count;
  bit          model_busy;
  bit          model_overrun;
  bit          model_previous_sample;
  int          model_full;
  int          model_late;
  int          model_warmup;
  int          model_edge;
  int          model_accepted;
  bit          discard_next;
  logic [383:0] expected_u [$];
  logic [47:0]  expected_d [$];

  function automatic void model_reset();
    for (int a = 0; a < DEPTH; a++)
      model_written[a] = 0;
    model_pointer         = 0;
    model_filled          = 0;
    model_decim_count     = 0;
    model_busy            = 0;
    model_overrun         = 0;
    model_previous_sample = 0;
    model_full            = 0;
    model_late            = 0;
    model_warmup          = 0;
    model_edge            = 0;
    expected_u.delete();
    expected_d.delete();
  endfunction

  function automatic logic [383:0] model_regressor(input int tag);
    logic [383:0] u;
    for (int n = 0; n < 4; n++) begin
      for (int d = 0; d < 4; d++) begin
        int a;
        a = (tag - d + DEPTH) % DEPTH;
        u[24 * (4 * n + d) +: 24] = model_written[a] ? model_memory[a][24 * n +: 24] : 24'd0;
      end
    end
    return u;
  endfunction

  function automatic int saturate(input int count);
    return (count > 16'hFFFF) ? 16'hFFFF : count;
  endfunction

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      model_reset();
    end else begin
      bit take;
      model_edge++;
      take = model_edge >= 4;

      if (regressor_release)
        model_busy = 0;

      if (counters_clear) begin
        model_full    = 0;
        model_late    = 0;
        model_warmup  = 0;
        model_overrun = 0;
      end

      if (take && smp_valid) begin
        model_memory[model_pointer]  = smp_data;
        model_written[model_pointer] = 1;
        model_pointer = (model_pointer + 1) % DEPTH;
        if (model_filled < DEPTH)
          model_filled++;
        if (model_previous_sample)
          model_overrun = 1;
      end
      model_previous_sample = take && smp_valid;

      if (take && dec_valid && cfg_valid && cfg_enable) begin
        if (model_filled < 385) begin
          model_warmup = saturate(model_warmup + 1);
        end else begin
          bit selected;
          int lateness;
          selected = model_decim_count == 0;
          model_decim_count = (model_decim_count >= cfg_decim) ? 0 : model_decim_count + 1;
          lateness = (model_pointer - 1 - dec_tag + 2 * DEPTH) % DEPTH;
          if (!selected) begin
          end else if (lateness > 384) begin
            model_late = saturate(model_late + 1);
          end else if (model_busy) begin
            model_full = saturate(model_full + 1);
          end else if (discard_next) begin
            model_late = saturate(model_late + 1);
            model_busy = 1;
            discard_next = 0;
          end else begin
            model_busy = 1;
            model_accepted++;
            expected_u.push_back(model_regressor(dec_tag));
            expected_d.push_back(dec_data);
          end
        end
      end
    end
  end

  // ===========================================================================
  // Regressor checks
  // ===========================================================================
  logic         valid_seen = 1'b0;
  logic [383:0] held_u;
  logic [47:0]  held_d;
  int           regressors_checked = 0;

  always @(posedge clk) begin
    if (rst_n && regressor_valid && !valid_seen) begin
      if (expected_u.size() == 0) begin
        fail("regressor_valid without an accepted decision");
      end else begin
        logic [383:0] u;
        logic [47:0]  d;
        u = expected_u.pop_front();
        d = expected_d.pop_front();
        if (regressor_u !== u)
          fail($sformatf("regressor_u %h, expected %h", regressor_u, u));
        if (regressor_d !== d)
          fail($sformatf("regressor_d %h, expected %h", regressor_d, d));
        regressors_checked++;
      end
      held_u = regressor_u;
      held_d = regressor_d;
    end else if (rst_n && regressor_valid && (regressor_u !== held_u || regressor_d !== held_d)) begin
      fail("regressor changed while valid");
    end
    valid_seen = rst_n && regressor_valid;
  end

  // ===========================================================================
  // Stimulus tasks
  // ===========================================================================
  // Inputs change at the falling edge, one clock cycle per call of step().
  bit auto_release = 1'b1;
  int release_wait = 0;

  task automatic step();
    @(negedge clk);
    smp_valid         = 1'b0;
    dec_valid         = 1'b0;
    counters_clear    = 1'b0;
    regressor_release = 1'b0;
    if (auto_release && regressor_valid && !regressor_release) begin
      if (release_wait == 0) begin
        regressor_release = 1'b1;
        release_wait = $urandom_range(0, 12);
      end else begin
        release_wait--;
      end
    end
  endtask

  task automatic put_sample();
    smp_valid = 1'b1;
    smp_data  = {$urandom, $urandom, $urandom};
  endtask

  task automatic put_decision(input int lateness);
    int newest;
    newest    = (model_pointer - 1 + (smp_valid ? 1 : 0) + DEPTH) % DEPTH;
    dec_valid = 1'b1;
    dec_tag   = 9'((newest - lateness + 2 * DEPTH) % DEPTH);
    dec_data  = {$urandom, $urandom};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  task automatic wait_free();
    int guard;
    guard = 0;
    while ((model_busy || dut.busy) && guard < 2000) begin
      step();
      guard++;
    end
    if (guard >= 2000)
      fail("regressor register never became free");
  endtask

  task automatic check_counters(input string where);
    idle(4);
    if (drop_full !== 16'(model_full) || drop_late !== 16'(model_late) || drop_warmup !== 16'(model_warmup))
      fail($sformatf("%s: counters full %0d late %0d warmup %0d, expected %0d %0d %0d", where,
                     drop_full, drop_late, drop_warmup, model_full, model_late, model_warmup));
    if (overrun !== model_overrun)
      fail($sformatf("%s: overrun %0b, expected %0b", where, overrun, model_overrun));
    if (expected_u.size() != 0 && !model_busy)
      fail($sformatf("%s: %0d accepted regressors never appeared", where, expected_u.size()));
  endtask

  task automatic core_reset();
    @(negedge clk);
    #2 rst_core_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_core_n = 1'b1;
  endtask

  // Fill to the given number of written sets, one set every other cycle
  task automatic fill_to(input int sets);
    while (model_filled < sets) begin
      step();
      put_sample();
      step();
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  initial begin
    int checked_before_reset;
    int checked_before_dr10;

    model_reset();
    repeat (3) @(negedge clk);

    // --------------------------------------------------------------------------
    // Fourth edge after reset: a set and a decision at edge 3 are ignored,
    // those at edge 4 are taken (the set is address 0).
    // --------------------------------------------------------------------------
    rst_core_n = 1'b1;
    repeat (2) step();
    put_sample();
    put_decision(0);
    step();
    put_sample();
    put_decision(0);
    step();
    if (model_filled != 1)
      fail("bench model took the wrong edges");
    check_counters("fourth edge");
    if (drop_warmup !== 16'd1)
      fail($sformatf("fourth edge: drop_warmup %0d, expected 1", drop_warmup));

    // --------------------------------------------------------------------------
    // Rule 1: no configuration or adaptation disabled
    // --------------------------------------------------------------------------
    cfg_valid = 1'b0;
    step();
    put_decision(0);
    step();
    cfg_valid  = 1'b1;
    cfg_enable = 1'b0;
    put_decision(0);
    step();
    cfg_enable = 1'b1;
    check_counters("rule 1");

    // --------------------------------------------------------------------------
    // Warm-up: the decision with the 384th set is dropped, the one with the
    // 385th accepted. With tag 0 its taps 1 to 3 are unwritten words.
    // --------------------------------------------------------------------------
    fill_to(300);
    step();
    put_decision(10);
    fill_to(383);
    step();
    put_sample();
    put_decision(0);
    step();
    check_counters("warm-up 384");
    step();
    put_sample();
    dec_valid = 1'b1;
    dec_tag   = 9'd0;
    dec_data  = 48'h0123_4567_89AB;
    step();
    idle(10);
    check_counters("warm-up 385");
    if (regressors_checked != 1)
      fail("warm-up 385: decision with tag 0 not accepted");

    // --------------------------------------------------------------------------
    // Lateness 385 is dropped, 384 accepted
    // --------------------------------------------------------------------------
    fill_to(450);
    wait_free();
    step();
    put_decision(385);
    step();
    put_sample();
    put_decision(384);
    idle(12);
    check_counters("lateness");
    if (regressors_checked != 2)
      fail("lateness 384 not accepted");

    // --------------------------------------------------------------------------
    // Busy register: decisions every cycle while a regressor waits
    // --------------------------------------------------------------------------
    auto_release = 1'b0;
    wait_free();
    step();
    put_decision(5);
    repeat (20) begin
      step();
      put_decision(7);
    end
    step();
    check_counters("busy");
    auto_release = 1'b1;
    wait_free();

    // --------------------------------------------------------------------------
    // Random traffic at several decimation values
    // --------------------------------------------------------------------------
    for (int pass = 0; pass < 4; pass++) begin
      cfg_decim = 8'(pass == 0 ? 0 : pass == 1 ? 1 : pass == 2 ? 3 : 255);
      for (int i = 0; i < 3000; i++) begin
        step();
        if ($urandom_range(0, 2) == 0 && !model_previous_sample)
          put_sample();
        if ($urandom_range(0, 3) == 0)
          put_decision($urandom_range(0, 400));
      end
      idle(20);
      wait_free();
      check_counters($sformatf("random, decimation %0d", cfg_decim));
    end
    cfg_decim = '0;

    // The decimation count keeps running across a change of DECIM, so one
    // decision brings it back to zero before the directed tests.
    step();
    put_decision(450);
    step();
    if (model_decim_count != 0)
      fail("decimation count not back at zero");

    // --------------------------------------------------------------------------
    // Back-to-back sets during the fetch of a 384-late decision (DR-10).
    // 124 sets leave the oldest tap intact, 125 overwrite it and the fetch is
    // abandoned and counted late.
    // --------------------------------------------------------------------------
    wait_free();
    checked_before_dr10 = regressors_checked;
    step();
    put_decision(384);
    repeat (124) begin
      step();
      put_sample();
    end
    idle(12);
    check_counters("DR-10, 124 writes");
    if (regressors_checked != checked_before_dr10 + 1)
      fail("DR-10, 124 writes: regressor not delivered");

    wait_free();
    step();
    discard_next = 1'b1;
    put_decision(384);
    repeat (125) begin
      step();
      put_sample();
    end
    idle(12);
    if (dut.busy)
      fail("DR-10, 125 writes: fetch not abandoned");
    model_busy = 0;
    check_counters("DR-10, 125 writes");

    // Abandoned fetch and late decisions in the same cycles
    wait_free();
    step();
    discard_next = 1'b1;
    put_decision(384);
    for (int i = 0; i < 140; i++) begin
      step();
      put_sample();
      if (i > 100)
        put_decision(400);
    end
    idle(12);
    model_busy = 0;
    check_counters("DR-10 with late decisions");

    // Clear
    step();
    counters_clear = 1'b1;
    step();
    check_counters("clear");
    if (overrun || drop_late != 0)
      fail("clear did not zero the counters and overrun");

    // --------------------------------------------------------------------------
    // Saturation of DROP_FULL
    // --------------------------------------------------------------------------
    auto_release = 1'b0;
    wait_free();
    step();
    put_decision(3);
    for (int i = 0; i < 65540; i++) begin
      step();
      put_decision(3);
    end
    step();
    check_counters("saturation");
    if (drop_full !== 16'hFFFF)
      fail("DROP_FULL did not saturate");
    auto_release = 1'b1;

    // --------------------------------------------------------------------------
    // Core reset in the middle of a fetch, then history restarts at address 0
    // --------------------------------------------------------------------------
    wait_free();
    step();
    put_decision(100);
    step();
    put_sample();
    step();
    checked_before_reset = regressors_checked;
    core_reset();
    #1;
    if (regressor_valid || drop_full || drop_late || drop_warmup || overrun || dut.busy)
      fail("outputs not cleared by the core reset");
    repeat (2) step();
    put_sample();
    step();
    put_sample();
    smp_data = {3{32'hC0DE_0000}};
    fill_to(386);
    wait_free();
    step();
    put_sample();
    dec_valid = 1'b1;
    dec_tag   = 9'd2;
    step();
    idle(12);
    check_counters("after core reset");
    if (dut.u_ram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[0][47:0] !== 48'h0000_C0DE_0000)
      fail("first set after the core reset not at address 0");
    if (regressors_checked == checked_before_reset)
      fail("no regressor after the core reset");

    idle(10);
    $display("FIGURE history_regressors_checked %0d", regressors_checked);
    if (regressors_checked < 50)
      fail("too few regressors checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
