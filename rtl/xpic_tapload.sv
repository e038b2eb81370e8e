// ============================================================================
// xpic_tapload.sv : weight beats to the XPIC filter
// ============================================================================

module xpic_tapload (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_start,
  output logic        load_busy,
  output logic [3:0]  load_pair,
  input  logic [63:0] load_data,
  output logic        tap_valid,
  input  logic        tap_ready,
  output logic        tap_last,
  output logic [63:0] tap_data
);

  logic        start;
  logic        take;
  logic        room;
  logic        accept;
  logic        hold;
  logic [4:0]  fetch_beat;
  logic        fetch_valid;
  logic [4:0]  fetch_beat_next;
  logic [3:0]  return_beat;
  logic        return_valid;
  logic [4:0]  wanted_beat;
  logic [4:0]  wanted_beat_next;
  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;

  // ==========================================================================
  // Beat acceptance
  // ==========================================================================

  // Pairs are fetched ahead through the registered read port, tagged with
  // their beat number. Returned data that is not the next beat needed, or
  // finds no room, is dropped and fetched again. This is safe because the
  // weights are stable while a load is busy, and it keeps load_pair a flop.
  assign start            = load_start & ~load_busy;
  assign take             = tap_valid & tap_ready;
  assign room             = ~skid_valid | take;
  assign accept           = return_valid & (return_beat == wanted_beat[3:0]) & ~wanted_beat[4] & room;
  assign wanted_beat_next = wanted_beat + 5'(accept);
  assign hold             = skid_valid & ~take;

  // ==========================================================================
  // Load state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_busy   <= 1'b0;
      wanted_beat <= '0;
    end else if (start) begin
      load_busy   <= 1'b1;
      wanted_beat <= '0;
    end else begin
      if (take && tap_last)
        load_busy <= 1'b0;
      wanted_beat <= wanted_beat_next;
    end
  end

  // ==========================================================================
  // Fetch
  // ==========================================================================

  // Keep streaming while the fetch in flight is the next beat needed, else
  // fetch that beat again. A full skid parks the fetch on the needed beat.
  always_comb begin
    if (!hold && fetch_valid && fetch_beat == wanted_beat_next)
      fetch_beat_next = fetch_beat + 5'd1;
    else
      fetch_beat_next = wanted_beat_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_beat   <= '0;
      fetch_valid  <= 1'b0;
      return_beat  <= '0;
      return_valid <= 1'b0;
    end else begin
      if (start) begin
        fetch_beat  <= '0;
        fetch_valid <= 1'b1;
      end else if (load_busy) begin
        fetch_beat  <= fetch_beat_next;
        fetch_valid <= ~fetch_beat_next[4];
      end else begin
        fetch_valid <= 1'b0;
      end
      return_beat  <= fetch_beat[3:0];
      return_valid <= fetch_valid;
    end
  end

  assign load_pair = fetch_beat[3:0];

  // ==========================================================================
  // Skid register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_last  <= 1'b0;
    end else if (take || !tap_valid) begin
      skid_valid <= skid_valid & accept;
      skid_last  <= wanted_beat[3:0] == 4'd15;
    end else if (accept) begin
      skid_valid <= 1'b1;
      skid_last  <= wanted_beat[3:0] == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && (skid_valid || (tap_valid && !take)))
      skid_data <= load_data;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_last  <= 1'b0;
      tap_data  <= '0;
    end else if (take || !tap_valid) begin
      tap_valid <= skid_valid | accept;
      if (skid_valid) begin
        tap_last <= skid_last;
        tap_data <= skid_data;
      end else if (accept) begin
        tap_last <= wanted_beat[3:0] == 4'd15;
        tap_data <= load_data;
      end
    end
  end

endmodule
