// ============================================================================
// output_monitor.sv : output trace of xpic_rls, bound into a bench
// ============================================================================

`timescale 1ns/1ps

module xpic_output_monitor (
  input logic        clk_core,
  input logic        clk_apb,
  input logic        tap_valid,
  input logic        tap_last,
  input logic [63:0] tap_data,
  input logic [7:0]  scan_out,
  input logic        apb_ready,
  input logic        apb_slverr,
  input logic [31:0] apb_rdata
);

  int core_trace;
  int apb_trace;
  int core_cycle;
  int apb_cycle;

  initial begin
    string prefix;
    core_cycle = 0;
    apb_cycle  = 0;
    if (!$value$plusargs("outputs=%s", prefix)) begin
      $display("OUTPUT MONITOR FAIL: no +outputs= path");
      $finish;
    end
    core_trace = $fopen({prefix, ".core"}, "w");
    apb_trace  = $fopen({prefix, ".apb"}, "w");
    if (core_trace == 0 || apb_trace == 0) begin
      $display("OUTPUT MONITOR FAIL: cannot open %s.core or %s.apb", prefix, prefix);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Samples at each rising edge
  // --------------------------------------------------------------------------

  // The clocking blocks read every port as it stood just before the edge, so
  // a bench input or a reset that moves at the same instant cannot race the
  // sample, whichever netlist is simulated.
  clocking core_sample @(posedge clk_core);
    input #1step tap_valid, tap_last, tap_data, scan_out;
  endclocking

  clocking apb_sample @(posedge clk_apb);
    input #1step apb_ready, apb_slverr, apb_rdata;
  endclocking

  always @(core_sample) begin
    $fwrite(core_trace, "%0d %0.3f %b %b %h %h\n", core_cycle, $realtime, core_sample.tap_valid, core_sample.tap_last,
            core_sample.tap_data, core_sample.scan_out);
    core_cycle++;
  end

  always @(apb_sample) begin
    $fwrite(apb_trace, "%0d %0.3f %b %b %h\n", apb_cycle, $realtime, apb_sample.apb_ready, apb_sample.apb_slverr,
            apb_sample.apb_rdata);
    apb_cycle++;
  end

  // End marker
  final begin
    $fwrite(core_trace, "END %0d\n", core_cycle);
    $fwrite(apb_trace, "END %0d\n", apb_cycle);
    $fclose(core_trace);
    $fclose(apb_trace);
  end

endmodule

bind xpic_rls xpic_output_monitor output_monitor (
  .clk_core   (clk_core),
  .clk_apb    (clk_apb),
  .tap_valid  (tap_valid),
  .tap_last   (tap_last),
  .tap_data   (tap_data),
  .scan_out   (scan_out),
  .apb_ready  (apb_ready),
  .apb_slverr (apb_slverr),
  .apb_rdata  (apb_rdata)
);
