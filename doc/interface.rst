=====================================
Fernier-XPIC RLS engine: interface
=====================================

1 Overview
==========

``xpic_rls`` takes four complex sample streams and the decisions of the
modem's slicer, adapts 32 complex weights by RLS, and sends each new weight
set to the XPIC filter. Software configures it and reads its status and
weights over APB3. From release 1.1 on it can ask for the current weight
set to be sent again (section 4.1), and from release 1.4 on it can hold the
loads that follow updates (section 4.2). Release 1.5 is the release 1.4
function in a speed grade for a ``clk_core`` of 125 MHz (section 8). The arithmetic of an update is
given in section 2 of the plan (*Fernier-XPIC RLS adaptation engine: plan*),
and the reference model in ``model/`` computes the same bits.

2 Ports
=======

2.1 Port list
-------------

All ports are listed below. Inputs are sampled on the rising edge of their
clock.

==================  ===  =====  =========  ==========================================
Port                Dir  Width  Clock      Function
==================  ===  =====  =========  ==========================================
clk_core            in   1                 core clock, 117.5 MHz
rst_core_n          in   1      async      core reset, low active
clk_apb             in   1                 APB clock, 50 MHz
rst_apb_n           in   1      async      APB reset, low active
apb_sel             in   1      clk_apb    PSEL
apb_enable          in   1      clk_apb    PENABLE
apb_write           in   1      clk_apb    PWRITE
apb_addr            in   12     clk_apb    PADDR, byte address
apb_wdata           in   32     clk_apb    PWDATA
apb_rdata           out  32     clk_apb    PRDATA
apb_ready           out  1      clk_apb    PREADY
apb_slverr          out  1      clk_apb    PSLVERR
smp_valid           in   1      clk_core   sample valid
smp_data            in   96     clk_core   four complex samples
dec_valid           in   1      clk_core   decision valid
dec_tag             in   9      clk_core   history address of the decided symbol
dec_data            in   48     clk_core   two complex decisions
tap_valid           out  1      clk_core   tap-load beat valid
tap_ready           in   1      clk_core   XPIC filter takes the beat
tap_last            out  1      clk_core   last beat of a weight set
tap_data            out  64     clk_core   two complex weights
scan_mode           in   1      static     test mode, 0 in functional operation
scan_en             in   1      static     scan shift enable
scan_in             in   8      clk_*      scan chain inputs
scan_out            out  8      clk_*      scan chain outputs
==================  ===  =====  =========  ==========================================

2.2 Data packing
----------------

A complex 12-bit value is 24 bits with the real part in the low 12 bits, and
a complex 16-bit weight is 32 bits with the real part in the low 16 bits.
All parts are two's complement. The fields of the data ports are given
below.

==================  ============  ============================================
Field               Bits          Content
==================  ============  ============================================
smp_data            [24n+23:24n]  input n (0 to 3), Q1.11 parts
dec_data            [24m+23:24m]  decision of output m (0, 1), Q1.11 parts
tap_data            [31:0]        weight 2b of beat b, Q2.14 parts
tap_data            [63:32]       weight 2b + 1 of beat b
==================  ============  ============================================

Inputs 0 and 1 are the two polarizations of antenna 0, inputs 2 and 3 those
of antenna 1. Weight index ``16 m + k`` is tap ``k`` of output ``m``, and tap
``k = 4 n + delay`` multiplies input ``n`` delayed by ``delay`` symbols.

3 Samples and decisions
=======================

3.1 Samples
-----------

A sample set is written to the history when ``smp_valid`` is high at a
``clk_core`` edge. Sets must be at least two cycles apart. The first set
after a core reset is written at history address 0 and each later set at
the next address, modulo 512. A set that follows the previous one in the
next cycle is still written, and sets the sticky flag ``STATUS.OVERRUN``.

After ``rst_core_n`` rises the core ignores ``smp_valid`` and ``dec_valid`` at
the first three ``clk_core`` edges. From the fourth edge on they are taken
when ``rst_core_n`` met its recovery time before the first edge, and from the
fifth edge otherwise. The modem must hold both low through the fourth edge
and must restart its symbol count at zero with every core reset, so the
first sample set it sends after the fourth edge is address 0.

3.2 Decisions
-------------

A decision is taken when ``dec_valid`` is high at a ``clk_core`` edge.
``dec_tag`` is the history address of the symbol, and its lateness is
``L = (A - dec_tag) mod 512``, where ``A`` is the address of the newest
sample set, counting a set written at the same edge. The decision is
checked in the order below, and the first rule that applies decides.

===  ==========================================================  ======================
No.  Condition                                                   Outcome
===  ==========================================================  ======================
1    adaptation disabled (``CTRL.ENABLE`` = 0) or no config yet  ignored, no count
2    fewer than 385 sample sets written since the core reset,    dropped, ``DROP_WARMUP``
     counting a set written at the same edge
3    not the decision selected by decimation                     ignored, no count
4    ``L`` > 384                                                 dropped, ``DROP_LATE``
5    regressor register busy (fetch or a waiting regressor)      dropped, ``DROP_FULL``
6    otherwise                                                   accepted, fetch starts
===  ==========================================================  ======================

Rule 2 discards decisions that the slicer still held for symbols sent before
the core reset, since the modem restarts its count at zero. For rule 3 a
counter holds the number of decisions that passed rules 1 and 2 since the
last selected one. A decision is selected when the counter is at least
``DECIM.VALUE``, and the counter then restarts at zero. The first decision
after a core reset that passes rules 1 and 2 is selected. A new
``DECIM.VALUE`` applies from the next decision checked. ``CLEAR``, ``INIT`` and
``ENABLE`` leave the counter alone. Releases 1.0 to 1.4 select a decision
when the counter is zero and compare it with ``DECIM.VALUE`` only as it
advances, so a new value acts one decision late there.

An accepted decision starts a fetch of the four history words per SRAM at
``dec_tag``, ``dec_tag - 1``, ``dec_tag - 2`` and ``dec_tag - 3``, in cycles in
which no sample set is written. If ``L + 3 + W > 511``, where ``W`` counts the
sample sets written from the acceptance to the last read, the oldest tap may
have been overwritten, so the regressor is discarded and counted in
``DROP_LATE``. A word not yet written since the core reset reads as zero. The
regressor register is free again when the engine has taken the product of the
last column of the update that uses it, and a decision at that same edge is
accepted. A late decision and a discarded fetch in the same cycle add two to
``DROP_LATE``.

4 Tap-load
==========

After every update the new weight set is sent in 16 beats, unless software
holds these loads with ``CTRL.FREEZE`` (section 4.2). Beat ``b`` (0 to
15) carries weights ``2b`` and ``2b + 1``, and ``tap_last`` is high with beat
15. ``tap_valid`` stays high and ``tap_data`` and ``tap_last`` stay stable
until ``tap_ready`` is high at a ``clk_core`` edge. ``tap_valid`` never falls
without a transfer except at a core reset. The weight update of the next
update waits until beat 15 has been taken, so a set always comes from one
update. ``tap_ready`` may be held low for any time. The engine then finishes
the current update up to its weight update and stalls, and decisions keep
being checked and counted.

A core reset abandons a set in progress. ``tap_valid`` is low while
``rst_core_n`` is low and after it rises until the first load after the reset,
which is the first update's own load unless ``FREEZE`` is set. The
XPIC filter applies a set only at ``tap_last`` and clears its beat count with
``rst_core_n``, so a cut set is never applied.

A load is either an update's own load, which follows its weight update, or
a send load (section 4.1). The weights never change while a load is busy,
from its first beat being fetched until beat 15 has been taken, so every
set holds the weights of one moment.

4.1 Sets sent on request (release 1.1)
--------------------------------------

The XPIC filter can lose its taps without the engine being reset, and would
then cancel nothing until the next update. Writing 1 to ``CTRL.SEND`` asks
for the current weight set to be sent again. Release 1.0 ignores ``CTRL[3]``.

``SEND`` travels to the core with the next configuration transfer, like
``INIT`` and ``CLEAR`` (section 5.3). When a set that carries ``SEND``
reaches the core, also during an update, the core sets its send request.
The first load that starts in that cycle or later serves the request and
clears it, whether it is an update's own load or a send load. A send load
starts for the request in the first cycle in which all of the following
hold:

* no update and no initialization is running, so ``SEND`` acts at an
  update boundary, and an update in progress serves the request with its
  own load,
* no initialization is pending,
* no load is busy or starting,
* an update has completed since the last core reset.

The sequencer starts at most one of the weight update, the initialization
and a send load in a cycle. The weight update can start only inside an
update and the other two only between updates, where a pending
initialization goes first, and each of them waits for a busy or starting
load. A send load that starts in the same cycle as an update carries the
weights from before that update, and the update's weight update waits for
it as for any load. The update interval target of 320 cycles (plan, section
3) holds with ``SEND`` written at any rate while ``tap_ready`` is high. The
interval is measured between the starts of the updates' own loads, and a
send load of 16 beats ends long before the weight update of an update that
starts with it.

The outcome wherever ``SEND`` meets another request is given below.

==============================================================  ==============================================================
Case                                                            Outcome
==============================================================  ==============================================================
``SEND`` between updates, no load busy, an update completed     one send load with the current weights
``SEND`` reaching the core in an update, before its own load    no extra load, the update's own load serves it
``SEND`` reaching the core in the cycle in which a load starts  that load serves it, one load
``SEND`` reaching the core after a load started                 one send load with the same weights after that load
two or more ``SEND`` before a load starts                       one load
``SEND`` while a load is busy or stalled by ``tap_ready`` low   it waits, then one send load with the same weights
same, with a weight update due when beat 15 is taken            the weight update goes first, and its own load serves
                                                                the request, one load
``SEND`` and ``INIT`` in one set, between updates or during a   ``INIT`` acts first, and the send load carries the
frozen update                                                   initial weights (all zero)
``SEND`` and ``INIT`` in one set during an update started       its own load serves ``SEND``, then ``INIT`` acts, and no
unfrozen                                                        load of the initial weights follows
``SEND`` and ``CLEAR`` in one set                               both act, independently
``SEND`` with ``CTRL.ENABLE`` = 0                               a send load, if an update has completed since the core
                                                                reset
``SEND`` before the core holds any set                          it acts when that set arrives
``SEND`` pending at a core reset                                cleared
core reset in the acknowledge window of a set with ``SEND``     the set is taken again (section 6.1), and the request
                                                                waits for the first update after the reset, whose own
                                                                load serves it
``SEND`` written while the core is in reset                     sent with the transfer after the reset, and served by
                                                                the first update's own load
``rst_apb_n`` with a request that the core has taken            no effect on the request
``rst_apb_n`` with a ``SEND`` written but not yet sent          lost, like ``INIT`` and ``CLEAR``
``rst_apb_n`` during the transfer that carries ``SEND``         served or lost, whichever the core saw first, and either
                                                                outcome is allowed
==============================================================  ==============================================================

After a core reset no send load starts before the first update has
completed, so the first set sent after a core reset is always that update's
own, as in release 1.0.

4.2 Loads held by software (release 1.4)
----------------------------------------

The modem's adaptive modulation control must keep the XPIC filter's taps
fixed through a modulation switch and then give the filter the engine's
current set at a time that software chooses. Writing 1 to ``CTRL.FREEZE``
holds the loads that follow updates while the engine keeps tracking, and
``SEND`` (section 4.1) sends the current set when it is wanted. Releases
before 1.4 ignore ``CTRL[4]`` and read it as zero.

``FREEZE`` is a configuration field like ``ENABLE``. It travels to the core
with the configuration set (section 5.3) and reaches the core in the first
cycle in which the core holds that set. An update runs from its start to the
end of its weight update, which is the span in which ``STATUS.BUSY`` is high.
It uses the ``FREEZE`` of the set that the core holds in the cycle in which it
starts, the cycle before ``BUSY`` rises, and keeps that value until it ends,
whatever reaches the core meanwhile. An update that starts with ``FREEZE`` at 1
is a frozen update.

A frozen update computes exactly as any other update. It writes the same
weights, hold flags and bank select, counts in ``UPDATES``, and its weight
update waits for a busy or starting load as in section 4.1. It starts no load
of its own, so the XPIC filter keeps the last set it was sent. An update that
starts with ``FREEZE`` at 0 sends its own load as in release 1.1, also when
``FREEZE`` is set while it runs. Clearing ``FREEZE`` starts no load. The next
update that starts with ``FREEZE`` at 0 sends its own load, and a ``SEND``
sends the current set as in section 4.1.

``SEND`` acts as in section 4.1 whatever the value of ``FREEZE``. A frozen
update has no own load to serve a request, so a request that reaches the core
during a frozen update, or that a busy load holds back when it starts, is
served by a send load after it. That load starts one ``clk_core`` cycle later than the update's
own load would have started with ``FREEZE`` at 0, so its first beat appears on
``tap_valid`` one cycle later, and it carries the weights that the update
wrote. The only exception is a pending initialization, which goes first
(section 4.1).

Every write sets the whole ``CTRL`` register, ``FREEZE`` included. To send a
set while the loads stay held, software writes ``ENABLE``, ``FREEZE`` and
``SEND`` together (``0x00000019``). A write of ``ENABLE`` and ``SEND`` alone
(``0x00000009``) also clears ``FREEZE``, so updates that start after it
send their own loads again.

``FREEZE`` never cuts, repeats or delays a load. A load that is busy when
``FREEZE`` reaches the core, also one stalled by ``tap_ready`` low, completes.
While no load is busy ``tap_valid`` is low and ``tap_ready`` is not used, so
with ``FREEZE`` at 1 a filter that holds ``tap_ready`` low stalls the engine
only during a send load.

The update interval target of 320 cycles (plan, section 3) is measured with
``FREEZE`` at 0, between the starts of the updates' own loads (section 4.1).
With ``FREEZE`` at 1 the updates complete at the same interval under the
same workload, measured between the cycles in which ``UPDATES`` counts
successive updates.

In the tables below, a set with ``FREEZE`` or ``SEND`` acts from the cycle in
which it reaches the core, and "during an update" means from the cycle in
which the update starts to the cycle in which its weight update ends, both
included. The outcome of ``FREEZE`` and ``SEND`` in one set is given below.

==============================================================  ==============================================================
Case                                                            Outcome
==============================================================  ==============================================================
``FREEZE`` at 1 and ``SEND`` between updates                    one send load with the current weights as in section 4.1, and
                                                                no later update sends a load
same, in the cycle in which an update starts                    that update is frozen, and the send load starts one cycle
                                                                after it ends, with its weights
``FREEZE`` at 1 and ``SEND`` during an update started unfrozen  that update's own load serves the request, one load, and no
                                                                later update sends a load
``FREEZE`` at 1 and ``SEND`` during a frozen update             one send load, one cycle after the update ends, with its
                                                                weights
``FREEZE`` at 0 and ``SEND`` between updates                    one send load as in section 4.1, and the updates after it send
                                                                their own loads
``FREEZE`` at 0 and ``SEND`` during a frozen update             one send load, one cycle after the update ends, with its
                                                                weights, and the updates after it send their own loads
==============================================================  ==============================================================

A ``SEND`` that meets a frozen update has the outcomes below.

==============================================================  ==============================================================
Case                                                            Outcome
==============================================================  ==============================================================
``SEND`` during a frozen update, in any of its phases           one send load, one cycle after the update ends, with the
                                                                weights that the update wrote
``SEND`` held by a busy load when a frozen update starts        the same, after beat 15 of that load and the weight update
two or more ``SEND`` during one frozen update                   one send load
``SEND`` after a frozen update ended                            as between updates in section 4.1, one send load with the
                                                                current weights
``SEND`` and ``INIT`` both pending when a frozen update ends    ``INIT`` acts first, and the send load carries the initial
                                                                weights (all zero)
==============================================================  ==============================================================

A set with ``FREEZE`` at 1 that reaches the core while a load is busy or
stalled by ``tap_ready`` low has the outcomes below.

==============================================================  ==============================================================
Case                                                            Outcome
==============================================================  ==============================================================
the stalled load                                                completes when ``tap_ready`` allows, never cut or repeated
an update that started with ``FREEZE`` at 0                     its weight update waits for beat 15 as in section 4, and its
                                                                own load follows
an update that starts after the set                             it is frozen, its weight update waits for beat 15, and it
                                                                sends no load
``SEND`` pending, a frozen weight update due when beat 15 goes  the weight update goes first, and one send load follows one
                                                                cycle after the update ends, with its weights
``SEND`` pending and no update running                          one send load with the same weights after the stalled load,
                                                                as in section 4.1
==============================================================  ==============================================================

``FREEZE`` meets ``INIT`` with the outcomes below. An initialization never
starts a load by itself.

==============================================================  ==============================================================
Case                                                            Outcome
==============================================================  ==============================================================
``FREEZE`` at 1 and ``INIT`` in one set                         ``INIT`` acts before the next update, and no update after it
                                                                sends a load, so the filter keeps its taps
``FREEZE`` at 1, ``INIT`` and ``SEND`` in one set, between      ``INIT`` acts first, and the send load carries the initial
updates or during a frozen update                               weights (all zero)
same, during an update started unfrozen                         its own load serves ``SEND``, then ``INIT`` acts, and no load
                                                                of the initial weights follows
``INIT`` during a frozen update                                 the update ends without a load, then the initialization runs
``FREEZE`` at 0 and ``INIT`` in one set while frozen            ``INIT`` acts, and the next update sends its own load
==============================================================  ==============================================================

A ``FREEZE`` written in any phase of an update acts from the next update,
because the update keeps the value it started with. The outcomes are given
below.

==============================================================  ==============================================================
Case                                                            Outcome
==============================================================  ==============================================================
``FREEZE`` at 1 during an update started unfrozen               that update sends its own load, and the updates that start
                                                                after the set send none
``FREEZE`` at 1 while an update's own load runs                 the load completes
``FREEZE`` at 0 during a frozen update                          that update ends without a load, no load starts for the
                                                                change, and the next update sends its own load
``FREEZE`` in the cycle in which an update starts               that update uses the new value
==============================================================  ==============================================================

The outcome of each reset while frozen is given below. Section 6.1 gives what
each reset clears.

==============================================================  ==============================================================
Case                                                            Outcome
==============================================================  ==============================================================
``rst_core_n`` with ``CTRL.FREEZE`` at 1                        a load in progress is abandoned and a send request cleared.
                                                                The core takes the set that the APB side holds, with
                                                                ``FREEZE`` at 1, before its first update, so no update after
                                                                the reset sends a load
``SEND`` after such a core reset                                it waits for the first update after the reset, and one send
                                                                load follows one cycle after that update ends, with its
                                                                weights
``FREEZE`` and ``SEND``, core reset in the acknowledge window   the set is taken again (section 6.1), the request waits for
                                                                the first update after the reset, and one send load follows
                                                                one cycle after that update ends
``FREEZE`` written while the core is in reset                   taken with the transfer after the reset, so the first update
                                                                is frozen
``rst_apb_n`` with ``CTRL.FREEZE`` at 1                         ``CTRL`` returns to ``0x00000001`` and the reset set is sent
                                                                to the core. An update that started frozen ends without a
                                                                load, and the first update that starts once the core holds
                                                                the reset set sends its own load. No load starts for the
                                                                reset itself, and a send request that the core has taken is
                                                                kept
``rst_apb_n`` during the transfer that carries ``FREEZE``       the core takes that set whole or not at all, whichever it saw
                                                                first, and then the reset set. Every update starts with all
                                                                fields of one set, never a mixture of two, and either outcome
                                                                is allowed
``rst_apb_n`` with ``FREEZE`` written but not yet sent          lost, and the core takes the reset set
==============================================================  ==============================================================

``FREEZE`` and ``CLEAR`` in one set act independently. With ``CTRL.ENABLE`` at
0 no update starts, so ``FREEZE`` has no effect, and ``SEND`` sends as in
section 4.1. A regressor accepted before ``ENABLE`` reaches 0 is kept for the
first update after ``ENABLE`` returns to 1.

5 Registers
===========

5.1 Access
----------

Registers are 32 bits wide at word addresses. Configuration registers
(``CTRL`` to ``INIT_SCALE``) live in ``clk_apb`` and complete with no wait
state. Status and weight registers live in ``clk_core`` and are read through a
crossing, so a read completes with ``apb_ready`` low for 4 to 8 ``clk_apb``
cycles at the func periods (section 8). An access to an unmapped or
unaligned address (``apb_addr[1:0]`` not zero), a write to a read-only
register and a read of a ``clk_core`` register while the core is in reset
complete with ``apb_slverr`` high, read as zero and change nothing. An
erroneous access completes with no wait state, and a read of a core register
while the core is in reset with at most 2. Byte strobes are not supported, so
every write sets the whole register.

5.2 Register map
----------------

The registers are listed below. Fields not listed read as zero and ignore
writes.

=======  ===========  ====  ====  ===========  ====================================================
Address  Register     Dom   Acc   Reset        Fields
=======  ===========  ====  ====  ===========  ====================================================
0x000    ID           apb   RO    0x58500105   [31:16] 0x5850, [15:8] major, [7:0] minor version
0x004    CTRL         apb   RW    0x00000001   [0] ENABLE, [1] INIT (W1), [2] CLEAR (W1), [3] SEND (W1),
                                               [4] FREEZE
0x008    FORGET       apb   RW    0x00000294   [12:0] FORGET, G = 2^17 + FORGET
0x00C    DECIM        apb   RW    0x00000000   [7:0] VALUE, decimation VALUE + 1
0x010    INIT_SCALE   apb   RW    0x00002000   [14:0] sigma, Q4.12 (2.0)
0x014    STATUS       core  RO    0x00000000   [0] READY, [1] BUSY, [2] OVERRUN, [3] HELD, [31:16] UPDATES
0x018    DROP_FULL    core  RO    0x00000000   [15:0] count, saturating
0x01C    DROP_LATE    core  RO    0x00000000   [15:0] count, saturating
0x020    DROP_WARMUP  core  RO    0x00000000   [15:0] count, saturating
0x024    HOLD         core  RO    0x00000000   [15:0] hold flag of column j at bit j
0x100    WEIGHT[n]    core  RO    0x00000000   n = 0 to 31 at 0x100 + 4n, [15:0] real, [31:16] imaginary
=======  ===========  ====  ====  ===========  ====================================================

``FORGET`` sets ``lambda = (2^17 / G)^2``. The reset value 660 gives
``lambda`` = 0.98999, and the supported range is 66 (0.99899) to 7090
(0.90000). ``READY`` is high when the core holds a configuration from the APB
side. ``BUSY`` is high from the start of an update to its weight update.
``HELD`` is the OR of the hold flags. ``UPDATES`` counts completed updates
modulo 2^16, frozen updates included, and send loads leave it alone.
``INIT``, ``CLEAR`` and ``SEND`` read as zero, and ``ENABLE`` and ``FREEZE``
read as last written, which the core may not hold yet.

``ID`` holds the characters ``XP`` in bits 31 to 16 and the release in the
low half. From release 1.3 on the low half comes from one tie cell per bit,
so that a change in metal alone can set it. The value of each release is
given below. Releases 1.2 and 1.3 keep the function of release 1.1 and read
as it does.

=======  ==============  ===========================================
Release  ``ID``          Function
=======  ==============  ===========================================
1.0      ``0x58500100``  adaptation and tap-load
1.1      ``0x58500101``  ``CTRL.SEND``
1.2      ``0x58500101``  release 1.1, power recovery
1.3      ``0x58500101``  release 1.2, spare cells
1.4      ``0x58500104``  ``CTRL.FREEZE``
1.5      ``0x58500105``  release 1.4 at 125 MHz, held payload through an APB reset
=======  ==============  ===========================================

5.3 Configuration transfer
--------------------------

The core works on a copy of ``CTRL.ENABLE``, ``CTRL.FREEZE``, ``FORGET``,
``DECIM`` and ``INIT_SCALE``. A write to any of them starts a transfer of all
five to the core, after the transfer in progress if there is one, so the
core always holds a set that software wrote together. The core takes a new set at any
time and its fields act between updates. An update in progress completes
with the set it started with, and the next update uses the new one. A new ``DECIM`` takes effect with the next
decision checked after the set arrives.

``INIT``, ``CLEAR`` and ``SEND`` travel with the next transfer and act once
when it arrives. Two writes of one command before that transfer starts act
once. ``INIT`` reinitializes the factor, the weights and the hold flags
before the next update (plan, section 2.7). An initialization uses the
``INIT_SCALE`` that the core holds when it starts. ``CLEAR`` zeroes the three
drop counters, ``OVERRUN`` and ``UPDATES``, and wins over an increment in the
same cycle. A sample set counts in ``OVERRUN`` at its own edge, and a decision
that rule 2, 4 or 5 drops counts two ``clk_core`` cycles after its edge. Until
the core holds a set, it takes no decision.

5.4 Reads of core registers
---------------------------

A read of a core register captures the value in one ``clk_core`` cycle and
returns it. A weight read during a weight update returns that weight either
from before or from after the update, whole, and which of the two is free.
A set of 32 reads may mix two updates. To read a consistent set, software
reads ``STATUS.UPDATES`` before and after and repeats when it changed. At the
full update rate 34 reads take longer than an update, so software clears
``CTRL.ENABLE`` for the reads and sets it again after them.

6 Resets
========

6.1 Each reset
--------------

``rst_core_n`` and ``rst_apb_n`` are asserted asynchronously and released
through a reset synchronizer in their own clock. Each must be held low for
at least 4 cycles of its own clock, and each clock must run during its
reset. The outcome of each reset is given below.

==========================  ==========================================================
Event                       Outcome
==========================  ==========================================================
``rst_core_n`` alone        History, factor, weights, counters and flags are cleared.
                            The core takes the set that the APB side holds, with
                            every write made during the reset. A tap-load in progress
                            is abandoned and a send request is cleared. A core
                            register read in flight when ``rst_core_n`` falls
                            completes with the value captured before the reset or
                            with ``apb_slverr`` high and zero data, and which of the
                            two is free.
``rst_apb_n`` alone         Configuration registers return to their reset values and
                            are sent to the core, which takes them between updates.
                            The core keeps running, and an APB access cut by the reset
                            is lost.
both together               Both sides start from reset values, and the core takes
                            the reset configuration.
==========================  ==========================================================

The core shows its reset to the APB side from the fall of ``rst_core_n`` until
two ``clk_core`` cycles after its release, at least 51 ns with the minimum
reset at 117.5 MHz and 48 ns at 125 MHz, which is longer than two ``clk_apb``
cycles, so the APB side always sees a core reset. A read whose setup phase is
sampled within 3 ``clk_apb`` cycles after ``rst_core_n`` rises can complete
with ``apb_slverr``, at the func periods.

No configuration transfer starts while the APB side sees the core in reset.
A transfer that the core has not acknowledged when the APB side sees the reset
is withdrawn, and its ``INIT``, ``CLEAR`` and ``SEND`` wait for the next
transfer. The first set that the core takes after the reset is therefore
launched after the release, and it holds every write that completed while
``rst_core_n`` was low. A write that completes within 5 ``clk_apb`` cycles
after ``rst_core_n`` rises reaches the core with that set or with the next, at
the func periods. The core acknowledges a set one ``clk_core`` cycle after
it takes it, once its ``INIT``, ``CLEAR`` and ``SEND`` are registered. If a
core reset falls after the core took a set but before the APB side samples
the acknowledge, the set is sent again, and an ``INIT``, ``CLEAR`` or
``SEND`` in it acts a second time on state that the reset has already
cleared (section 4.1 gives the outcome for ``SEND``). A reset that falls
later than one ``clk_core`` cycle after the core took the set can meet
either outcome, since the APB side samples the acknowledge at its next
``clk_apb`` edge, and from one ``clk_apb`` cycle later the set is not sent
again. Every command acts at least once in either case.
These rules hold from release 1.5 on. Releases 1.0 to 1.4 launch a transfer
as soon as the APB side sees the core reset, so the core first takes the set
held at that moment, and a write made during the reset reaches it with the
next transfer.

A reset of either domain never lets the other capture a mixture of old and
new bits. The payload of each crossing is held in flops that the functional
reset does not clear, and only the handshake is reset.

A held payload does not change from its request until its acknowledge, also
through an APB reset. No configuration transfer starts while the APB side is
in reset, that is while ``rst_apb_n`` is low and until its reset
synchronizer releases the APB side. An update that starts while the APB
side is in reset therefore works with the set that the core held before it
or with the set that was in flight when the reset came, never with the
reset set. The reset set reaches the core with the transfer that follows
the reset. This rule holds from release 1.5 on. Releases 1.0 to 1.4 load
the configuration payload at every ``clk_apb`` edge while ``rst_apb_n`` is
low, so a core that captures a set in flight during an APB reset can take
the reset set instead, or a mixture of fields on silicon.

6.2 First access after a reset
------------------------------

An access whose setup phase is sampled at the first or second ``clk_apb``
edge after ``rst_apb_n`` rises completes normally with up to two wait states,
also on a configuration register. The first
sample and decision after a core reset follow section 3.1. The first weight
set after a core reset is sent after the first completed update, also when
``SEND`` was written (section 4.1). With ``CTRL.FREEZE`` at 1 it is sent only
by a ``SEND``, after that update (section 4.2).

7 Modes
=======

The block has the two modes below, selected by ``scan_mode`` and
``scan_en``.

==========  ===========  =========  ==========================================
Mode        scan_mode    scan_en    Function
==========  ===========  =========  ==========================================
func        0            0          normal operation
shift       1            1          scan shift through 8 chains at 25 MHz
==========  ===========  =========  ==========================================

In ``scan_mode`` the flops take their resets straight from the reset ports,
so a shift never resets a flop. Chains 0 to 6 hold the ``clk_core`` flops and
chain 7 the ``clk_apb`` flops. ``scan_out`` is low in functional operation.

8 Speed grades
==============

Release 1.5 runs ``clk_core`` at up to 125 MHz (8.0 ns) at the slow corner.
Releases 1.0 to 1.4 run it at up to 117.5 MHz (8.51 ns). ``clk_apb`` stays at
50 MHz and asynchronous to ``clk_core`` in every release. The port budgets
are given in nanoseconds (plan, section 8) and are the same in both grades.
Release 1.5 has the ports, pin order and outline of release 1.0, so a top
that holds release 1.4 changes only its timing views.

In func mode ``clk_core`` runs at 50 MHz or faster, so that the minimum
resets and the handshakes that they clear span the cycles that plan section
6.2 counts. The func periods are 8.0 ns (release 1.5) or 8.51 ns for
``clk_core`` and 20 ns for ``clk_apb``, and every figure given in ``clk_apb``
cycles holds at them.

The latencies at the ports are given below, with no update running, no load
busy and ``tap_ready`` high. Edge D is the ``clk_core`` edge at which an
accepted decision is taken, and edge S ends the cycle in which its update
starts. The configuration latency counts from the ``clk_apb`` edge at which
the write completes to the first ``clk_core`` edge at which the core holds
the set. These latencies and the update interval of the workload run (291
cycles, against the limit of 320) are those of release 1.4 as well.

===============================================  ==============================================
Event                                            Latency
===============================================  ==============================================
update starts, ``STATUS.BUSY`` rises at edge S   S = D + 8 to D + 12, as the sample sets
                                                 written during the fetch allow (D + 11 or
                                                 D + 12 with one set every two cycles)
the 32 weights change                            one a cycle, at edges S + 258 to S + 289
``tap_valid`` rises for beat 0 of the            at edge S + 293
update's own load
configuration set held, no transfer in progress  at most 3 ``clk_apb`` cycles
configuration set held, one transfer in          at most 12 ``clk_apb`` cycles
progress
===============================================  ==============================================

A ``WEIGHT`` read captures its value in one ``clk_core`` cycle, so a read
captured before edge S + 258 returns the weight from before the update and
one captured after edge S + 289 the weight from after it.

