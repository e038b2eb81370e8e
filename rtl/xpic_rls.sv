// ============================================================================
// xpic_rls.sv : RLS adaptation engine top level
// ============================================================================

module xpic_rls #(
  parameter int ROT_CELLS = 2
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        smp_valid,
  input  logic [95:0] smp_data,
  input  logic        dec_valid,
  input  logic [8:0]  dec_tag,
  input  logic [47:0] dec_data,
  output logic        tap_valid,
  input  logic        tap_ready,
  output logic        tap_last,
  output logic [63:0] tap_data,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_n;
  logic apb_rst_n;

  xpic_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  xpic_reset_sync u_rst_apb (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // Chains are stitched in the flow
  assign scan_out = 8'b0;

  // ==========================================================================
  // Registers and crossings
  // ==========================================================================

  logic        apb_cfg_enable;
  logic [12:0] apb_cfg_forget;
  logic [7:0]  apb_cfg_decim;
  logic [14:0] apb_cfg_init_scale;
  logic        apb_cfg_dirty;
  logic        apb_cmd_init;
  logic        apb_cmd_clear;
  logic        apb_read_request;
  logic [5:0]  apb_read_word;
  logic        apb_read_done;
  logic        apb_read_error;
  logic [31:0] apb_read_value;

  logic        cfg_valid;
  logic        cfg_enable;
  logic [12:0] cfg_forget;
  logic [7:0]  cfg_decim;
  logic [14:0] cfg_init_scale;
  logic        cmd_init;
  logic        cmd_clear;
  logic        read_strobe;
  logic [5:0]  read_word;
  logic [31:0] read_value;

  xpic_apb_regs u_apb_regs (
    .clk             (clk_apb),
    .rst_n           (apb_rst_n),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .cfg_enable      (apb_cfg_enable),
    .cfg_forget      (apb_cfg_forget),
    .cfg_decim       (apb_cfg_decim),
    .cfg_init_scale  (apb_cfg_init_scale),
    .cfg_dirty_pulse (apb_cfg_dirty),
    .cmd_init        (apb_cmd_init),
    .cmd_clear       (apb_cmd_clear),
    .read_request    (apb_read_request),
    .read_word       (apb_read_word),
    .read_done       (apb_read_done),
    .read_error      (apb_read_error),
    .read_value      (apb_read_value)
  );

  xpic_cdc u_cdc (
    .clk_apb             (clk_apb),
    .rst_apb_n           (apb_rst_n),
    .clk_core            (clk_core),
    .rst_core_n          (rst_n),
    .cfg_enable          (apb_cfg_enable),
    .cfg_forget          (apb_cfg_forget),
    .cfg_decim           (apb_cfg_decim),
    .cfg_init_scale      (apb_cfg_init_scale),
    .cfg_dirty_pulse     (apb_cfg_dirty),
    .cmd_init            (apb_cmd_init),
    .cmd_clear           (apb_cmd_clear),
    .read_request        (apb_read_request),
    .read_word           (apb_read_word),
    .read_done           (apb_read_done),
    .read_error          (apb_read_error),
    .read_value          (apb_read_value),
    .core_cfg_valid      (cfg_valid),
    .core_cfg_enable     (cfg_enable),
    .core_cfg_forget     (cfg_forget),
    .core_cfg_decim      (cfg_decim),
    .core_cfg_init_scale (cfg_init_scale),
    .core_cmd_init       (cmd_init),
    .core_cmd_clear      (cmd_clear),
    .core_read_strobe    (read_strobe),
    .core_read_word      (read_word),
    .core_read_value     (read_value)
  );

  // ==========================================================================
  // Sample history
  // ==========================================================================

  logic         regressor_valid;
  logic [383:0] regressor_u;
  logic [47:0]  regressor_d;
  logic         regressor_release;
  logic [15:0]  drop_full;
  logic [15:0]  drop_late;
  logic [15:0]  drop_warmup;
  logic         overrun;

  xpic_history u_history (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .smp_valid         (smp_valid),
    .smp_data          (smp_data),
    .dec_valid         (dec_valid),
    .dec_tag           (dec_tag),
    .dec_data          (dec_data),
    .cfg_valid         (cfg_valid),
    .cfg_enable        (cfg_enable),
    .cfg_decim         (cfg_decim),
    .counters_clear    (cmd_clear),
    .regressor_valid   (regressor_valid),
    .regressor_u       (regressor_u),
    .regressor_d       (regressor_d),
    .regressor_release (regressor_release),
    .drop_full         (drop_full),
    .drop_late         (drop_late),
    .drop_warmup       (drop_warmup),
    .overrun           (overrun)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                    init_start;
  logic [15:0]             init_scale;
  logic [ROT_CELLS-1:0]    init_done;
  logic                    update_start;
  logic                    read_bank;
  logic [17:0]             column_gain;
  logic [15:0]             hold;
  logic [ROT_CELLS-1:0]    rotation_done;
  logic [16*ROT_CELLS-1:0] cell_hold;
  logic                    product_taken_last;
  logic                    gain_valid;
  logic                    error_start;
  logic                    error_done;
  logic                    weight_start;
  logic                    weight_done;
  logic                    weights_clear;
  logic                    load_start;
  logic                    load_busy;
  logic                    busy;
  logic                    held;
  logic [15:0]             updates;

  xpic_sequencer #(
    .ROT_CELLS (ROT_CELLS)
  ) u_sequencer (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .cfg_valid          (cfg_valid),
    .cfg_enable         (cfg_enable),
    .cfg_forget         (cfg_forget),
    .cfg_init_scale     (cfg_init_scale),
    .cfg_init           (cmd_init),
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
    .updates_clear      (cmd_clear)
  );

  // ==========================================================================
  // Vectoring unit and rotation cells
  // ==========================================================================

  logic [ROT_CELLS-1:0]    product_valid;
  logic [68*ROT_CELLS-1:0] product;
  logic                    product_ready;
  logic                    coef_valid;
  logic [17:0]             coef_cp;
  logic [35:0]             coef_ch;
  logic [39:0]             coef_fg;
  logic [ROT_CELLS-1:0]    coef_ready;
  logic                    coef_take;
  logic [17:0]             inv;
  logic [3:0]              inv_shift;
  logic [3:0]              column;
  logic [3:0]              gain_row;
  logic [40*ROT_CELLS-1:0] gain_value;

  xpic_vectoring #(
    .ROT_CELLS (ROT_CELLS)
  ) u_vectoring (
    .clk                (clk_core),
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

  // A cell takes the coefficients when its own coef_ready meets coef_valid,
  // so it is shown coef_valid only in the cycle where every cell is ready.
  assign coef_take = coef_valid && (&coef_ready);

  for (genvar c = 0; c < ROT_CELLS; c++) begin : u_cell
    xpic_rotation_cell #(
      .CELL      (c),
      .ROT_CELLS (ROT_CELLS)
    ) u_cell (
      .clk           (clk_core),
      .rst_n         (rst_n),
      .test_enable   (scan_en),
      .init_start    (init_start),
      .init_scale    (init_scale),
      .init_done     (init_done[c]),
      .update_start  (update_start),
      .read_bank     (read_bank),
      .regressor_u   (regressor_u),
      .product_valid (product_valid[c]),
      .product       (product[68*c +: 68]),
      .product_ready (product_ready),
      .coef_valid    (coef_take),
      .coef_cp       (coef_cp),
      .coef_ch       (coef_ch),
      .coef_fg       (coef_fg),
      .coef_ready    (coef_ready[c]),
      .rotation_done (rotation_done[c]),
      .cell_hold     (cell_hold[16*c +: 16]),
      .gain_row      (gain_row),
      .gain_value    (gain_value[40*c +: 40])
    );
  end

  // ==========================================================================
  // Filter and tap-load
  // ==========================================================================

  logic [3:0]  load_pair;
  logic [63:0] load_data;
  logic [31:0] weight_data;

  xpic_filter #(
    .ROT_CELLS (ROT_CELLS)
  ) u_filter (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .weights_clear (weights_clear),
    .regressor_u   (regressor_u),
    .regressor_d   (regressor_d),
    .error_start   (error_start),
    .error_done    (error_done),
    .weight_start  (weight_start),
    .inv           (inv),
    .inv_shift     (inv_shift),
    .weight_done   (weight_done),
    .gain_row      (gain_row),
    .gain_value    (gain_value),
    .load_pair     (load_pair),
    .load_data     (load_data),
    .read_index    (read_word[4:0]),
    .read_data     (weight_data)
  );

  xpic_tapload u_tapload (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .load_start (load_start),
    .load_busy  (load_busy),
    .load_pair  (load_pair),
    .load_data  (load_data),
    .tap_valid  (tap_valid),
    .tap_ready  (tap_ready),
    .tap_last   (tap_last),
    .tap_data   (tap_data)
  );

  // ==========================================================================
  // Core register reads
  // ==========================================================================

  // Status words are captured at the strobe. The filter registers its weight
  // read itself, so both are valid in the cycle after the strobe.
  logic [31:0] status_value;
  logic        weight_selected;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      status_value    <= '0;
      weight_selected <= 1'b0;
    end else if (read_strobe) begin
      weight_selected <= read_word[5];
      case (read_word)
        6'd5:    status_value <= {updates, 12'b0, held, overrun, busy, cfg_valid};
        6'd6:    status_value <= {16'b0, drop_full};
        6'd7:    status_value <= {16'b0, drop_late};
        6'd8:    status_value <= {16'b0, drop_warmup};
        6'd9:    status_value <= {16'b0, hold};
        default: status_value <= '0;
      endcase
    end
  end

  assign read_value = weight_selected ? weight_data : status_value;

endmodule
