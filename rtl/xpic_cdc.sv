// ============================================================================
// xpic_cdc.sv : configuration and register read crossings
// ============================================================================

module xpic_cdc (
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        cfg_enable,
  input  logic [12:0] cfg_forget,
  input  logic [7:0]  cfg_decim,
  input  logic [14:0] cfg_init_scale,
  input  logic        cfg_dirty_pulse,
  input  logic        cmd_init,
  input  logic        cmd_clear,
  input  logic        read_request,
  input  logic [5:0]  read_word,
  output logic        read_done,
  output logic        read_error,
  output logic [31:0] read_value,
  output logic        core_cfg_valid,
  output logic        core_cfg_enable,
  output logic [12:0] core_cfg_forget,
  output logic [7:0]  core_cfg_decim,
  output logic [14:0] core_cfg_init_scale,
  output logic        core_cmd_init,
  output logic        core_cmd_clear,
  output logic        core_read_strobe,
  output logic [5:0]  core_read_word,
  input  logic [31:0] core_read_value
);

  // Handshake levels of both crossings. The payloads sit in hold flops
  // without reset, so a reset of either side never changes a payload that the
  // other side may still capture.
  logic cfg_request;
  logic cfg_acknowledge;
  logic value_request;
  logic value_acknowledge;
  logic core_running;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  logic cfg_request_core;
  logic value_request_core;
  logic cfg_acknowledge_apb;
  logic value_acknowledge_apb;
  logic cfg_held_apb;
  logic core_running_apb;

  xpic_sync #(.WIDTH(2)) u_sync_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     ({value_request, cfg_request}),
    .q     ({value_request_core, cfg_request_core})
  );

  xpic_sync #(.WIDTH(4)) u_sync_apb (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     ({core_running, core_cfg_valid, value_acknowledge, cfg_acknowledge}),
    .q     ({core_running_apb, cfg_held_apb, value_acknowledge_apb, cfg_acknowledge_apb})
  );

  // ==========================================================================
  // Configuration, APB side
  // ==========================================================================
  // A transfer is launched for a register write, after an APB reset (the
  // pending flag resets to one) and while the core has no configuration, for
  // example after a core reset. Commands wait in their own flags and go with
  // the next launch.
  logic        cfg_pending;
  logic        init_pending;
  logic        clear_pending;
  logic        cfg_launch;
  logic        hold_enable;
  logic [12:0] hold_forget;
  logic [7:0]  hold_decim;
  logic [14:0] hold_init_scale;
  logic        hold_init;
  logic        hold_clear;

  assign cfg_launch = (cfg_pending | cfg_dirty_pulse | ~cfg_held_apb) &
                      ~cfg_request & ~cfg_acknowledge_apb;

  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      cfg_pending   <= 1'b1;
      init_pending  <= 1'b0;
      clear_pending <= 1'b0;
      cfg_request   <= 1'b0;
    end else begin
      cfg_pending   <= ~cfg_launch & (cfg_pending | cfg_dirty_pulse);
      init_pending  <= ~cfg_launch & (init_pending | cmd_init);
      clear_pending <= ~cfg_launch & (clear_pending | cmd_clear);
      if (cfg_launch)
        cfg_request <= 1'b1;
      else if (cfg_acknowledge_apb)
        cfg_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_apb) begin
    if (cfg_launch) begin
      hold_enable     <= cfg_enable;
      hold_forget     <= cfg_forget;
      hold_decim      <= cfg_decim;
      hold_init_scale <= cfg_init_scale;
      hold_init       <= init_pending | cmd_init;
      hold_clear      <= clear_pending | cmd_clear;
    end
  end

  // ==========================================================================
  // Configuration, core side
  // ==========================================================================
  // The set is taken whenever a request is seen without an acknowledge, also
  // a request left over from before a core reset, because its hold flops are
  // stable until the acknowledge returns.
  logic cfg_capture;

  assign cfg_capture = cfg_request_core & ~cfg_acknowledge;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_acknowledge     <= 1'b0;
      core_cfg_valid      <= 1'b0;
      core_cfg_enable     <= 1'b0;
      core_cfg_forget     <= '0;
      core_cfg_decim      <= '0;
      core_cfg_init_scale <= '0;
      core_cmd_init       <= 1'b0;
      core_cmd_clear      <= 1'b0;
    end else begin
      core_cmd_init  <= cfg_capture & hold_init;
      core_cmd_clear <= cfg_capture & hold_clear;
      if (cfg_capture) begin
        cfg_acknowledge     <= 1'b1;
        core_cfg_valid      <= 1'b1;
        core_cfg_enable     <= hold_enable;
        core_cfg_forget     <= hold_forget;
        core_cfg_decim      <= hold_decim;
        core_cfg_init_scale <= hold_init_scale;
      end else if (!cfg_request_core) begin
        cfg_acknowledge <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Register read, core side
  // ==========================================================================
  // After a core reset a request is served only once it has been seen low,
  // which the synchronizer shows from its second edge on (core_live). A
  // request still high at that point was cut by the reset, so it is answered
  // with an error and the value hold keeps its contents, because the APB side
  // may capture it at any time until it drops the request.
  logic        core_live;
  logic        value_armed;
  logic        value_serve;
  logic        value_stale;
  logic        value_capture;
  logic [31:0] value_hold;
  logic        value_hold_error;

  assign value_serve = value_request_core & value_armed & ~value_acknowledge &
                       ~core_read_strobe & ~value_capture;
  assign value_stale = value_request_core & core_live & ~value_armed & ~value_acknowledge;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_running      <= 1'b0;
      core_live         <= 1'b0;
      value_armed       <= 1'b0;
      core_read_strobe  <= 1'b0;
      core_read_word    <= '0;
      value_capture     <= 1'b0;
      value_acknowledge <= 1'b0;
    end else begin
      core_running     <= 1'b1;
      core_live        <= core_running;
      core_read_strobe <= value_serve;
      value_capture    <= core_read_strobe;
      if (core_live && !value_request_core)
        value_armed <= 1'b1;
      if (value_serve)
        core_read_word <= read_word;
      if (value_capture || value_stale)
        value_acknowledge <= 1'b1;
      else if (!value_request_core)
        value_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (value_capture)
      value_hold <= core_read_value;
    if (value_capture || value_stale)
      value_hold_error <= value_stale;
  end

  // ==========================================================================
  // Register read, APB side
  // ==========================================================================
  // A read while the core is in reset, or one pending when the APB side sees
  // the core reset, ends at once with an error. A core reset too short for
  // this side to see ends the read with the core's error answer instead.
  logic value_launch;
  logic value_complete;
  logic value_abort;

  // The synchronizer of the core's state restarts low with the APB reset, so
  // a read in the first cycles after that reset waits until it has settled
  // instead of being taken for a read during a core reset.
  logic [1:0] settle_count;
  logic       settled;

  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n)
      settle_count <= 2'd0;
    else if (!settled)
      settle_count <= settle_count + 2'd1;
  end

  assign settled = (settle_count == 2'd3);

  assign value_launch   = read_request & core_running_apb & ~value_request &
                          ~value_acknowledge_apb & ~read_done;
  assign value_complete = value_request & value_acknowledge_apb & core_running_apb;
  assign value_abort    = read_request & settled & ~core_running_apb & ~read_done;

  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      value_request <= 1'b0;
      read_done     <= 1'b0;
      read_error    <= 1'b0;
      read_value    <= '0;
    end else begin
      read_done  <= value_complete | value_abort;
      read_error <= value_abort | (value_complete & value_hold_error);
      if (value_launch)
        value_request <= 1'b1;
      else if (value_complete || value_abort)
        value_request <= 1'b0;
      if (value_complete)
        read_value <= value_hold_error ? 32'd0 : value_hold;
      else if (value_abort)
        read_value <= '0;
    end
  end

endmodule
