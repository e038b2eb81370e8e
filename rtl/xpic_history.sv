// ============================================================================
// xpic_history.sv : sample history, decision checks and regressor
// ============================================================================

module xpic_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  input  logic [95:0]  smp_data,
  input  logic         dec_valid,
  input  logic [8:0]   dec_tag,
  input  logic [47:0]  dec_data,
  input  logic         cfg_valid,
  input  logic         cfg_enable,
  input  logic [7:0]   cfg_decim,
  input  logic         counters_clear,
  output logic         regressor_valid,
  output logic [383:0] regressor_u,
  output logic [47:0]  regressor_d,
  input  logic         regressor_release,
  output logic [15:0]  drop_full,
  output logic [15:0]  drop_late,
  output logic [15:0]  drop_warmup,
  output logic         overrun
);

  localparam int WARMUP_SETS = 385;
  localparam int MAX_LATE    = 384;
  localparam int LAST_WORD   = 511;

  // ==========================================================================
  // Input acceptance after reset
  // ==========================================================================
  // The top's reset synchronizer releases rst_n after the second clk_core
  // edge, so this flop is set at the third and inputs are taken from the
  // fourth edge on.
  logic accept_inputs;
  logic sample_take;
  logic decision_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      accept_inputs <= 1'b0;
    else
      accept_inputs <= 1'b1;
  end

  assign sample_take   = smp_valid & accept_inputs;
  assign decision_take = dec_valid & accept_inputs;

  // ==========================================================================
  // Sample writes
  // ==========================================================================
  logic        sample_write;
  logic [95:0] sample_data;
  logic [8:0]  sample_address;
  logic [8:0]  write_pointer;
  logic [9:0]  written_sets;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_write   <= 1'b0;
      sample_data    <= '0;
      sample_address <= '0;
      write_pointer  <= '0;
      written_sets   <= '0;
    end else begin
      sample_write <= sample_take;
      if (sample_take) begin
        sample_data    <= smp_data;
        sample_address <= write_pointer;
        write_pointer  <= write_pointer + 9'd1;
        if (!written_sets[9])
          written_sets <= written_sets + 10'd1;
      end
    end
  end

  // Overrun flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      overrun <= 1'b0;
    else if (counters_clear)
      overrun <= 1'b0;
    else if (sample_take && sample_write)
      overrun <= 1'b1;
  end

  // ==========================================================================
  // Decision register
  // ==========================================================================
  // Configuration is taken with the decision, so rules 1 and 3 use the
  // values present at its edge.
  logic        decision_pending;
  logic        decision_enabled;
  logic [7:0]  decision_decim;
  logic [8:0]  decision_tag;
  logic [47:0] decision_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_pending <= 1'b0;
      decision_enabled <= 1'b0;
      decision_decim   <= '0;
      decision_tag     <= '0;
      decision_data    <= '0;
    end else begin
      decision_pending <= decision_take;
      if (decision_take) begin
        decision_enabled <= cfg_valid & cfg_enable;
        decision_decim   <= cfg_decim;
        decision_tag     <= dec_tag;
        decision_data    <= dec_data;
      end
    end
  end

  // ==========================================================================
  // Decision rules
  // ==========================================================================
  // The rules run one cycle after the decision edge, so that write pointer,
  // fill count and lateness include a sample set taken at that same edge.
  logic       busy;
  logic [7:0] decimation_count;
  logic [8:0] newest_address;
  logic [8:0] lateness;
  logic       rule_ignored;
  logic       rule_warmup;
  logic       rule_selected;
  logic       rule_late;
  logic       decision_counted;
  logic       decision_accept;
  logic       hit_warmup;
  logic       hit_late;
  logic       hit_full;

  assign newest_address   = write_pointer - 9'd1;
  assign lateness         = newest_address - decision_tag;
  assign rule_ignored     = ~decision_enabled;
  assign rule_warmup      = written_sets < 10'(WARMUP_SETS);
  assign rule_selected    = decimation_count == 8'd0;
  assign rule_late        = lateness > 9'(MAX_LATE);
  assign decision_counted = decision_pending & ~rule_ignored & ~rule_warmup;
  assign decision_accept  = decision_counted & rule_selected & ~rule_late & ~busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decimation_count <= '0;
      hit_warmup       <= 1'b0;
      hit_late         <= 1'b0;
      hit_full         <= 1'b0;
    end else begin
      if (decision_counted) begin
        if (decimation_count >= decision_decim)
          decimation_count <= '0;
        else
          decimation_count <= decimation_count + 8'd1;
      end
      hit_warmup <= decision_pending & ~rule_ignored & rule_warmup;
      hit_late   <= decision_counted & rule_selected & rule_late;
      hit_full   <= decision_counted & rule_selected & ~rule_late & busy;
    end
  end

  // ==========================================================================
  // Regressor fetch
  // ==========================================================================
  // Four reads per SRAM at tag, tag - 1, tag - 2 and tag - 3, each in a cycle
  // with no sample write. Sample sets taken during the fetch are counted in
  // fetch_writes, and the fetch is abandoned once L + 3 + W exceeds the last
  // word, because the oldest word may then have been overwritten. A set taken
  // with the last read is written after it and no longer matters.
  logic       fetch_active;
  logic [8:0] fetch_address;
  logic [1:0] fetch_delay;
  logic [8:0] fetch_lateness;
  logic [9:0] fetch_writes;
  logic       read_issue;
  logic       read_last;
  logic       read_written;
  logic       fetch_overwritten;
  logic       hit_overwritten;
  logic       regressor_release_taken;

  assign read_issue              = fetch_active & ~sample_write;
  assign read_last               = read_issue & (fetch_delay == 2'd3);
  assign read_written            = written_sets[9] | ({1'b0, fetch_address} < written_sets);
  assign fetch_overwritten       = fetch_active &
                                   ({1'b0, fetch_lateness} + 10'd3 + fetch_writes > 10'(LAST_WORD));
  assign regressor_release_taken = regressor_release & regressor_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      fetch_active    <= 1'b0;
      fetch_address   <= '0;
      fetch_delay     <= '0;
      fetch_lateness  <= '0;
      fetch_writes    <= '0;
      hit_overwritten <= 1'b0;
    end else begin
      hit_overwritten <= fetch_overwritten;

      if (decision_accept) begin
        busy           <= 1'b1;
        fetch_active   <= 1'b1;
        fetch_address  <= decision_tag;
        fetch_delay    <= '0;
        fetch_lateness <= lateness;
        fetch_writes   <= {9'd0, sample_take};
      end else if (fetch_overwritten) begin
        busy         <= 1'b0;
        fetch_active <= 1'b0;
      end else begin
        if (read_issue) begin
          fetch_address <= fetch_address - 9'd1;
          fetch_delay   <= fetch_delay + 2'd1;
        end
        if (read_last)
          fetch_active <= 1'b0;
        if (fetch_active && sample_take)
          fetch_writes <= fetch_writes + 10'd1;
        if (regressor_release_taken)
          busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // History SRAMs
  // ==========================================================================
  // Sample writes have priority, so a read waits for a cycle without one.
  logic        ram_enable;
  logic [8:0]  ram_address;
  logic [63:0] ram_mask;
  logic [63:0] ram0_rdata;
  logic [63:0] ram1_rdata;

  assign ram_enable  = sample_write | read_issue;
  assign ram_address = sample_write ? sample_address : fetch_address;
  assign ram_mask    = {16'd0, {48{1'b1}}};

  xpic_sram_512x64 u_ram0 (
    .clk    (clk),
    .enable (ram_enable),
    .write  (sample_write),
    .addr   (ram_address),
    .wdata  ({16'd0, sample_data[47:0]}),
    .wmask  (ram_mask),
    .rdata  (ram0_rdata)
  );

  xpic_sram_512x64 u_ram1 (
    .clk    (clk),
    .enable (ram_enable),
    .write  (sample_write),
    .addr   (ram_address),
    .wdata  ({16'd0, sample_data[95:48]}),
    .wmask  (ram_mask),
    .rdata  (ram1_rdata)
  );

  // ==========================================================================
  // Read pipeline
  // ==========================================================================
  // Read data is at the wrapper output two cycles after the read. A word not
  // yet written since reset is masked to zero here, one cycle after the
  // wrapper's own register.
  logic [1:0] read_valid;
  logic [1:0] read_delay   [2];
  logic [1:0] read_unmasked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= '0;
      read_delay[0] <= '0;
      read_delay[1] <= '0;
      read_unmasked <= '0;
    end else begin
      read_valid[0]    <= read_issue;
      read_delay[0]    <= fetch_delay;
      read_unmasked[0] <= read_written;
      read_valid[1]    <= read_valid[0];
      read_delay[1]    <= read_delay[0];
      read_unmasked[1] <= read_unmasked[0];
    end
  end

  // ==========================================================================
  // Regressor register
  // ==========================================================================
  logic [95:0] read_word;

  assign read_word = {ram1_rdata[47:0], ram0_rdata[47:0]} & {96{read_unmasked[1]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regressor_valid <= 1'b0;
      regressor_u     <= '0;
      regressor_d     <= '0;
    end else begin
      if (decision_accept)
        regressor_d <= decision_data;

      for (int k = 0; k < 16; k++) begin
        if (read_valid[1] && read_delay[1] == 2'(k % 4))
          regressor_u[24 * k +: 24] <= read_word[24 * (k / 4) +: 24];
      end

      if (read_valid[1] && read_delay[1] == 2'd3)
        regressor_valid <= 1'b1;
      else if (regressor_release)
        regressor_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Drop counters
  // ==========================================================================
  // A late decision and an abandoned fetch can land in the same cycle, so
  // DROP_LATE may advance by two.
  logic [16:0] late_sum;

  assign late_sum = {1'b0, drop_late} + {16'd0, hit_late} + {16'd0, hit_overwritten};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_full   <= '0;
      drop_late   <= '0;
      drop_warmup <= '0;
    end else if (counters_clear) begin
      drop_full   <= '0;
      drop_late   <= '0;
      drop_warmup <= '0;
    end else begin
      if (hit_full && drop_full != 16'hFFFF)
        drop_full <= drop_full + 16'd1;
      if (hit_warmup && drop_warmup != 16'hFFFF)
        drop_warmup <= drop_warmup + 16'd1;
      drop_late <= late_sum[16] ? 16'hFFFF : late_sum[15:0];
    end
  end

endmodule
