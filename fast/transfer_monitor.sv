// ============================================================================
// transfer_monitor.sv : tap-load beats and APB accesses of xpic_rls
// ============================================================================

`timescale 1ns/1ps

module xpic_transfer_monitor (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        clk_apb,
  input logic        rst_apb_n,
  input logic        apb_sel,
  input logic        apb_enable,
  input logic        apb_write,
  input logic [11:0] apb_addr,
  input logic [31:0] apb_wdata,
  input logic [31:0] apb_rdata,
  input logic        apb_ready,
  input logic        apb_slverr,
  input logic        dec_valid,
  input logic        tap_valid,
  input logic        tap_ready,
  input logic        tap_last,
  input logic [63:0] tap_data,
  input logic [7:0]  scan_out
);

  int       log_file;
  longint   core_cycle;
  bit       core_in_reset;
  bit       load_open;
  bit       scan_seen;
  bit [7:0] scan_level;

  initial begin
    string prefix;
    core_cycle    = 0;
    core_in_reset = 1'b0;
    load_open     = 1'b0;
    scan_seen     = 1'b0;
    scan_level    = 8'h00;
    if (!$value$plusargs("transfers=%s", prefix)) begin
      $display("TRANSFER MONITOR FAIL: no +transfers= path");
      $finish;
    end
    log_file = $fopen({prefix, ".transfers"}, "w");
    if (log_file == 0) begin
      $display("TRANSFER MONITOR FAIL: cannot open %s.transfers", prefix);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Samples at each rising edge
  // --------------------------------------------------------------------------

  // Every port is read as it stood just before the edge, so that a bench
  // input or a reset that moves at the same instant cannot race the sample.
  // Every line is dated in clk_core cycles, so that the events of both
  // clocks fall in order.
  clocking core_sample @(posedge clk_core);
    input #1step rst_core_n, dec_valid, tap_valid, tap_ready, tap_last, tap_data, scan_out;
  endclocking

  clocking apb_sample @(posedge clk_apb);
    input #1step rst_apb_n, apb_sel, apb_enable, apb_write, apb_addr, apb_wdata, apb_rdata, apb_ready, apb_slverr;
  endclocking

  // Core reset, decision, load start, beat taken and scan_out level
  always @(core_sample) begin
    if (!core_sample.rst_core_n && !core_in_reset)
      $fwrite(log_file, "X %0d\n", core_cycle);
    core_in_reset = !core_sample.rst_core_n;

    if (core_sample.dec_valid !== 1'b0)
      $fwrite(log_file, "D %0d\n", core_cycle);

    if (core_sample.tap_valid !== 1'b0 && !load_open)
      $fwrite(log_file, "V %0d\n", core_cycle);
    if (core_sample.tap_valid !== 1'b0)
      load_open = !(core_sample.tap_ready !== 1'b0 && core_sample.tap_last !== 1'b0);
    else
      load_open = 1'b0;

    if (core_sample.tap_valid !== 1'b0 && core_sample.tap_ready !== 1'b0)
      $fwrite(log_file, "B %0d %b %h\n", core_cycle, core_sample.tap_last, core_sample.tap_data);

    if (!scan_seen || core_sample.scan_out !== scan_level)
      $fwrite(log_file, "S %0d %h\n", core_cycle, core_sample.scan_out);
    scan_seen  = 1'b1;
    scan_level = core_sample.scan_out;
    core_cycle++;
  end

  // Setup phase, completed write and completed read
  always @(apb_sample) begin
    if (apb_sample.rst_apb_n && apb_sample.apb_sel && !apb_sample.apb_enable)
      $fwrite(log_file, "P %0d %h %b\n", core_cycle, apb_sample.apb_addr, apb_sample.apb_write);
    if (apb_sample.rst_apb_n && apb_sample.apb_sel && apb_sample.apb_enable && apb_sample.apb_ready) begin
      if (apb_sample.apb_write)
        $fwrite(log_file, "W %0d %h %b %h\n", core_cycle, apb_sample.apb_addr, apb_sample.apb_slverr,
                apb_sample.apb_wdata);
      else
        $fwrite(log_file, "R %0d %h %b %h\n", core_cycle, apb_sample.apb_addr, apb_sample.apb_slverr,
                apb_sample.apb_rdata);
    end
  end

  // Either reset as it changes
  always @(rst_apb_n)
    $fwrite(log_file, "A %0d %b\n", core_cycle, rst_apb_n);

  always @(rst_core_n)
    $fwrite(log_file, "C %0d %b\n", core_cycle, rst_core_n);

  // End marker
  final begin
    $fwrite(log_file, "END %0d\n", core_cycle);
    $fclose(log_file);
  end

endmodule

bind xpic_rls xpic_transfer_monitor transfer_monitor (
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
  .dec_valid  (dec_valid),
  .tap_valid  (tap_valid),
  .tap_ready  (tap_ready),
  .tap_last   (tap_last),
  .tap_data   (tap_data),
  .scan_out   (scan_out)
);
