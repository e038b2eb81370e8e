// ============================================================================
// xpic_vectoring.sv : column coefficients and reciprocal square root
// ============================================================================

module xpic_vectoring #(
  parameter int ROT_CELLS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     update_start,
  input  logic [17:0]              column_gain,
  input  logic [15:0]              hold,
  input  logic [ROT_CELLS-1:0]     product_valid,
  input  logic [68*ROT_CELLS-1:0]  product,
  output logic                     product_ready,
  output logic                     product_taken_last,
  output logic                     coef_valid,
  output logic [17:0]              coef_cp,
  output logic [35:0]              coef_ch,
  output logic [39:0]              coef_fg,
  input  logic [ROT_CELLS-1:0]     coef_ready,
  output logic                     gain_valid,
  output logic [17:0]              inv,
  output logic [3:0]               inv_shift,
  output logic [3:0]               column
);

  // ==========================================================================
  // Arithmetic functions
  // ==========================================================================

  function automatic logic signed [47:0] round_half_up(input logic signed [47:0] value, input int shift);
    logic signed [47:0] half;
    half = 48'sd1 <<< (shift - 1);
    return (value + half) >>> shift;
  endfunction

  function automatic logic signed [47:0] clamp_signed(input logic signed [47:0] value, input int bits);
    logic signed [47:0] high;
    logic signed [47:0] low;
    high = (48'sd1 <<< (bits - 1)) - 48'sd1;
    low  = -(48'sd1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic logic signed [47:0] clamp_unsigned(input logic signed [47:0] value, input int bits);
    logic signed [47:0] high;
    high = (48'sd1 <<< bits) - 48'sd1;
    if (value > high) return high;
    if (value < 48'sd0) return 48'sd0;
    return value;
  endfunction

  // ==========================================================================
  // Column sequencing
  // ==========================================================================

  // A column is at step k while step[k] is high. The next column is taken when
  // the previous one is at step 9, 11, 13 or later. At step 10 or 12 its last
  // multiplies would meet the first ones of the next column, and before step 9
  // the next column would overwrite registers that the previous one still reads.
  logic [14:1] step;
  logic [10:1] final_step;
  logic [4:0]  columns_taken;
  logic        coef_pending;
  logic        stall;
  logic        advance;
  logic        accept;
  logic        partial_valid;
  logic        sum_valid;

  // Step 12 waits while the coefficient register still holds the previous column.
  // product_ready and coef_valid follow the cells' valid and ready in the same
  // cycle, because a cell sees only its own handshake signal.
  assign stall      = step[12] & coef_pending;
  assign advance    = !stall;
  assign accept     = !columns_taken[4] & !(|step[8:1]) & !step[10] & !step[12] & advance & !update_start & sum_valid;

  // ==========================================================================
  // Input register
  // ==========================================================================
  // The cells' partial sums come from the far ends of the north band, so they
  // are registered here, and their sum is registered once more before the
  // rounding. Each register takes a column while it is empty or being emptied.
  logic                    capture;
  logic                    sum_load;
  logic [68*ROT_CELLS-1:0] partial;
  logic [4:0]              columns_captured;

  assign sum_load      = partial_valid & (!sum_valid | accept);
  assign capture       = !columns_captured[4] & !update_start & (&product_valid) & (!partial_valid | sum_load);
  assign product_ready = capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid      <= 1'b0;
      sum_valid          <= 1'b0;
      columns_captured   <= 5'd16;
      product_taken_last <= 1'b0;
    end else begin
      product_taken_last <= capture & (columns_captured == 5'd15);
      if (update_start) begin
        partial_valid    <= 1'b0;
        sum_valid        <= 1'b0;
        columns_captured <= '0;
      end else begin
        if (capture) begin
          partial_valid    <= 1'b1;
          columns_captured <= columns_captured + 5'd1;
        end else if (sum_load) begin
          partial_valid    <= 1'b0;
        end
        if (sum_load)
          sum_valid <= 1'b1;
        else if (accept)
          sum_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture)
      partial <= product;
  end
  assign coef_valid    = coef_pending & (&coef_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step               <= '0;
      final_step         <= '0;
      columns_taken      <= 5'd16;
      column             <= '0;
    end else begin
      if (update_start) begin
        step          <= '0;
        final_step    <= '0;
        columns_taken <= '0;
        column        <= '0;
      end else begin
        if (advance) begin
          step       <= {step[13:1], accept};
          final_step <= {final_step[9:1], accept & (columns_taken == 5'd15)};
        end
        if (accept) begin
          columns_taken <= columns_taken + 5'd1;
          column        <= columns_taken[3:0];
        end
      end
    end
  end

  // ==========================================================================
  // Step 0: sum of the partial products, q_j and G_j
  // ==========================================================================

  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;
  logic signed [35:0] column_sum_re;
  logic signed [35:0] column_sum_im;
  logic signed [23:0] q_re;
  logic signed [23:0] q_im;
  logic        [17:0] gain;

  always_comb begin
    sum_re = 36'sd32;
    sum_im = 36'sd32;
    for (int c = 0; c < ROT_CELLS; c++) begin
      sum_re = sum_re + 36'(signed'(partial[68*c +: 34]));
      sum_im = sum_im + 36'(signed'(partial[68*c+34 +: 34]));
    end
  end

  always_ff @(posedge clk) begin
    if (sum_load) begin
      column_sum_re <= sum_re;
      column_sum_im <= sum_im;
    end
  end

  logic signed [23:0] q_re_next;
  logic signed [23:0] q_im_next;
  logic        [17:0] gain_next;

  assign q_re_next = 24'(clamp_signed(48'(column_sum_re >>> 6), 24));
  assign q_im_next = 24'(clamp_signed(48'(column_sum_im >>> 6), 24));
  assign gain_next = hold[columns_taken[3:0]] ? 18'h20000 : column_gain;

  always_ff @(posedge clk) begin
    if (accept) begin
      q_re <= q_re_next;
      q_im <= q_im_next;
      gain <= gain_next;
    end
  end

  // ==========================================================================
  // Shared multipliers
  // ==========================================================================

  logic signed [23:0] operand_a0;
  logic signed [18:0] operand_b0;
  logic signed [23:0] operand_a1;
  logic signed [18:0] operand_b1;
  logic signed [20:0] operand_a2;
  logic signed [19:0] operand_b2;
  logic signed [19:0] operand_a3;
  logic signed [19:0] operand_b3;
  logic signed [42:0] product0;
  logic signed [42:0] product1;
  logic signed [40:0] product2;
  logic signed [39:0] product3;

  // Datapath registers read by the operands
  logic signed [19:0] f_re;
  logic signed [19:0] f_im;
  logic signed [20:0] f_im_negated;
  logic        [17:0] mantissa_high;
  logic        [15:0] mantissa_fraction;
  logic signed [12:0] table_delta;
  logic        [19:0] scale_gain;
  logic        [17:0] root;
  logic        [17:0] root_previous;
  logic        [17:0] sqrt_previous;
  logic        [17:0] sqrt_estimate;
  logic        [18:0] newton_factor;
  logic        [17:0] cross_scale;

  // Values that the datapath registers take in the current cycle
  logic signed [19:0] f_re_next;
  logic signed [19:0] f_im_next;
  logic signed [12:0] table_delta_next;
  logic        [19:0] scale_gain_next;
  logic        [17:0] root_next;
  logic        [17:0] sqrt_estimate_next;
  logic        [18:0] newton_factor_next;
  logic        [17:0] cross_scale_next;

  // Operand registers
  // The operands of step k are registered in step k - 1, from the value that
  // each source register takes in that cycle, so that a multiply starts at a
  // register. The operand selection took 1.8 ns of the 8.5 ns path into
  // product0 and left it 0.78 ns short at the slow corner (run x). Every source
  // is loaded in step k - 1 or earlier and kept until step k, so each product
  // is the one that the selection at step k would have formed.
  //
  //   step  multiplier 0          multiplier 1     multiplier 2          multiplier 3
  //   1     q.re G                q.im G           -                     -
  //   3     f.re G                f.im G           f.re f.re             f.im f.im
  //   7     -                     -                G s'                  (T[k+1] - T[k]) phi
  //   9     (m >> 6) r            r' r             a r                   r r
  //   11    s0 r                  -                -f.im t               f.re t
  //   13    s0 (2^18 - v)         -                -                     -
  always_ff @(posedge clk) begin
    if (accept) begin
      operand_a0 <= q_re_next;
      operand_b0 <= {1'b0, gain_next};
      operand_a1 <= q_im_next;
      operand_b1 <= {1'b0, gain_next};
    end
    if (advance & step[2]) begin
      operand_a0 <= 24'(f_re_next);
      operand_b0 <= {1'b0, gain};
      operand_a1 <= 24'(f_im_next);
      operand_b1 <= {1'b0, gain};
      operand_a2 <= 21'(f_re_next);
      operand_b2 <= f_re_next;
      operand_a3 <= f_im_next;
      operand_b3 <= f_im_next;
    end
    if (advance & step[6]) begin
      operand_a2 <= {3'd0, gain};
      operand_b2 <= {2'd0, sqrt_previous};
      operand_a3 <= 20'(table_delta_next);
      operand_b3 <= {4'd0, mantissa_fraction};
    end
    if (advance & step[8]) begin
      operand_a0 <= {6'd0, mantissa_high};
      operand_b0 <= {1'b0, root_next};
      operand_a1 <= {6'd0, root};
      operand_b1 <= {1'b0, root_next};
      operand_a2 <= {1'b0, scale_gain_next};
      operand_b2 <= {2'd0, root_next};
      operand_a3 <= {2'd0, root_next};
      operand_b3 <= {2'd0, root_next};
    end
    if (advance & step[10]) begin
      operand_a0 <= {6'd0, sqrt_estimate_next};
      operand_b0 <= {1'b0, root};
      operand_a2 <= f_im_negated;
      operand_b2 <= {2'd0, cross_scale_next};
      operand_a3 <= f_re;
      operand_b3 <= {2'd0, cross_scale_next};
    end
    if (advance & step[12]) begin
      operand_a0 <= {6'd0, sqrt_estimate};
      operand_b0 <= newton_factor_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & (step[1] | step[3] | step[9] | step[11] | step[13])) begin
      product0 <= operand_a0 * operand_b0;
    end
    if (advance & (step[1] | step[3] | step[9])) begin
      product1 <= operand_a1 * operand_b1;
    end
    if (advance & (step[3] | step[7] | step[9] | step[11])) begin
      product2 <= operand_a2 * operand_b2;
    end
    if (advance & (step[3] | step[7] | step[9] | step[11])) begin
      product3 <= operand_a3 * operand_b3;
    end
  end

  // ==========================================================================
  // Steps 2 and 3: f_j, and -f_j.im for the cross coefficient
  // ==========================================================================

  assign f_re_next = 20'(clamp_signed(round_half_up(48'(product0), 19), 20));
  assign f_im_next = 20'(clamp_signed(round_half_up(48'(product1), 19), 20));

  always_ff @(posedge clk) begin
    if (advance & step[2]) begin
      f_re <= f_re_next;
      f_im <= f_im_next;
    end
    if (advance & step[3]) begin
      f_im_negated <= -21'(f_im);
    end
  end

  // ==========================================================================
  // Step 4: fg_j and the sum for alpha_j
  // ==========================================================================

  logic        [31:0] alpha;
  logic        [40:0] alpha_total;
  logic        [32:0] alpha_sum;
  logic signed [19:0] fg_re;
  logic signed [19:0] fg_im;

  // alpha' + rnd(fr^2 + fi^2, 8) is formed as one sum of alpha' 2^8, both squares
  // and the rounding constant, because alpha' 2^8 has no fraction bits.
  assign alpha_total = {1'b0, alpha, 8'd0} + 41'(product2[39:0]) + 41'(product3[39:0]) + 41'd128;

  always_ff @(posedge clk) begin
    if (advance & step[4]) begin
      fg_re     <= 20'(clamp_signed(round_half_up(48'(product0), 17), 20));
      fg_im     <= 20'(clamp_signed(round_half_up(48'(product1), 17), 20));
      alpha_sum <= alpha_total[40:8];
    end
  end

  // ==========================================================================
  // Step 5: alpha_j, E_j and the mantissa fields
  // ==========================================================================

  logic [31:0] alpha_next;
  logic [2:0]  exponent_next;
  logic [23:0] mantissa;
  logic [2:0]  exponent;
  logic [2:0]  exponent_previous;
  logic [5:0]  mantissa_index;

  always_comb begin
    alpha_next = alpha_sum[32] ? 32'hFFFF_FFFF : alpha_sum[31:0];
    if (|alpha_next[31:30]) begin
      exponent_next = 3'd4;
    end else if (|alpha_next[29:28]) begin
      exponent_next = 3'd3;
    end else if (|alpha_next[27:26]) begin
      exponent_next = 3'd2;
    end else if (|alpha_next[25:24]) begin
      exponent_next = 3'd1;
    end else begin
      exponent_next = 3'd0;
    end
    mantissa = 24'(alpha_next >> {exponent_next, 1'b0});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha             <= 32'h0040_0000;
      exponent          <= '0;
      exponent_previous <= '0;
    end else if (update_start) begin
      alpha             <= 32'h0040_0000;
      exponent          <= '0;
      exponent_previous <= '0;
    end else if (advance & step[5]) begin
      alpha             <= alpha_next;
      exponent          <= exponent_next;
      exponent_previous <= exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & step[5]) begin
      mantissa_high     <= mantissa[23:6];
      mantissa_index    <= mantissa[23] ? {1'b1, mantissa[22:18]} : {1'b0, mantissa[21:17]};
      mantissa_fraction <= mantissa[23] ? mantissa[17:2] : mantissa[16:1];
    end
  end

  // ==========================================================================
  // Step 6: table lookup
  // ==========================================================================

  logic [17:0] table_value;
  logic [17:0] table_value_next;
  logic [17:0] table_base;

  xpic_rsqrt_table u_table (
    .index      (mantissa_index),
    .value      (table_value),
    .value_next (table_value_next)
  );

  // Exponent differences for steps 10 and 12, registered to keep them off those paths
  logic [2:0] scale_shift;
  logic [3:0] cross_shift;

  assign table_delta_next = 13'(signed'({1'b0, table_value_next}) - signed'({1'b0, table_value}));

  always_ff @(posedge clk) begin
    if (advance & step[6]) begin
      table_base  <= table_value;
      table_delta <= table_delta_next;
      scale_shift <= exponent - exponent_previous;
      cross_shift <= 4'(exponent) + 4'(exponent_previous);
    end
  end

  // ==========================================================================
  // Steps 7 and 8: interpolation, r_j and a_j
  // ==========================================================================

  // T[k] 2^16 + 2^15 + (T[k+1] - T[k]) phi, so one adder forms T[k] + rnd(., 16).
  logic signed [34:0] root_sum;

  assign root_sum = signed'({1'b0, table_base, 16'h8000}) + 35'(product3);

  assign root_next       = root_sum[33:16];
  assign scale_gain_next = 20'(round_half_up(48'(product2), 17));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root          <= 18'h20000;
      root_previous <= 18'h20000;
    end else if (update_start) begin
      root          <= 18'h20000;
      root_previous <= 18'h20000;
    end else if (advance & step[8]) begin
      root          <= root_next;
      root_previous <= root;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & step[8]) begin
      scale_gain <= scale_gain_next;
    end
  end

  // ==========================================================================
  // Step 10: s0_j, t_j, c_p and the gain inverse
  // ==========================================================================

  logic signed [47:0] scale_shifted;
  logic        [17:0] scale;

  assign scale_shifted = 48'(product2) >>> scale_shift;

  assign sqrt_estimate_next = 18'(clamp_unsigned(round_half_up(48'(product0), 16), 18));
  assign cross_scale_next   = 18'(round_half_up(48'(product1), 17));

  always_ff @(posedge clk) begin
    if (advance & step[10]) begin
      sqrt_estimate <= sqrt_estimate_next;
      cross_scale   <= cross_scale_next;
      scale         <= 18'(clamp_unsigned(round_half_up(scale_shifted, 17), 18));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
      inv        <= '0;
      inv_shift  <= '0;
    end else if (update_start) begin
      gain_valid <= 1'b0;
    end else if (advance & final_step[10]) begin
      gain_valid <= 1'b1;
      inv        <= 18'(round_half_up(48'(product3), 17));
      inv_shift  <= {exponent, 1'b0};
    end
  end

  // ==========================================================================
  // Step 12: c_h, the coefficient register and the Newton factor
  // ==========================================================================

  logic signed [47:0] cross_re_shifted;
  logic signed [47:0] cross_im_shifted;

  assign cross_re_shifted = 48'(product3) >>> cross_shift;
  assign cross_im_shifted = 48'(product2) >>> cross_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_pending <= 1'b0;
      coef_cp      <= '0;
      coef_ch      <= '0;
      coef_fg      <= '0;
    end else if (update_start) begin
      coef_pending <= 1'b0;
    end else if (advance & step[12]) begin
      coef_pending     <= 1'b1;
      coef_cp          <= scale;
      coef_ch[17:0]    <= 18'(clamp_signed(round_half_up(cross_re_shifted, 16), 18));
      coef_ch[35:18]   <= 18'(clamp_signed(round_half_up(cross_im_shifted, 16), 18));
      coef_fg          <= {fg_im, fg_re};
    end else if (coef_valid) begin
      coef_pending <= 1'b0;
    end
  end

  // With x = s0 r below 2^35, 2^18 - rnd(x, 17) equals floor((~x + 2^16) / 2^17)
  // over 35 bits, which takes one adder instead of a rounding adder and a subtractor.
  logic [34:0] newton_inverted;
  logic [35:0] newton_sum;

  assign newton_inverted = ~product0[34:0];
  assign newton_sum      = {1'b0, newton_inverted} + 36'h1_0000;

  assign newton_factor_next = newton_sum[35:17];

  always_ff @(posedge clk) begin
    if (advance & step[12]) begin
      newton_factor <= newton_factor_next;
    end
  end

  // ==========================================================================
  // Step 14: s_j after one Newton step
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sqrt_previous <= 18'h20000;
    end else if (update_start) begin
      sqrt_previous <= 18'h20000;
    end else if (advance & step[14]) begin
      sqrt_previous <= 18'(clamp_unsigned(round_half_up(48'(product0), 17), 18));
    end
  end

  // ===========================================================================
  // Multiplier schedule
  // ===========================================================================
  // Steps that share a multiplier must never be active in the same cycle.
  multiplier_0_schedule: assert property (@(posedge clk) disable iff (!rst_n)
    (3'(step[1]) + 3'(step[3]) + 3'(step[9]) + 3'(step[11]) + 3'(step[13])) <= 3'd1);
  multiplier_1_schedule: assert property (@(posedge clk) disable iff (!rst_n)
    (2'(step[1]) + 2'(step[3]) + 2'(step[9])) <= 2'd1);
  multiplier_2_schedule: assert property (@(posedge clk) disable iff (!rst_n)
    (3'(step[3]) + 3'(step[7]) + 3'(step[9]) + 3'(step[11])) <= 3'd1);
  multiplier_3_schedule: assert property (@(posedge clk) disable iff (!rst_n)
    (3'(step[3]) + 3'(step[7]) + 3'(step[9]) + 3'(step[11])) <= 3'd1);

  // Operand loads for one multiplier must never meet in the same cycle.
  operand_0_schedule: assert property (@(posedge clk) disable iff (!rst_n)
    !advance | ((3'(accept) + 3'(step[2]) + 3'(step[8]) + 3'(step[10]) + 3'(step[12])) <= 3'd1));
  operand_1_schedule: assert property (@(posedge clk) disable iff (!rst_n)
    !advance | ((2'(accept) + 2'(step[2]) + 2'(step[8])) <= 2'd1));
  operand_2_schedule: assert property (@(posedge clk) disable iff (!rst_n)
    !advance | ((3'(step[2]) + 3'(step[6]) + 3'(step[8]) + 3'(step[10])) <= 3'd1));
endmodule
