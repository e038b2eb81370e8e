==============================
Fernier-XPIC: design review
==============================

1 Findings
==========

The plan was reviewed against the statement of work before design work
started, by reviewers who had no part in it. A second reading of the plan
added the cases R2-1 to R2-4. Each finding is listed below with its failing
case, its severity, the fix taken or the reason for none, and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - A rotation with a real cosine and a complex sine costs 10 to 12 real
       products an entry, so three cycles on four multipliers. Two cells then
       need 327 to 340 cycles an update, over 320.
     - serious
     - Accumulated-gain form of the column update, 8 real products an entry
       with three-multiply complex products (plan, section 2.3).
     - Model test of the form against the textbook update, bench figure
       ``update_cycles`` in the workload run
   * - DR-2
     - Rows split by parity give the cells 72 and 64 entries, so one cell
       finishes each odd column late.
     - serious
     - Rows to cells in the pattern 0, 1, 1, 0, giving 68 entries each and
       every column split within one entry (plan, section 3.1).
     - Model test of the split, bench throughput figure
   * - DR-3
     - With one rotation cell its 136 entries need 68 words, more than one
       64-word bank.
     - minor
     - One cell uses all four macros, two per bank. Three cells use six.
     - Synthesis at 1, 2 and 3 cells, counts in the run table
   * - DR-4
     - The centre gap between the cell channels cannot hold the vectoring
       unit, and its width moves with the synthesized area.
     - serious
     - Vectoring unit in the middle band south of the gap. The gap carries
       wiring and the clock trunk only.
     - Floorplan check in CI (region densities after placement)
   * - DR-5
     - The southwest corner cannot hold the APB registers and crossings with
       their scan flops next to about 100 port buffers.
     - serious
     - APB registers and crossings in the west end of the middle band. The
       corner keeps ports, port buffers, reset synchronizers and the clock
       entry.
     - Floorplan check in CI (region densities after placement)
   * - DR-6
     - SRAM data and mask inputs need 1.05 ns of hold at the slow corner and
       0.41 ns at the fast one. The read registers and hold cells were not
       in the cell budget.
     - minor
     - Wrapper read registers and hold buffers counted in the wrapper row.
       Hold is repaired at both corners.
     - Sign-off hold at slow and fast, insertion and skew script
   * - DR-7
     - After a core reset the synchronizer releases in one of two cycles,
       so the modem cannot know which sample became address 0.
     - serious
     - The core ignores valids at the first three edges after the reset
       rises. The modem holds them low through the fourth edge and restarts
       its count (interface, section 3.1).
     - Bench run with a sample in each of the first five cycles after release
   * - DR-8
     - The locked cell ceiling of 66,000 lets the size check pass up to
       99,000 cells.
     - serious as reported
     - No change. The ceiling guards against a runaway netlist. The planned
       size is held by the count at first synthesis and the sizing
       parameter.
     - Cell count at first synthesis in the run table and the README
   * - DR-9
     - A core reset in mid tap-load leaves the XPIC filter with beats of two
       updates.
     - minor
     - A cut set is abandoned. The filter applies a set only at ``tap_last``
       and clears its beat count with the core reset.
     - Bench run with a core reset at each beat of a set
   * - DR-10
     - Back-to-back samples during a regressor fetch starve the reads and
       can overwrite the oldest tap of a 384-late decision.
     - minor
     - Sample writes during the fetch are counted and the regressor is
       discarded when ``L + 3 + W > 511``. Close samples set ``OVERRUN``.
     - Bench run with back-to-back samples during a 384-late fetch
   * - DR-11
     - Traces of the sky130 netlist at 80 MHz and the IHP netlist at
       117.5 MHz differ at every crossing, because crossing timing depends
       on the clock ratio.
     - minor
     - Both netlists are compared at the same clock periods in zero-delay
       simulation, and the sky130 netlist also passes the bench at 80 MHz.
     - Trace comparison script in ``make signoff``
   * - R2-1
     - An antenna fails and its inputs deliver zeros. The columns of its
       taps are only scaled by ``lambda^-1/2`` at every update and leave the
       16-bit range within a few thousand updates.
     - serious
     - Hold flag per column. A column that stored a part of magnitude 4.0
       or more skips the forgetting scale in its next update, with
       saturation as a backstop (plan, section 2.6).
     - Model test of a long single-antenna outage
   * - R2-2
     - Decisions still in the slicer at a core reset carry tags of the old
       count and are paired with new samples.
     - serious
     - Decisions are dropped until 385 sample sets have been written since
       the reset, and counted in ``DROP_WARMUP``.
     - Bench run with stale decisions in flight across a core reset
   * - R2-3
     - At ``lambda`` = 0.999 the growth of a small factor part in one update
       is below half an LSB, so plain rounding freezes it during a fade.
     - serious
     - Stored parts are rounded with an 8-bit LFSR dither (plan,
       section 2.6).
     - Model test of a 20 dB fade after convergence at ``lambda`` = 0.999
   * - R2-4
     - An asynchronous reset of one domain clears the source flops of a
       crossing while the other domain captures them.
     - serious
     - Payloads sit in source-domain hold flops without functional reset.
       Only the handshakes are reset, and the core asks for the
       configuration again after its reset.
     - Bench runs with each reset at every cycle of a transfer

2 Revision after the first full pass
====================================

The first routed layout (run ``j``) replaced the size and floorplan
estimates. The revision of the plan was reviewed against the budgets (R3-1
to R3-4), and the revised sections 7.1 to 7.4, which depart from that
revision in the zone widths, the channel height, the way the rotation cells
are kept in their regions and the clock tree, were reviewed once more by a
reviewer who had only the statement of work and the plan (R4-1 to R4-7).
The later change to a free placement with cells beside the SRAM pins (plan,
section 7.3) was reviewed the same way (R5-1 to R5-7), and so were the
operand registers of the vectoring multipliers (plan, section 4.3), the
ECO's move of clock pins with detour edges and the SPEF divider (plan,
section 7.4) (R6-1 to R6-6). Each finding is listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R3-1
     - With the vectoring unit (255,000 um2) held to the 556 um strip south
       of the centre gap, its zone is at 81% and the filter's zone east of
       it at 80%, while the west end is at 20%, although the band as a whole
       is at 59%. Both zones hold critical paths.
     - serious
     - Zone widths derived from the routed areas at the band's density
       (plan, section 7.3): west zone 200 um, vectoring unit 820 um, filter
       1,105 um. The units of the middle band are placed without fences.
     - Zone densities and each unit's share of its zone in the placed-design
       check (``check_floorplan.tcl``), run ``n``
   * - R3-2
     - The farthest sinks (northeast of cell 1's channel) are about 3,500 um
       from the southwest clock entry, and the first tree already reached
       2.93 ns there. Balancing to 0.6 ns raises early sinks and cannot lower
       the latest one.
     - serious
     - One tree from the port over every sink, balanced across the clock
       gates, clock wires that drive buffers on Metal5 and TopMetal1, and
       an insertion budget in parts (plan, section 7.4), confirmed by a
       trial tree on the placed design before routing.
     - Own insertion and skew check at every corner and mode, trial trees
       in ``runs/2026-12-25_clock_tree_n.rst``
   * - R3-3
     - The corrected size (67,400 synthesized, 88,600 routed instances)
       exceeds the locked 66,000 cells.
     - wrong as stated
     - The size check bounds the synthesized netlist at 1.5 times the planned
       cells (99,000). Routed instances are not counted against it.
     - Sign-off ``size`` check (64,182 logic cells, synthesis of run ``n``)
   * - R3-4
     - At a 530 um channel the region holds its cell at 59% before keep-outs
       and at about 62% after 20 um pin-edge rings, and the height taken from
       the middle band worsens R3-1.
     - minor
     - Channel height derived with the rings subtracted, so that both bands
       come out at the same density: 505 um and 60% from run ``j``'s routed
       areas (plan, section 7.3).
     - Region densities in the placed-design check, run ``n``
   * - R4-1
     - The plan bounds the routed tree at 2.67 ns without derate. With the
       5% late derate that is 2.80 ns, over the 2.7 ns limit.
     - serious
     - Insertion is read with the late derate, so the latest arrival must
       stay at or below 2.57 ns without it (plan, section 7.4). The 2.67 ns
       figure is the pessimistic platform wire, not a bound.
     - Own insertion and skew check, which reads insertion with the derate
   * - R4-2
     - A chain of buffers every 200 um to the northeast corner of cell 1's
       channel (3,458 um) arrives at 2.70 ns before derate, so the budget
       follows the wrong register.
     - serious
     - The tree reaches the far corners through its H-tree branches: in the
       trial, 1.75 ns at the northeast corner of cell 1's channel and
       1.87 ns at the northwest corner of cell 0's (plan, section 7.4).
     - Trial tree of run ``n``, own check on the routed tree
   * - R4-3
     - Splitting a root after the tree adds a buffer level that balancing
       never saw, 0.12 to 0.15 ns below that root.
     - serious
     - No change before routing. The trial's 0.29 ns of register skew
       includes the eight splits. A split subtree that comes out late is
       measured by the own check on the routed tree.
     - Own insertion and skew check at every corner and mode
   * - R4-4
     - The budgeted latest path carries three balancing delay buffers
       (0.36 ns), so either it is not the latest path or the buffers raise
       insertion.
     - wrong as stated
     - The budget is the trial's latest register as built. The tree builder
       balanced that gated branch against the deeper register branches by
       its own estimate. Insertion stays within the limit with them.
     - Trial tree of run ``n``
   * - R4-5
     - With buffers every 200 um, no trunk net is longer than 300 um, so the
       non-default rule chosen by length never reaches the trunk.
     - wrong as stated
     - The rule was set on every clock net that drives clock buffers, and
       global routing overflowed and dropped it from 52 nets (run ``p``).
       It stays on the nets that span more than 800 um (two in run ``u``),
       the port-to-root net among them (``cts_repair.tcl``).
     - Count of ruled nets in the tree step's log, global route of run ``u``
   * - R4-6
     - The middle band's units add up to 767,400 um2, not 760,800, which
       gives equal densities at 502 um. The zone widths add up to 2,146 um in
       a 2,125 um band, so the west zone is at 65%.
     - minor
     - Figures corrected (plan, section 7.3). The 505 um channel stays
       (59.8% north, 60.4% middle), and the west zone is planned at 65%.
     - Region densities in the placed-design check
   * - R4-7
     - The plan rejects one rotation cell for needing 483 cycles against a
       limit of 320, but the statement of work accepts one cell at about 460
       cycles.
     - wrong as stated
     - Two cells are the planned count. One cell needs 483 cycles, more than
       the 460 allowed for it (plan, section 7.1).
     - Sign-off bench (291 cycles with two cells)
   * - R5-1
     - Timed with the platform's clock wire, the trial tree reaches 2.67 ns,
       or 2.80 ns with the late derate, over the 2.7 ns limit.
     - serious
     - The platform wire is not the routed tree's. Clock nets that drive
       buffers are routed on Metal3 to TopMetal1, and insertion is judged on
       the routed tree with extracted parasitics.
     - Own insertion and skew check of ``make signoff`` (run ``x``: 2.550 ns
       with the derate, skew 0.651 ns at slow, still open)
   * - R5-2
     - The rotation units' cells left south of bank A reach the channel
       through the centre gap, about 1,500 um instead of 100 um, and the plan
       gives no setup figure for the free placement.
     - serious
     - Setup is judged by sign-off on the routed design. Run ``u``'s free
       placement met setup within 0.14 ns at placement and 0.078 ns after
       the tree. The global placer is timing-driven, so it keeps the bank
       reads and multipliers in the channel.
     - Sign-off ``timing`` of run ``x``
   * - R5-3
     - The read data passes a multiplexer before its capture flop, against
       plan section 8. The cells moved beside the pins of bank A may pile up
       along its pin edge, where runs ``q`` and ``r`` overflowed.
     - serious
     - The multiplexer is the read register's enable, because the kit's scan
       flop has none, and the flop is moved one row behind it. The pile-up is
       judged at global route.
     - Global route of run ``x`` (no overflow) and its sign-off, in which no
       SRAM pin misses a slew or capacitance limit
   * - R5-4
     - The region table still places every cell of a rotation unit in its
       region, and the check no longer fails below that.
     - minor
     - Table corrected. The share is the project's own miss, listed in
       ``signoff/pending`` with its figure and the three attempts.
     - Placed-design check (``UNMET`` line), run ``x``
   * - R5-5
     - Run ``u``'s region densities (53 to 57%) cannot all hold with the
       routed areas of plan section 7.2 at about 60%.
     - minor
     - Run ``u``'s densities are at placement, before the tree, repair and
       fill, so they lie below the routed figures.
     - Region densities in the placed-design check
   * - R5-6
     - The power grid has no derived strap width or pitch, and the routing
       blockages over the SRAMs could stop the macro grid.
     - minor
     - The grid is built before the blockages are placed, and routing
       blockages do not remove the grid's shapes. The drop is judged by
       sign-off against the 3% limit.
     - Sign-off ``power`` check of run ``x``
   * - R5-7
     - Size and cycle figures: 64,182 cells against about 33,000, and 291
       cycles an update against the 242 of plan section 3.1.
     - question
     - The size is within the locked ceiling, and plan section 7.2 gives it
       by unit. The 242 cycles of section 3.1 leave out the waits of the
       vectoring unit for late columns, which take longer to rotate, and the
       bench measures the whole update.
     - Sign-off ``size`` check and bench (291 cycles)
   * - R6-1
     - The interpolation and the coefficient scaling follow each other, so
       an operand loaded one step early from a source register would take
       the previous column's ``r`` (coefficients 41% high for a held column
       after a silent one). Feeding it from the multiplier instead would put
       a Booth multiply, rounding and selection in one cycle.
     - question
     - Every operand is loaded from the value that its source register
       takes in that cycle, and each source is formed from a product
       register (rounding, clamp or one adder), never from a multiplier
       directly. The step table of section 4.3 gives each operand's source
       and the step that writes it.
     - Vectoring unit testbench, bit-exact against the model at one, two
       and three cells with stalls; sign-off bench (12 runs)
   * - R6-2
     - If the column gain were selected by a counter that moves when the
       next column is taken, a column's later gain multiplies would take the
       next column's gain.
     - question
     - The gain is registered when its column is taken and read only in
       steps 1 to 7, while the next column can be taken at step 9 at the
       earliest.
     - Vectoring unit testbench with held columns; sign-off bench run
       ``outage``
   * - R6-3
     - A move within the whole core tree could hang a gated register on an
       ungated buffer or under another gate.
     - serious if allowed
     - A pin moves only to a buffer under the same root, which is the first
       cell above it that is not a buffer: the port or its own clock gate.
     - Each move is printed by the ECO with its old and new net; sign-off
       ``rtl`` and ``crossings`` on the ECO's netlist
   * - R6-4
     - A register moved earlier by up to the tree's spread loses that much
       hold margin on its outputs (scan hops, SRAM inputs) and setup margin
       on its inputs.
     - serious if unrepaired
     - The move runs before the ECO's setup, slew and hold repairs, which
       time slow, typical and fast with the moved pins, and sign-off times
       both modes at every corner.
     - Sign-off ``slack`` in ``func`` and ``shift``
   * - R6-5
     - The buffer that takes a moved pin gets more wire, which slows the
       edges of its other loads, and the step measures once.
     - minor
     - The ECO's later step buffers any register clock pin over 140 ps at
       typical, and the own check and sign-off's ``clocks`` measure the
       routed result.
     - Own clock tree check; sign-off ``clocks``
   * - R6-6
     - With ``|`` as the SPEF divider, a bare ``/`` inside a name is still a
       special character, which a strict reader rejects and a top that reads
       the block under an instance path could split.
     - minor
     - No change. Written as ``\/`` with ``/`` as the divider, the same
       names were not found by OpenSTA (1,698 clock nets of run ``x``
       unread), so the divider stays ``|`` and the integration notes name it.
     - Own clock tree check, which fails on any clock net without
       parasitics

3 Release 1.1
=============

Section 10 of the customer's plan (the weight set sent on request, as an
ECO on the release 1.0 layout) was reviewed by a reviewer who had only the
statement of work, that plan and the 1.0 specification (R7-1 to R7-5). Where
the design then departed from it (plan, section 9: the arbitration resting
on the sequencer's states, the proof limited to the changed modules, whole
cones copied, the scan and clock rules for new flops and the repair that
leaves release 1.0 alone), one more reviewer, who had only the statement of
work, the customer's plan and the specification, hunted failures in it
(R8-1 to R8-7). The bench runs named below are those of the release 1.1
configuration (``signoff/xpic_rls_resend.toml``).

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R7-1
     - The core acts on a set only between updates, so a ``SEND`` written in
       cycle 100 of an update cannot act during it, and acting on arrival
       would change ``FORGET`` mid-update. The interval between tap-load
       starts would also read a send load as an update.
     - serious
     - ``SEND`` acts at the update boundary like ``INIT`` and ``CLEAR``, and
       an update in progress serves it with its own load. The 320-cycle
       target is measured between the starts of the updates' own loads
       (interface, section 4.1).
     - Run ``outage``: ``SEND`` written in every cycle of 544 back-to-back
       updates with ``tap_ready`` high, no send load, interval 291
       (``send_update_cycles``); run ``workload`` (``update_cycles`` 291)
   * - R7-2
     - With a load stalled and the send flag set, taking beat 15 lets a send
       load and the weight step start in the same cycle, because
       ``load_busy`` rises a cycle after ``load_start``, and the filter gets
       beats of two updates. An ``INIT`` could clear the weights under a
       stalled send load.
     - serious
     - The weight step starts only inside an update and a send load and the
       initialization only between updates, where a pending initialization
       goes first, and all three wait for a busy or starting load (plan,
       section 9.1). The update's own load serves a pending send.
     - Runs ``stall`` and ``stall +seed=2`` (beat 15 released in each of
       66 cycles across the point where the weight step becomes due, three
       ``SEND`` under a stalled load), run ``config`` (``INIT`` and ``SEND``
       in one set under a stalled load, all-zero set), every set compared
       whole with the model's weights of one moment and ``WEIGHT`` read
       during stalled loads
   * - R7-3
     - A new flop on the nearest leaf buffer would be a ninth load where that
       leaf drives 8, the kit's fanout limit.
     - serious
     - A new clock pin takes the nearest leaf buffer of its root with a free
       output within 200 um and no SRAM in between, or a new leaf buffer
       (plan, section 9.2).
     - Sign-off ``electrical`` and ``clocks`` on the ECO database; own clock
       tree check
   * - R7-4
     - Repair after routing, antenna repair and fill would put added cells on
       fill and leave their nets unrouted, and a new scan flop may need a
       hold buffer.
     - serious
     - Fill is removed first. The patch is placed and repaired (hold in
       shift timing too) before its nets are routed, antennas repaired and
       fill restored, and the result is timed on extracted parasitics.
     - Sign-off ``routing``, ``drc``, ``lvs`` and ``slack`` in both modes on
       the ECO database
   * - R7-5
     - A core reset in the acknowledge window repeats a set with ``SEND``,
       and after the first initialization the flag would send 32 initial
       weights to a filter that held good taps.
     - minor
     - After a core reset no send load starts before the first update has
       completed (``send_armed``), so that update's own load serves it.
     - Run ``reset_min`` (core reset in each of the 28 cycles of a transfer
       with ``SEND``, and ``SEND`` written during a core reset), run
       ``resets``
   * - R8-1
     - The repair left out every release 1.0 endpoint under a margin, but
       the patch can make a 1.0 path worse without touching its cells (a new
       sink on a leaf buffer, a new load on a register's net), and such an
       endpoint would then never be repaired.
     - serious
     - An endpoint of release 1.0 is left out only when its slack is no
       worse than before the patch. One that the patch made worse is
       repaired, with its path's nets released.
     - ECO log (run ``zr``: no endpoint of release 1.0 made worse), sign-off
       ``slack`` in both modes
   * - R8-2
     - ``files.synth`` is the release 1.1 synthesis, whose filter and
       vectoring unit are mapped differently from the layout's, so sign-off
       ``equiv`` has to prove differently mapped multipliers equal.
     - serious if it cannot finish
     - No change. The proof matches registers and compares their next
       state, and sign-off ``equiv`` proved the ECO layout against the
       release 1.1 synthesis in 166 s in run ``zr``.
     - Sign-off ``equiv`` and ``rtl`` on the ECO database (run ``zr``)
   * - R8-3
     - A changed module that drives an unchanged one through logic with no
       register in between would change registers that the proof never
       compares.
     - minor
     - The pins of the unchanged modules keep their names and are compared
       too, and ``cones.py`` stops on any unproven point that is not a
       changed register's input or output.
     - ECO log of ``make eco-resend`` (two changed and six new registers)
   * - R8-4
     - A new leaf buffer could be driven across an SRAM or from a gated
       subtree.
     - minor
     - Its driver is a buffer of the same root (the port or the same clock
       gate) with room under the fanout limit and no SRAM in between.
     - Own clock tree check on the ECO database; sign-off ``frozen``
   * - R8-5
     - The plan's formula for ``start_send`` named only a pending
       initialization.
     - wrong as stated
     - The idle state excludes a running initialization, since
       ``STATE_INIT`` lasts until every ``init_done``. Plan 9.1 says so.
     - Run ``config`` (``INIT`` with ``SEND``)
   * - R8-6
     - The interface said that a ``SEND`` taken during an update is served
       by its own load, while a set that reaches the core after that load
       started gives a second load.
     - wrong as stated
     - Interface 4.1 distinguishes a ``SEND`` reaching the core before, in
       and after the cycle in which a load starts.
     - Runs ``stall`` (``SEND`` written at 81 points around an own load)
   * - R8-7
     - An APB reset during the transfer that carries ``SEND`` had no stated
       outcome.
     - minor
     - Either outcome is allowed: served if the core took the set, lost
       otherwise (interface 4.1).
     - Run ``resets`` (APB reset 0 to 2 cycles after a ``SEND`` write)

4 Release 1.2
=============

Section 11 of the customer's plan (the release 1.1 function laid out again
for power) was reviewed by a reviewer who had only the statement of work,
that plan, the project as released and the kit's Liberty, hunting failures
against the budgets and at mode changes (R9-1 to R9-5). The bench runs
named below are those of the release 1.2 configuration
(``signoff/xpic_rls_lp.toml``).

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R9-1
     - Buffers chosen by slew alone break insertion at slow. The latest
       sink, a weight register behind its gate, is reached through about
       seven levels, and ``buf_4`` levels add 0.32 to 0.37 ns to it.
     - serious
     - Each buffer is sized by arrival as well as slew and never makes a
       sink later than the tree builder left it (plan, section 10.2). The
       slew-only trial ``e_cts`` read 2.891 ns with the derate, the chosen
       trees 2.573 ns (release 1.0's placement) and 2.718 ns (release
       1.2's, unrouted estimate).
     - Trial record ``runs/2026-12-26_lp_clock_trial.rst``; run ``lpb``
       (``runs/2026-12-26_lp_layout_lpb.rst``), where the tree was also
       balanced on its extracted wires: own clock tree check at every
       corner (2.601 ns with the derate, skew 0.478 ns at slow) and
       sign-off ``clocks``
   * - R9-2
     - Gating removes hold multiplexers, and more than about 1,450 gated
       flops move the starting utilization out of the outline check's
       window.
     - serious
     - 905 flops are gated. The first release 1.2 floorplan holds 51.69%
       (window 51.5 to 52.5%), and about 1,100 rarely loaded flops were
       left free to stay inside it.
     - ``runs/2026-12-26_lp_synth_first.rst``; own outline check on the
       release 1.2 floorplan (``make lp-outline``), 51.69% in run ``lpb``
   * - R9-3
     - The memory map, the 1.0 flow scripts and ``flow/config.mk`` feed the
       older databases and the release 1.1 ECO's key, so editing them would
       change releases 1.0 and 1.1.
     - serious
     - Release 1.2's patch, settings (``lp/config.mk``), memory and clock
       gate table (``doc/memory_map_lp.rst``) and checks are its own files.
       The flow scripts gained settings whose defaults keep the older
       behaviour: the release 1.0 tree step wrote a database identical to
       run ``z``'s with them unset, and ``make signoff`` from a clean
       checkout rebuilt both older releases to identical final netlists.
       The ECO script gained two such settings later (clock pin moves and
       the ECO's slew repair, both on by default). With them, the release
       1.0 ECO in run ``ac`` wrote run ``z``'s final netlist byte for byte,
       and the release 1.0 tree step run again at commit 7c9f72d wrote a
       database identical to run ``ab``'s.
     - Runs ``ab`` (``runs/2026-12-26_signoff_ab.rst``) and ``ac``
       (``runs/2026-12-26_signoff_ac.rst``); sign-off ``record`` and
       ``rebuilt`` on all three configurations in run ``ac``
   * - R9-4
     - A power-only enable stuck at 1 behaves exactly as release 1.1, so no
       test catches its mutant unless the proof decides it.
     - serious
     - Each idle-path enable is one registered signal of the stage that
       discards the product, in that module. Survivors that no output can
       show are listed with their reason, and the design is not changed to
       remove them.
     - Sign-off ``mutants`` on the release 1.2 sources in CI and in run
       ``lpb``'s sign-off (``runs/2026-12-26_lp_registers.rst``)
   * - R9-5
     - The plan counted about 1,500 gated flops. The memory map gives 2,524
       behind the 58 gates, so 5,179 run free, and the rotation cells'
       operands and the SRAM enables are already gated.
     - wrong as stated
     - Counts corrected, and the rotation cells' operands and the SRAMs
       left out of the idle data paths.
     - Power breakdown of release 1.1
       (``runs/2026-12-26_power_breakdown_zr.rst``)

5 Releases 1.3 and 1.4
======================

Section 12 of the customer's plan (spare cells in release 1.3, then
``CTRL.FREEZE`` in metal only as release 1.4) was reviewed with its six
findings R10-1 to R10-6. The runs named below are ``sa`` (the release 1.3
layout, ``runs/2026-12-27_spare_layout_sa.rst``) and ``fb`` (the release 1.4
ECO on the mended release 1.3 layout, ``runs/2026-12-27_freeze_eco_fa.rst``),
and the bench runs are those of the release 1.4 configuration
(``signoff/xpic_rls_freeze.toml``). The planted faults named below are those
of the release runs of both configurations, each of which the check failed.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R10-1
     - The step after the ECO and the scan stitching delete buffers and
       inverters without loads and ignore ``dont_touch``, so each spare group
       would lose its inverters, ``buf_4`` cells and delay cell.
     - serious
     - Both sweeps gained XPIC_KEEP_DONT_TOUCH, off by default and on in
       ``spare/config.mk``. ``dont_touch`` is set after the grid step,
       because ``global_connect`` skips ``dont_touch`` cells.
     - Own spare-group check (``make spare-groups``) on run ``sa``'s final
       database, 48 complete groups; seen to fail at 47 with one spare
       removed (``spare/faults/remove_spare.tcl``)
   * - R10-2
     - The scan shift check fails on any flop outside a chain, so 96 spare
       flops would fail it.
     - serious
     - The check exempts flops that match ``SCAN_EXEMPT`` (empty by default)
       and whose clock and reset sit on their group's tie cell. The placed
       design checks skip the same flops under XPIC_SPARE_PATTERN.
     - Own scan shift check on runs ``sa`` and ``fb``; seen to fail on an
       unchained functional flop and on a spare flop clocked by ``clk_core``
       (release 1.3), and on an unchained new flop (release 1.4)
   * - R10-3
     - The crossing's held payload has no reset. A spare flop on the APB
       reset for the held ``FREEZE`` fails ``equiv``, and an APB reset
       during a transfer could split a set.
     - serious
     - Each new flop takes its RTL register's reset. The held ``FREEZE`` flop
       has its reset pin on its group's ``tiehi``.
     - Sign-off ``equiv`` on run ``fb``; bench run ``freeze`` with an APB
       reset in each cycle of a transfer that carries ``FREEZE``
   * - R10-4
     - The outline check reads the floorplan database, so spares created
       later would not be counted.
     - wrong as stated
     - The groups are created, placed and fixed in the floorplan step
       (``spare/spares.tcl``), so the floorplan database holds them.
     - Own outline check on run ``sa``, 52.27% (release 1.2: 51.69%)
   * - R10-5
     - A 1.4 patch applied after the 1.1 and 1.3 patches alone would miss
       the 1.2 operand holds and clock gates.
     - wrong as stated
     - The patches apply in the order 1.1, 1.2, 1.3, 1.4
       (``eco/freeze/freeze.mk``).
     - Sign-off ``equiv`` and ``rtl`` on run ``fb``; memory and clock-gate
       table of release 1.4, 72 gates
   * - R10-6
     - With only a core copy of ``FREEZE``, a set taken in the middle of an
       update suppresses that update's own load.
     - minor
     - The sequencer keeps an update copy latched when the update starts.
     - Bench run ``freeze``, with ``FREEZE`` written in each phase of an
       update

6 Release 1.5
=============

Section 13 of the customer's plan (the release 1.4 function at 125 MHz in a
new layout, with the fix of the crossing erratum) was reviewed with its
seven findings R11-1 to R11-7. Findings R11-8 and R11-9 are faults of the
release 1.5 sources against the interface specification, mended by
``fast/rtl_rules.patch``. The bench runs named below are those of the
release 1.5 configuration (``signoff/xpic_rls_fast.toml``), and the runs
are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R11-1
     - In release 1.4 the crossing keeps launching while ``rst_apb_n`` is
       low, so the held flops take the reset set at every APB edge. At an
       offset where the reset falls after the core's first synchronizer
       stage has the request, release 1.4 takes the reset set and sends the
       update's own load, while release 1.5 keeps the written set
       (``FREEZE`` at 1) and sends none. A comparison with the release 1.4
       synthesis then fails on a missing load.
     - serious
     - The erratum fix and the ``ID`` are a patch of their own
       (``fast/rtl_erratum.patch``), and the output comparison is made
       against a synthesis of the release 1.4 sources with that patch and
       the rules patch of R11-8 and R11-9 alone (``make fast-base-synth``),
       so only the timing patch differs.
     - Output comparison (``make fast-output-traces``), which prints the
       bench's outcome counts of the freeze run for both netlists; passes on
       the netlist of run ``ln``
   * - R11-2
     - The bench may not look inside the design, and an assertion on the
       APB-side handshake would pass on the faulty release 1.4 crossing.
     - serious
     - The fix is stated as an outcome at the ports (interface, section
       6.1). The freeze run asserts it in its APB reset sweep, which runs
       once in each phase of ``clk_apb`` against ``clk_core``, because at
       8.0 ns the release 1.4 crossing takes the reset set in one phase
       only.
     - Bench run ``freeze``, 16 of 16 items at 125 MHz; the release 1.4
       crossing (``fast/faults/cdc_reload_in_apb_reset.patch``) fails it
       at 6 and 7 cycles into a transfer
   * - R11-3
     - The release 1.4 bench expects ``ID`` 0x58500104, the release 1.4
       own checks expect two new ``spare_*`` clock sinks, and the release
       1.4 memory map holds 0x0104.
     - wrong as stated
     - A release 1.5 bench patch after the 1.1 and 1.4 patches, a release
       1.5 design description, the own checks with release 1.3's settings
       (``fast/checks.mk``), and a release 1.5 memory and clock-gate table
       (``doc/memory_map_fast.rst``, 0x0105 in both kits).
     - ``bench``, ``coverage`` and ``mutants`` of the release 1.5
       configuration; ``make fast-ref-checks``; own checks on the release
       1.5 layout
   * - R11-4
     - A comparison of every output in order breaks on APB polling, since
       a stage that moves an update's end by one cycle changes the number
       of ``STATUS`` polls.
     - serious
     - Tap-load sets are compared in order at any cycle, and on APB only
       the reads that the bench acts on, with repeated polls of one value
       taken as one (``fast/compare_transfers.py``). A one-cycle shift also
       moves the phase between the clocks, so later sweep points of the
       bench can take the other outcome that the specification allows. A
       differing group of sets is accepted only where the sets agree again
       after it and the ports show such a race, and every accepted group is
       listed.
     - ``make fast-output-traces-selftest``: passes with the weight write
       one cycle late (``fast/faults/weight_write_late.patch``), fails on
       a dropped load (``fast/faults/own_load_dropped.patch``) and on a
       missing netlist
   * - R11-5
     - With only ``target_ns`` at 8.0, the bench and the power workload
       would stay at 117.5 MHz.
     - minor
     - ``fast/design.json`` sets both ``period_ns`` and ``target_ns`` of
       ``clk_core`` to 8.0.
     - ``bench`` of the release 1.5 configuration (291 cycles an update at
       8.0 ns); ``power_mw`` of its sign-off run, 64.80 mW (run ``ln``)
   * - R11-6
     - The crossing bound and the core reset bound were written as 8.51 ns,
       so a setting for the period alone leaves both above an 8.0 ns period.
     - minor
     - Both follow ``XPIC_CORE_PERIOD`` in ``xpic_rls_func.sdc``, whose
       default keeps 8.51 ns.
     - Sign-off ``sdc`` of the release 1.5 configuration (run ``ln``);
       ``signoff run --only sdc,slack,record`` on the published databases
       of releases 1.0 to 1.4, each with its recorded figures
   * - R11-7
     - Holding each rotation cell inside its region is the region placement
       of runs q to s, which overflowed global routing or stopped the
       placer.
     - minor
     - Not tried again. The paths at 8.0 ns (run ``ga``) fail inside the
       multipliers of the rotation cells and the vectoring unit, not
       between units.
     - Run records ``ga`` and later
   * - R11-8
     - A new ``DECIM`` acts one decision late. The history unit selects a
       decision when its count is zero and compares the count with the
       ``DECIM`` that the decision carries only as it advances, so that
       value decides the next decision, not this one (interface, sections
       3.2 and 5.3).
     - serious
     - A decision is selected when the count is at least its own
       ``DECIM``, the count restarts at zero on selection, and it starts at
       its maximum at a core reset, so the first decision after the reset
       is selected.
     - Bench run ``config``: ``DECIM`` 0 to 7, 7 to 1 with the count at 2,
       and an APB reset with the count at 2, each as a string of
       ``DROP_LATE`` counts; fails without the patch
   * - R11-9
     - A write that completes while ``rst_core_n`` is low reaches the core
       one transfer after an older set, which the first initialization and
       rules 1 and 3 of section 3.2 then use for about 20 core cycles. The
       crossing launched the set it held when it saw the core reset, and
       the request stayed high through the reset (interface, section 6.1;
       plan, section 2.7).
     - serious
     - A request still unacknowledged when the core is seen in reset is
       withdrawn and its commands wait again, and after a core reset the
       core takes a set only from a request that it first saw low. A
       request left high is acknowledged without its set. The acknowledge
       follows the command flags by one cycle.
     - Bench run ``resets``: ``ENABLE``, ``INIT_SCALE`` and ``DECIM``
       written in a core reset at four points; fails without the patch.
       Unit bench of the crossing (``make fast-units``)
