=====================================
First placements: base and run2
=====================================

Runs ``base`` (RTL of 16:45) and ``run2`` (RTL of 17:31) went through
floorplan, power grid, scan insertion and placement with the slow and fast
corners loaded. Timing is at the slow corner in ``func`` with ideal clocks,
5% derates and 0.25 ns setup uncertainty.

=================================  ==============  ==============
Figure                             base            run2
=================================  ==============  ==============
Synthesized cells (no buffers)     107,280         107,958
Core (um)                          2281 x 1520     2282 x 1520
Placed cells                       124,652         128,156
WNS / TNS (ns)                     -0.602 / -16.8  -1.439 / -51.9
Worst hold, ideal clocks (ns)      -0.614          -0.60
=================================  ==============  ==============

In ``run2`` the worst paths ran from a rotation cell's product register to
the vectoring unit's rounded product::

    u_cell[0].u_cell/product[39]_reg/Q   0.140 pF  0.893 ns
    u_vectoring/_55552_ ... _55803_      ripple carry of the 36-bit sum
    u_vectoring/q_im[7]_reg/D            9.321 ns arrival, 7.882 ns required

The register drives a wire of about a millimetre from the north band, and
the sum of the cells' partials, its rounding and its saturation followed in
the same cycle. The RTL now registers the partial sums at the vectoring input
(``product_ready`` answers for that register), which removes the wire from
the path. The ripple carry that remains is a matter of the adder mapping in
synthesis.

The hold misses are at the SRAM data inputs, which need 0.895 ns of hold at
the slow corner (DR-6). They are left to hold repair after the clock tree.
