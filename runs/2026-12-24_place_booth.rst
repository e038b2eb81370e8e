======================================================
Booth synthesis and adder maps at placement (b to d)
======================================================

After the first placements the synthesis script was changed to Booth
multipliers, and the adder map and ABC script were chosen by placing each
variant. All runs use 4 threads, both corners loaded, and the same floorplan
script, so the core follows the synthesized area.

==========  ==================================  ================  ==========  ==============  ================  ================
Run         Synthesis                           Cells (no buf.)   Synth time  Core (um)       WNS/TNS global    WNS/TNS detailed
==========  ==================================  ================  ==========  ==============  ================  ================
b_hc        Booth, Han-Carlson, stock abc -D    62,065 (58,787)   650 s       2076 x 1383     -3.75 / -366      -3.79 / -472
c_hc        Booth, Han-Carlson, short ABC       63,772 (60,409)   89 s        2099 x 1399     -1.56 / -60       -1.67 / -159
c_ks        Booth, Kogge-Stone, short ABC       67,009            95 s        2119 x 1414     -0.93 / -37       stopped
c_none      Booth, no adder map, short ABC      62,264            63 s        2091 x 1395     -1.43 / -116      not run
d_ks        c_ks, 1 ns slew limit, repair       67,273 (63,868)   95 s        2123 x 1415     -1.02 / -47       -0.45 / -12.7
==========  ==================================  ================  ==========  ==============  ================  ================

The stock ABC script took 11 minutes and gave the worst slack, so a short
script (``strash; &dch -f; &nf -D 8510``) replaced it. Kogge-Stone adders gave
the best slack for 2 to 3% more area. The kit's Liberty allows a 2.5 ns slew,
which left long nets unbuffered, so the flow's own SDC limits slew to 1 ns.
Timing repair after the resize step (``place_repair.tcl``) brought run d_ks
from -1.02 ns after global placement to -0.45 ns after detailed placement.
A first d_ks run gave -0.48 ns, so results move by tens of picoseconds from
run to run.

The worst paths of d_ks after detailed placement::

    slack     startpoint                      endpoint
    -0.450    u_vectoring/step[3]_reg/Q       u_vectoring/product1[39]_reg/D
    -0.421    u_vectoring/step[9]_reg/Q       u_vectoring/product1[38]_reg/D
    -0.414    u_vectoring/step[9]_reg/Q       u_vectoring/product0[18]_reg/D

In these 92 endpoints the one-hot step bits fan out to the operand muxes of
all four vectoring multipliers, about 3.7 ns, before a 5.4 ns Booth multiply.
The RTL now gives each multiplier a coded select register of its own, loaded
with the next step, so the mux starts from a local flop. The first d_ks run
also showed the vectoring input sum at -0.48 ns, which the second register
stage at the vectoring input removed (+0.02 ns in the second run).

The hold misses of about -0.6 ns with ideal clocks are the SRAM data inputs
(DR-6), left to repair after the clock tree.
