// ============================================================================
// xpic_sram_512x64.sv : 512x64 SRAM from two sky130 macros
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
  logic [7:0]  byte_mask;

  // --------------------------------------------------------------------------
  // Byte mask
  // --------------------------------------------------------------------------
  // The macros write whole bytes, so a byte is written when any of its mask
  // bits is set. Every user of this wrapper masks whole bytes.
  always_comb begin
    for (int b = 0; b < 8; b++)
      byte_mask[b] = |wmask[8*b +: 8];
  end

  // --------------------------------------------------------------------------
  // Macros, read-write port only
  // --------------------------------------------------------------------------
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_low (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (byte_mask[3:0]),
    .addr0  (addr),
    .din0   (wdata[31:0]),
    .dout0  (macro_dout[31:0]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_high (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (byte_mask[7:4]),
    .addr0  (addr),
    .din0   (wdata[63:32]),
    .dout0  (macro_dout[63:32]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------
  // The macros drive their data after the falling edge and do not hold it,
  // so it is taken at the next rising edge and held here until the next read.
  always_ff @(posedge clk) begin
    read_issued <= enable & ~write;
    if (read_issued)
      rdata <= macro_dout;
  end

endmodule
