// ============================================================================
// xpic_reset_x_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xpic_reset_x_tb;

  localparam real CORE_HALF   = 4.255;
  localparam real APB_HALF    = 10.0;
  localparam int  RESET_EDGES = 6;
  localparam int  IDLE_CYCLES = 400;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  reg         clk_core;
  reg         rst_core_n;
  reg         clk_apb;
  reg         rst_apb_n;
  reg         apb_sel;
  reg         apb_enable;
  reg         apb_write;
  reg  [11:0] apb_addr;
  reg  [31:0] apb_wdata;
  wire [31:0] apb_rdata;
  wire        apb_ready;
  wire        apb_slverr;
  wire        tap_valid;
  wire        tap_last;
  wire [63:0] tap_data;
  wire [7:0]  scan_out;

  xpic_rls dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_apb    (clk_apb),
    .rst_apb_n  (rst_apb_n),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .smp_valid  (1'b0),
    .smp_data   (96'h0),
    .dec_valid  (1'b0),
    .dec_tag    (9'h0),
    .dec_data   (48'h0),
    .tap_valid  (tap_valid),
    .tap_ready  (1'b1),
    .tap_last   (tap_last),
    .tap_data   (tap_data),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    clk_apb = 1'b0;
    #3.7;
    forever #(APB_HALF) clk_apb = ~clk_apb;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Outputs are judged from the second edge of each clock in reset, once the
  // asynchronous reset has reached every flop behind the synchronizers.
  integer errors;
  integer core_checked;
  integer apb_checked;
  reg     core_judged;
  reg     apb_judged;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    errors       = 0;
    core_checked = 0;
    apb_checked  = 0;
    core_judged  = 1'b0;
    apb_judged   = 1'b0;
  end

  always @(negedge clk_core)
    if (core_judged) begin
      core_checked = core_checked + 1;
      if ((^{tap_valid, tap_last, scan_out}) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("ERROR at %t: tap_valid=%b tap_last=%b scan_out=%b", $realtime, tap_valid, tap_last, scan_out);
      end
    end

  always @(negedge clk_apb)
    if (apb_judged) begin
      apb_checked = apb_checked + 1;
      if ((^{apb_ready, apb_slverr}) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("ERROR at %t: apb_ready=%b apb_slverr=%b", $realtime, apb_ready, apb_slverr);
      end
    end

  // ==========================================================================
  // APB access
  // ==========================================================================

  task apb_access(input write, input [11:0] addr, input [31:0] wdata);
    integer waits;
    begin
      @(negedge clk_apb);
      apb_sel    = 1'b1;
      apb_enable = 1'b0;
      apb_write  = write;
      apb_addr   = addr;
      apb_wdata  = wdata;
      @(negedge clk_apb);
      apb_enable = 1'b1;
      waits = 0;
      while (apb_ready !== 1'b1 && waits < 40) begin
        @(negedge clk_apb);
        waits = waits + 1;
      end
      if (waits >= 40) begin
        errors = errors + 1;
        $display("ERROR at %t: access to %h does not complete", $realtime, addr);
      end
      @(negedge clk_apb);
      apb_sel    = 1'b0;
      apb_enable = 1'b0;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = 12'h0;
    apb_wdata  = 32'h0;

    // both resets from an unknown start
    fork
      begin
        repeat (2) @(posedge clk_core);
        core_judged = 1'b1;
        repeat (RESET_EDGES - 2) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (2) @(posedge clk_apb);
        apb_judged = 1'b1;
        repeat (RESET_EDGES - 2) @(posedge clk_apb);
        @(negedge clk_apb);
        rst_apb_n = 1'b1;
      end
    join

    // idle after release
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // accesses after idle
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b0, 12'h014, 32'h0);
    apb_access(1'b0, 12'h0FC, 32'h0);
    apb_access(1'b1, 12'h004, 32'h1);
    repeat (IDLE_CYCLES) @(posedge clk_core);

    if (core_checked < IDLE_CYCLES || apb_checked < IDLE_CYCLES / 3) begin
      errors = errors + 1;
      $display("ERROR: only %0d core and %0d apb cycles checked", core_checked, apb_checked);
    end
    if (errors == 0)
      $display("RESET_X PASS: %0d core and %0d apb cycles checked", core_checked, apb_checked);
    else
      $display("RESET_X FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("RESET_X FAIL: watchdog");
    $finish;
  end

endmodule
