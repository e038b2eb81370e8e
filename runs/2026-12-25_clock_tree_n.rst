==========================================
Trial trees on runs e and n
==========================================

The tree of run ``j`` measured 1.02 to 2.93 ns of insertion and 1.91 ns of
skew at slow over every ``clk_core`` sink, because its five taps and 58
gated nets were built alone (``-clk_nets``) and never balanced. The trials
below build the tree on a placed database and time it with wires estimated
from placement, at the slow corner, without derates. Each trial ran with 2
threads.

One tree from the port
======================

On run ``e``'s placement (commit 93c2673 RTL), five trees were compared:

=================================  ==============  ==============  =========  ==========
Trial                              Flops (ns)      Gates (ns)      Roots      Clock
                                                                   over 8     cells
=================================  ==============  ==============  =========  ==========
Run j's trunk, then the builder    2.89 to 3.50    2.04 to 2.57    not        1,899
over every sink                                                    counted
Builder from the port, platform    2.48 to 3.05    1.62 to 2.38    not        1,746
clock wire, 300 um                                                 counted
Same, Metal5 wire, 300 um          1.69 to 2.09    0.95 to 1.40    7          1,735
Same, Metal5 wire, 200 um          1.80 to 2.18    1.06 to 1.49    2          1,936
Same, Metal5 wire, 150 um          1.99 to 2.37    1.13 to 1.68    2          2,020
=================================  ==============  ==============  =========  ==========

Built from the port over all sinks, the tree builder balances the gated and
the free branches with delay buffers, and the flops' spread fell from 1.46 ns
to about 0.4 ns. Run ``j``'s trunk, left in place, was buffered again by the
builder and added 0.4 ns. The Metal5 wire model is the one the clock nets
that drive buffers are routed on, and with it the builder spaces its buffers
for those layers. Buffers every 300 um left seven roots over the fanout limit
of 8 (``clkbuf_0_clk_apb`` at 32, six gated roots at 16), 200 um left two, and
150 um cost 0.19 ns more, so 200 um was taken and the two roots are split
after the tree (``cts_repair.tcl``).

Run n
=====

On run ``n``'s placement (revised floorplan, synthesis that keeps every
register) the tree of ``clock_tree.tcl`` moved 42 gates beside their subtree
roots and split 8 drivers to a fanout of 8:

=================================  ==============  ==============
Wire model                         Registers (ns)  Gates (ns)
=================================  ==============  ==============
Metal5                             1.72 to 2.02    1.01 to 1.47
Platform clock wire                2.31 to 2.67    1.58 to 2.08
=================================  ==============  ==============

Register skew is 0.29 ns (Metal5) and 0.37 ns (platform wire). Seven clock
pins exceed a 150 ps slew at slow with the Metal5 model, the worst 206 ps on
a filter register. The budget of the latest register is in plan section
7.4. These figures are estimates, and the routed tree is judged by the own
check on extracted parasitics.
