// ============================================================================
// xpic_vectoring_tb.sv : unit testbench of the vectoring unit
// ============================================================================

`timescale 1ns/1ps

module xpic_vectoring_tb;

  parameter int CELLS = 2;

  localparam int COLUMNS       = 16;
  localparam int UPDATE_WORDS  = 2 * COLUMNS + 2;
  localparam int MEMORY_WORDS  = 1 << 15;
  localparam int FAST_UPDATES  = 24;
  localparam int RESET_UPDATE  = 30;
  localparam int WATCHDOG      = 2_000_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = !clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                  update_start = 1'b0;
  logic [17:0]           column_gain = '0;
  logic [15:0]           hold = '0;
  logic [CELLS-1:0]      product_valid = '0;
  logic [68*CELLS-1:0]   product = '0;
  logic                  product_ready;
  logic                  product_taken_last;
  logic                  coef_valid;
  logic [17:0]           coef_cp;
  logic [35:0]           coef_ch;
  logic [39:0]           coef_fg;
  logic [CELLS-1:0]      coef_ready = '0;
  logic                  gain_valid;
  logic [17:0]           inv;
  logic [3:0]            inv_shift;
  logic [3:0]            column;

  xpic_vectoring #(
    .ROT_CELLS (CELLS)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .update_start       (update_start),
    .column_gain        (column_gain),
    .hold               (hold),
    .product_valid      (product_valid),
    .product            (product),
    .product_ready      (product_ready),
    .product_taken_last (product_taken_last),
    .coef_valid         (coef_valid),
    .coef_cp            (coef_cp),
    .coef_ch            (coef_ch),
    .coef_fg            (coef_fg),
    .coef_ready         (coef_ready),
    .gain_valid         (gain_valid),
    .inv                (inv),
    .inv_shift          (inv_shift),
    .column             (column)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  // Word 0 holds the update count and the cell count. Each update then holds
  // {hold, G}, per column the packed partial sums and the expected
  // {fg.im, fg.re, ch.im, ch.re, c_p}, and last {inv_shift, inv}.
  logic [255:0] vectors [MEMORY_WORDS];
  string        vector_file;
  int           updates;

  function automatic int update_base(int number);
    return 1 + number * UPDATE_WORDS;
  endfunction

  // ==========================================================================
  // Cells and coefficient consumer
  // ==========================================================================

  int          errors             = 0;
  int          cycle              = 0;
  int          current            = 0;
  bit          running            = 1'b0;
  bit          throughput         = 1'b0;
  bit          idle_probe         = 1'b0;
  int          slowness           = 0;
  int          presented [CELLS];
  int          delay [CELLS];
  int          accepted           = 0;
  int          taken              = 0;
  int          last_accept        = 0;
  int          last_accept_column = -1;
  int          worst_interval     = 0;
  int          taken_last_pulses  = 0;
  int          pressure_cycles    = 0;
  int          rotation_left [CELLS];
  int          waiting_cycles [CELLS];
  bit          waiting [CELLS];

  // Rotation time of column j in cell c: two cycles an entry, rows dealt 0, 1, .., 1, 0
  function automatic int rotation_cycles(int c, int j);
    int entries;
    int p;
    entries = 0;
    for (int i = 0; i <= j; i++) begin
      p = i % (2 * CELLS);
      if ((p < CELLS ? p : 2 * CELLS - 1 - p) == c) entries++;
    end
    return 2 * entries * (slowness + 1) + $urandom_range(0, 2);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d update %0d: %s", cycle, current, message);
  endtask

  always @(posedge clk) begin
    logic [CELLS-1:0] valid_next;
    logic [93:0]      expected;
    logic [93:0]      seen;
    bit               transfer;
    cycle++;
    transfer   = 1'b0;
    valid_next = product_valid;

    if (!rst_n) begin
      if (product_ready || coef_valid || gain_valid || product_taken_last)
        fail("output active during reset");
    end

    // product handshake
    if (product_ready) begin
      if (!(&product_valid)) fail("product_ready without every product_valid");
      if (!running) fail("product taken outside an update");
      transfer = 1'b1;
      if (accepted > 0 && throughput && cycle - last_accept > worst_interval)
        worst_interval = cycle - last_accept;
      last_accept        = cycle;
      last_accept_column = accepted;
      accepted++;
      for (int c = 0; c < CELLS; c++) begin
        presented[c]++;
        valid_next[c] = 1'b0;
        delay[c]      = throughput ? 0 : ($urandom_range(0, 3) == 0 ? $urandom_range(0, 24) : $urandom_range(0, 4));
      end
    end

    // gain inverse, only after column 15 and stable until the next update
    if (gain_valid && rst_n && !update_start) begin
      if (accepted < COLUMNS) fail("gain_valid before column 15 was taken");
      else if ({inv_shift, inv} !== vectors[update_base(current) + UPDATE_WORDS - 1][21:0])
        fail($sformatf("inverse %h shift %0d while gain_valid", inv, inv_shift));
    end

    if (product_taken_last) begin
      taken_last_pulses++;
      if (last_accept_column != COLUMNS - 1 || last_accept != cycle - 1)
        fail("product_taken_last not one cycle after column 15 was taken");
    end

    // cells present their partial sums in column order
    for (int c = 0; c < CELLS; c++) begin
      if (running && !valid_next[c] && presented[c] < COLUMNS) begin
        if (delay[c] == 0) begin
          valid_next[c] = 1'b1;
          product[68*c +: 68] <= vectors[update_base(current) + 1 + 2 * presented[c]][68*c +: 68];
        end else begin
          delay[c]--;
        end
      end
    end
    if (idle_probe && !running) valid_next = '1;
    if (!idle_probe && !running && !transfer) valid_next = '0;
    product_valid <= valid_next;

    // coefficient transfer, a one-cycle coef_valid while every cell is ready
    seen = {coef_fg, coef_ch, coef_cp};
    if (running && !(&coef_ready)) pressure_cycles++;
    if (coef_valid) begin
      if (!(&coef_ready)) fail("coef_valid while a cell is not ready");
      expected = vectors[update_base(current) + 2 + 2 * taken][93:0];
      if (taken >= COLUMNS) fail("coefficients beyond column 15");
      else if (seen !== expected)
        fail($sformatf("column %0d coefficients %h, expected %h", taken, seen, expected));
      for (int c = 0; c < CELLS; c++) begin
        if (rotation_left[c] == 0) begin
          rotation_left[c] = rotation_cycles(c, taken);
        end else begin
          waiting[c]        = 1'b1;
          waiting_cycles[c] = rotation_cycles(c, taken);
        end
      end
      taken++;
    end

    // cells rotate one column while holding one more in waiting
    for (int c = 0; c < CELLS; c++) begin
      if (rotation_left[c] > 0) rotation_left[c]--;
      if (rotation_left[c] == 0 && waiting[c]) begin
        waiting[c]       = 1'b0;
        rotation_left[c] = waiting_cycles[c];
      end
      if (!rst_n) begin
        waiting[c]       = 1'b0;
        rotation_left[c] = 0;
      end
      coef_ready[c] <= throughput || (!waiting[c] && $urandom_range(0, 7) != 0);
    end

    if (cycle > WATCHDOG) begin
      $display("ERROR watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Updates
  // ==========================================================================

  task automatic start_update(int number);
    logic [255:0] setup;
    setup = vectors[update_base(number)];
    idle_probe = 1'b0;
    repeat (2) @(negedge clk);
    column_gain  = setup[17:0];
    hold         = setup[33:18];
    update_start = 1'b1;
    current      = number;
    accepted     = 0;
    taken        = 0;
    last_accept_column = -1;
    for (int c = 0; c < CELLS; c++) begin
      presented[c] = 0;
      delay[c]     = throughput ? 0 : $urandom_range(0, 6);
    end
    @(negedge clk);
    update_start = 1'b0;
    running      = 1'b1;
  endtask

  task automatic finish_update(int number);
    logic [255:0] final_word;
    int           waited;
    final_word = vectors[update_base(number) + UPDATE_WORDS - 1];
    waited = 0;
    while (!(taken == COLUMNS && gain_valid)) begin
      @(negedge clk);
      waited++;
      if (waited > 20_000) begin
        fail("update does not complete");
        return;
      end
    end
    if (accepted != COLUMNS) fail($sformatf("%0d columns taken", accepted));
    if ({inv_shift, inv} !== final_word[21:0])
      fail($sformatf("inverse %h shift %0d, expected %h shift %0d", inv, inv_shift, final_word[17:0], final_word[21:18]));
    running    = 1'b0;
    idle_probe = !throughput && $urandom_range(0, 1) == 1;
    repeat ($urandom_range(1, 12)) begin
      @(negedge clk);
      if (!gain_valid || product_ready || coef_valid) fail("not idle after the last column");
    end
  endtask

  // A core reset in mid-update abandons it, and the same update is then run whole.
  task automatic cut_update(int number, int after);
    repeat (after) @(negedge clk);
    rst_n   = 1'b0;
    running = 1'b0;
    repeat (4) @(negedge clk);
    if (coef_valid || gain_valid || product_ready || product_taken_last) fail("outputs not cleared by reset");
    rst_n = 1'b1;
    @(negedge clk);
    if (coef_valid || gain_valid || product_ready) fail("outputs active after reset");
  endtask

  initial begin
    int pulses_expected;
    if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "build/vectoring/vectors.hex";
    $readmemh(vector_file, vectors);
    updates = int'(vectors[0][15:0]);
    if (updates == 0 || updates * UPDATE_WORDS + 1 > MEMORY_WORDS || int'(vectors[0][23:16]) != CELLS) begin
      $display("ERROR vector file %s does not fit %0d cells", vector_file, CELLS);
      $display("BENCH FAIL");
      $finish;
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    pulses_expected = 0;
    for (int c = 0; c < CELLS; c++) begin
      rotation_left[c] = 0;
      waiting[c]       = 1'b0;
    end
    for (int u = 0; u < updates; u++) begin
      throughput = u < FAST_UPDATES;
      slowness   = $urandom_range(0, 2);
      if (u == RESET_UPDATE) begin
        start_update(u);
        cut_update(u, $urandom_range(20, 120));
        taken_last_pulses = pulses_expected;
      end
      start_update(u);
      finish_update(u);
      pulses_expected++;
      if (errors > 20) break;
    end

    if (taken_last_pulses != pulses_expected)
      fail($sformatf("%0d product_taken_last pulses for %0d updates", taken_last_pulses, pulses_expected));
    if (worst_interval == 0 || worst_interval > 11)
      fail($sformatf("%0d cycles between columns", worst_interval));

    $display("updates %0d, cells %0d, cycles %0d, cycles with a cell not ready %0d", updates, CELLS, cycle, pressure_cycles);
    $display("FIGURE vectoring_cycles_per_column %0d", worst_interval);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
