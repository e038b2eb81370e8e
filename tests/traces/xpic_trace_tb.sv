// ============================================================================
// xpic_trace_tb.sv : fixed stimulus, output trace per clock cycle
// ============================================================================

`timescale 1ns/1ps

module xpic_trace_tb;

  localparam int CORE_CYCLES = 16000;
  localparam int WARMUP      = 385;
  localparam int MAX_LATE    = 384;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk_core;
  logic        rst_core_n;
  logic        clk_apb;
  logic        rst_apb_n;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        smp_valid;
  logic [95:0] smp_data;
  logic        dec_valid;
  logic [8:0]  dec_tag;
  logic [47:0] dec_data;
  logic        tap_valid;
  logic        tap_ready;
  logic        tap_last;
  logic [63:0] tap_data;
  logic [7:0]  scan_out;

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
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .dec_valid  (dec_valid),
    .dec_tag    (dec_tag),
    .dec_data   (dec_data),
    .tap_valid  (tap_valid),
    .tap_ready  (tap_ready),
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

  real core_half;
  real apb_half;

  initial begin
    real period;
    period = 12.5;
    void'($value$plusargs("core_ns=%f", period));
    core_half = period / 2.0;
    clk_core = 1'b0;
    forever begin
      #(core_half);
      clk_core = ~clk_core;
    end
  end

  initial begin
    real period;
    period = 20.0;
    void'($value$plusargs("apb_ns=%f", period));
    apb_half = period / 2.0;
    clk_apb = 1'b0;
    #3.7;
    forever begin
      #(apb_half);
      clk_apb = ~clk_apb;
    end
  end

  // ==========================================================================
  // Trace file
  // ==========================================================================

  // Outputs are taken 0.5 ns before each rising edge, when every zero-delay
  // netlist has settled and the bench has not yet moved the inputs.
  int  trace;
  int  core_cycle;
  int  apb_cycle;

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path))
      path = "trace.txt";
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $display("TRACE FAIL: cannot open %s", path);
      $finish;
    end
  end

  initial core_cycle = 0;
  initial apb_cycle  = 0;

  always @(negedge clk_core) begin
    #(core_half - 0.5);
    $fwrite(trace, "C %0d %b %b %h %h\n", core_cycle, tap_valid, tap_last, tap_data, scan_out);
    core_cycle++;
  end

  always @(negedge clk_apb) begin
    #(apb_half - 0.5);
    $fwrite(trace, "A %0d %b %b %h\n", apb_cycle, apb_ready, apb_slverr, apb_rdata);
    apb_cycle++;
  end

  // ==========================================================================
  // Stimulus sources
  // ==========================================================================

  function automatic logic [31:0] step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  function automatic logic [31:0] draw(ref logic [31:0] state);
    for (int i = 0; i < 32; i++)
      state = step(state);
    return state;
  endfunction

  // ==========================================================================
  // Core side: samples, decisions, tap-load ready
  // ==========================================================================

  logic [31:0] modem_state;
  logic [31:0] ready_state;
  int          written;
  int          since_reset;
  int          dec_wait;

  task automatic core_inputs();
    logic [31:0] value;

    smp_valid = 1'b0;
    dec_valid = 1'b0;
    if (rst_core_n && since_reset >= 8) begin
      if ((since_reset % 2) == 0) begin
        smp_valid = 1'b1;
        for (int n = 0; n < 4; n++) begin
          value = draw(modem_state);
          smp_data[24*n +: 24] = {{2{value[25]}}, value[25:16], {2{value[9]}}, value[9:0]};
        end
        written++;
      end
      if (written > 3 && dec_wait == 0) begin
        value     = draw(modem_state);
        dec_valid = 1'b1;
        dec_tag   = 9'(written - 1 - (value % (MAX_LATE + 8)));
        dec_data  = {value[23:0], value[31:8]};
        dec_wait  = 24 + (value[7:0] % 200);
      end else if (dec_wait > 0) begin
        dec_wait--;
      end
    end
    tap_ready = draw(ready_state) % 4 != 0;
    since_reset = rst_core_n ? since_reset + 1 : 0;
  endtask

  initial begin
    modem_state = 32'h1357_9BDF;
    ready_state = 32'h2468_ACE0;
    rst_core_n  = 1'b0;
    smp_valid   = 1'b0;
    smp_data    = '0;
    dec_valid   = 1'b0;
    dec_tag     = '0;
    dec_data    = '0;
    tap_ready   = 1'b0;
    written     = 0;
    since_reset = 0;
    dec_wait    = WARMUP * 2;

    repeat (10) @(negedge clk_core);
    rst_core_n = 1'b1;

    for (int cycle = 10; cycle < CORE_CYCLES; cycle++) begin
      @(negedge clk_core);

      // core reset alone, in mid-traffic
      if (cycle == 9000) begin
        rst_core_n = 1'b0;
        written    = 0;
        dec_wait   = WARMUP * 2;
      end
      if (cycle == 9006)
        rst_core_n = 1'b1;

      core_inputs();
    end

    $fclose(trace);
    $display("TRACE DONE %0d core cycles, %0d apb cycles", core_cycle, apb_cycle);
    $finish;
  end

  // ==========================================================================
  // APB side: configuration, status and weight reads, error cases
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    int waits;
    @(negedge clk_apb);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    @(negedge clk_apb);
    apb_enable = 1'b1;
    waits = 0;
    while (!apb_ready && waits < 40) begin
      @(negedge clk_apb);
      waits++;
    end
    @(negedge clk_apb);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  initial begin
    logic [31:0] apb_state;
    bit          apb_reset_done;

    apb_state      = 32'h0F1E_2D3C;
    apb_reset_done = 1'b0;
    rst_apb_n  = 1'b0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;

    repeat (8) @(negedge clk_apb);
    rst_apb_n = 1'b1;

    // configuration
    apb_access(1'b1, 12'h008, 32'd1500);
    apb_access(1'b1, 12'h010, 32'h7000);
    apb_access(1'b1, 12'h00C, 32'd0);
    apb_access(1'b1, 12'h004, 32'h1);

    forever begin
      logic [31:0] value;
      value = draw(apb_state);
      case (value[3:0])
        4'd0:    apb_access(1'b0, 12'h000, 32'h0);
        4'd1:    apb_access(1'b0, 12'h004, 32'h0);
        4'd2:    apb_access(1'b0, 12'h018, 32'h0);
        4'd3:    apb_access(1'b0, 12'h01C, 32'h0);
        4'd4:    apb_access(1'b0, 12'h020, 32'h0);
        4'd5:    apb_access(1'b0, 12'h024, 32'h0);
        4'd6:    apb_access(1'b0, 12'h0FC, 32'h0);
        4'd7:    apb_access(1'b1, 12'h014, 32'h0);
        4'd8:    apb_access(1'b0, 12'h102, 32'h0);
        4'd9:    apb_access(1'b1, 12'h00C, {30'h0, value[5:4]});
        4'd10:   apb_access(1'b1, 12'h008, {19'h0, 13'(66 + value[15:4] % 7000)});
        default: apb_access(1'b0, 12'h100 + {5'h0, value[8:4], 2'b00}, 32'h0);
      endcase
      if (value[31:20] == 12'h5A5) begin
        apb_access(1'b1, 12'h004, 32'h3);
      end
      if (core_cycle > 12000 && !apb_reset_done) begin
        // APB reset alone, while the core keeps running
        rst_apb_n = 1'b0;
        repeat (5) @(negedge clk_apb);
        rst_apb_n      = 1'b1;
        apb_reset_done = 1'b1;
      end
      repeat (value[11:8] % 4) @(negedge clk_apb);
    end
  end

endmodule
