=====================================
Fernier-XPIC RLS engine: memory map
=====================================

1 Design
========

``xpic_rls`` holds its sample history and its factor banks in SRAM macros and
gates the clocks of its weight and rotation-cell registers with integrated
clock gate cells. Every macro and every clock gate sits behind a wrapper with
the same module name and ports in both kits (``rtl/ihp`` and ``rtl/sky130``),
and the RTL outside the wrappers is identical in both builds. The tables below
give the cell that each logical memory and each clock gate maps to. Instance
paths are written as in the flattened netlist, with ``c`` the rotation cell
(0 or 1) and ``n`` the weight index (0 to 31), for the planned ``ROT_CELLS``
of 2.

2 Memories
==========

2.1 Logical memories
--------------------

Each wrapper registers the macro's read data in the cycle after the access, so
the read latency at the wrapper output is two cycles in both kits. The
logical memories and their cells are listed below.

========================  ================================  ========  ======================================  ==========================================
Logical memory            Wrapper instance                  Words     IHP SG13G2 cell                         sky130 cell
========================  ================================  ========  ======================================  ==========================================
History, inputs 0 and 1   ``u_history.u_ram0``              512 x 64  ``RM_IHPSG13_1P_512x64_c2_bm_bist``       2 x ``sky130_sram_2kbyte_1rw1r_32x512_8``
History, inputs 2 and 3   ``u_history.u_ram1``              512 x 64  ``RM_IHPSG13_1P_512x64_c2_bm_bist``       2 x ``sky130_sram_2kbyte_1rw1r_32x512_8``
Factor bank A             ``u_cell[c].u_cell.u_bank_a``     64 x 64   ``RM_IHPSG13_1P_64x64_c2_bm_bist``        2 x ``sky130_sram_1kbyte_1rw1r_32x256_8``
Factor bank B             ``u_cell[c].u_cell.u_bank_b``     64 x 64   ``RM_IHPSG13_1P_64x64_c2_bm_bist``        2 x ``sky130_sram_1kbyte_1rw1r_32x256_8``
========================  ================================  ========  ======================================  ==========================================

With two rotation cells the IHP build has six macros and the sky130 build
twelve. With ``ROT_CELLS`` at 1 each bank also has the instances
``u_bank_a_high`` and ``u_bank_b_high``, and the macro count per bank doubles
in both kits.

2.2 Macro instances
-------------------

The IHP wrapper holds one macro, ``u_macro``. The sky130 wrapper holds two,
with ``u_macro_low`` on bits [31:0] and ``u_macro_high`` on bits [63:32]. The
connections that differ between the kits are given below.

==========================  =====================================  =============================================
Item                        IHP SG13G2                             sky130
==========================  =====================================  =============================================
Port used                   single port ``A_*``                    read-write port 0, read port 1 deselected
                                                                   (``csb1`` high)
Write mask                  bit mask ``A_BM``                      byte mask ``wmask0``, a byte written when any
                                                                   of its wrapper mask bits is set
Factor bank words           64 of 64                               64 of 256, ``addr0[7:6]`` tied to 0
Read data                   ``A_DOUT`` after the rising edge       ``dout0`` after the falling edge, taken by
                                                                   the wrapper at the next rising edge
Tied inputs                 BIST inputs inactive, ``A_DLY`` at 1   none
==========================  =====================================  =============================================

Note that every user of the memories writes whole bytes, so the byte mask of
the sky130 macros gives the same contents as the bit mask of the IHP macros.
A history word uses 48 of its 64 bits.

3 Clock gates
=============

Every clock gate is an ``xpic_clock_gate`` wrapper holding one cell,
``u_cell``, with ``scan_en`` on its test enable. The cell is
``sg13g2_slgcp_1`` in the IHP build and ``sky130_fd_sc_hd__sdlclkp_1`` in the
sky130 build. Both latch the enable while the clock is low. The gates are
listed below.

==============================================  =====  ==========================================
Wrapper instance                                Count  Gated registers
==============================================  =====  ==========================================
``u_filter.g_weight[n].u_gate``                 32     weight ``n``
``u_cell[c].u_cell.u_scale_gate``               2      copy of ``init_scale``
``u_cell[c].u_cell.u_product_gate``             2      column product output
``u_cell[c].u_cell.g_slot[s].u_slot_gate``      4      coefficient slot ``s`` (0, 1)
``u_cell[c].u_cell.u_operand_gate``             2      multiplier operands
``u_cell[c].u_cell.g_gain[k].u_gain_gate``      16     accumulated gain of local row ``k`` (0 to 7)
==============================================  =====  ==========================================

The 58 gates match the count of ``sg13g2_slgcp_1`` and
``sky130_fd_sc_hd__sdlclkp_1`` cells in the synthesized netlists of both kits.
The synchronizers (``u_rst_core``, ``u_rst_apb``, ``u_cdc.u_sync_core`` and
``u_cdc.u_sync_apb``) contain no kit cell by name and are built from the
reset flops that synthesis selects in each kit.

4 Verification
==============

``scripts/check_wrappers.sh`` checks that the two builds read the same files
outside the wrapper folders and that both folders hold the same modules with
the same headers and ports. ``scripts/compare_traces.sh`` runs the testbench on
the sky130 netlist at 80 MHz and compares the output traces of the sky130 and
IHP netlists at equal clock periods (``clk_core`` 12.5 ns, ``clk_apb`` 20 ns)
in zero-delay simulation. Both are run by the ``ref-checks`` target.
