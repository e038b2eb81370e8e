// ============================================================================
// xpic_apb_regs.sv : APB3 slave and configuration registers
// ============================================================================

module xpic_apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        cfg_enable,
  output logic [12:0] cfg_forget,
  output logic [7:0]  cfg_decim,
  output logic [14:0] cfg_init_scale,
  output logic        cfg_dirty_pulse,
  output logic        cmd_init,
  output logic        cmd_clear,
  output logic        read_request,
  output logic [5:0]  read_word,
  input  logic        read_done,
  input  logic        read_error,
  input  logic [31:0] read_value
);

  localparam logic [31:0] ID_VALUE = 32'h5850_0100;

  // ==========================================================================
  // Address decode
  // ==========================================================================
  logic is_id;
  logic is_ctrl;
  logic is_forget;
  logic is_decim;
  logic is_init_scale;
  logic is_config;
  logic is_status;
  logic is_weight;
  logic is_core;
  logic access_error;

  always_comb begin
    is_id         = apb_addr == 12'h000;
    is_ctrl       = apb_addr == 12'h004;
    is_forget     = apb_addr == 12'h008;
    is_decim      = apb_addr == 12'h00C;
    is_init_scale = apb_addr == 12'h010;
    is_status     = (apb_addr >= 12'h014) && (apb_addr <= 12'h024) && (apb_addr[1:0] == 2'b00);
    is_weight     = (apb_addr[11:7] == 5'b00010) && (apb_addr[1:0] == 2'b00);
  end

  assign is_config    = is_ctrl | is_forget | is_decim | is_init_scale;
  assign is_core      = is_status | is_weight;
  assign access_error = apb_write ? ~is_config : ~(is_id | is_config | is_core);

  // ==========================================================================
  // Access control
  // ==========================================================================
  // An access starts when PSEL is seen with no access open, normally in the
  // setup phase. Ready, data and error are registered there, so configuration
  // accesses complete in the first access cycle. An access whose setup phase
  // fell into the reset is still taken, one cycle late.
  logic        access_open;
  logic        access_start;
  logic        access_end;
  logic        core_read_start;
  logic [31:0] config_value;

  assign access_start    = apb_sel & ~access_open;
  assign access_end      = apb_sel & apb_enable & apb_ready;
  assign core_read_start = access_start & ~apb_write & is_core;

  always_comb begin
    config_value = '0;
    if (is_id)
      config_value = ID_VALUE;
    if (is_ctrl)
      config_value[0] = cfg_enable;
    if (is_forget)
      config_value[12:0] = cfg_forget;
    if (is_decim)
      config_value[7:0] = cfg_decim;
    if (is_init_scale)
      config_value[14:0] = cfg_init_scale;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_open  <= 1'b0;
      read_request <= 1'b0;
      apb_ready    <= 1'b0;
      apb_slverr   <= 1'b0;
      apb_rdata    <= '0;
    end else if (access_end) begin
      access_open <= 1'b0;
      apb_ready   <= 1'b0;
      apb_slverr  <= 1'b0;
      apb_rdata   <= '0;
    end else if (access_start) begin
      access_open  <= 1'b1;
      read_request <= core_read_start;
      apb_ready    <= ~core_read_start;
      apb_slverr   <= access_error;
      apb_rdata    <= (apb_write || access_error) ? 32'd0 : config_value;
    end else if (read_request && read_done) begin
      read_request <= 1'b0;
      apb_ready    <= 1'b1;
      apb_slverr   <= read_error;
      apb_rdata    <= read_error ? 32'd0 : read_value;
    end
  end

  // Word index of the core register, held for the crossing without reset
  always_ff @(posedge clk) begin
    if (core_read_start)
      read_word <= {apb_addr[8], apb_addr[6:2]};
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  logic config_write;

  assign config_write = access_end & apb_write & ~apb_slverr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable      <= 1'b1;
      cfg_forget      <= 13'h0294;
      cfg_decim       <= 8'h00;
      cfg_init_scale  <= 15'h2000;
      cfg_dirty_pulse <= 1'b0;
      cmd_init        <= 1'b0;
      cmd_clear       <= 1'b0;
    end else begin
      cfg_dirty_pulse <= config_write;
      cmd_init        <= config_write & is_ctrl & apb_wdata[1];
      cmd_clear       <= config_write & is_ctrl & apb_wdata[2];
      if (config_write && is_ctrl)
        cfg_enable <= apb_wdata[0];
      if (config_write && is_forget)
        cfg_forget <= apb_wdata[12:0];
      if (config_write && is_decim)
        cfg_decim <= apb_wdata[7:0];
      if (config_write && is_init_scale)
        cfg_init_scale <= apb_wdata[14:0];
    end
  end

endmodule
