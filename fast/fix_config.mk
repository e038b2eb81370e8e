# ============================================================================
# fix_config.mk : settings of the release 1.5 mend step
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Sign-off read the slew at history SRAM 0's A_ADDR[0] at 0.617 ns at slow,
# above the SRAM's own limit of 0.5952 ns. Its driver, a buf_2 that also
# feeds the address buffer of SRAM 1, is sized up (pairs of instance and
# master). Its extraction also left spare_33_low, a tie net of a spare
# group, without a full parasitic network, as with spare_01_low of release
# 1.3, so that net is routed again.
export XPIC_MEND_RESIZE  = u_history/place29598 sg13g2_buf_4
export XPIC_MEND_REROUTE = spare_33_low

# Every setup miss of the fixed layout ran through one NAND2 of the gain
# update in rotation cell 1, which drives 0.20 pF of wire to a buffer 120 um
# south (0.77 ns at slow, with a 0.99 ns edge into that buffer). The NAND2 is
# the kit's largest, and the repair on the routed design does not buffer, so
# a buffer beside it takes the wire.
export XPIC_MEND_BUFFER  = u_cell[1].u_cell/_26798_ sg13g2_buf_8

# The same paths start at a row register whose leaf clock arrives 0.55 ns
# after the gain registers that capture them, while its own input has 6.97 ns
# of slack. Its clock pin moves to a tree net 85 um away that arrives 0.33 ns
# earlier, with no SRAM in between and seven loads with it.
export XPIC_MEND_CONNECT = u_cell[1].u_cell/s7_row[0]_reg/CLK clknet_7_77_0_clk_core_regs \
                            $(XPIC_MEND_LEAVES)

# Eight leaf buffers of the tap-load registers, below rotation cell 1's bank
# A SRAM, are fed by two tree buffers above it. Their nets cross the SRAM in
# 1,750 and 1,830 um of wire (0.30 pF), so the leaves' inputs see a 0.48 ns
# edge and their 54 flops clock at up to 2.698 ns at slow, against 1.98 to
# 2.48 ns for the rest of the tree: a skew of 0.717 ns and an insertion of
# 2.833 ns with the late derate. The buffer that feeds five of them moves
# below the SRAM, to the middle of the eight leaves, takes the other three
# as well, and hangs on the tree net below the SRAM that feeds their
# neighbours (2.06 ns at the leaf inputs, five loads). Each net keeps a
# fanout of at most 8.
XPIC_MEND_LEAVES = \
  clkbuf_leaf_578_clk_core_regs/A clknet_7_119_0_clk_core_regs \
  clkbuf_leaf_579_clk_core_regs/A clknet_7_119_0_clk_core_regs \
  clkbuf_leaf_483_clk_core_regs/A clknet_7_119_0_clk_core_regs \
  clkbuf_7_119_0_clk_core_regs/A clknet_7_95_0_clk_core_regs
export XPIC_MEND_MOVE = clkbuf_7_119_0_clk_core_regs 2037 718
