==========================================
Run e: placement within 5% of the period
==========================================

Run ``e`` took the RTL with the vectoring unit's second input register and
its coded operand selects (commit 93c2673) through the flow of run ``d_ks``.

==================================  ====================
Figure                              e
==================================  ====================
Synthesized cells                   67,427
Without buffers and ties            64,077
Flops                               7,851
Core                                2124.96 x 1417.50 um
Utilization, floorplan / placed     51.96% / 59.4%
WNS / TNS after global placement    -0.82 / -14.6 ns
WNS / TNS after detailed placement  -1.35 / -7.66 ns
==================================  ====================

After detailed placement the worst paths had slews of up to 2 ns::

    u_vectoring/partial[7]_reg/Q   0.125 pF  0.833 ns
    u_vectoring/_13632_/Y          0.113 pF  1.334 ns  (nand2_1)
    u_vectoring/_13755_/Y          0.102 pF  2.061 ns  (a221oi_1)
    u_vectoring/column_sum_re[33]_reg/D      -1.352 ns slack

The repair after global placement had left -0.01 ns. Legalization had moved
its buffers and left small gates driving long nets. ``place_connect.tcl`` now
repairs design and setup once more after detailed placement and legalizes
what it adds (3 min 24 s), which gave:

==================================  ====================
WNS / TNS, slow, func               -0.07 / -0.41 ns
Worst hold, ideal clocks            -0.63 ns (SRAM inputs)
==================================  ====================

The target for the trial netlist was -0.43 ns (5% of 8.51 ns), so it is met.
The remaining paths start at the vectoring unit's select registers and end at
its products. Synthesis merged some of the four select registers where their
codes agree. The hold misses are the SRAM data inputs (DR-6) and are left to
the repair after the clock tree. ``excerpts/`` holds the timing summary, the
worst paths, the placement and floorplan checks and the chain summary.
