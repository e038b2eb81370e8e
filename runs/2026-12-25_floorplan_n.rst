==========================================
Runs m and n: the revised floorplan
==========================================

Runs ``m`` and ``n`` place the frozen RTL in the revised floorplan of plan
section 7.3: a 505 um channel in each sandwich, both rotation cells kept in
their regions (channel and half of the centre gap), the history SRAMs 20 um
apart, 20 um keep-out rings along every pin edge, and SRAM grid straps that
stay 20 um clear of it. Run ``n`` also has the synthesis that keeps every
register (``2026-12-25_rtl_registers.rst``). Both ran with 8 threads.

Fences
======

The first attempt fenced each rotation cell with an exclusive region
(``dbRegion``) from the floorplan on. The global placer stopped at once::

    [INFO GPL-0015] Region area:                674869.709 um^2
    [INFO GPL-0017] Fixed instances area:       665857.584 um^2
    [INFO GPL-0019] Utilization:                  3280.549 %
    [ERROR GPL-0301] Utilization 3280.549 % exceeds 100%.

The fixed area is the same for both regions and for every shape of region
tried, so the placer counts the block's whole fixed area against each
fence, and a fence smaller than the block's fixed area cannot be placed.
The fences were then set after global placement, for the detailed placer
only. Run ``m``'s detailed placement could not place cells that the global
placer had put far from their fence (``DPL-0017``), and once those were
moved into their regions, it aligned cells to the fence edges, which are
not on the site grid, and failed its own check on cells that straddle the
two boxes of one region (``DPL-0033``: 558 site alignment and 62 region
failures).

The regions are therefore kept without fences (``flow/scripts/regions.tcl``).
After global placement, every cell of a rotation unit outside its region is
moved to the nearest place inside it, and every other cell inside a region
is moved south to the middle band. After the last repair of placement, the
cells are legalized in three passes with placement blockages: each rotation
cell's logic with everything outside its half of the north band blocked,
then the rest with the north band blocked. On run ``m``'s global placement
this moved 3,772 cells of the rotation units in and 3,837 others out, and
the three passes took 35 s and left a legal placement.
