// ============================================================================
// xpic_rotation_cell.sv : factor product and rotation of one cell
// ============================================================================

module xpic_rotation_cell #(
  parameter int CELL      = 0,
  parameter int ROT_CELLS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         init_start,
  input  logic [15:0]  init_scale,
  output logic         init_done,
  input  logic         update_start,
  input  logic         read_bank,
  input  logic [383:0] regressor_u,
  output logic         product_valid,
  output logic [67:0]  product,
  input  logic         product_ready,
  input  logic         coef_valid,
  input  logic [17:0]  coef_cp,
  input  logic [35:0]  coef_ch,
  input  logic [39:0]  coef_fg,
  output logic         coef_ready,
  output logic         rotation_done,
  output logic [15:0]  cell_hold,
  input  logic [3:0]   gain_row,
  output logic [39:0]  gain_value
);

  // ==========================================================================
  // Row assignment and entry tables
  // ==========================================================================

  localparam int PERIOD = 2 * ROT_CELLS;

  function automatic int row_of_local(int k);
    int row;
    row = PERIOD * (k / 2) + CELL;
    if (k % 2 == 1) begin
      row = PERIOD * (k / 2) + PERIOD - 1 - CELL;
    end
    return row;
  endfunction

  function automatic int count_rows();
    int rows;
    rows = 0;
    for (int k = 0; k < 16; k++) begin
      if (row_of_local(k) < 16) begin
        rows++;
      end
    end
    return rows;
  endfunction

  localparam int ROWS = count_rows();

  function automatic int column_count(int j);
    int count;
    count = 0;
    for (int k = 0; k < ROWS; k++) begin
      if (row_of_local(k) <= j) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int count_entries();
    int entries;
    entries = 0;
    for (int j = 0; j < 16; j++) begin
      entries += column_count(j);
    end
    return entries;
  endfunction

  function automatic logic [79:0] column_count_table();
    logic [79:0] table_bits;
    table_bits = '0;
    for (int j = 0; j < 16; j++) begin
      table_bits[5*j +: 5] = 5'(column_count(j));
    end
    return table_bits;
  endfunction

  function automatic logic [135:0] diagonal_table();
    logic [135:0] table_bits;
    int           n;
    table_bits = '0;
    n          = 0;
    for (int j = 0; j < 16; j++) begin
      for (int k = 0; k < ROWS; k++) begin
        if (row_of_local(k) <= j) begin
          table_bits[n] = (row_of_local(k) == j);
          n++;
        end
      end
    end
    return table_bits;
  endfunction

  function automatic logic [63:0] local_index_table();
    logic [63:0] table_bits;
    table_bits = '0;
    for (int k = 0; k < ROWS; k++) begin
      table_bits[4*row_of_local(k) +: 4] = 4'(k);
    end
    return table_bits;
  endfunction

  function automatic logic [15:0] owned_row_table();
    logic [15:0] table_bits;
    table_bits = '0;
    for (int k = 0; k < ROWS; k++) begin
      table_bits[row_of_local(k)] = 1'b1;
    end
    return table_bits;
  endfunction

  localparam int             ENTRIES       = count_entries();
  localparam int             WORDS         = (ENTRIES + 1) / 2;
  localparam bit             SPLIT         = (WORDS > 64);
  localparam logic [79:0]    COLUMN_COUNT  = column_count_table();
  localparam logic [135:0]   DIAGONAL      = diagonal_table();
  localparam logic [63:0]    LOCAL_INDEX   = local_index_table();
  localparam logic [15:0]    OWNED_ROW     = owned_row_table();

  function automatic logic [15:0] lfsr_step16(logic [15:0] state);
    logic [15:0] next_state;
    next_state = state;
    for (int step = 0; step < 16; step++) begin
      next_state = {next_state[14:0], next_state[15] ^ next_state[14] ^ next_state[12] ^ next_state[3]};
    end
    return next_state;
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Phase and bank select
  logic        initializing;
  logic [6:0]  init_word;
  logic [15:0] scale;
  logic        updating;
  logic        read_select;

  // Product pass
  logic [4:0]         product_column;
  logic [4:0]         product_row;
  logic [7:0]         product_entry;
  logic [4:0]         product_count;
  logic               product_can_issue;
  logic               product_in_flight;
  logic               product_complete;
  logic               product_move;
  logic signed [33:0] accumulator_re;
  logic signed [33:0] accumulator_im;

  // Rotation pass
  logic [4:0]  rotation_column;
  logic [4:0]  rotation_row;
  logic [7:0]  rotation_entry;
  logic [4:0]  rotation_count;
  logic        rotation_can_issue;
  logic        rotation_column_end;
  logic        rotation_issued;
  logic [7:0]  write_entry;
  logic [15:0] pending;

  // Issue
  logic       issue_product;
  logic       issue_rotation;
  logic       issue_any;
  logic [7:0] issue_entry;
  logic [6:0] issue_word;
  logic       issue_read;
  logic [6:0] last_word;
  logic       last_word_valid;

  // Coefficient slots
  logic [1:0]  slot_full;
  logic [1:0]  slot_issued;
  logic [1:0]  slot_busy;
  logic [1:0]  slot_release;
  logic        take_slot;
  logic        rotation_slot;
  logic [4:0]  take_column;
  logic        coef_take;
  logic [17:0] slot_cp [2];
  logic [35:0] slot_ch [2];
  logic [39:0] slot_fg [2];

  // Entry pipeline
  logic               s1_valid, s2_valid, s3_valid;
  logic               s1_rotation, s2_rotation, s3_rotation;
  logic [3:0]         s1_row, s2_row, s3_row;
  logic               s1_half, s2_half, s3_half;
  logic [3:0]         s1_column, s2_column, s3_column;
  logic               s1_slot, s2_slot, s3_slot;
  logic               s1_last, s2_last, s3_last;
  logic               s4_product, s4_rotation;
  logic [3:0]         s4_row;
  logic [3:0]         s4_column;
  logic               s4_slot;
  logic               s4_last;
  logic signed [15:0] s4_entry_re;
  logic signed [15:0] s4_entry_im;
  logic signed [16:0] s4_entry_sum;
  logic signed [20:0] s4_gain_sum;
  logic               s5_product, s5_rotation;
  logic [3:0]         s5_row;
  logic [3:0]         s5_column;
  logic               s5_last;
  logic               s6_rotation;
  logic [3:0]         s6_row;
  logic [3:0]         s6_column;
  logic               s6_last;
  logic signed [41:0] partial_re;
  logic signed [41:0] partial_im;
  logic               s7_rotation;
  logic [3:0]         s7_row;
  logic [3:0]         s7_column;
  logic               s7_last;
  logic signed [23:0] scaled_re;
  logic signed [23:0] scaled_im;
  logic signed [24:0] gain_step_re;
  logic signed [24:0] gain_step_im;
  logic               s8_last;

  // Multipliers
  logic signed [17:0] operand_x0;
  logic signed [20:0] operand_y0;
  logic signed [16:0] operand_x1;
  logic signed [19:0] operand_y1;
  logic signed [20:0] operand_x2;
  logic signed [19:0] operand_y2;
  logic signed [20:0] operand_x3;
  logic signed [19:0] operand_y3;
  logic signed [17:0] operand_x0_next;
  logic signed [20:0] operand_y0_next;
  logic signed [16:0] operand_x1_next;
  logic signed [19:0] operand_y1_next;
  logic signed [20:0] operand_x2_next;
  logic signed [19:0] operand_y2_next;
  logic signed [20:0] operand_x3_next;
  logic signed [19:0] operand_y3_next;
  logic               operand_load;
  logic signed [38:0] multiply0;
  logic signed [36:0] multiply1;
  logic signed [40:0] multiply2;
  logic signed [40:0] multiply3;

  // Accumulated gains and dither
  logic [39:0]     gain [ROWS];
  logic [39:0]     gain_next;
  logic [ROWS-1:0] gain_load;
  logic [15:0]     lfsr;
  logic [15:0]     dither;

  // Factor banks
  logic        bank_a_enable;
  logic        bank_a_write;
  logic [6:0]  bank_a_address;
  logic        bank_b_enable;
  logic        bank_b_write;
  logic [6:0]  bank_b_address;
  logic [63:0] bank_wdata;
  logic        mask_low;
  logic        mask_high;
  logic [63:0] bank_wmask;
  logic [63:0] bank_a_rdata;
  logic [63:0] bank_b_rdata;
  logic [63:0] read_data;
  logic [31:0] read_entry;

  // ==========================================================================
  // Initialization and update phases
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initializing <= 1'b0;
      init_word    <= '0;
      init_done    <= 1'b0;
      read_select  <= 1'b0;
      updating     <= 1'b0;
    end else begin
      init_done <= initializing && (init_word == 7'(WORDS - 1));

      if (init_start) begin
        initializing <= 1'b1;
        init_word    <= '0;
        read_select  <= read_bank;
        updating     <= 1'b0;
      end else if (initializing) begin
        init_word <= init_word + 7'd1;
        if (init_word == 7'(WORDS - 1)) begin
          initializing <= 1'b0;
        end
      end

      if (update_start && !initializing && !init_start) begin
        updating    <= 1'b1;
        read_select <= read_bank;
      end else if (s8_last) begin
        updating <= 1'b0;
      end
    end
  end

  // init_scale is only stable with the init_start pulse
  logic scale_clock;

  xpic_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (init_start),
    .test_enable (test_enable),
    .gated_clk   (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    scale <= init_scale;
  end

  // ==========================================================================
  // Product pass
  // ==========================================================================

  assign product_count     = COLUMN_COUNT[5*product_column[3:0] +: 5];
  assign product_in_flight = (s1_valid && !s1_rotation) || (s2_valid && !s2_rotation)
                           || (s3_valid && !s3_rotation) || s4_product || s5_product;
  assign product_can_issue = updating && !product_column[4] && (product_row != product_count);
  assign product_complete  = updating && !product_column[4] && (product_row == product_count)
                           && !product_in_flight;
  assign product_move      = product_complete && (!product_valid || product_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_column <= '0;
      product_row    <= '0;
      product_entry  <= '0;
      product_valid  <= 1'b0;
    end else begin
      if (product_valid && product_ready) begin
        product_valid <= 1'b0;
      end

      if (update_start) begin
        product_column <= '0;
        product_row    <= '0;
        product_entry  <= '0;
        product_valid  <= 1'b0;
      end else begin
        if (issue_product) begin
          product_row   <= product_row + 5'd1;
          product_entry <= product_entry + 8'd1;
        end
        if (product_move) begin
          product_valid  <= 1'b1;
          product_column <= product_column + 5'd1;
          product_row    <= '0;
        end
      end
    end
  end

  // Accumulator, cleared as its column moves to the output
  always_ff @(posedge clk) begin
    if (update_start || product_move) begin
      accumulator_re <= '0;
      accumulator_im <= '0;
    end else if (s5_product) begin
      accumulator_re <= accumulator_re + 34'(multiply0) + 34'(multiply1);
      accumulator_im <= accumulator_im + 34'(multiply2) - 34'(multiply3);
    end
  end

  logic product_clock;

  xpic_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_move),
    .test_enable (test_enable),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= {accumulator_im, accumulator_re};
    end
  end

  // ==========================================================================
  // Coefficient slots
  // ==========================================================================

  // A slot stays busy until its last entry has loaded the second operands.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_busy[s] = (s1_valid && s1_rotation && (s1_slot == s[0]))
                  || (s2_valid && s2_rotation && (s2_slot == s[0]))
                  || (s3_valid && s3_rotation && (s3_slot == s[0]))
                  || (s4_rotation && (s4_slot == s[0]));
      slot_release[s] = slot_issued[s] && !slot_busy[s];
    end
  end

  assign coef_take = coef_valid && coef_ready;

  logic [1:0] slot_full_next;
  logic       take_slot_next;
  logic [4:0] take_column_next;

  always_comb begin
    slot_full_next   = slot_full & ~slot_release;
    take_slot_next   = take_slot;
    take_column_next = take_column;
    if (coef_take) begin
      slot_full_next[take_slot] = 1'b1;
      take_slot_next            = !take_slot;
      take_column_next          = take_column + 5'd1;
    end
    if (update_start) begin
      slot_full_next   = '0;
      take_slot_next   = 1'b0;
      take_column_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full   <= '0;
      slot_issued <= '0;
      take_slot   <= 1'b0;
      take_column <= '0;
      coef_ready  <= 1'b0;
    end else begin
      slot_full   <= slot_full_next;
      take_slot   <= take_slot_next;
      take_column <= take_column_next;
      coef_ready  <= (updating || update_start) && !take_column_next[4]
                  && !slot_full_next[take_slot_next];
      if (update_start) begin
        slot_issued <= '0;
      end else begin
        slot_issued <= slot_issued & ~slot_release;
        if (rotation_column_end) begin
          slot_issued[rotation_slot] <= 1'b1;
        end
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic slot_clock;

    xpic_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (coef_take && (take_slot == s[0])),
      .test_enable (test_enable),
      .gated_clk   (slot_clock)
    );

    logic [17:0] cp;
    logic [35:0] ch;
    logic [39:0] fg;

    always_ff @(posedge slot_clock) begin
      cp <= coef_cp;
      ch <= coef_ch;
      fg <= coef_fg;
    end

    assign slot_cp[s] = cp;
    assign slot_ch[s] = ch;
    assign slot_fg[s] = fg;
  end

  // ==========================================================================
  // Rotation pass
  // ==========================================================================

  assign rotation_count      = COLUMN_COUNT[5*rotation_column[3:0] +: 5];
  assign rotation_can_issue  = updating && !rotation_column[4] && slot_full[rotation_slot]
                             && !slot_issued[rotation_slot] && (rotation_row != rotation_count)
                             && !pending[rotation_row[3:0]];

  // A column ends with its last issue, or at once when the cell has no entry
  // in it.
  assign rotation_column_end = updating && !rotation_column[4] && slot_full[rotation_slot]
                             && !slot_issued[rotation_slot]
                             && ((rotation_count == 5'd0)
                                 || (issue_rotation && (rotation_row + 5'd1 == rotation_count)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_column <= '0;
      rotation_row    <= '0;
      rotation_entry  <= '0;
      rotation_slot   <= 1'b0;
      write_entry     <= '0;
    end else if (update_start) begin
      rotation_column <= '0;
      rotation_row    <= '0;
      rotation_entry  <= '0;
      rotation_slot   <= 1'b0;
      write_entry     <= '0;
    end else begin
      if (issue_rotation) begin
        rotation_row   <= rotation_row + 5'd1;
        rotation_entry <= rotation_entry + 8'd1;
      end
      if (rotation_column_end) begin
        rotation_column <= rotation_column + 5'd1;
        rotation_row    <= '0;
        rotation_slot   <= !rotation_slot;
      end
      if (s7_rotation) begin
        write_entry <= write_entry + 8'd1;
      end
    end
  end

  // A row's gain is read 2 cycles after issue and written 7 cycles after, so
  // the next entry of the same row waits 5 cycles. Only columns of one or two
  // entries in the cell are slowed by this.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      if (s4_rotation) begin
        pending[s4_row] <= 1'b0;
      end
      if (issue_rotation) begin
        pending[rotation_row[3:0]] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // Product entries go first because they feed the vectoring chain. A rotation
  // entry holds the multipliers for two cycles, so nothing issues after it.
  assign issue_product  = product_can_issue && !rotation_issued;
  assign issue_rotation = rotation_can_issue && !product_can_issue && !rotation_issued;
  assign issue_any      = issue_product || issue_rotation;
  assign issue_entry    = issue_rotation ? rotation_entry : product_entry;
  assign issue_word     = issue_entry[7:1];

  // A word already read stays at the wrapper output until the next read.
  assign issue_read = issue_any && !(last_word_valid && (last_word == issue_word));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_issued <= 1'b0;
      last_word_valid <= 1'b0;
      last_word       <= '0;
    end else begin
      rotation_issued <= issue_rotation;
      if (update_start || init_start) begin
        last_word_valid <= 1'b0;
      end else if (issue_read) begin
        last_word_valid <= 1'b1;
        last_word       <= issue_word;
      end
    end
  end

  // ==========================================================================
  // Entry pipeline control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid    <= 1'b0;
      s2_valid    <= 1'b0;
      s3_valid    <= 1'b0;
      s4_product  <= 1'b0;
      s4_rotation <= 1'b0;
      s5_product  <= 1'b0;
      s5_rotation <= 1'b0;
      s6_rotation <= 1'b0;
      s7_rotation <= 1'b0;
      s1_last     <= 1'b0;
      s2_last     <= 1'b0;
      s3_last     <= 1'b0;
      s4_last     <= 1'b0;
      s5_last     <= 1'b0;
      s6_last     <= 1'b0;
      s7_last     <= 1'b0;
      s8_last     <= 1'b0;
    end else begin
      s1_valid    <= issue_any;
      s1_last     <= issue_rotation && (rotation_column == 5'd15) && (rotation_row + 5'd1 == rotation_count);
      s2_valid    <= s1_valid;
      s2_last     <= s1_last;
      s3_valid    <= s2_valid;
      s3_last     <= s2_last;
      s4_product  <= s3_valid && !s3_rotation;
      s4_rotation <= s3_valid && s3_rotation;
      s4_last     <= s3_last;
      s5_product  <= s4_product;
      s5_rotation <= s4_rotation;
      s5_last     <= s4_last;
      s6_rotation <= s5_rotation;
      s6_last     <= s5_last;
      s7_rotation <= s6_rotation;
      s7_last     <= s6_last;
      s8_last     <= s7_last;
    end
  end

  always_ff @(posedge clk) begin
    s1_rotation <= issue_rotation;
    s1_row      <= issue_rotation ? rotation_row[3:0] : product_row[3:0];
    s1_half     <= issue_entry[0];
    s1_column   <= rotation_column[3:0];
    s1_slot     <= rotation_slot;
    s2_rotation <= s1_rotation;
    s2_row      <= s1_row;
    s2_half     <= s1_half;
    s2_column   <= s1_column;
    s2_slot     <= s1_slot;
    s3_rotation <= s2_rotation;
    s3_row      <= s2_row;
    s3_half     <= s2_half;
    s3_column   <= s2_column;
    s3_slot     <= s2_slot;
    s4_row      <= s3_row;
    s4_column   <= s3_column;
    s4_slot     <= s3_slot;
    s5_row      <= s4_row;
    s5_column   <= s4_column;
    s6_row      <= s5_row;
    s6_column   <= s5_column;
    s7_row      <= s6_row;
    s7_column   <= s6_column;
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  logic signed [15:0] entry_re;
  logic signed [15:0] entry_im;
  logic signed [19:0] gain_re;
  logic signed [19:0] gain_im;
  logic [23:0]        tap [ROWS];
  logic signed [11:0] tap_re;
  logic signed [11:0] tap_im;
  logic [17:0]        first_cp;
  logic signed [17:0] first_ch_re;
  logic signed [17:0] first_ch_im;
  logic signed [17:0] second_ch_re;
  logic signed [19:0] second_fg_re;
  logic signed [19:0] second_fg_im;

  for (genvar k = 0; k < ROWS; k++) begin : g_tap
    assign tap[k] = regressor_u[24*row_of_local(k) +: 24];
  end

  assign read_entry   = s3_half ? read_data[63:32] : read_data[31:0];
  assign entry_re     = read_entry[15:0];
  assign entry_im     = read_entry[31:16];
  assign gain_re      = gain[s3_row][19:0];
  assign gain_im      = gain[s3_row][39:20];
  assign tap_re       = tap[s3_row][11:0];
  assign tap_im       = tap[s3_row][23:12];
  assign first_cp     = slot_cp[s3_slot];
  assign first_ch_re  = slot_ch[s3_slot][17:0];
  assign first_ch_im  = slot_ch[s3_slot][35:18];
  assign second_ch_re = slot_ch[s4_slot][17:0];
  assign second_fg_re = slot_fg[s4_slot][19:0];
  assign second_fg_im = slot_fg[s4_slot][39:20];

  // Products of multipliers 0 to 3
  //   rotation, cycle 1   cp S.re, cp S.im, h.re (ch.im - ch.re),
  //                       h.im (ch.re + ch.im)
  //   rotation, cycle 2   ch.re (h.re + h.im), fg.re (S.re + S.im),
  //                       S.re (fg.im - fg.re), S.im (fg.re + fg.im)
  //   product pass        S.re u.re, S.im u.im, u.im S.re, u.re S.im
  always_comb begin
    operand_load    = 1'b1;
    operand_x0_next = 18'(tap_re);
    operand_y0_next = 21'(entry_re);
    operand_x1_next = 17'(entry_im);
    operand_y1_next = 20'(tap_im);
    operand_x2_next = 21'(tap_im);
    operand_y2_next = 20'(entry_re);
    operand_x3_next = 21'(tap_re);
    operand_y3_next = 20'(entry_im);
    if (s4_rotation) begin
      operand_x0_next = second_ch_re;
      operand_y0_next = s4_gain_sum;
      operand_x1_next = s4_entry_sum;
      operand_y1_next = second_fg_re;
      operand_x2_next = 21'(second_fg_im) - 21'(second_fg_re);
      operand_y2_next = 20'(s4_entry_re);
      operand_x3_next = 21'(second_fg_re) + 21'(second_fg_im);
      operand_y3_next = 20'(s4_entry_im);
    end else if (s3_valid && s3_rotation) begin
      operand_x0_next = 18'(entry_re);
      operand_y0_next = 21'($signed({1'b0, first_cp}));
      operand_x1_next = 17'(entry_im);
      operand_y1_next = 20'($signed({1'b0, first_cp}));
      operand_x2_next = 21'(first_ch_im) - 21'(first_ch_re);
      operand_y2_next = gain_re;
      operand_x3_next = 21'(first_ch_re) + 21'(first_ch_im);
      operand_y3_next = gain_im;
    end else if (!s3_valid) begin
      operand_load = 1'b0;
    end
  end

  // The operand registers hold when idle, so the multipliers do not toggle.
  logic operand_clock;

  xpic_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (test_enable),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_x0 <= operand_x0_next;
    operand_y0 <= operand_y0_next;
    operand_x1 <= operand_x1_next;
    operand_y1 <= operand_y1_next;
    operand_x2 <= operand_x2_next;
    operand_y2 <= operand_y2_next;
    operand_x3 <= operand_x3_next;
    operand_y3 <= operand_y3_next;
  end

  // Entry and gain sums for the second rotation cycle
  always_ff @(posedge clk) begin
    s4_entry_re  <= entry_re;
    s4_entry_im  <= entry_im;
    s4_entry_sum <= 17'(entry_re) + 17'(entry_im);
    s4_gain_sum  <= 21'(gain_re) + 21'(gain_im);
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  always_ff @(posedge clk) begin
    multiply0 <= 39'(operand_x0) * 39'(operand_y0);
    multiply1 <= 37'(operand_x1) * 37'(operand_y1);
    multiply2 <= 41'(operand_x2) * 41'(operand_y2);
    multiply3 <= 41'(operand_x3) * 41'(operand_y3);
  end

  // ==========================================================================
  // Rotation arithmetic
  // ==========================================================================

  assign dither = lfsr_step16(lfsr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= 16'hACE1 ^ 16'(CELL << 8);
    end else if (init_start) begin
      lfsr <= 16'hACE1 ^ 16'(CELL << 8);
    end else if (s5_rotation) begin
      lfsr <= dither;
    end
  end

  // 2 cp S + ch h with the dither, units 2^-30
  always_ff @(posedge clk) begin
    partial_re <= 42'(multiply0) + 42'(multiply0) + 42'(multiply3) + 42'({dither[7:0], 10'd0});
    partial_im <= 42'(multiply1) + 42'(multiply1) - 42'(multiply2) + 42'({dither[15:8], 10'd0});
  end

  logic signed [41:0] rotated_re;
  logic signed [41:0] rotated_im;
  logic signed [37:0] gain_product_re;
  logic signed [37:0] gain_product_im;

  assign rotated_re      = partial_re - 42'(multiply0);
  assign rotated_im      = partial_im - 42'(multiply0);
  assign gain_product_re = 38'(multiply1) - 38'(multiply3) + 38'sd4096;
  assign gain_product_im = 38'(multiply1) + 38'(multiply2) + 38'sd4096;

  always_ff @(posedge clk) begin
    scaled_re    <= 24'(rotated_re >>> 18);
    scaled_im    <= 24'(rotated_im >>> 18);
    gain_step_re <= 25'(gain_product_re >>> 13);
    gain_step_im <= 25'(gain_product_im >>> 13);
  end

  // Saturation of stored entry and gain
  logic signed [15:0] stored_re;
  logic signed [15:0] stored_im;
  logic signed [25:0] gain_sum_re;
  logic signed [25:0] gain_sum_im;
  logic signed [19:0] gain_new_re;
  logic signed [19:0] gain_new_im;
  logic               stored_large;

  function automatic logic signed [15:0] saturate16(logic signed [23:0] value);
    logic signed [15:0] result;
    result = value[15:0];
    if (value > 24'sd32767) begin
      result = 16'sh7fff;
    end else if (value < -24'sd32768) begin
      result = -16'sh8000;
    end
    return result;
  endfunction

  function automatic logic signed [19:0] saturate20(logic signed [25:0] value);
    logic signed [19:0] result;
    result = value[19:0];
    if (value > 26'sd524287) begin
      result = 20'sh7ffff;
    end else if (value < -26'sd524288) begin
      result = -20'sh80000;
    end
    return result;
  endfunction

  assign stored_re    = saturate16(scaled_re);
  assign stored_im    = saturate16(scaled_im);
  assign gain_sum_re  = 26'($signed(gain[s7_row][19:0])) + 26'(gain_step_re);
  assign gain_sum_im  = 26'($signed(gain[s7_row][39:20])) + 26'(gain_step_im);
  assign gain_new_re  = saturate20(gain_sum_re);
  assign gain_new_im  = saturate20(gain_sum_im);
  assign gain_next    = (update_start || init_start) ? 40'd0 : {gain_new_im, gain_new_re};
  assign stored_large = (stored_re >= 16'sd16384) || (stored_re <= -16'sd16384)
                     || (stored_im >= 16'sd16384) || (stored_im <= -16'sd16384);

  // ==========================================================================
  // Accumulated gains
  // ==========================================================================

  for (genvar k = 0; k < ROWS; k++) begin : g_gain
    logic gain_clock;

    assign gain_load[k] = update_start || init_start || (s7_rotation && (s7_row == 4'(k)));

    xpic_clock_gate u_gain_gate (
      .clk         (clk),
      .enable      (gain_load[k]),
      .test_enable (test_enable),
      .gated_clk   (gain_clock)
    );

    logic [39:0] value;

    always_ff @(posedge gain_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= gain_next;
      end
    end

    assign gain[k] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_value <= '0;
    end else if (OWNED_ROW[gain_row]) begin
      gain_value <= gain[LOCAL_INDEX[4*gain_row +: 4]];
    end else begin
      gain_value <= '0;
    end
  end

  // ==========================================================================
  // Hold flags and completion
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_hold     <= '0;
      rotation_done <= 1'b0;
    end else begin
      rotation_done <= s8_last;
      if (update_start || init_start) begin
        cell_hold <= '0;
      end else if (s7_rotation && stored_large) begin
        cell_hold[s7_column] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Factor banks
  // ==========================================================================

  logic        read_bank_enable;
  logic        read_bank_write;
  logic [6:0]  read_bank_address;
  logic        write_bank_enable;
  logic [6:0]  write_bank_address;
  logic [15:0] init_low;
  logic [15:0] init_high;

  assign read_bank_enable   = initializing || issue_read;
  assign read_bank_write    = initializing;
  assign read_bank_address  = initializing ? init_word : issue_word;
  assign write_bank_enable  = s7_rotation;
  assign write_bank_address = write_entry[7:1];
  assign init_low           = DIAGONAL[{init_word, 1'b0}] ? scale : 16'd0;
  assign init_high          = DIAGONAL[{init_word, 1'b1}] ? scale : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_a_enable <= 1'b0;
      bank_b_enable <= 1'b0;
    end else begin
      bank_a_enable <= read_select ? write_bank_enable : read_bank_enable;
      bank_b_enable <= read_select ? read_bank_enable : write_bank_enable;
    end
  end

  always_ff @(posedge clk) begin
    bank_a_write   <= read_select ? 1'b1 : read_bank_write;
    bank_a_address <= read_select ? write_bank_address : read_bank_address;
    bank_b_write   <= read_select ? read_bank_write : 1'b1;
    bank_b_address <= read_select ? read_bank_address : write_bank_address;
    if (initializing) begin
      bank_wdata <= {16'd0, init_high, 16'd0, init_low};
      mask_low   <= 1'b1;
      mask_high  <= 1'b1;
    end else begin
      bank_wdata <= {stored_im, stored_re, stored_im, stored_re};
      mask_low   <= !write_entry[0];
      mask_high  <= write_entry[0];
    end
  end

  assign bank_wmask = {{32{mask_high}}, {32{mask_low}}};

  logic [63:0] bank_a_low_rdata;
  logic [63:0] bank_b_low_rdata;
  logic        bank_a_low_enable;
  logic        bank_b_low_enable;

  xpic_sram_64x64 u_bank_a (
    .clk    (clk),
    .enable (bank_a_low_enable),
    .write  (bank_a_write),
    .addr   (bank_a_address[5:0]),
    .wdata  (bank_wdata),
    .wmask  (bank_wmask),
    .rdata  (bank_a_low_rdata)
  );

  xpic_sram_64x64 u_bank_b (
    .clk    (clk),
    .enable (bank_b_low_enable),
    .write  (bank_b_write),
    .addr   (bank_b_address[5:0]),
    .wdata  (bank_wdata),
    .wmask  (bank_wmask),
    .rdata  (bank_b_low_rdata)
  );

  if (SPLIT) begin : g_bank_high
    logic [63:0] bank_a_high_rdata;
    logic [63:0] bank_b_high_rdata;
    logic        a_select_issued;
    logic        a_select;
    logic        b_select_issued;
    logic        b_select;

    assign bank_a_low_enable = bank_a_enable && !bank_a_address[6];
    assign bank_b_low_enable = bank_b_enable && !bank_b_address[6];

    xpic_sram_64x64 u_bank_a_high (
      .clk    (clk),
      .enable (bank_a_enable && bank_a_address[6]),
      .write  (bank_a_write),
      .addr   (bank_a_address[5:0]),
      .wdata  (bank_wdata),
      .wmask  (bank_wmask),
      .rdata  (bank_a_high_rdata)
    );

    xpic_sram_64x64 u_bank_b_high (
      .clk    (clk),
      .enable (bank_b_enable && bank_b_address[6]),
      .write  (bank_b_write),
      .addr   (bank_b_address[5:0]),
      .wdata  (bank_wdata),
      .wmask  (bank_wmask),
      .rdata  (bank_b_high_rdata)
    );

    // The half read last drives the data, because each wrapper holds its
    // output until its next read.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a_select_issued <= 1'b0;
        a_select        <= 1'b0;
        b_select_issued <= 1'b0;
        b_select        <= 1'b0;
      end else begin
        if (bank_a_enable && !bank_a_write) begin
          a_select_issued <= bank_a_address[6];
        end
        if (bank_b_enable && !bank_b_write) begin
          b_select_issued <= bank_b_address[6];
        end
        a_select <= a_select_issued;
        b_select <= b_select_issued;
      end
    end

    assign bank_a_rdata = a_select ? bank_a_high_rdata : bank_a_low_rdata;
    assign bank_b_rdata = b_select ? bank_b_high_rdata : bank_b_low_rdata;
  end else begin : g_bank_single
    assign bank_a_low_enable = bank_a_enable;
    assign bank_b_low_enable = bank_b_enable;
    assign bank_a_rdata      = bank_a_low_rdata;
    assign bank_b_rdata      = bank_b_low_rdata;
  end

  assign read_data = read_select ? bank_b_rdata : bank_a_rdata;

endmodule
