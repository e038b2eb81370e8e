==========================================
First synthesis of release 1.2 (run lp)
==========================================

Run ``lp`` is the first synthesis of the release 1.2 sources, made by
``make lp-synth FLOW_CORES=3`` at commit 88cbb34. It runs the release 1.0
synthesis script and settings (``lp/config.mk``, variant ``lp``) on the
release 1.0 RTL with the release 1.1 patches and ``lp/rtl.patch`` applied.
The patch adds 14 clock gates and two idle data path enables
(``runs/2026-12-26_lp_registers.rst``). Removing a register's hold
multiplexer lowers the standard cell area, so the area is checked here
against the outline window before any layout.

Figures
=======

The three syntheses are compared below. Standard cell area is the chip area
of ``synth_stat.txt`` less the six SRAMs (2 x 150,102.40 and
4 x 50,489.13 um2, or 502,161.34 um2, from the macros' Liberty). Flops
behind gates are counted by ``scripts/gen_memory_map.py`` on each netlist.

==========================  ==============  ==============  ==============
Figure                      1.0 (run z)     1.1 (run zr)    1.2 (run lp)
==========================  ==============  ==============  ==============
Cells, SRAMs included       68,024          68,136          66,577
Flops                       7,911           7,917           7,917
Clock gates                 58              58              72
Flops behind gates          2,524           2,524           3,429
Chip area                   1,562,374.98    1,563,417.69    1,549,101.66
Standard cell area          1,060,213.64    1,061,256.36    1,046,940.33
Against release 1.0                         +1,042.72       -13,273.31
==========================  ==============  ==============  ==============

Release 1.2 holds 14,316 um2 less than release 1.1, or 15.8 um2 for each of
the 905 flops moved behind a new gate, with the gates and the enable logic
counted in. The flop count is unchanged, since no register was added or
removed.

Outline window
==============

The outline check (``scripts/check_outline.tcl``) counts the standard cells
of the floorplan, after ORFS has added tie cells and removed the synthesis
buffers. Release 1.0's 1,069,767 um2 (52.19%) is that figure, not the
synthesis figure. The window of 52 +- 0.5% starting utilization of the fixed
core (3,012,131 um2, SRAMs 502,161 um2) is 1,049,086 to 1,079,208 um2 at
that stage. To read the same figure for release 1.2, the floorplan stage was
run once on this netlist in the build folder (``make floorplan FLOW_VARIANT=lp
FLOW_CONFIG=lp/config.mk ...``, no placement) and the outline check was run
on its ``2_1_floorplan.odb``::

    PASS  utilization  51.69 % (cells 1054691 um2 in 67880 instances, macros 502161 um2, core 3012131 um2), target 52.0 +- 0.5
    PASS  aspect_ratio 1.4991 (core 2124.96 x 1417.50 um), target 1.50 +- 0.01

Release 1.2 is 5,605 um2 (0.19 points) above the lower edge of the window.
The floorplan adds 9,553 um2 to the synthesis figure in release 1.0 and
7,751 um2 in release 1.2 (3,650 buffers removed against 3,401), so a window
taken at synthesis is only approximate. Read at synthesis, release 1.2's
1,046,940 um2 lies 2,060 um2 below 1,049,000.

The mapping moves the area by more than the gating of a few groups. A trial
of the same patch without the coefficient, column sum and column gain gates
(172 synthesized flops fewer behind gates) gave 1,045,568.75 um2, which is
less rather than more. The full patch synthesized twice gave the same
netlist.

Not checked
===========

No placement or timing was run on this netlist, so the setup of the new
gate enables, the clock tree with the new gates and the power are not
measured. The sky130 reference synthesis, the memory map tables, the scan
check and the sign-off ``size``, ``rtl`` and ``equiv`` checks were not run
on release 1.2.
