=================================================
Power breakdown of release 1.1 (sign-off of zr)
=================================================

Release 1.1 draws 85.42 mW in the sign-off of run ``zr`` (typical corner,
``func`` mode, extracted parasitics, the whole ``workload`` run of the
sign-off bench). The tables below split that figure by group, by clock
subtree and by unit. They were written by ``make power-breakdown`` with
``POWER_SIGNOFF`` set to run ``zr``'s sign-off folder of release 1.1 and
``POWER_ODB`` to the database it read (``lp/clock_network.tcl`` walks the
clock network from each clock port and marks every cell below a clock
gate; ``lp/power_breakdown.py`` joins that walk with the sign-off's
``power/instances.tsv``). The same target on run ``z``'s release 1.0
sign-off gave 85.36 mW with the same shares.

A clock cell is a leaf when it drives registers or SRAMs only, an upper
buffer when it drives other clock cells, and a load when its output is
unconnected (the balancing cells that the tree builder adds). A cell or
register is gated when a clock gate lies between it and the port.

1 Groups
========

The sign-off's own groups, in mW.

::

    ======================  =====
    Figure                  mW   
    ======================  =====
    power_mw                85.42
    clock_power_mw          32.41
    sequential_power_mw     29.00
    combinational_power_mw  15.72
    macro_power_mw          8.29 
    internal_power_mw       63.01
    switching_power_mw      22.39
    leakage_power_mw        0.02 
    ======================  =====
    

2 Clock network
===============

The clock network takes 32.41 mW, 38% of the block. Its free-running
``sg13g2_buf_16`` leaves take 18.50 mW (805 leaves, 23 uW each) and its
free upper buffers 9.75 mW (256 buffers). The 533 load cells of the core
tree take 2.38 mW, most of it in 165 ``buf_16`` and ``buf_8`` loads. The
766 buffers below the 58 clock gates take 1.28 mW, since those gates are
closed in most cycles. Every clock buffer of the tree is a ``buf_16``
except one.

::

    ========  =====  =======  ==============  =====  ========  =========  ========
    Clock     Role   Subtree  Cell            Count  Internal  Switching  Total mW
    ========  =====  =======  ==============  =====  ========  =========  ========
    clk_apb   leaf   free     sg13g2_buf_16   32     0.23      0.07       0.30    
    clk_apb   load   free     sg13g2_inv_1    20     0.00      0.00       0.00    
    clk_apb   upper  free     sg13g2_buf_16   5      0.04      0.06       0.09    
    clk_core  gate   free     sg13g2_slgcp_1  58     0.11      0.01       0.12    
    clk_core  leaf   free     sg13g2_buf_16   805    13.65     4.85       18.50   
    clk_core  leaf   free     sg13g2_buf_8    1      0.01      0.00       0.01    
    clk_core  leaf   gated    sg13g2_buf_16   552    0.66      0.22       0.89    
    clk_core  load   free     sg13g2_buf_1    4      0.01      0.00       0.01    
    clk_core  load   free     sg13g2_buf_16   83     1.40      0.00       1.40    
    clk_core  load   free     sg13g2_buf_8    82     0.70      0.00       0.70    
    clk_core  load   free     sg13g2_inv_1    105    0.04      0.00       0.04    
    clk_core  load   free     sg13g2_inv_16   4      0.02      0.00       0.02    
    clk_core  load   free     sg13g2_inv_2    90     0.05      0.00       0.05    
    clk_core  load   free     sg13g2_inv_4    119    0.14      0.00       0.14    
    clk_core  load   free     sg13g2_inv_8    8      0.02      0.00       0.02    
    clk_core  load   gated    sg13g2_buf_1    2      0.00      0.00       0.00    
    clk_core  load   gated    sg13g2_inv_1    36     0.00      0.00       0.00    
    clk_core  upper  free     sg13g2_buf_16   256    4.46      5.29       9.75    
    clk_core  upper  gated    sg13g2_buf_16   214    0.18      0.21       0.39    
    all                                       2476                        32.41   
    ========  =====  =======  ==============  =====  ========  =========  ========
    

3 Registers
===========

The free-running ``clk_core`` flops draw 4.4 to 5.9 uW each, almost all of
it the internal power of the clock pin, while a flop behind a gate draws
0.2 uW (filter weights) to 1.7 uW (rotation cell slots). 5,182 of the
7,706 ``clk_core`` flops run free. The largest free groups are the filter
(1,144), the vectoring unit (979), each rotation cell (938) and the history
(825). Which of them load in few cycles is measured from the workload in
``runs/2026-12-26_lp_registers.rst``.

::

    ========  ================  =======  =====  ====  =======
    Clock     Unit              Subtree  Flops  mW    uW each
    ========  ================  =======  =====  ====  =======
    clk_apb   u_apb_regs        free     83     0.18  2.19   
    clk_apb   u_cdc             free     90     0.18  2.03   
    clk_apb   u_rst_apb         free     2      0.00  2.22   
    clk_core  top               free     33     0.17  5.06   
    clk_core  u_cdc             free     91     0.42  4.66   
    clk_core  u_cell[0].u_cell  free     938    5.44  5.80   
    clk_core  u_cell[0].u_cell  gated    750    1.30  1.73   
    clk_core  u_cell[1].u_cell  free     938    5.55  5.92   
    clk_core  u_cell[1].u_cell  gated    750    1.27  1.70   
    clk_core  u_filter          free     1144   5.12  4.48   
    clk_core  u_filter          gated    1024   0.21  0.21   
    clk_core  u_history         free     825    3.68  4.46   
    clk_core  u_rst_core        free     2      0.01  5.19   
    clk_core  u_sequencer       free     83     0.41  4.93   
    clk_core  u_tapload         free     149    0.70  4.68   
    clk_core  u_vectoring       free     979    4.35  4.44   
    ========  ================  =======  =====  ====  =======
    

4 Logic, data buffers and SRAMs
===============================

Combinational logic and data buffers together take about 16 mW, two thirds
of it in the rotation cells (7.2 mW logic, 3.6 mW buffers and delay cells).
The filter's logic draws 1.13 mW and the vectoring unit's 1.07 mW, so the
idle multiplier operands of section 11.2 of the plan can gain at most about
1 mW. The SRAMs take 8.29 mW, 5.33 mW of it in the history, and are
already enabled only on an access.

::

    ================  =======  ======  ====
    Unit              Kind     Cells   mW  
    ================  =======  ======  ====
    top               buffers  1035    0.51
    top               logic    118889  0.00
    u_apb_regs        buffers  37      0.00
    u_apb_regs        logic    250     0.01
    u_cdc             buffers  50      0.00
    u_cdc             logic    321     0.00
    u_cell[0].u_cell  SRAM     2       1.49
    u_cell[0].u_cell  buffers  2053    1.80
    u_cell[0].u_cell  logic    15058   3.66
    u_cell[1].u_cell  SRAM     2       1.46
    u_cell[1].u_cell  buffers  2106    1.76
    u_cell[1].u_cell  logic    14973   3.57
    u_filter          buffers  2348    0.46
    u_filter          logic    13550   1.13
    u_history         SRAM     2       5.33
    u_history         buffers  787     0.92
    u_history         logic    2273    0.22
    u_rst_apb         logic    2       0.00
    u_rst_core        logic    2       0.00
    u_sequencer       buffers  27      0.00
    u_sequencer       logic    207     0.00
    u_tapload         buffers  83      0.00
    u_tapload         logic    457     0.00
    u_vectoring       buffers  2116    0.60
    u_vectoring       logic    14318   1.07
    ================  =======  ======  ====
    
    Instance power sum 85.42 mW, report power_mw 85.42 mW

5 Where release 1.2 can gain
============================

The goal is 68.3 mW, 17.1 mW below release 1.1. The estimates below are
taken from the typical-corner Liberty and the figures above, and are
estimates only until a trial tree and a full run measure them.

======================================  ===========  ==========================================
Change                                  Estimate     Basis
======================================  ===========  ==========================================
Leaves and early branches sized down    10 to 13 mW  805 free leaves at 17 uW internal each as
                                                     ``buf_16``, about 4.5 uW as ``buf_4``, and a
                                                     quarter of the input load on upper nets
Balancing loads cut to need             up to 2 mW   165 ``buf_16`` and ``buf_8`` loads, 2.1 mW
Registers that load rarely, gated       3 to 4 uW    a free flop draws 4.4 to 5.9 uW, a closed
                                        a flop       one 0.2 to 1.7 uW, and its leaf stops too
Idle multiplier operands                under 1 mW   logic of filter and vectoring, 2.2 mW
Cells downsized after routing           under 1 mW   data buffers and delay cells, 6 mW in all
======================================  ===========  ==========================================

Not measured here: the power of release 1.2's tree and gates, which only a
trial tree on its placed design and its sign-off can give.
