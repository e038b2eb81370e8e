===========================================
First synthesis and the rotation cell count
===========================================

Run ``base`` was the first ORFS synthesis of the full RTL (commit of
16:45, ``ROT_CELLS`` = 2), with the flow's own Yosys script, hierarchy kept,
the Kogge-Stone adder map and no Booth recoding. It gave far more cells than
the statement of work's estimate of about 33,000.

==========================  ==============  ==============
Unit                        Cells (base)    Plan estimate
==========================  ==============  ==============
Rotation cell 0             32,888          6,500
Rotation cell 1             34,009          6,500
Filter and weight update    32,159          7,500
Vectoring unit              23,286          6,000
Sample history              2,917           2,500
Registers and crossings     1,095           1,500
Whole block                 130,088         33,000
Whole block, no buffers     107,280
==========================  ==============  ==============

The cause is the arithmetic. The plan's formats need fourteen multipliers of
18 x 20 to 24 x 19 bits (four in each rotation cell, four in the vectoring
unit, three in the filter), and Yosys maps each one as an array of about
2,400 cells without Booth recoding. The 7,615 flops (about 40% of the area)
come mostly from the 32 weights, the operand and product pipelines and the
cells' coefficient and gain registers.

The same RTL was then synthesized flat in Yosys alone, mapped to the slow
Liberty with ``abc -D 8510``, at each value of ``ROT_CELLS``, with and without
Booth recoding. The update interval comes from ``tb/unit/run_smoke.sh``.

==========  ==============  ==============  ==================
ROT_CELLS   Cells, plain    Cells, Booth    Update interval
==========  ==============  ==============  ==================
1           54,247          45,264          482 cycles
2           70,219          57,659          291 cycles
3           87,197          71,142          236 cycles
==========  ==============  ==============  ==================

One cell comes nearest the estimate of 33,000, but misses the specification's
limit of 320 cycles an update by half. ``ROT_CELLS`` therefore stays at 2, the
smallest count that meets the limit, and the flow uses Booth recoding. At
57,659 cells the block is 1.75 times the estimate and within the ceiling of
the locked limits (66,000 planned, 1.5 times that for the synthesized
netlist). The floorplan follows the synthesized area, so the core grows with
it.
