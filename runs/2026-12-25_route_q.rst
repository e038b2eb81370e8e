==========================================
Runs p, q, r and s: global routing of the regions
==========================================

Run ``q`` is ``make signoff`` from a clean checkout (commit 992e264, build
folder empty, 8 threads). Runs ``p``, ``r`` and ``s`` are variants in the
working build. All four use the revised floorplan of plan section 7.3.

Clock tree
==========

Run ``q``'s tree step moved 43 clock gates beside their subtree roots,
split 11 drivers to a fanout of 8 and set the trunk rule on 84 nets. Its
repair after the tree ended at WNS -0.191 ns (31 endpoints, placement
estimate) after inserting 606 buffers, and inserted 396 hold buffers. Run
``p`` had set the trunk rule on every clock net that drives buffers, and its
global route dropped the rule from 52 of them (``GRT-0273``) while it looked
for room, so the rule went back to nets that span more than 300 um.

Overflow in cell 1's channel
============================

Run ``q``'s global route did not converge: after 30 extra iterations it
dropped the trunk rule from 25 nets and started 30 more. It was stopped
after 40 minutes. A global route of its placed database with 10 extra
iterations, for diagnosis, ended with overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          1974025        757170           38.36%            20 / 25 / 8299

Counted by 250 x 150 um tiles, 6,600 of the 8,299 overflows lie in cell 1's
channel just above bank A (x = 1,500 to 2,000 um, y = 850 to 1,050 um), and
the nets there are cell 1's own. The global placer had put part of cell 1
south of bank A, next to the filter, and the step that moves a rotation
unit's cells into its region took each straight north to the nearest place
inside it, through the bank, where they piled up in a band above bank A.
Run ``r``, which moved each such cell to the centre of its connected cells
first, gave the same picture (8,472 overflows) and worse placed timing (TNS
-218 against -125 ns). Run ``s`` moves a cell that lies south of bank A into
the half of the centre gap instead, at the height at which it lay below
bank A, so that its nets to the middle band stay short.

Run ``s``'s placement met the region check (every cell of both units inside
its region) but missed setup by 10.02 ns at placement (TNS -1,680 ns): cell
1's gain logic now lay split between the gap half and the channel, and its
path zig-zags between them. Its global route overflowed more (33,315), now
at the mouth of the centre gap. Two ways of placing each unit's logic again
inside its region with the global placer also failed. With placement
blockages over the rest of the block, the placer counted the fixed cells
under them again and diverged (``GPL-0305``, utilization -60.7%). With the
rest of the block fixed and no blockage, it counted the fixed area against
the unit alone and stopped (``GPL-0301``, 181.7%).

===========  ==============================  ==============  ==============  ==============
Run          Cells of the rotation units     Placed WNS      Placed TNS      Global route
             outside their region moved      (ns)            (ns)            overflow
===========  ==============================  ==============  ==============  ==============
p            to the nearest place, others    -2.79           -272            not finished
             out
q            to the nearest place            -2.80           -125            8,299
r            by connected cells, then        -2.64           -218            8,472
             nearest place
s            south of bank A into the gap    -10.02          -1,680          33,315
             half
===========  ==============================  ==============  ==============  ==============

The global-route figures are diagnosis runs of 10 extra iterations on the
placed database, without the clock tree. Runs ``q`` and ``r`` keep the
projection of the committed flow (run ``q``'s). None of these databases was
routed in detail, so the routing, DRC and LVS figures of run ``j`` stand.

Without the projection, run ``m``'s global placement of the same floorplan
(the rotation units free to spill south of bank A, about a fifth of their
cells) routed globally with 107 overflows, all below bank A of cell 1, and
27.25% usage::

    Total          1974025        537836           27.25%             2 /  2 / 107

With every layer blocked over the SRAMs, its nets from the spilled logic
pass through the centre gap as the plan intends. The overflow of runs ``q``
to ``s`` therefore comes from moving cells into the regions after global
placement, not from the floorplan.

Run ``u`` is a free placement of the current flow (``XPIC_REGIONS=0``),
placed at WNS -0.14 ns (TNS -1.13 ns) and at -0.078 ns after the tree's
repair, with 401 hold buffers. Its global route with the trunk rule on the
98 clock nets that span over 300 um dropped the rule from 41 nets and kept
iterating, and was stopped. Diagnosis routes of its tree (10 extra
iterations each):

======================================  ========  ==================
Clock layers and trunk rule             Overflow  Of it on TopMetal1
======================================  ========  ==================
Metal5 to TopMetal1, no rule            777       758
Metal3 to TopMetal1, no rule            160       144
Metal3 to TopMetal1, rule over 800 um   74
(2 nets)
======================================  ========  ==================

The overflow on TopMetal1 lies below bank A of cell 1, where clock nets to
the channel climb to the top layers. The flow now routes clock nets that
drive buffers on Metal3 to TopMetal1 and sets the rule only over 800 um.

With those settings (commit e326f6c), run ``u``'s tree and global route were
built again by the flow's own steps (8 threads, 16 minutes for the global
route with its repair). The global route converged after 13 extra
iterations with no overflow::

    Total          1974025        589851           29.88%             0 /  0 /  0

Its repair left setup at WNS -0.615 ns with global-route parasitics
(``RSZ-0062``, 141 endpoints at the last iteration), repaired hold to
+0.030 ns, and antenna repair took the count from 144 to 0. The global-route
check passed::

    PASS  sram_crossings         0 of 83957 routed nets cross an SRAM

Run ``u`` was not routed in detail in this session. Its placement is in
``placed_u.png``: the rotation cells (grey) fill both channels and the
centre gap, the vectoring unit (cyan) reaches up into the gap, and part of
cell 1 lies south of bank A, at the east end of the middle band.

Next step
=========

The rotation units' regions need the global placer itself to keep each unit
inside: either fences that this placer can take (a region placed in a
session of its own, with the rest of the block removed from it and brought
back after), or a partition of the north band in which each rotation cell
is placed as a block of its own. Until then the committed flow keeps the
projection of run ``q``, whose overflow lies in one patch of cell 1's
channel.
