// ============================================================================
// xpic_filter.sv : complex MAC, weights and a priori errors
// ============================================================================

module xpic_filter #(
  parameter int ROT_CELLS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    weights_clear,
  input  logic [383:0]            regressor_u,
  input  logic [47:0]             regressor_d,
  input  logic                    error_start,
  output logic                    error_done,
  input  logic                    weight_start,
  input  logic [17:0]             inv,
  input  logic [3:0]              inv_shift,
  output logic                    weight_done,
  output logic [3:0]              gain_row,
  input  logic [40*ROT_CELLS-1:0] gain_value,
  input  logic [3:0]              load_pair,
  output logic [63:0]             load_data,
  input  logic [4:0]              read_index,
  output logic [31:0]             read_data
);

  // ==========================================================================
  // Arithmetic functions
  // ==========================================================================

  function automatic logic [17:0] saturate_18(input logic signed [40:0] value);
    if (value > 41'sd131071)
      return 18'h1ffff;
    if (value < -41'sd131072)
      return 18'h20000;
    return value[17:0];
  endfunction

  function automatic logic [15:0] saturate_16(input logic signed [26:0] value);
    if (value > 27'sd32767)
      return 16'h7fff;
    if (value < -27'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  typedef enum logic [1:0] {
    OP_ERROR,
    OP_SCALE,
    OP_UPDATE
  } op_t;

  // ==========================================================================
  // Weight store
  // ==========================================================================

  logic [31:0] weight [32];
  logic [31:0] weight_next;
  logic [31:0] weight_enable;
  logic [31:0] weight_clock;
  logic        write_valid;
  logic [4:0]  write_index;
  logic [31:0] write_value;

  // Each weight has its own clock gate, so a weight flop needs no hold mux.
  for (genvar n = 0; n < 32; n++) begin : g_weight
    assign weight_enable[n] = weights_clear | (write_valid & (write_index == 5'(n)));

    xpic_clock_gate u_gate (
      .clk         (clk),
      .enable      (weight_enable[n]),
      .test_enable (test_enable),
      .gated_clk   (weight_clock[n])
    );

    logic [31:0] value;

    always_ff @(posedge weight_clock[n] or negedge rst_n) begin
      if (!rst_n)
        value <= '0;
      else
        value <= weight_next;
    end

    assign weight[n] = value;
  end

  assign weight_next = weights_clear ? 32'd0 : write_value;

  // ==========================================================================
  // Read ports
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_data <= '0;
      read_data <= '0;
    end else begin
      load_data <= {weight[{load_pair, 1'b1}], weight[{load_pair, 1'b0}]};
      read_data <= weight[read_index];
    end
  end

  // ==========================================================================
  // Issue (s0)
  // ==========================================================================

  // Both phases issue 32 products, index 16m + k. The update phase first
  // sends the two eps products straight into the operand stage, and starts
  // its own products once eps_0 will be ready at their operand select.
  logic       s0_valid;
  logic       s0_update;
  logic [4:0] s0_index;
  logic [2:0] scale_delay;
  logic       scale_inject;
  logic       scale_part;
  logic [3:0] scale_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid    <= 1'b0;
      s0_update   <= 1'b0;
      s0_index    <= '0;
      scale_delay <= '0;
      scale_shift <= '0;
      gain_row    <= '0;
    end else begin
      scale_delay <= {scale_delay[1:0], weight_start};

      if (weight_start)
        scale_shift <= inv_shift;

      if (error_start) begin
        s0_valid  <= 1'b1;
        s0_update <= 1'b0;
        s0_index  <= '0;
      end else if (scale_delay[2]) begin
        s0_valid  <= 1'b1;
        s0_update <= 1'b1;
        s0_index  <= '0;
        gain_row  <= '0;
      end else if (s0_valid) begin
        s0_valid <= (s0_index != 5'd31);
        s0_index <= s0_index + 5'd1;
        if (s0_update)
          gain_row <= s0_index[3:0] + 4'd1;
      end
    end
  end

  assign scale_inject = weight_start | scale_delay[0];
  assign scale_part   = scale_delay[0];

  // ==========================================================================
  // Operand select (s1)
  // ==========================================================================

  logic       s1_valid;
  logic       s1_update;
  logic [4:0] s1_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s1_update <= 1'b0;
      s1_index  <= '0;
    end else begin
      s1_valid  <= s0_valid;
      s1_update <= s0_update;
      s1_index  <= s0_index;
    end
  end

  logic [31:0] weight_selected;
  logic [23:0] tap_selected;
  logic [39:0] gain_merged;
  logic [17:0] xi_re  [2];
  logic [17:0] xi_im  [2];
  logic [17:0] eps_re [2];
  logic [17:0] eps_im [2];

  assign weight_selected = weight[s1_index];
  assign tap_selected    = regressor_u[24*s1_index[3:0] +: 24];

  // A cell that does not hold the row returns zero
  always_comb begin
    gain_merged = '0;
    for (int c = 0; c < ROT_CELLS; c++)
      gain_merged = gain_merged | gain_value[40*c +: 40];
  end

  // ==========================================================================
  // Operand registers (s2)
  // ==========================================================================

  // The 32:1 weight mux goes straight into these registers
  logic               s2_valid;
  op_t                s2_op;
  logic [4:0]         s2_index;
  logic signed [19:0] operand_a_re;
  logic signed [19:0] operand_a_im;
  logic signed [17:0] operand_b_re;
  logic signed [17:0] operand_b_im;
  logic [31:0]        s2_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_op    <= OP_ERROR;
      s2_index <= '0;
    end else begin
      s2_valid <= s1_valid | scale_inject;
      if (scale_inject) begin
        s2_op    <= OP_SCALE;
        s2_index <= {scale_part, 4'd0};
      end else begin
        s2_op    <= op_t'(s1_update ? OP_UPDATE : OP_ERROR);
        s2_index <= s1_index;
      end
    end
  end

  // inv is taken once, with weight_start, and kept for the second part
  always_ff @(posedge clk) begin
    if (weight_start) begin
      operand_a_re <= {2'b00, inv};
      operand_a_im <= {2'b00, inv};
    end

    if (scale_inject) begin
      operand_b_re <= xi_re[scale_part];
      operand_b_im <= xi_im[scale_part];
    end else if (s1_valid && s1_update) begin
      operand_a_re <= gain_merged[19:0];
      operand_a_im <= gain_merged[39:20];
      operand_b_re <= eps_re[s1_index[4]];
      operand_b_im <= eps_im[s1_index[4]];
      s2_weight    <= weight_selected;
    end else if (s1_valid) begin
      operand_a_re <= 20'(signed'(weight_selected[15:0]));
      operand_a_im <= 20'(signed'(weight_selected[31:16]));
      operand_b_re <= 18'(signed'(tap_selected[11:0]));
      operand_b_im <= 18'(signed'(tap_selected[23:12]));
    end
  end

  // ==========================================================================
  // Pre-additions (s3)
  // ==========================================================================

  // Three-multiply complex products, with
  //   w u         = (rr - ii) + j (cross - rr - ii),  cross = (wr + wi)(ur + ui)
  //   conj(h) eps = (rr + ii) + j (cross - rr + ii),  cross = (hr - hi)(er + ei)
  logic               s3_valid;
  op_t                s3_op;
  logic [4:0]         s3_index;
  logic signed [19:0] factor_a_re;
  logic signed [19:0] factor_a_im;
  logic signed [17:0] factor_b_re;
  logic signed [17:0] factor_b_im;
  logic signed [20:0] factor_a_sum;
  logic signed [18:0] factor_b_sum;
  logic [31:0]        s3_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_op    <= OP_ERROR;
      s3_index <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_op    <= s2_op;
      s3_index <= s2_index;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      factor_a_re  <= operand_a_re;
      factor_a_im  <= operand_a_im;
      factor_b_re  <= operand_b_re;
      factor_b_im  <= operand_b_im;
      factor_b_sum <= 19'(operand_b_re) + 19'(operand_b_im);
      s3_weight    <= s2_weight;
      if (s2_op == OP_UPDATE)
        factor_a_sum <= 21'(operand_a_re) - 21'(operand_a_im);
      else
        factor_a_sum <= 21'(operand_a_re) + 21'(operand_a_im);
    end
  end

  // ==========================================================================
  // Partial products (s4)
  // ==========================================================================

  // Each product is split on its second factor into a signed high part and
  // a 9-bit unsigned low part. A whole 20 x 18 product does not fit one cycle
  // at the slow corner, so the halves are registered and joined in s5.
  logic               s4_valid;
  op_t                s4_op;
  logic [4:0]         s4_index;
  logic signed [28:0] partial_rr_high;
  logic signed [29:0] partial_rr_low;
  logic signed [28:0] partial_ii_high;
  logic signed [29:0] partial_ii_low;
  logic signed [30:0] partial_cross_high;
  logic signed [30:0] partial_cross_low;
  logic [31:0]        s4_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_op    <= OP_ERROR;
      s4_index <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_op    <= s3_op;
      s4_index <= s3_index;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      partial_rr_high    <= factor_a_re * signed'(factor_b_re[17:9]);
      partial_rr_low     <= factor_a_re * signed'({1'b0, factor_b_re[8:0]});
      partial_ii_high    <= factor_a_im * signed'(factor_b_im[17:9]);
      partial_ii_low     <= factor_a_im * signed'({1'b0, factor_b_im[8:0]});
      partial_cross_high <= factor_a_sum * signed'(factor_b_sum[18:9]);
      partial_cross_low  <= factor_a_sum * signed'({1'b0, factor_b_sum[8:0]});
      s4_weight          <= s3_weight;
    end
  end

  // ==========================================================================
  // Joined products (s5)
  // ==========================================================================

  logic               s5_valid;
  op_t                s5_op;
  logic [4:0]         s5_index;
  logic signed [37:0] product_rr;
  logic signed [37:0] product_ii;
  logic signed [38:0] product_cross;
  logic [31:0]        s5_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_op    <= OP_ERROR;
      s5_index <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_op    <= s4_op;
      s5_index <= s4_index;
    end
  end

  // The imaginary sum fits 39 bits, so the cross product is kept to 39 bits
  // and the sum is still exact.
  always_ff @(posedge clk) begin
    if (s4_valid) begin
      product_rr    <= (38'(partial_rr_high) <<< 9) + 38'(partial_rr_low);
      product_ii    <= (38'(partial_ii_high) <<< 9) + 38'(partial_ii_low);
      product_cross <= (39'(partial_cross_high) <<< 9) + 39'(partial_cross_low);
      s5_weight     <= s4_weight;
    end
  end

  // ==========================================================================
  // Scaled errors
  // ==========================================================================

  // eps_m = sat18(rnd(xi_m inv, 17 + inv_shift)). Rounding by s is done as a
  // shift by s - 1, an increment and one more shift, which gives the same
  // result as adding 2^(s-1) first and keeps the adder short.
  logic signed [21:0] scale_shifted_re;
  logic signed [21:0] scale_shifted_im;
  logic signed [22:0] scaled_re;
  logic signed [22:0] scaled_im;

  assign scale_shifted_re = 22'(product_rr >>> (5'd16 + 5'(scale_shift)));
  assign scale_shifted_im = 22'(product_ii >>> (5'd16 + 5'(scale_shift)));
  assign scaled_re        = (23'(scale_shifted_re) + 23'sd1) >>> 1;
  assign scaled_im        = (23'(scale_shifted_im) + 23'sd1) >>> 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eps_re[0] <= '0;
      eps_re[1] <= '0;
      eps_im[0] <= '0;
      eps_im[1] <= '0;
    end else if (s5_valid && s5_op == OP_SCALE) begin
      eps_re[s5_index[4]] <= saturate_18(41'(scaled_re));
      eps_im[s5_index[4]] <= saturate_18(41'(scaled_im));
    end
  end

  // ==========================================================================
  // Complex sums (s6)
  // ==========================================================================

  logic               s6_valid;
  logic               s6_update;
  logic [4:0]         s6_index;
  logic signed [38:0] sum_re;
  logic signed [38:0] sum_im;
  logic [31:0]        s6_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid  <= 1'b0;
      s6_update <= 1'b0;
      s6_index  <= '0;
    end else begin
      s6_valid  <= s5_valid && s5_op != OP_SCALE;
      s6_update <= s5_op == OP_UPDATE;
      s6_index  <= s5_index;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid && s5_op == OP_UPDATE) begin
      sum_re    <= 39'(product_rr) + 39'(product_ii);
      sum_im    <= product_cross - 39'(product_rr) + 39'(product_ii);
      s6_weight <= s5_weight;
    end else if (s5_valid && s5_op == OP_ERROR) begin
      sum_re    <= 39'(product_rr) - 39'(product_ii);
      sum_im    <= product_cross - 39'(product_rr) - 39'(product_ii);
    end
  end

  // ==========================================================================
  // New weight (s7)
  // ==========================================================================

  // The new weight is registered before the write, so the 1024 weight flops
  // load from a flop and the clock gate enables decode a registered index.
  logic signed [26:0] gain_step_re;
  logic signed [26:0] gain_step_im;

  assign gain_step_re = (27'(sum_re >>> 14) + 27'sd1) >>> 1;
  assign gain_step_im = (27'(sum_im >>> 14) + 27'sd1) >>> 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_index <= '0;
    end else begin
      write_valid <= s6_valid && s6_update;
      write_index <= s6_index;
    end
  end

  always_ff @(posedge clk) begin
    if (s6_valid && s6_update) begin
      write_value[15:0]  <= saturate_16(gain_step_re + 27'(signed'(s6_weight[15:0])));
      write_value[31:16] <= saturate_16(gain_step_im + 27'(signed'(s6_weight[31:16])));
    end
  end

  // ==========================================================================
  // Error accumulation (s7)
  // ==========================================================================

  logic signed [34:0] accumulator_re;
  logic signed [34:0] accumulator_im;
  logic signed [34:0] decision_re;
  logic signed [34:0] decision_im;
  logic               s7_valid;
  logic [4:0]         s7_index;

  assign decision_re = 35'(signed'(regressor_d[24*s6_index[4] +: 12])) <<< 14;
  assign decision_im = 35'(signed'(regressor_d[24*s6_index[4] + 12 +: 12])) <<< 14;

  always_ff @(posedge clk) begin
    if (s6_valid && !s6_update) begin
      if (s6_index[3:0] == 4'd0) begin
        accumulator_re <= decision_re - 35'(sum_re);
        accumulator_im <= decision_im - 35'(sum_im);
      end else begin
        accumulator_re <= accumulator_re - 35'(sum_re);
        accumulator_im <= accumulator_im - 35'(sum_im);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_index <= '0;
    end else begin
      s7_valid <= s6_valid && !s6_update;
      s7_index <= s6_index;
    end
  end

  // ==========================================================================
  // A priori errors
  // ==========================================================================

  logic signed [26:0] error_round_re;
  logic signed [26:0] error_round_im;

  assign error_round_re = (27'(accumulator_re >>> 9) + 27'sd1) >>> 1;
  assign error_round_im = (27'(accumulator_im >>> 9) + 27'sd1) >>> 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xi_re[0] <= '0;
      xi_re[1] <= '0;
      xi_im[0] <= '0;
      xi_im[1] <= '0;
    end else if (s7_valid && s7_index[3:0] == 4'd15) begin
      xi_re[s7_index[4]] <= saturate_18(41'(error_round_re));
      xi_im[s7_index[4]] <= saturate_18(41'(error_round_im));
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_done  <= 1'b0;
      weight_done <= 1'b0;
    end else begin
      error_done  <= s7_valid && s7_index == 5'd31;
      weight_done <= write_valid && write_index == 5'd31;
    end
  end

endmodule
