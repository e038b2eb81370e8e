// ============================================================================
// sky130_fd_sc_hd__sdlclkp_1.v : behavioural clock gate cell for simulation
// ============================================================================

module sky130_fd_sc_hd__sdlclkp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
