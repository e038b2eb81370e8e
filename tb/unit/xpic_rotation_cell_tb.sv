// ============================================================================
// xpic_rotation_cell_tb.sv : unit testbench of the rotation cells
// ============================================================================

`timescale 1ns / 1ps

module xpic_rotation_cell_tb #(
  parameter int ROT_CELLS = 2
);

  localparam int MAX_UPDATES = 32;
  localparam int MAX_STEPS   = 40;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [23:0]  step_memory      [MAX_STEPS];
  logic [383:0] regressor_memory [MAX_UPDATES];
  logic [95:0]  coef_memory      [MAX_UPDATES * 16];
  logic [67:0]  product_memory   [MAX_UPDATES * 16 * ROT_CELLS];
  logic [39:0]  gain_memory      [MAX_UPDATES * 16];
  logic [15:0]  hold_memory      [MAX_UPDATES * ROT_CELLS];

  string vector_folder;
  int    seed;
  int    stall_mode;

  // ==========================================================================
  // Cells
  // ==========================================================================

  logic                     clk;
  logic                     rst_n;
  logic                     init_start;
  logic [15:0]              init_scale;
  logic                     update_start;
  logic                     read_bank;
  logic [383:0]             regressor_u;
  logic                     product_ready;
  logic                     coef_valid;
  logic [17:0]              coef_cp;
  logic [35:0]              coef_ch;
  logic [39:0]              coef_fg;
  logic [3:0]               gain_row;
  logic [ROT_CELLS-1:0]     init_done;
  logic [ROT_CELLS-1:0]     product_valid;
  logic [67:0]              product [ROT_CELLS];
  logic [ROT_CELLS-1:0]     coef_ready;
  logic [ROT_CELLS-1:0]     rotation_done;
  logic [15:0]              cell_hold [ROT_CELLS];
  logic [39:0]              gain_value [ROT_CELLS];

  for (genvar c = 0; c < ROT_CELLS; c++) begin : g_cell
    xpic_rotation_cell #(
      .CELL      (c),
      .ROT_CELLS (ROT_CELLS)
    ) u_cell (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_enable   (1'b0),
      .init_start    (init_start),
      .init_scale    (init_scale),
      .init_done     (init_done[c]),
      .update_start  (update_start),
      .read_bank     (read_bank),
      .regressor_u   (regressor_u),
      .product_valid (product_valid[c]),
      .product       (product[c]),
      .product_ready (product_ready),
      .coef_valid    (coef_valid),
      .coef_cp       (coef_cp),
      .coef_ch       (coef_ch),
      .coef_fg       (coef_fg),
      .coef_ready    (coef_ready[c]),
      .rotation_done (rotation_done[c]),
      .cell_hold     (cell_hold[c]),
      .gain_row      (gain_row),
      .gain_value    (gain_value[c])
    );
  end

  initial begin
    clk = 1'b0;
    forever #4.255 clk = !clk;
  end

  // ==========================================================================
  // Checking
  // ==========================================================================

  int errors;
  int checks;
  int cycle;
  int update_index;
  int column_taken;
  int coef_sent;
  int done_count [ROT_CELLS];
  int update_cycles;
  int longest_update;
  int product_wait_cycles;

  function automatic int row_owner(int row);
    int p;
    p = row % (2 * ROT_CELLS);
    return (p < ROT_CELLS) ? p : 2 * ROT_CELLS - 1 - p;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR cycle %0d update %0d: %s", cycle, update_index, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // completion pulses and hold flags
  always @(negedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < ROT_CELLS; c++) begin
        if (rotation_done[c]) begin
          done_count[c]++;
          checks++;
          if (cell_hold[c] !== hold_memory[update_index * ROT_CELLS + c]) begin
            fail($sformatf("cell %0d hold %04h, expected %04h", c, cell_hold[c],
                           hold_memory[update_index * ROT_CELLS + c]));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Vectoring stand-in
  // ==========================================================================

  int random_state;

  function automatic int pick(int limit);
    random_state = random_state * 1103515245 + 12345;
    return (limit <= 0) ? 0 : ((random_state >>> 8) & 32'h7fffffff) % (limit + 1);
  endfunction

  task automatic take_products();
    int delay;
    logic [67:0] held [ROT_CELLS];
    for (int j = 0; j < 16; j++) begin
      while (!(&product_valid)) begin
        @(negedge clk);
        product_wait_cycles++;
      end
      for (int c = 0; c < ROT_CELLS; c++) begin
        held[c] = product[c];
      end
      delay = (stall_mode == 0) ? 0 : pick(stall_mode == 2 ? 12 : 3);
      repeat (delay) begin
        @(negedge clk);
        for (int c = 0; c < ROT_CELLS; c++) begin
          if (!product_valid[c] || product[c] !== held[c]) begin
            fail($sformatf("cell %0d column %0d product dropped while waiting", c, j));
          end
        end
      end
      for (int c = 0; c < ROT_CELLS; c++) begin
        checks++;
        if (product[c] !== product_memory[(update_index * 16 + j) * ROT_CELLS + c]) begin
          fail($sformatf("cell %0d column %0d product %017h, expected %017h", c, j, product[c],
                         product_memory[(update_index * 16 + j) * ROT_CELLS + c]));
        end
      end
      product_ready = 1'b1;
      @(negedge clk);
      product_ready = 1'b0;
      column_taken = j + 1;
    end
  endtask

  // Coefficients go out as a one-cycle pulse when every cell is ready, since a
  // cell sees only its own coef_ready.
  task automatic send_coefs();
    int delay;
    logic [95:0] word;
    for (int j = 0; j < 16; j++) begin
      while (column_taken <= j) begin
        @(negedge clk);
      end
      delay = (stall_mode == 0) ? 0 : pick(stall_mode == 2 ? 30 : 11);
      repeat (delay) @(negedge clk);
      while (!(&coef_ready)) begin
        @(negedge clk);
      end
      word       = coef_memory[update_index * 16 + j];
      coef_cp    = word[17:0];
      coef_ch    = word[53:18];
      coef_fg    = word[93:54];
      coef_valid = 1'b1;
      @(negedge clk);
      coef_valid = 1'b0;
      coef_cp    = 'x;
      coef_ch    = 'x;
      coef_fg    = 'x;
      coef_sent  = j + 1;
    end
  endtask

  task automatic check_gains();
    logic [39:0] expected;
    for (int row = 0; row < 16; row++) begin
      gain_row = 4'(row);
      @(negedge clk);
      expected = gain_memory[update_index * 16 + row];
      for (int c = 0; c < ROT_CELLS; c++) begin
        checks++;
        if (c == row_owner(row) && gain_value[c] !== expected) begin
          fail($sformatf("row %0d gain %010h, expected %010h", row, gain_value[c], expected));
        end
        if (c != row_owner(row) && gain_value[c] !== 40'd0) begin
          fail($sformatf("cell %0d answers for row %0d", c, row));
        end
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [23:0] step;
    int          start_cycle;
    int          finished;

    if (!$value$plusargs("vectors=%s", vector_folder)) begin
      vector_folder = "build/cell/vectors";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall_mode)) begin
      stall_mode = 1;
    end
    random_state = seed;
    $readmemh({vector_folder, "/steps.hex"}, step_memory);
    $readmemh({vector_folder, "/regressor.hex"}, regressor_memory);
    $readmemh({vector_folder, "/coef.hex"}, coef_memory);
    $readmemh({vector_folder, "/product.hex"}, product_memory);
    $readmemh({vector_folder, "/gain.hex"}, gain_memory);
    $readmemh({vector_folder, "/hold.hex"}, hold_memory);

    errors         = 0;
    checks         = 0;
    update_index   = 0;
    longest_update = 0;
    rst_n          = 1'b0;
    init_start     = 1'b0;
    init_scale     = '0;
    update_start   = 1'b0;
    read_bank      = 1'b0;
    regressor_u    = '0;
    product_ready  = 1'b0;
    coef_valid     = 1'b0;
    gain_row       = '0;
    for (int c = 0; c < ROT_CELLS; c++) begin
      done_count[c] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int s = 0; s < MAX_STEPS; s++) begin
      step = step_memory[s];
      if (step[23:20] == 4'd0) begin
        break;
      end
      read_bank = step[16];
      if (step[23:20] == 4'd1) begin
        logic [ROT_CELLS-1:0] seen;
        seen       = '0;
        init_scale = step[15:0];
        init_start = 1'b1;
        @(negedge clk);
        init_start = 1'b0;
        init_scale = 'x;
        for (int t = 0; t < 200 && !(&seen); t++) begin
          seen |= init_done;
          @(negedge clk);
        end
        if (!(&seen)) begin
          fail("init_done missing");
        end
        repeat (pick(3)) @(negedge clk);
      end else begin
        regressor_u  = regressor_memory[update_index];
        column_taken = 0;
        coef_sent    = 0;
        for (int c = 0; c < ROT_CELLS; c++) begin
          done_count[c] = 0;
        end
        start_cycle  = cycle;
        update_start = 1'b1;
        @(negedge clk);
        update_start = 1'b0;
        fork
          take_products();
          send_coefs();
        join
        finished = 0;
        for (int t = 0; t < 400 && !finished; t++) begin
          finished = 1;
          for (int c = 0; c < ROT_CELLS; c++) begin
            if (done_count[c] == 0) begin
              finished = 0;
            end
          end
          if (!finished) begin
            @(negedge clk);
          end
        end
        if (!finished) begin
          fail("rotation_done missing");
        end
        update_cycles = cycle - start_cycle;
        if (update_cycles > longest_update) begin
          longest_update = update_cycles;
        end
        regressor_u = 'x;
        check_gains();
        for (int c = 0; c < ROT_CELLS; c++) begin
          if (done_count[c] != 1) begin
            fail($sformatf("cell %0d rotation_done pulsed %0d times", c, done_count[c]));
          end
        end
        update_index++;
      end
    end

    repeat (4) @(negedge clk);
    $display("updates %0d, checks %0d, errors %0d, longest update %0d cycles (stall mode %0d)",
             update_index, checks, errors, longest_update, stall_mode);
    if (errors == 0 && update_index > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
