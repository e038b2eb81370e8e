// ============================================================================
// xpic_sram_512x64.sv : 512x64 single-port SRAM, IHP macro
// ============================================================================

module xpic_sram_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic        read_issued;
  logic [63:0] macro_dout;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------
  // The macro's clock-to-output leaves no room for logic, so its data goes
  // straight into this register and is held until the next read.
  always_ff @(posedge clk) begin
    read_issued <= enable & ~write;
    if (read_issued)
      rdata <= macro_dout;
  end

endmodule
