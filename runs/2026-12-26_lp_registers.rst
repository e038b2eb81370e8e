==================================================
Register loads and the release 1.2 RTL patch (lp)
==================================================

Release 1.1 clocks 5,271 of the 7,795 ``clk_core`` flops of its RTL in every
cycle, although most of them load in only a few cycles of the workload. This record gives the share
of cycles in which each register loads, the registers that release 1.2 puts
behind new clock gates, the multiplier operands that now hold for products
that nothing uses, and the checks of the patch.

Measurement
===========

``make lp-loads`` runs ``lp/register_loads.py`` on the release 1.1 sources
and then on the release 1.2 sources (patch of commit 88cbb34). The script
elaborates each copy flat in Yosys and extracts every register's enable,
with synchronous clears counted as loads (``opt_dff -nosdff``). It then runs
the sign-off bench's workload run on the elaborated design, exactly as the
sign-off runs it (``+verilator+seed+1 +test=workload +period_ns=8.51``), and
counts at each ``clk_core`` edge the registers whose enable is high, or whose
next value differs from the present one where there is no enable. A register
behind a gate counts the edges of its gated clock. Both runs ended with
``BENCH PASS`` and ``FIGURE update_cycles 291`` over 6,391 ``clk_core``
cycles::

    register loads: 6391 clk_core cycles, 5271 free flops, 2524 gated flops behind 58 gates, 175 clk_apb flops left out
    register loads: 6391 clk_core cycles, 4353 free flops, 3441 gated flops behind 72 gates, 175 clk_apb flops left out

The first line is release 1.1, the second release 1.2. The whole run is
counted, warm-up included, as the sign-off's power is.

Release 1.1 registers
=====================

The register groups of release 1.1 are listed below with their flops in the
RTL and the share of cycles in which they load. A share given as a range is
that of the group's registers from lowest to highest.

==========  =================================  =====  =============  ==========
Unit        Registers                          Flops  Load share     Clock
==========  =================================  =====  =============  ==========
filter      weights                            1,024  0.27%          gated (32)
cell, each  operands                           158    51.1%          gated
cell, each  column product                     68     4.0%           gated
cell, each  coefficient slots                  188    2.0%           gated (2)
cell, each  gains of the local rows            320    0.5 to 4.3%    gated (8)
cell, each  copy of ``init_scale``             16     0.02%          gated
history     regressor taps                     384    0.25%          free
history     regressor decision                 48     0.25%          free
history     sample register and write address  114    49.8%          free
history     decision register                  66     29.8%          free
history     drop counters                      48     0 to 27.4%     free
history     SRAM wrapper read data             128    1.0%           free
filter      scaled errors                      72     0.25% each     free
filter      a priori errors                    72     0.25% each     free
filter      operands (s2)                      108    8.0 to 16.5%   free
filter      factors (s3)                       148    16.5%          free
filter      partial products (s4)              212    16.5%          free
filter      products (s5)                      147    16.5%          free
filter      sums (s6)                          110    8.0 to 16.0%   free
filter      new weight and accumulators        102    8.0%           free
filter      weight read ports                  96     2.1 to 4.5%    free
vectoring   partial sums of the cells          136    4.0%           free
vectoring   column sum                         72     4.0%           free
vectoring   column gain                        18     4.0%           free
vectoring   coefficients                       94     4.0%           free
vectoring   gain inverse                       22     0.25%          free
vectoring   registers of steps 2 to 14         309    4.0 to 4.3%    free
vectoring   multiplier operands                167    12.0 to 20.0%  free
vectoring   multiplier products                167    12.0 to 20.0%  free
vectoring   step sequence                      24     92.2%          free
cell, each  multiplier products                158    47.2 to 50.1%  free
cell, each  rotation sums and steps            182    49.0 to 52.0%  free
cell, each  bank write data                    64     52.3 to 52.8%  free
cell, each  entry and gain sums                70     38.7 to 41.0%  free
cell, each  column accumulator                 68     21.3%          free
cell, each  bank wrapper read data             128    9.6 to 10.1%   free
cell, each  gain read port                     40     6.0 to 10.0%   free
tap-load    output data                        64     4.0%           free
tap-load    skid data                          64     0%             free
top         status read value                  32     2.0%           free
crossings   read value hold                    32     2.0%           free
==========  =================================  =====  =============  ==========

The remaining 795 free flops are control registers, counters and pipeline
tags. Among them, the configuration copies, hold flags and counters of the
crossings, the sequencer and the cells (about 190 flops, in groups of 8 to 18
on one enable) load in under 0.3% of the cycles.

Gated registers
===============

Release 1.2 puts the groups below behind 14 new ``xpic_clock_gate``
instances, each with ``scan_en`` on its test input as the 1.0 gates have.
The flops are those of the release 1.2 synthesis (run ``lp``), which drops
constant and unread bits, and the share is that of the gate's enable in the
release 1.2 run.

=================================  =====  ======  ==================================================
Gate                               Flops  Share   Enable
=================================  =====  ======  ==================================================
``u_history.g_tap[d].u_gate``      4x96   0.25%   ``read_valid[1]`` and ``read_delay[1] == d``
``u_history.u_decision_gate``      48     0.25%   ``decision_accept``
``u_filter.g_scaled[m].u_gate``    2x36   0.25%   ``s5_valid``, ``s5_op`` and ``s5_index[4]``
``u_filter.g_error[m].u_gate``     2x36   0.25%   ``s7_valid`` and ``s7_index``
``u_vectoring.u_partial_gate``     136    4.0%    ``capture``
``u_vectoring.u_sum_gate``         60     4.0%    ``sum_load``
``u_vectoring.u_accept_gate``      18     4.0%    ``accept``
``u_vectoring.u_inverse_gate``     21     0.25%   ``update_start``, ``advance``, ``final_step[10]``
``u_vectoring.u_coef_gate``        94     4.0%    ``update_start``, ``advance``, ``step[12]``
=================================  =====  ======  ==================================================

These are 905 flops behind 14 gates, so 3,429 of the 7,917 flops of the
synthesized netlist are gated. Every register keeps its reset, and each
gate's enable is exactly the load condition that its registers had. Seven
of the enables are decoded from flops through a few gates. The other two
have no registered form that loads in the same cycle, and they were kept as
they are. ``decision_accept`` runs through the 9-bit lateness subtraction
and its comparisons, and ``capture`` through the cells' ``product_valid``,
which come from the far ends of the north band. The same path already
returns to the cells as ``product_ready`` within the cycle, so the gate
enable is not the longest branch of it. The setup of both enables at their
gates must be read on the placed design.

The groups below were left free, for the reasons given.

* The decision and sample registers and the tap-load's skid and output
  data load on ``dec_valid``, ``smp_valid`` and ``tap_ready``, which arrive
  4.25, 3.4 and 3.8 ns late, so their gate enables would be long late paths
  with no registered form. The sample and decision registers also load in
  30 to 50% of the cycles.
* The rotation cells' multiplier products, rotation sums, bank write data
  and entry sums load in 39 to 53% of the cycles.
* The SRAM wrapper read data registers are part of the kit wrappers, which
  the memory map holds to the same ports in both kits.
* The vectoring unit's step registers (309 flops at 4%), the filter's
  pipeline from s2 to s6 (725 flops at 8 to 16.5%), the status and read
  value holds (64 flops at 2%) and the small groups of the crossings, the
  sequencer and the cells named above would each gain about as much per
  flop. They were left out to keep the starting utilization inside its
  window (``runs/2026-12-26_lp_synth_first.rst``), where 5,605 um2, or
  about 350 gated flops, remain above the lower edge.

Idle data paths
===============

Each new enable below is formed from one registered signal of the module
that discards the product. The loads are those of the operand register in
the workload run of release 1.1 and of release 1.2.

========================  ==========================================  =====================================  ===========
Multiplier                Product that no stage uses                  Term added to the operand load         Loads
========================  ==========================================  =====================================  ===========
vectoring, multiplier 3   r r of step 9 in columns 0 to 14, read      ``final_step[8]``, on the step 8 load  1,024 to 784
                          only for the gain inverse of column 15      of ``operand_a3`` and ``operand_b3``
filter, cross product     ``(hr - hi)(er + ei)`` of the two scaled    ``s2_op != OP_SCALE``, on the load of  1,056 to 1,024
                          errors, which use only rr and ii            ``factor_a_sum`` and ``factor_b_sum``
========================  ==========================================  =====================================  ===========

One more idle product was found and left as it is. Multiplier 0 forms
``s0 (2^18 - v)`` at step 13 of column 15, and ``sqrt_previous`` takes it at
step 14, but ``update_start`` sets ``sqrt_previous`` again before any column
reads it. Holding those operands would need ``final_step`` two flops longer
and saves one multiply in an update of 291 cycles.

The rotation cells' operands and the SRAM enables already hold when idle.

Function
========

The commands of ``make lp-bench`` and ``make lp-mutants`` were run with
``-j 2`` and ``-j 3`` on the patch of commit 88cbb34, with output in
``build/signoff/lp_bench`` and ``build/signoff/lp_mutants``. The figures
are compared with release 1.1's sign-off (run zr).

========================  ==============  ==============  ===========
Figure                    1.1 (run zr)    1.2 (lp)        Bar
========================  ==============  ==============  ===========
Bench runs passed         12 of 12        12 of 12        all
Update interval           291 cycles      291 cycles      320
Interval with ``SEND``    291 cycles      291 cycles      320
Line coverage             100%            100%            90%
Branch coverage           99.7%           99.7%           90%
Mutants caught, all       29 of 30        27 of 30        26 of 30
Mutants caught, control   16 of 20        16 of 20        14 of 20
========================  ==============  ==============  ===========

The draw follows the text of each expression. Four mutants of release
1.1's draw lay in the register blocks that the patch rewrote (the regressor
taps, the scaled and a priori errors and the coefficients), so the draw of
all modules changed in those places. The survivors are the following.

* 4: ``u_history.g_tap[3].taps`` never reset. No output can show it. After a
  reset ``regressor_valid`` is low, and it rises only with the fourth read of
  a fetch, which has loaded all four tap groups. No unit reads a tap before
  that. The same holds for release 1.1's ``regressor_u``, whose lost reset
  was not in its draw.
* 23: ``'!sum_valid | accept'`` stuck at 1 in the vectoring unit's
  ``sum_load``, as in release 1.1.
* 32: ``u_cdc.cfg_acknowledge`` never reset, in release 1.1 code that the
  patch does not change. By reasoning, it can show only when ``rst_core_n``
  falls while the acknowledge is high and a ``clk_apb`` edge comes before the
  next ``clk_core`` edge. The sign-off bench, which stays that of release 1.1,
  has no such run.
* 102, 105, 106 and 107 (control), as in release 1.1.

Neither idle-path enable was in this draw. Stuck at 1, each gives release
1.1's module. Whether a proof can decide them was tried with SymbiYosys
(``abc pdr``) on a miter of release 1.1's module against the same module
with only the new term, every flop starting at zero, as the sign-off's
mutant proof starts. The filter's weight gates were taken as always open in
both copies. The miter was seen to fail in 5 steps of bounded model checking
with a planted fault (``gain_row`` one too high).

==========================  ==============================================
Module                      Result
==========================  ==============================================
``xpic_filter``             undecided after 20 minutes, PDR at frame 7
``xpic_vectoring``          undecided after 20 minutes, PDR at frame 2
==========================  ==============================================

On the filter, k-induction (``smtbmc yices``, depth 8) found no failure in
its base case and was not inductive. Neither proof closes in the minute that
the sign-off gives a mutant, so either enable, if drawn, is likely to stand
as a survivor that no output can show. The mutant bars leave one mutant of
slack in the draw of all modules and two in the control draw.

Outputs
=======

Every output port (``apb_rdata``, ``apb_ready``, ``apb_slverr``, ``tap_valid``,
``tap_last``, ``tap_data`` and ``scan_out``) was written at every edge of
``clk_core`` and of ``clk_apb`` by a recorder bound into ``xpic_rls``, in
zero-delay Verilator runs of the release 1.1 and 1.2 RTL with the kit's SRAM
models. The recorder and its script stay in the build folder.

====================================  ===========  ==========  =======
Bench                                 clk_core     clk_apb     Result
====================================  ===========  ==========  =======
Sign-off bench, 12 runs               433,974      184,654     equal
Trace bench (8.51 and 20 ns)          16,000       6,808       equal
====================================  ===========  ==========  =======

Every run passed on both releases. The trace bench's own trace files were
also equal. A release 1.2 copy with a planted fault (the a priori error gate
of index 14 instead of 15) made the workload run differ first at
``clk_core`` cycle 1,401, where the bench also failed.

Power estimate
==============

``lp/power_estimate.py`` (``make lp-power``) estimates the gain from the
release 1.1 sign-off's instance power at the typical corner (run zr) and its
routed netlist. A gated flop keeps its power only in the share of cycles in
which its gate opens. Each clock buffer's power is shared out over its
sinks, and the gated flops' part of it is taken to stop in the same way,
which assumes that the clock tree gives the gated flops leaves of their own.
A new gate is charged the mean power of the 58 present gates. The multipliers
whose operands now hold are the cells between their operand and product
flops, and their power is taken to follow the operand loads. All figures
below are estimates.

=================================  =====  ===========  ===========  ===========
Change                             Flops  Flops (uW)   Leaves (uW)  Gain (uW)
=================================  =====  ===========  ===========  ===========
Regressor taps, 4 gates            384    1,541        1,199        2,725
Regressor decision                 48     191          142          330
Scaled errors, 2 gates             72     285          222          502
A priori errors, 2 gates           72     286          227          508
Partial sums of the cells          136    569          459          985
Column sum                         60     257          213          449
Column gain                        18     89           62           143
Gain inverse                       21     88           67           153
Coefficients                       94     390          284          645
Vectoring multiplier 3 (idle)                                       56
Filter cross product (idle)                                         6
Total                              905                              6,503
=================================  =====  ===========  ===========  ===========

This is 7.6% of release 1.1's 85.42 mW. About 2.9 mW of it is the leaf
buffers' share at release 1.1's tree, whose leaves are ``buf_16``. A tree
sized to its loads draws less at every leaf, so this part falls with it.
The hold multiplexers removed with the gated registers toggle only when their
data changes, and their gain is not counted.

Not checked
===========

Timing, the clock tree, power with extracted parasitics, gate simulation
and the sign-off checks beyond lock, design, bench, coverage and mutants were
not run on release 1.2. The sky130 reference build was not synthesized with
the patch.
