// ============================================================================
// xpic_tapload_tb.sv : unit testbench of the tap-load output
// ============================================================================

`timescale 1ns/1ps

module xpic_tapload_tb;

  parameter int LOADS = 400;

  localparam real PERIOD = 8.51;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        load_start = 1'b0;
  logic        load_busy;
  logic [3:0]  load_pair;
  logic [63:0] load_data = '0;
  logic        tap_valid;
  logic        tap_ready = 1'b0;
  logic        tap_last;
  logic [63:0] tap_data;

  xpic_tapload dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Weight read port of the filter, one cycle registered
  // ==========================================================================

  logic [31:0] weight [32];

  always_ff @(posedge clk)
    load_data <= {weight[{load_pair, 1'b1}], weight[{load_pair, 1'b0}]};

  // ==========================================================================
  // Ready pattern
  // ==========================================================================

  // 0: held high, 1: random 50 %, 2: rare stalls, 3: long stalls
  int ready_style = 0;

  always @(negedge clk) begin
    case (ready_style)
      0:       tap_ready <= 1'b1;
      1:       tap_ready <= 1'($urandom_range(1));
      2:       tap_ready <= ($urandom_range(7) != 0);
      default: tap_ready <= ($urandom_range(15) == 0);
    endcase
  end

  // ==========================================================================
  // Protocol and data checks
  // ==========================================================================

  int          errors = 0;
  int          beat = 0;
  int          first_beat_cycle;
  int          last_beat_cycle;
  int          start_cycle;
  int          cycle = 0;
  logic        previous_stall = 1'b0;
  logic        previous_last;
  logic [63:0] previous_data;
  logic        previous_busy = 1'b0;
  logic        previous_start = 1'b0;
  logic        load_active = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors < 10)
      $display("cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      // held beat stays unchanged
      if (previous_stall && (!tap_valid || tap_data != previous_data || tap_last != previous_last))
        fail("tap_valid fell or the beat changed without a transfer");

      // load_busy from the cycle after load_start to the cycle after beat 15
      if (previous_start && !load_busy)
        fail("load_busy low after load_start");

      if (tap_valid && !load_busy)
        fail("tap_valid without load_busy");

      if (tap_valid && tap_ready) begin
        if (!load_active)
          fail("beat outside a load");
        if (tap_data != {weight[2*beat+1], weight[2*beat]})
          fail($sformatf("beat %0d carries %h", beat, tap_data));
        if (tap_last != (beat == 15))
          fail($sformatf("tap_last %b at beat %0d", tap_last, beat));
        if (beat == 0)
          first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        beat++;
      end

      previous_stall = tap_valid && !tap_ready;
      previous_data  = tap_data;
      previous_last  = tap_last;
      previous_start = load_start;
      previous_busy  = load_busy;
    end else begin
      previous_stall = 1'b0;
      previous_start = 1'b0;
    end
  end

  // tap_valid low while reset is asserted
  always @(negedge rst_n or posedge clk) begin
    #0.1;
    if (!rst_n && (tap_valid || load_busy))
      fail("tap_valid or load_busy high in reset");
  end

  // ==========================================================================
  // One load
  // ==========================================================================

  int longest_run;
  int loads_done;

  task automatic new_weights();
    for (int n = 0; n < 32; n++)
      weight[n] = $urandom;
  endtask

  task automatic run_load(int style, int reset_at);
    int waited;
    ready_style = style;
    new_weights();
    @(posedge clk);
    #1;
    load_start  = 1'b1;
    load_active = 1'b1;
    beat        = 0;
    start_cycle = cycle;
    @(posedge clk);
    #1;
    load_start = 1'b0;
    waited = 0;
    while (load_busy) begin
      if (reset_at >= 0 && waited == reset_at) begin
        rst_n = 1'b0;
        load_active = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        #1;
        if (tap_valid || load_busy)
          fail("tap_valid or load_busy after reset without a load");
        return;
      end
      @(posedge clk);
      #1;
      waited++;
      if (waited > 5000) begin
        $display("BENCH FAIL load does not finish");
        $finish;
      end
    end
    load_active = 1'b0;
    if (beat != 16)
      fail($sformatf("load ended after %0d beats", beat));
    if (style == 0) begin
      if (last_beat_cycle - first_beat_cycle != 15)
        fail($sformatf("16 beats took %0d cycles with tap_ready high", last_beat_cycle - first_beat_cycle + 1));
      if (first_beat_cycle - start_cycle > longest_run)
        longest_run = first_beat_cycle - start_cycle;
    end
    loads_done++;

    // weights may change once the load is over
    repeat ($urandom_range(3)) @(posedge clk);
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    longest_run = 0;
    loads_done  = 0;
    new_weights();
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    if (tap_valid || load_busy)
      fail("tap_valid or load_busy after reset");

    for (int n = 0; n < LOADS; n++) begin
      int style;
      int reset_at;
      style    = n % 4;
      reset_at = (n % 25 == 24) ? int'($urandom_range(20)) : -1;
      run_load(style, reset_at);
    end

    $display("%0d loads, latency load_start to beat 0: %0d cycles, 16 beats in 16 cycles with tap_ready high",
             loads_done, longest_run);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(PERIOD * 1000000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
