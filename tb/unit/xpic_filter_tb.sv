// ============================================================================
// xpic_filter_tb.sv : unit testbench of the filter and weight update
// ============================================================================

`timescale 1ns/1ps

module xpic_filter_tb;

  parameter int ROT_CELLS = 2;
  parameter int UPDATES   = 300;

  localparam real PERIOD = 8.51;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    test_enable = 1'b0;
  logic                    weights_clear = 1'b0;
  logic [383:0]            regressor_u = '0;
  logic [47:0]             regressor_d = '0;
  logic                    error_start = 1'b0;
  logic                    error_done;
  logic                    weight_start = 1'b0;
  logic [17:0]             inv = '0;
  logic [3:0]              inv_shift = '0;
  logic                    weight_done;
  logic [3:0]              gain_row;
  logic [40*ROT_CELLS-1:0] gain_value;
  logic [3:0]              load_pair = '0;
  logic [63:0]             load_data;
  logic [4:0]              read_index = '0;
  logic [31:0]             read_data;

  xpic_filter #(.ROT_CELLS(ROT_CELLS)) dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Rotation cells as seen from the gain port
  // ==========================================================================

  longint gain_re [16];
  longint gain_im [16];

  function automatic int cell_of_row(int row);
    int phase;
    phase = row % (2 * ROT_CELLS);
    return phase < ROT_CELLS ? phase : 2 * ROT_CELLS - 1 - phase;
  endfunction

  always_ff @(posedge clk) begin
    for (int c = 0; c < ROT_CELLS; c++) begin
      if (cell_of_row(int'(gain_row)) == c)
        gain_value[40*c +: 40] <= {20'(gain_im[gain_row]), 20'(gain_re[gain_row])};
      else
        gain_value[40*c +: 40] <= '0;
    end
  end

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  longint weight_re [32];
  longint weight_im [32];
  longint tap_re    [16];
  longint tap_im    [16];
  longint decision_re [2];
  longint decision_im [2];
  longint xi_re  [2];
  longint xi_im  [2];
  longint eps_re [2];
  longint eps_im [2];
  int     xi_saturations;
  int     eps_saturations;
  int     weight_saturations;
  int     errors;

  function automatic longint rnd(longint x, int s);
    if (s == 0)
      return x;
    return (x + (64'sd1 <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat(longint x, int n, ref int count);
    longint high;
    longint low;
    high = (64'sd1 <<< (n - 1)) - 1;
    low  = -(64'sd1 <<< (n - 1));
    if (x > high) begin
      count++;
      return high;
    end
    if (x < low) begin
      count++;
      return low;
    end
    return x;
  endfunction

  function automatic longint field(logic [63:0] word, int lsb, int width);
    longint value;
    value = longint'(word >> lsb) & ((64'sd1 <<< width) - 1);
    if (value >= (64'sd1 <<< (width - 1)))
      value -= 64'sd1 <<< width;
    return value;
  endfunction

  task automatic reference_errors();
    for (int m = 0; m < 2; m++) begin
      longint sum_re;
      longint sum_im;
      sum_re = decision_re[m] <<< 14;
      sum_im = decision_im[m] <<< 14;
      for (int k = 0; k < 16; k++) begin
        sum_re -= weight_re[16*m+k] * tap_re[k] - weight_im[16*m+k] * tap_im[k];
        sum_im -= weight_re[16*m+k] * tap_im[k] + weight_im[16*m+k] * tap_re[k];
      end
      xi_re[m] = sat(rnd(sum_re, 10), 18, xi_saturations);
      xi_im[m] = sat(rnd(sum_im, 10), 18, xi_saturations);
    end
  endtask

  task automatic reference_weights(longint gain, int shift);
    for (int m = 0; m < 2; m++) begin
      eps_re[m] = sat(rnd(xi_re[m] * gain, 17 + shift), 18, eps_saturations);
      eps_im[m] = sat(rnd(xi_im[m] * gain, 17 + shift), 18, eps_saturations);
    end
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < 16; k++) begin
        longint step_re;
        longint step_im;
        step_re = gain_re[k] * eps_re[m] + gain_im[k] * eps_im[m];
        step_im = gain_re[k] * eps_im[m] - gain_im[k] * eps_re[m];
        weight_re[16*m+k] = sat(weight_re[16*m+k] + rnd(step_re, 15), 16, weight_saturations);
        weight_im[16*m+k] = sat(weight_im[16*m+k] + rnd(step_im, 15), 16, weight_saturations);
      end
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic longint random_signed(int width, int style);
    longint value;
    case (style)
      0:       value = longint'($urandom) & ((64'sd1 <<< width) - 1);
      1:       value = ($urandom_range(1) != 0) ? (64'sd1 <<< (width - 1)) : (64'sd1 <<< (width - 1)) - 1;
      default: value = (longint'($urandom) & ((64'sd1 <<< width) - 1)) >>> $urandom_range(width - 1);
    endcase
    if (value >= (64'sd1 <<< (width - 1)))
      value -= 64'sd1 <<< width;
    return value;
  endfunction

  task automatic new_regressor(int style);
    for (int k = 0; k < 16; k++) begin
      tap_re[k] = random_signed(12, style);
      tap_im[k] = random_signed(12, style);
      regressor_u[24*k +: 24] = {12'(tap_im[k]), 12'(tap_re[k])};
    end
    for (int m = 0; m < 2; m++) begin
      decision_re[m] = random_signed(12, style);
      decision_im[m] = random_signed(12, style);
      regressor_d[24*m +: 24] = {12'(decision_im[m]), 12'(decision_re[m])};
    end
  endtask

  task automatic new_gains(int style);
    for (int k = 0; k < 16; k++) begin
      gain_re[k] = random_signed(20, style);
      gain_im[k] = random_signed(20, style);
    end
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  int error_cycles;
  int weight_cycles;

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    @(posedge clk);
    #1;
    signal = 1'b0;
  endtask

  task automatic run_errors();
    int cycles;
    reference_errors();
    @(posedge clk);
    #1;
    error_start = 1'b1;
    @(posedge clk);
    #1;
    error_start = 1'b0;
    cycles = 1;
    while (!error_done) begin
      @(posedge clk);
      #1;
      cycles++;
      if (cycles > 100) begin
        $display("BENCH FAIL error_done missing");
        $finish;
      end
    end
    error_cycles = cycles;
    for (int m = 0; m < 2; m++) begin
      if (longint'(signed'(dut.xi_re[m])) != xi_re[m] || longint'(signed'(dut.xi_im[m])) != xi_im[m]) begin
        errors++;
        if (errors < 10)
          $display("xi_%0d: got %0d %0d, expected %0d %0d", m, signed'(dut.xi_re[m]), signed'(dut.xi_im[m]),
                   xi_re[m], xi_im[m]);
      end
    end
  endtask

  // Reads one weight through the readback port while the update runs. It
  // must return the weight from before or after the update, never a mix.
  task automatic run_weights(int style);
    int     cycles;
    longint old_re [32];
    longint old_im [32];
    int     probe;
    longint gain;
    int     shift;
    gain  = longint'($urandom_range(262143));
    shift = ($urandom_range(7) == 0) ? int'($urandom_range(15)) : 2 * int'($urandom_range(4));
    if (style == 1)
      gain = 262143;
    old_re = weight_re;
    old_im = weight_im;
    reference_weights(gain, shift);
    inv       = 18'(gain);
    inv_shift = 4'(shift);
    @(posedge clk);
    #1;
    weight_start = 1'b1;
    @(posedge clk);
    #1;
    weight_start = 1'b0;
    inv          = 18'($urandom);
    inv_shift    = 4'($urandom);
    cycles = 1;
    while (!weight_done) begin
      probe = int'($urandom_range(31));
      read_index = 5'(probe);
      @(posedge clk);
      #1;
      cycles++;
      if ((field(64'(read_data), 0, 16) != old_re[probe] || field(64'(read_data), 16, 16) != old_im[probe]) &&
          (field(64'(read_data), 0, 16) != weight_re[probe] || field(64'(read_data), 16, 16) != weight_im[probe])) begin
        errors++;
        if (errors < 10)
          $display("read of weight %0d during update: %h is neither old nor new", probe, read_data);
      end
      if (cycles > 100) begin
        $display("BENCH FAIL weight_done missing");
        $finish;
      end
    end
    weight_cycles = cycles;
  endtask

  // Core reset in the middle of a weight update, then the pipeline must be
  // idle and every weight zero.
  task automatic reset_during_weights(int delay);
    @(posedge clk);
    #1;
    inv          = 18'($urandom);
    inv_shift    = 4'($urandom);
    weight_start = 1'b1;
    @(posedge clk);
    #1;
    weight_start = 1'b0;
    repeat (delay) @(posedge clk);
    #1;
    rst_n = 1'b0;
    #1;
    if (error_done || weight_done || gain_row != 4'd0 || read_data != 32'd0 || load_data != 64'd0) begin
      errors++;
      $display("outputs not cleared in reset");
    end
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    clear_reference();
    for (int m = 0; m < 2; m++) begin
      xi_re[m] = 0;
      xi_im[m] = 0;
    end
    repeat (40) begin
      @(posedge clk);
      #1;
      if (weight_done || error_done) begin
        errors++;
        $display("done pulse after reset");
      end
    end
  endtask

  task automatic check_weights(string when);
    for (int n = 0; n < 32; n++) begin
      read_index = 5'(n);
      load_pair  = 4'(n / 2);
      @(posedge clk);
      #1;
      if (field(64'(read_data), 0, 16) != weight_re[n] || field(64'(read_data), 16, 16) != weight_im[n]) begin
        errors++;
        if (errors < 10)
          $display("%s: weight %0d reads %h, expected %0d %0d", when, n, read_data, weight_re[n], weight_im[n]);
      end
      if (field(load_data, 32 * (n % 2), 16) != weight_re[n] || field(load_data, 32 * (n % 2) + 16, 16) != weight_im[n]) begin
        errors++;
        if (errors < 10)
          $display("%s: load pair %0d shows %h for weight %0d", when, n / 2, load_data, n);
      end
    end
  endtask

  task automatic clear_reference();
    for (int n = 0; n < 32; n++) begin
      weight_re[n] = 0;
      weight_im[n] = 0;
    end
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  int longest_error;
  int longest_weight;

  initial begin
    errors = 0;
    xi_saturations = 0;
    eps_saturations = 0;
    weight_saturations = 0;
    longest_error = 0;
    longest_weight = 0;
    clear_reference();
    new_gains(0);
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    for (int update = 0; update < UPDATES; update++) begin
      int style;
      style = (update % 10 < 6) ? 0 : ((update % 10 < 8) ? 2 : 1);

      if (update == UPDATES / 3) begin
        pulse(weights_clear);
        clear_reference();
        check_weights("after clear");
      end

      if (update % 50 == 25) begin
        reset_during_weights(update % 37);
        check_weights("after reset in update");
      end

      if (update == 2 * UPDATES / 3) begin
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        #1;
        rst_n = 1'b1;
        clear_reference();
        check_weights("after reset");
      end

      new_regressor(style);
      new_gains(style);
      run_errors();
      run_weights(style);
      check_weights("after update");
      if (error_cycles > longest_error)
        longest_error = error_cycles;
      if (weight_cycles > longest_weight)
        longest_weight = weight_cycles;
    end

    $display("ROT_CELLS %0d, %0d updates", ROT_CELLS, UPDATES);
    $display("error phase  %0d cycles from error_start to error_done", longest_error);
    $display("weight phase %0d cycles from weight_start to weight_done", longest_weight);
    $display("saturations: xi %0d, eps %0d, weight %0d", xi_saturations, eps_saturations, weight_saturations);
    if (errors == 0 && xi_saturations > 0 && eps_saturations > 0 && weight_saturations > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

// ============================================================================
// Latch clock gate standing in for the kit wrapper in this unit bench
// ============================================================================

module xpic_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk)
      enable_latched = enable | test_enable;
  end

  assign gated_clk = clk & enable_latched;

endmodule
