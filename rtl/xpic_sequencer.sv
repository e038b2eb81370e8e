// ============================================================================
// xpic_sequencer.sv : update phases, bank select and initialization
// ============================================================================

module xpic_sequencer #(
  parameter int ROT_CELLS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cfg_valid,
  input  logic                      cfg_enable,
  input  logic [12:0]               cfg_forget,
  input  logic [14:0]               cfg_init_scale,
  input  logic                      cfg_init,
  input  logic                      regressor_valid,
  output logic                      regressor_release,
  output logic                      init_start,
  output logic [15:0]               init_scale,
  input  logic [ROT_CELLS-1:0]      init_done,
  output logic                      update_start,
  output logic                      read_bank,
  output logic [17:0]               column_gain,
  output logic [15:0]               hold,
  input  logic [ROT_CELLS-1:0]      rotation_done,
  input  logic [16*ROT_CELLS-1:0]   cell_hold,
  input  logic                      product_taken_last,
  input  logic                      gain_valid,
  output logic                      error_start,
  input  logic                      error_done,
  output logic                      weight_start,
  input  logic                      weight_done,
  output logic                      weights_clear,
  output logic                      load_start,
  input  logic                      load_busy,
  output logic                      busy,
  output logic                      held,
  output logic [15:0]               updates,
  input  logic                      updates_clear
);

  typedef enum logic [1:0] {
    STATE_IDLE   = 2'd0,
    STATE_INIT   = 2'd1,
    STATE_RUN    = 2'd2,
    STATE_WEIGHT = 2'd3
  } state_t;

  state_t               state;
  logic                 init_pending;
  logic [ROT_CELLS-1:0] init_seen;
  logic [ROT_CELLS-1:0] rotation_seen;
  logic                 taken_seen;
  logic                 error_seen;
  logic                 gain_seen;
  logic                 released;
  logic [15:0]          hold_next;

  // ==========================================================================
  // Phase conditions
  // ==========================================================================

  logic start_init;
  logic start_update;
  logic init_complete;
  logic release_now;
  logic rotation_complete;
  logic load_active;

  // load_busy rises one cycle after load_start, so the pulse itself counts
  // as busy.
  assign load_active       = load_busy || load_start;
  assign start_init        = (state == STATE_IDLE) && init_pending && cfg_valid && !load_active;
  assign start_update      = (state == STATE_IDLE) && !init_pending && cfg_valid && cfg_enable && regressor_valid;
  assign init_complete     = (state == STATE_INIT) && (&(init_seen | init_done));
  assign release_now       = (state == STATE_RUN) && !released && taken_seen && error_seen;
  assign rotation_complete = (state == STATE_RUN) && released && gain_seen && (&rotation_seen);

  // Hold flags of all cells
  always_comb begin
    hold_next = '0;
    for (int c = 0; c < ROT_CELLS; c++) begin
      hold_next = hold_next | cell_hold[16*c +: 16];
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_init) begin
            state <= STATE_INIT;
          end else if (start_update) begin
            state <= STATE_RUN;
          end
        end
        STATE_INIT: begin
          if (init_complete) begin
            state <= STATE_IDLE;
          end
        end
        STATE_RUN: begin
          if (rotation_complete && !load_active) begin
            state <= STATE_WEIGHT;
          end
        end
        default: begin
          if (weight_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Pending initialization
  // A reset leaves one pending, so the factor is written as soon as the first
  // configuration set arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_pending <= 1'b1;
    end else if (cfg_init) begin
      init_pending <= 1'b1;
    end else if (start_init) begin
      init_pending <= 1'b0;
    end
  end

  // Completion flags of the running phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_seen     <= '0;
      rotation_seen <= '0;
      taken_seen    <= 1'b0;
      error_seen    <= 1'b0;
      gain_seen     <= 1'b0;
      released      <= 1'b0;
    end else if (state == STATE_IDLE) begin
      init_seen     <= '0;
      rotation_seen <= '0;
      taken_seen    <= 1'b0;
      error_seen    <= 1'b0;
      gain_seen     <= 1'b0;
      released      <= 1'b0;
    end else begin
      init_seen     <= init_seen | init_done;
      rotation_seen <= rotation_seen | rotation_done;
      taken_seen    <= taken_seen | product_taken_last;
      error_seen    <= error_seen | error_done;
      released      <= released | release_now;

      // gain_valid of the last update stays high until the vectoring unit
      // sees update_start.
      gain_seen     <= gain_seen | (gain_valid && !update_start);
    end
  end

  // ==========================================================================
  // Phase pulses and update settings
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_start        <= 1'b0;
      weights_clear     <= 1'b0;
      update_start      <= 1'b0;
      error_start       <= 1'b0;
      regressor_release <= 1'b0;
      weight_start      <= 1'b0;
      load_start        <= 1'b0;
    end else begin
      init_start        <= start_init;
      weights_clear     <= init_complete;
      update_start      <= start_update;
      error_start       <= start_update;
      regressor_release <= release_now;
      weight_start      <= rotation_complete && !load_active;
      load_start        <= (state == STATE_WEIGHT) && weight_done;
    end
  end

  // Forgetting factor and initial scale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_scale  <= '0;
      column_gain <= 18'h20000;
    end else begin
      if (start_init) begin
        init_scale <= {1'b0, cfg_init_scale};
      end
      if (start_update) begin
        column_gain <= 18'h20000 + {5'b0, cfg_forget};
      end
    end
  end

  // Bank select and hold flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      hold      <= '0;
      held      <= 1'b0;
    end else if (start_init) begin
      read_bank <= 1'b0;
      hold      <= '0;
      held      <= 1'b0;
    end else if ((state == STATE_WEIGHT) && weight_done) begin
      read_bank <= !read_bank;
      hold      <= hold_next;
      held      <= |hold_next;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start_update) begin
      busy <= 1'b1;
    end else if ((state == STATE_WEIGHT) && weight_done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updates <= '0;
    end else if (updates_clear) begin
      updates <= '0;
    end else if ((state == STATE_WEIGHT) && weight_done) begin
      updates <= updates + 16'd1;
    end
  end

endmodule
