// ============================================================================
// xpic_sequencer_tb.sv : unit testbench of the update sequencer
// ============================================================================

`timescale 1ns/1ps

module xpic_sequencer_tb;

  localparam int CELLS = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = !clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                cfg_valid = 1'b0;
  logic                cfg_enable = 1'b1;
  logic [12:0]         cfg_forget = 13'd660;
  logic [14:0]         cfg_init_scale = 15'h2000;
  logic                cfg_init = 1'b0;
  logic                regressor_valid = 1'b0;
  logic                regressor_release;
  logic                init_start;
  logic [15:0]         init_scale;
  logic [CELLS-1:0]    init_done = '0;
  logic                update_start;
  logic                read_bank;
  logic [17:0]         column_gain;
  logic [15:0]         hold;
  logic [CELLS-1:0]    rotation_done = '0;
  logic [16*CELLS-1:0] cell_hold = '0;
  logic                product_taken_last = 1'b0;
  logic                gain_valid = 1'b0;
  logic                error_start;
  logic                error_done = 1'b0;
  logic                weight_start;
  logic                weight_done = 1'b0;
  logic                weights_clear;
  logic                load_start;
  logic                load_busy = 1'b0;
  logic                busy;
  logic                held;
  logic [15:0]         updates;
  logic                updates_clear = 1'b0;

  xpic_sequencer #(
    .ROT_CELLS (CELLS)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_valid          (cfg_valid),
    .cfg_enable         (cfg_enable),
    .cfg_forget         (cfg_forget),
    .cfg_init_scale     (cfg_init_scale),
    .cfg_init           (cfg_init),
    .regressor_valid    (regressor_valid),
    .regressor_release  (regressor_release),
    .init_start         (init_start),
    .init_scale         (init_scale),
    .init_done          (init_done),
    .update_start       (update_start),
    .read_bank          (read_bank),
    .column_gain        (column_gain),
    .hold               (hold),
    .rotation_done      (rotation_done),
    .cell_hold          (cell_hold),
    .product_taken_last (product_taken_last),
    .gain_valid         (gain_valid),
    .error_start        (error_start),
    .error_done         (error_done),
    .weight_start       (weight_start),
    .weight_done        (weight_done),
    .weights_clear      (weights_clear),
    .load_start         (load_start),
    .load_busy          (load_busy),
    .busy               (busy),
    .held               (held),
    .updates            (updates),
    .updates_clear      (updates_clear)
  );

  // ==========================================================================
  // Responders
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %0t: %s", $time, text);
  endtask

  // Delays of the responders, changed by the tests
  int init_delay [CELLS] = '{20, 35};
  int rotation_delay [CELLS] = '{190, 205};
  int taken_delay = 175;
  int gain_delay = 185;
  int error_delay = 34;
  int weight_delay = 36;
  int load_beats = 16;
  int refill_delay = 12;
  bit refill = 1'b1;
  logic [16*CELLS-1:0] next_cell_hold = '0;

  // Cells
  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    always @(posedge clk) begin
      if (init_start) begin
        fork
          begin
            repeat (init_delay[c]) @(posedge clk);
            init_done[c] <= 1'b1;
            @(posedge clk);
            init_done[c] <= 1'b0;
          end
        join_none
      end
      if (update_start) begin
        fork
          begin
            repeat (rotation_delay[c]) @(posedge clk);
            cell_hold[16*c +: 16] <= next_cell_hold[16*c +: 16];
            rotation_done[c]      <= 1'b1;
            @(posedge clk);
            rotation_done[c]      <= 1'b0;
          end
        join_none
      end
    end
  end

  // Vectoring unit, gain_valid held until the next update_start
  always @(posedge clk) begin
    if (update_start) begin
      gain_valid <= 1'b0;
      fork
        begin
          repeat (taken_delay) @(posedge clk);
          product_taken_last <= 1'b1;
          @(posedge clk);
          product_taken_last <= 1'b0;
        end
        begin
          repeat (gain_delay) @(posedge clk);
          gain_valid <= 1'b1;
        end
      join_none
    end
  end

  // Filter
  always @(posedge clk) begin
    if (error_start) begin
      fork
        begin
          repeat (error_delay) @(posedge clk);
          error_done <= 1'b1;
          @(posedge clk);
          error_done <= 1'b0;
        end
      join_none
    end
    if (weight_start) begin
      fork
        begin
          repeat (weight_delay) @(posedge clk);
          weight_done <= 1'b1;
          @(posedge clk);
          weight_done <= 1'b0;
        end
      join_none
    end
  end

  // Tap-load
  always @(posedge clk) begin
    if (load_start) begin
      load_busy <= 1'b1;
      fork
        begin
          repeat (load_beats) @(posedge clk);
          load_busy <= 1'b0;
        end
      join_none
    end
  end

  // History: a new regressor some cycles after each release
  always @(posedge clk) begin
    if (regressor_release) begin
      regressor_valid <= 1'b0;
      if (refill) begin
        fork
          begin
            repeat (refill_delay) @(posedge clk);
            regressor_valid <= 1'b1;
          end
        join_none
      end
    end
  end

  // ==========================================================================
  // Phase monitor
  // ==========================================================================

  int          update_count = 0;
  int          init_count = 0;
  int          clear_count = 0;
  int          release_count = 0;
  int          start_cycle = 0;
  int          last_start_cycle = 0;
  int          cycle = 0;
  bit          in_update = 1'b0;
  bit          in_init = 1'b0;
  bit          weighting = 1'b0;
  bit          init_ready = 1'b0;
  bit          taken_flag = 1'b0;
  bit          error_flag = 1'b0;
  bit          gain_flag = 1'b0;
  bit          released_flag = 1'b0;
  bit          load_active = 1'b0;
  bit          expect_bank = 1'b0;
  logic [15:0] expect_hold = '0;
  logic [CELLS-1:0] init_flags = '0;
  logic [CELLS-1:0] rotation_flags = '0;
  int          weight_wait_cycles = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin

      // Initialization
      if (init_start) begin
        if (in_update || weighting) fail("init_start during an update");
        if (!cfg_valid) fail("init_start without a configuration");
        if (load_active) fail("init_start during a tap-load");
        if (init_scale != {1'b0, cfg_init_scale}) fail("init_scale differs from cfg_init_scale");
        if (read_bank != 1'b0) fail("read_bank not A at init_start");
        in_init = 1'b1;
        init_flags = '0;
        init_count++;
      end
      if (in_init) init_flags = init_flags | init_done;
      if (weights_clear) begin
        if (!in_init || init_flags != '1) fail("weights_clear before every init_done");
        in_init = 1'b0;
        init_ready = 1'b1;
        expect_bank = 1'b0;
        expect_hold = '0;
        clear_count++;
      end

      // Update start
      if (update_start) begin
        if (!error_start) fail("error_start not with update_start");
        if (!init_ready) fail("update_start before initialization");
        if (in_init) fail("update_start during initialization");
        if (in_update || weighting) fail("update_start during an update");
        if (!regressor_valid) fail("update_start without a regressor");
        if (!cfg_enable) fail("update_start while disabled");
        in_update = 1'b1;
        taken_flag = 1'b0;
        error_flag = 1'b0;
        gain_flag = 1'b0;
        released_flag = 1'b0;
        rotation_flags = '0;
        last_start_cycle = start_cycle;
        start_cycle = cycle;
      end else if (error_start) begin
        fail("error_start without update_start");
      end
      if (in_update && !update_start) begin
        if (column_gain != 18'h20000 + cfg_forget) fail("column_gain differs from 2^17 + FORGET");
        if (read_bank != expect_bank) fail("read_bank changed during an update");
        if (hold != expect_hold) fail("hold differs from the last update's cell flags");
        if (!busy) fail("busy low during an update");
      end

      // Regressor release
      if (regressor_release) begin
        if (!in_update) fail("release outside an update");
        if (!taken_flag || !error_flag) fail("release before product_taken_last and error_done");
        if (released_flag) fail("second release in one update");
        released_flag = 1'b1;
        release_count++;
      end
      if (in_update) begin
        taken_flag = taken_flag | product_taken_last;
        error_flag = error_flag | error_done;
        gain_flag = gain_flag | (gain_valid && !update_start);
        rotation_flags = rotation_flags | rotation_done;
      end

      // Weight update
      if (weight_start) begin
        if (!in_update) fail("weight_start outside an update");
        if (rotation_flags != '1) fail("weight_start before every rotation_done");
        if (!gain_flag) fail("weight_start before gain_valid");
        if (load_busy) fail("weight_start while the tap-load is busy");
        if (!released_flag) fail("weight_start before the release");
        weighting = 1'b1;
      end
      if (in_update && !weighting && !load_busy && rotation_flags == '1 && gain_flag && released_flag) begin
        weight_wait_cycles++;
        if (weight_wait_cycles > 3) fail("weight_start late with the tap-load idle");
      end else begin
        weight_wait_cycles = 0;
      end
      if (weight_done && weighting) begin
        in_update = 1'b0;
        weighting = 1'b0;
        update_count++;
        expect_hold = '0;
        for (int c = 0; c < CELLS; c++) expect_hold = expect_hold | cell_hold[16*c +: 16];
      end

      // Tap-load and status after the weight update
      if (load_start) begin
        if (updates != 16'(update_count)) fail("updates not counted at weight_done");
        if (read_bank == expect_bank) fail("read_bank not swapped after weight_done");
        if (hold != expect_hold) fail("hold not taken from the cells");
        if (held != |expect_hold) fail("held differs from the hold flags");
        if (busy) fail("busy high after the weight update");
        expect_bank = !expect_bank;
        load_active = 1'b1;
      end
      if (!load_busy && !load_start) load_active = 1'b0;
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic wait_updates(input int count, input int limit);
    int start;
    start = update_count;
    for (int n = 0; n < limit && update_count < start + count; n++) @(posedge clk);
    if (update_count < start + count) fail($sformatf("only %0d of %0d updates", update_count - start, count));
  endtask

  initial begin : watchdog
    #2ms;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  int interval;
  int saved_updates;

  initial begin : tests
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // Reset: nothing before the configuration
    regressor_valid <= 1'b1;
    repeat (40) @(posedge clk);
    if (init_count != 0 || update_count != 0 || in_update) fail("activity before cfg_valid");

    // First configuration initializes, then updates run back to back
    cfg_valid <= 1'b1;
    wait_updates(4, 2000);
    if (init_count != 1) fail("no initialization after the first configuration");
    interval = start_cycle - last_start_cycle;
    $display("update interval %0d cycles with the responders' delays", interval);
    if (interval > 260) fail("update interval too long");

    // Stall on the tap-load: weight_start waits for load_busy
    load_beats = 400;
    wait_updates(3, 4000);
    load_beats = 16;
    wait_updates(1, 1000);

    // Hold flags from the cells, then cleared by an initialization
    next_cell_hold = {16'h8001, 16'h0300};
    wait_updates(2, 1000);
    if (hold != 16'h8301 || !held) fail("hold flags not the OR of the cells");
    next_cell_hold = '0;

    // INIT during an update is served before the next one
    @(posedge clk iff update_start);
    repeat (30) @(posedge clk);
    cfg_init_scale <= 15'h1234;
    cfg_init <= 1'b1;
    @(posedge clk);
    cfg_init <= 1'b0;
    @(posedge clk iff init_start);
    if (init_scale != 16'h1234) fail("init_scale not taken from the configuration");
    @(posedge clk iff weights_clear);
    @(posedge clk);
    if (hold != 16'h0000 || held) fail("hold flags not cleared by the initialization");
    if (init_count != 2) fail("INIT not served exactly once");
    wait_updates(2, 1000);

    // INIT while the tap-load is stalled waits for it
    load_beats = 300;
    @(posedge clk iff load_start);
    cfg_init <= 1'b1;
    @(posedge clk);
    cfg_init <= 1'b0;
    repeat (100) @(posedge clk);
    if (init_count != 2) fail("init_start during the tap-load");
    load_beats = 16;
    @(posedge clk iff init_start);
    wait_updates(2, 1000);

    // Late cells and a late error, in both orders
    rotation_delay = '{260, 120};
    error_delay = 230;
    wait_updates(2, 1000);
    rotation_delay = '{150, 190};
    error_delay = 34;
    taken_delay = 240;
    gain_delay = 250;
    wait_updates(2, 1000);
    taken_delay = 175;
    gain_delay = 185;
    error_delay = 260;
    wait_updates(2, 1000);
    error_delay = 34;

    // Disabled: no update starts
    @(posedge clk iff load_start);
    cfg_enable <= 1'b0;
    saved_updates = update_count;
    repeat (800) @(posedge clk);
    if (update_count > saved_updates + 1) fail("updates while disabled");
    if (in_update) fail("update started while disabled");
    cfg_forget <= 13'd66;
    cfg_enable <= 1'b1;
    wait_updates(2, 1000);

    // No regressor: the sequencer waits
    refill = 1'b0;
    repeat (600) @(posedge clk);
    if (in_update) fail("update without a regressor");
    saved_updates = update_count;
    regressor_valid <= 1'b1;
    refill = 1'b1;
    wait_updates(1, 1000);

    // Update counter clear
    updates_clear <= 1'b1;
    @(posedge clk);
    updates_clear <= 1'b0;
    @(posedge clk);
    if (updates != 16'd0) fail("updates not cleared");
    update_count = 0;
    wait_updates(2, 1000);

    // INIT pending at reset is served again after a reset
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    in_update = 1'b0;
    weighting = 1'b0;
    in_init = 1'b0;
    init_ready = 1'b0;
    update_count = 0;
    expect_bank = 1'b0;
    expect_hold = '0;
    load_active = 1'b0;
    init_count = 0;
    @(posedge clk iff init_start);
    wait_updates(2, 1000);
    if (init_count != 1) fail("initialization after reset not exactly once");

    repeat (50) @(posedge clk);
    $display("updates %0d, releases %0d, initializations %0d", update_count, release_count, clear_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
