==========================================
Fernier-XPIC RLS adaptation engine: plan
==========================================

1 Design
========

The block ``xpic_rls`` is the 4x2 RLS adaptation engine of a diversity
cross-polarization interference canceller. Four complex 12-bit sample
streams (two polarizations on two diversity antennas) are kept 512 symbols
deep. For each accepted decision the engine forms the 16-tap joint regressor,
computes both a priori errors, updates the 136-entry inverse-QR factor by
column rotations, and updates 32 complex 16-bit weights (two outputs of 16
taps each). Every new weight set is sent to the XPIC filter over the tap-load
port. Registers are reached over APB3.

The block is hardened flat on IHP SG13G2 at 117.5 MHz (8.51 ns) at the slow
corner. A sky130 build of the same RTL, synthesized at 80 MHz, is kept as the
reference of the first source. Only the wrapper files differ between the two
builds.

2 Arithmetic
============

2.1 Number formats
------------------

Every datapath value is a two's complement or unsigned fixed-point integer.
``Qm.n`` is signed with ``m`` integer bits (sign included) and ``n`` fraction
bits, and ``Um.n`` is unsigned. A complex value holds two parts of the same
format, real in the low half of a word and imaginary in the high half.

The formats are listed below.

=========================  ============  ======  ===========================
Quantity                   Symbol        Format  Range or note
=========================  ============  ======  ===========================
Sample, regressor tap      u_k           Q1.11   complex, from ``smp_data``
Decision                   d_m           Q1.11   complex, from ``dec_data``
Weight                     w_{m,k}       Q2.14   complex, m = 0, 1, k = 0..15
Factor entry               S_ij          Q4.12   complex, i <= j
Forgetting gain            G             U1.17   2^17 + FORGET
Column product             P_j           34 bit  exact, units of 2^-23
Rounded product            q_j           Q7.17   complex, 24 bit
Scaled product             f_j           Q5.15   complex, 20 bit
Gain product               fg_j          Q5.15   complex, 20 bit
Conversion factor          alpha_j       U10.22  32 bit, ``alpha_-1`` = 1.0
Reciprocal square root     r_j           U1.17   of the mantissa of alpha_j
Square root                s_j           U1.17   of the mantissa of alpha_j
Scale coefficient          c_p           U1.17   real
Cross coefficient          c_h           Q2.16   complex
Accumulated gain           h_i           Q6.14   complex, i = 0..15
A priori error             xi_m          Q3.15   complex
Scaled error               eps_m         Q3.15   complex
=========================  ============  ======  ===========================

Two operators are used throughout. ``rnd(x, s)`` is ``floor((x + 2^(s-1)) /
2^s)`` for ``s >= 1``, which rounds half up, and ``x`` itself for ``s = 0``.
``sat_n(x)`` clamps ``x`` to the signed ``n``-bit range, and ``usat_n(x)`` to
``0 .. 2^n - 1``. Products and sums before a ``rnd`` are exact, so the order of
accumulation does not change a result unless a saturation is named at that
step.

2.2 Regressor and decisions
---------------------------

Tap ``k = 4 * input + delay`` of the regressor holds the sample of input
``input`` (0 to 3) at history address ``(tag - delay) mod 512``, with
``delay`` from 0 to 3 and ``tag`` the decision's ``dec_tag``. Input order in
``smp_data`` and the decision order in ``dec_data`` are given in the interface
specification. A history word that has not been written since the core reset
reads as zero.

2.3 Algorithm
-------------

The engine keeps an upper-triangular factor ``S`` with ``P = S S^H``, where
``P`` is the inverse correlation matrix of the regressor. The forgetting
factor enters as ``g = lambda^-1/2 = G / 2^17``. Each column ``j`` has its own
gain ``G_j``, which is ``G`` unless the column is held (section 2.6), and then
``2^17``. With ``D = diag(g_j)`` an update computes ``f = D S^H u``,
``alpha = 1 + f^H f``, and the new factor ``S' = S D T``, where ``T`` is the
upper-triangular factor of ``I - f f^H / alpha``. Column ``j`` of ``S'`` then is

    S'_ij = g_j sqrt(alpha_{j-1} / alpha_j) S_ij - (conj(f_j) / sqrt(alpha_{j-1} alpha_j)) h_i

with ``alpha_j = 1 + sum_{k<=j} |f_k|^2`` and the accumulated gain
``h_i = sum_{k<j} g_k S_ik f_k``, updated after its use as
``h_i = h_i + g_j S_ij f_j``. After column 15, ``h / alpha_15`` is the Kalman
gain ``K = P_prior u / (1 + u^H P_prior u)`` with ``P_prior = S D^2 S^H``.
This accumulated-gain form costs 8 real products an entry with three-multiply
complex products (DR-1), against 10 to 12 for a Givens rotation with a complex
sine. With every ``g_j = g`` it equals the textbook inverse-QR RLS update, which
the model tests check (section 9).

The filter output is ``y_m = sum_k w_{m,k} u_k`` without conjugation. The a
priori error is ``xi_m = d_m - y_m``, and the weight update is
``w_{m,k} = w_{m,k} + conj(K_k) xi_m``.

2.4 Bit-exact update
--------------------

One update runs the steps below in this order. The reference model in
``model/`` implements them literally.

Column product, for each column ``j`` (cells, section 4.4)::

    P_j   = sum_{i<=j} conj(S_ij) u_i                  exact, units 2^-23
    q_j   = sat24(rnd(P_j, 6))                          each part

Vectoring, for each column ``j = 0..15`` in order (section 4.3). The state
carried from the previous column is ``alpha'``, ``E'``, ``s'`` and ``r'``,
which start at ``2^22``, 0, ``2^17`` and ``2^17``::

    f_j     = sat20(rnd(q_j * G_j, 19))                 each part
    fg_j    = sat20(rnd(f_j * G_j, 17))                 each part
    alpha_j = usat32(alpha' + rnd(fr^2 + fi^2, 8))      fr, fi parts of f_j
    E_j     = largest E in 0..4 with alpha_j >= 2^(22 + 2E)
    m       = floor(alpha_j / 2^(2 E_j))                in [2^22, 2^24)
    index, phi from m (section 2.5)
    r_j     = T[index] + rnd((T[index+1] - T[index]) * phi, 16)
    s0_j    = usat18(rnd(floor(m / 2^6) * r_j, 16))
    v_j     = rnd(s0_j * r_j, 17)
    s_j     = usat18(rnd(s0_j * (2^18 - v_j), 17))
    a_j     = rnd(G_j * s', 17)
    c_p     = usat18(rnd(a_j * r_j, 17 + E_j - E'))
    t_j     = rnd(r' * r_j, 17)
    c_h.re  = sat18(rnd( fr * t_j, 16 + E' + E_j))
    c_h.im  = sat18(rnd(-fi * t_j, 16 + E' + E_j))
    alpha', E', s', r' = alpha_j, E_j, s_j, r_j

The interpolated ``r_j`` always lies slightly above the exact value, since the
chord of a convex function lies above it. ``s0_j`` and ``r_j`` would then carry
the same relative error into ``c_p``, which acts like a larger ``g`` and left
``S S^H`` 18% above the exact inverse correlation at ``lambda`` = 0.999 in the
model. One Newton step (``v_j``, ``s_j``) turns the error of ``s_j`` around, so
that it cancels in ``c_p`` to first order, and the excess falls to 2%.

Rotation of column ``j``, for each entry ``i <= j``, in the order of
section 4.4, with the old ``S_ij`` and the old ``h_i``::

    x.re    = 2 c_p S.re - (c_h.re h.re - c_h.im h.im)  units 2^-30
    x.im    = 2 c_p S.im - (c_h.re h.im + c_h.im h.re)
    S'.re   = sat16(floor((x.re + dither.re * 2^10) / 2^18))
    S'.im   = sat16(floor((x.im + dither.im * 2^10) / 2^18))
    h.re    = sat20(h.re + rnd(S.re fg.re - S.im fg.im, 13))
    h.im    = sat20(h.im + rnd(S.re fg.im + S.im fg.re, 13))

Every ``h_i`` is zero at the start of an update. Gain and errors, after
column 15::

    inv     = rnd(r_15 * r_15, 17)                      1 / alpha_15 = inv 2^-(17 + 2 E_15)
    xi_m    = sat18(rnd(d_m 2^14 - sum_k w_{m,k} u_k, 10))
    eps_m   = sat18(rnd(xi_m * inv, 17 + 2 E_15))       each part
    w_{m,k} = sat16(w_{m,k} + rnd(conj(h_k) eps_m, 15))

The products of ``xi_m`` use the weights from before the update. The complex
products are ``w u = (wr ur - wi ui) + j (wr ui + wi ur)`` and
``conj(h) eps = (hr er + hi ei) + j (hr ei - hi er)``.

2.5 Reciprocal square root table
--------------------------------

The mantissa ``m`` of ``alpha_j`` lies in ``[1, 4)`` (units ``2^-22``). Its
range is cut into 64 intervals, 32 of width 1/32 on ``[1, 2)`` and 32 of width
1/16 on ``[2, 4)``, so every index and fraction is a bit field. A table of the
function at the 65 interval ends is read twice and the two values are
interpolated linearly with one multiply. This is the table method of Fast
Processor for Detector MD-1 (hardware units, function table unit), with
interval ends aligned to powers of two.

=================  =====================================  ==========================================
Mantissa           index                                  phi (16 bit)
=================  =====================================  ==========================================
m < 2^23           (m - 2^22) >> 17                       ((m - 2^22) >> 1) mod 2^16
m >= 2^23          32 + ((m - 2^23) >> 18)                ((m - 2^23) >> 2) mod 2^16
=================  =====================================  ==========================================

The table holds ``T[k] = floor(2^17 / sqrt(x_k) + 1/2)`` with
``x_k = 1 + k/32`` for ``k <= 32`` and ``x_k = 2 + (k - 32)/16`` for ``k >= 32``,
so ``T[0] = 131072``, ``T[32] = 92682`` and ``T[64] = 65536``. The RTL table is
generated by ``scripts/gen_rsqrt_table.py``. The interpolation error against the
exact reciprocal square root stays below 1.2e-4 of full scale (section 9).

2.6 Factor bound and dither
---------------------------

A column whose inputs are silent is only scaled by ``g`` at every update, and
would leave the range of its entries within a few milliseconds at
``lambda = 0.99``. Each column therefore carries a hold flag. A flag is set
when the rotation of its column stores a part whose magnitude is at least
``2^14`` (4.0), and cleared when a rotation of the column stores none. A held
column uses ``G_j = 2^17`` in its next update, so it is not scaled by the
forgetting factor but still takes the rotation, which keeps ``S S^H`` a valid
inverse correlation. Saturation of every stored part stays as a backstop. The
flags are cleared at factor initialization and read in ``HOLD``. At
``lambda`` of 0.99 and below, flags are also set in normal operation for
directions of the regressor that carry only noise, so ``HOLD`` is not an
outage indicator.

Near ``lambda = 0.999`` the growth of a small part in one update is a fraction
of an LSB, and plain rounding would freeze it. Stored parts are therefore
rounded with dither. Each rotation cell holds a 16-bit Fibonacci LFSR with
the feedback ``s[15] ^ s[14] ^ s[12] ^ s[3]`` shifted in at bit 0. Before each
entry the LFSR takes 16 steps, and then ``dither.re = s[7:0]`` and
``dither.im = s[15:8]``. The LFSR of cell ``c`` is loaded with
``16'hACE1 ^ (c << 8)`` at every factor initialization.

2.7 Factor initialization
-------------------------

After a core reset and after ``CTRL.INIT``, the factor is ``sigma I``, with
``sigma = INIT_SCALE`` on the diagonal (real part) and zero elsewhere. The
weights, hold flags and accumulated gains are cleared and the LFSRs reloaded.
The initialization writes the bank that the next update reads. The first
update starts only after every cell has finished it. After a core reset the
core has no configuration, so the first initialization waits for the first
configuration set and uses its ``INIT_SCALE``.

The dither gives each cell its own sequence, so the bits of a result depend
on ``ROT_CELLS``, and expected results are made for each value.

3 Update schedule
=================

3.1 Phases
----------

Rows of the factor are assigned to the rotation cells in a boustrophedon
pattern. With ``C = ROT_CELLS`` and ``p = i mod 2C``, row ``i`` belongs to cell
``p`` for ``p < C`` and to cell ``2C - 1 - p`` otherwise. With two cells this
is the pattern 0, 1, 1, 0 (cell 0 holds rows 0, 3, 4, 7, 8, 11, 12 and 15), so
each cell holds 68 entries and every column splits within one entry (DR-2).
Each row keeps its accumulated gain ``h_i`` in the same cell.

An update runs column by column as a three-stage pipeline. The cells form
the product of column ``j + 1`` while the vectoring unit works on column
``j`` and the cells rotate column ``j - 1``. The filter computes both a
priori errors while the first columns run, and applies the gain after the
last rotation.

The budget for two cells is given below.

============================  ===================  ===================================
Phase                         Resource             Cycles
============================  ===================  ===================================
Regressor fetch               history              at most 8, during the previous update
Product of a column           each cell            one entry a cycle, at most 8
Vectoring, 16 columns         vectoring unit       at most 11 a column
Rotation of a column          each cell            two cycles an entry, at most 16
A priori errors               filter               32, during the first columns
Gain and weight update        filter               about 36, after the last rotation
One full update               all                  at most 320
============================  ===================  ===================================

The product of column 0 and the vectoring of 16 columns take about 190
cycles, the rotation of the last column 16 more, and the weight update
about 36. The late columns hold up to 8 entries a cell, so their rotation
takes longer than their vectoring step, and the vectoring unit waits for a
cell that still holds coefficients.

3.2 Bank ping-pong
------------------

Each cell has banks A and B. An update reads the old factor from one bank
and writes the new factor into the other, and the roles swap at the next
update. This is the two-bank store of The FPS T Series (section II, memory),
in which one bank supplies operands while the other takes results. After
initialization the factor is read from bank A.

3.3 Overlap and stalls
----------------------

The regressor register is released once the product of column 15 has been
taken, so the fetch for the next update overlaps the rest of the current
one. The tap-load of update ``n`` must complete before the weight update of
update ``n + 1`` starts, so a filter that holds ``tap_ready`` low stalls the
engine and never receives a mix of two updates.

4 Units
=======

4.1 Module list
---------------

The RTL has one module per file. The kit wrappers in ``rtl/ihp`` and
``rtl/sky130`` have the same names and ports.

The modules are listed below.

=====================  =====================  ===============================================
Module                 Instance               Function
=====================  =====================  ===============================================
xpic_rls               top                    ports, reset synchronizers, unit wiring
xpic_history           u_history              sample writes, decision checks, regressor
xpic_sequencer         u_sequencer            update phases, bank select, initialization
xpic_rotation_cell     u_cell[c]              product and rotation of its rows
xpic_vectoring         u_vectoring            column coefficients, reciprocal square root
xpic_rsqrt_table       u_table                65-entry function table
xpic_filter            u_filter               weights, a priori errors, weight update
xpic_tapload           u_tapload              weight beats to the XPIC filter
xpic_apb_regs          u_apb_regs             APB3 slave and configuration registers
xpic_cdc               u_cdc                  configuration and readback crossings
xpic_sram_512x64       u_ram0, u_ram1         history SRAM wrapper
xpic_sram_64x64        u_bank_a, u_bank_b     factor bank wrapper
xpic_clock_gate        various                clock gate wrapper
xpic_sync              various                two-flop synchronizer wrapper
xpic_reset_sync        u_rst_core, u_rst_apb  reset synchronizer wrapper
=====================  =====================  ===============================================

4.2 Internal interfaces
-----------------------

All internal signals are in ``clk_core`` except those of ``xpic_apb_regs`` and
the APB side of ``xpic_cdc``. A valid/ready pair transfers in a cycle where
both are high. Complex values are packed with the real part in the low half.

Sequencer to cells and vectoring:

=======================  =====  ======================================================
Signal                   Width  Meaning
=======================  =====  ======================================================
init_start               1      pulse, write ``sigma I`` into the read bank of each cell
init_scale               16     ``sigma`` (Q4.12), stable while ``init_start`` is sent
init_done                1      per cell, pulse when its initialization is written
update_start             1      pulse, start an update with the regressor below
read_bank                1      0 reads bank A and writes bank B, 1 the reverse
column_gain              18     ``G``, stable during the update
hold                     16     hold flags of the previous update, bit j for column j
regressor_u              384    16 complex Q1.11 taps, tap k at bits [24k+23:24k]
=======================  =====  ======================================================

Cells to vectoring (one set per cell):

=======================  =====  ======================================================
Signal                   Width  Meaning
=======================  =====  ======================================================
product_valid            1      the cell's partial ``P_j`` of the next column is ready
product                  68     partial sum, real [33:0], imaginary [67:34]
product_ready            1      from the vectoring unit, to every cell at once
=======================  =====  ======================================================

The vectoring unit takes a column when every cell shows ``product_valid``,
adds the partial sums, and raises ``product_ready`` to all cells in the same
cycle. Cells present columns 0 to 15 in order, and a cell without entries in
a column presents a zero sum.

Vectoring to cells:

=======================  =====  ======================================================
Signal                   Width  Meaning
=======================  =====  ======================================================
coef_valid               1      coefficients of the next column are ready
coef_cp                  18     ``c_p`` (U1.17)
coef_ch                  36     ``c_h`` (Q2.16), real [17:0], imaginary [35:18]
coef_fg                  40     ``fg_j`` (Q5.15), real [19:0], imaginary [39:20]
coef_ready               1      per cell, the cell has taken the coefficients
gain_valid               1      ``inv`` and ``inv_shift`` are valid, after column 15
inv                      18     ``inv`` (U1.17)
inv_shift                4      ``2 E_15``
=======================  =====  ======================================================

Coefficients go out in column order. The vectoring unit raises ``coef_valid``
for exactly one cycle per column, and only in a cycle in which every cell's
``coef_ready`` is high, because a cell sees only its own ready and takes the
coefficients whenever ``coef_valid`` is high. A cell may hold one column in
waiting besides the one it is rotating. ``read_bank`` and ``init_scale`` are
sampled by the cells with ``update_start`` and ``init_start``.

Cells to sequencer and filter:

=======================  =====  ======================================================
Signal                   Width  Meaning
=======================  =====  ======================================================
rotation_done            1      per cell, pulse after the last entry of column 15 is written
cell_hold                16     per cell, bit j set if column j stored a part of magnitude >= 2^14
gain_row                 4      from the filter, row index ``i`` of ``h_i``
gain_value               40     the cell's ``h_i`` for that row (Q6.14 parts), one cycle later
=======================  =====  ======================================================

Sequencer to history, filter and tap-load:

=======================  =====  ======================================================
Signal                   Width  Meaning
=======================  =====  ======================================================
regressor_valid          1      history holds a regressor and its two decisions
regressor_d              48     decisions, complex Q1.11, output 0 at [23:0]
regressor_release        1      pulse, the sequencer no longer needs the regressor
error_start, error_done  1      a priori errors of both outputs
weight_start             1      pulse, apply ``inv``, ``inv_shift`` and the gains
weight_done              1      pulse, the 32 weights are written
weights_clear            1      pulse, at initialization
load_start, load_busy    1      tap-load of the current weight set
=======================  =====  ======================================================

4.3 Vectoring unit
------------------

The vectoring unit runs the vectoring steps of section 2.4 for one column at
a time and must accept a new column at most 11 cycles after it accepted the
previous one, when the cells are ready. The partial sums arrive from the far
ends of the north band, so they are registered at the unit's input before
they are added, and ``product_ready`` answers for that input register. The table lookup, the interpolation
multiply and the coefficient scaling each have a registered stage of their
own. At most four multipliers are used, and each multiply starts at an
operand register of its multiplier. The operands of step ``k`` are loaded in
step ``k - 1`` from the values that their source registers take in that
cycle, so the schedule and every product stay as they were with the
selection in front of the multiplier. With that selection in the same cycle
as the Booth multiply, multiplier 0 was 0.78 ns short at the slow corner in
run x. After column 15 the unit also forms ``inv``.

The operands of each multiply and the step in which their sources are
written are listed below. A source written in step ``k - 1`` is formed from
a product register by a rounding, a clamp or one adder, so its next value
is ready for the operand register in the same cycle.

=====  ============================  ===========================  ============================
Step   Multiplier                    Operands                     Sources written in step
=====  ============================  ===========================  ============================
1      0 and 1                       ``q`` times ``G``            0 (column taken)
3      0 and 1                       ``f`` times ``G``            2 (``f``), 0 (``G``)
3      2 and 3                       ``f.re^2``, ``f.im^2``       2
7      2                             ``G`` times ``s'``           0 (``G``), 14 of the
                                                                  previous column (``s'``)
7      3                             table step times ``phi``     6 (step), 5 (``phi``)
9      0, 1, 2, 3                    ``m r``, ``r' r``, ``a r``,  8 (``r``, ``r'``, ``a``),
                                     ``r r``                      5 (``m``)
11     0                             ``s0 r``                     10 (``s0``), 8 (``r``)
11     2 and 3                       ``-f.im t``, ``f.re t``      10 (``t``), 3 (``-f.im``),
                                                                  2 (``f.re``)
13     0                             ``s0 (2^18 - v)``            12 (``2^18 - v``), 10 (``s0``)
=====  ============================  ===========================  ============================

4.4 Rotation cell
-----------------

Cell ``c`` holds the entries ``S_ij`` of its rows in column-major order,
rows ascending within a column. Entry ``n`` of that order lies in word
``n >> 1`` of a bank, in bits [31:0] for even ``n`` and [63:32] for odd ``n``.
With two cells each bank uses 34 of its 64 words. With one cell a bank is two
macros (68 words), and with three cells each bank is one macro.

The product pass reads the entries of the next column and forms
``conj(S_ij) u_i`` on the four multipliers, one entry a cycle. The rotation
pass reads the same entries again, computes the new entry and the new
``h_i`` in two cycles on the same multipliers with three-multiply complex
products, and writes the new entry into the other bank with the macro's bit
mask. Dither and hold flags follow section 2.6.

4.5 Filter and tap-load
-----------------------

The filter holds the 32 weights in flops. One complex multiply-accumulate
serves both the a priori errors (32 products) and the weight update (32
products), fed through a 32:1 weight mux. The tap-load unit reads weight pairs
``2b`` and ``2b + 1`` for beat ``b`` through its own port.

5 Memories
==========

Six single-port SRAMs are used with two rotation cells. Each wrapper
registers its read data in the cycle after the access, so the wrapper read
latency is two cycles in both kits (address in cycle ``n``, data at the
wrapper output in cycle ``n + 2``). The memory map document gives the cell of
every logical memory in each kit.

=====================  =========================  ===================================
Logical memory         Instances                  IHP macro
=====================  =========================  ===================================
Sample history         u_history/u_ram0, u_ram1   RM_IHPSG13_1P_512x64_c2_bm_bist
Factor banks           u_cell[c]/u_bank_a, _b     RM_IHPSG13_1P_64x64_c2_bm_bist
=====================  =========================  ===================================

``u_ram0`` holds inputs 0 and 1 of a symbol, ``u_ram1`` inputs 2 and 3, each
input as a complex Q1.11 pair, so 48 of 64 bits are written. The BIST inputs
are tied inactive and ``A_DLY`` is tied to 1.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

Two clocks enter at the southwest corner and are asynchronous in every mode.
Every crossing between them is one of the handshakes of ``xpic_cdc``, whose
request and acknowledge pass through ``xpic_sync`` and whose payload is held
stable in the source domain while it is captured.

The clocks of each mode are listed below.

==========  ==============  ==============  ===========  =========
Mode        clk_core        clk_apb         scan_mode    scan_en
==========  ==============  ==============  ===========  =========
func        8.51 ns         20 ns           0            0
shift       40 ns           40 ns           1            1
==========  ==============  ==============  ===========  =========

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on every clock,
with 5% early and late derates on cells and nets. The core clock's insertion
delay must stay at or below 2.7 ns and its skew at or below 0.6 ns at every
corner. Crossing paths are bounded with ``set_max_delay -ignore_clock_latency``
and their hold checks cut. No clock group is used.

6.2 Resets
----------

Each reset is asserted asynchronously and released through ``xpic_reset_sync``
(two flops) in its own clock. Each must be held low for at least 4 cycles of
its own clock, which covers the two synchronizer flops, the handshake flops of
its side and the 2-cycle settling of the other side's synchronizers with
``clk_core`` at 50 MHz or faster (interface specification, section 8). In
``scan_mode`` the flops take their resets straight from the ports, so a shift
never resets a flop. The outcome of each reset alone and of both together is
given in the interface specification, section 6.

6.3 Scan
--------

Scan flops replace every flop before the power grid is built, and eight chains
are stitched by location after global placement. Chains 0 to 6 hold the
``clk_core`` flops and chain 7 the ``clk_apb`` flops, so no chain crosses a
clock domain and no lockup latch is needed. Clock gates take ``scan_en`` on
their test enable. Each ``scan_out`` is gated by ``scan_en``, so it stays low in
functional operation, and no chain ends on a synchronizer's first stage.

7 Floorplan
===========

7.1 Size and outline
--------------------

With two rotation cells the frozen RTL synthesizes to 64,182 cells without
buffers and ties and 1,063,957 um2 of standard cells (synthesis that keeps
every register, ``runs/2026-12-25_rtl_registers.rst``). Two cells are the
planned count, and the limit of 320 cycles an update holds for them (291
cycles). One cell would come nearer the first estimate of 33,000 cells, but
it needs 483 cycles, more than the 460 that the statement of work allows
for one cell. After scan, the clock tree
and repair, the first routed layout (run ``j``) held 1,416,898 um2 of
standard cells, 1.33 times the synthesized area.

The outline was fixed at RTL freeze from the synthesized area at 52% and
1.5:1, and it is not recomputed from later syntheses. The figures below are
those of run ``e``, and ``flow/config.mk`` holds the core's size.

=================================  ==========================
Quantity                           Value
=================================  ==========================
Standard cells after synthesis     1,062,905 um2 (run ``e``)
Macros                             502,161 um2
Core                               2124.96 x 1417.50 um
Die                                2145.12 x 1440.18 um (3,089,359 um2)
Starting utilization               51.96%
=================================  ==========================

7.2 Routed area by unit
-----------------------

Regions are sized from the routed area of each unit in run ``j``. Each
cell is counted in the unit of its instance path. The 105,614 um2 of clock,
repair and port buffers that carry no unit's path are shared out in
proportion (a factor of 1.081). The other 11,475 um2 of run ``j``'s
1,416,898 um2 are tap cells and antenna diodes.

The routed areas are listed below.

==============================================  ============  =============
Unit                                            Run ``j``     With buffers
                                                (um2)         (um2)
==============================================  ============  =============
Rotation cell 0                                 298,070       322,300
Rotation cell 1                                 292,035       315,800
Filter and tap-load                             343,458       371,400
Vectoring unit                                  254,344       275,000
History, APB registers, crossings, sequencer    111,902       121,000
==============================================  ============  =============

The core outside the SRAMs and their keep-out rings has about 2.35 mm2 of
free area, so the routed cells fill about 60% of it on average, and every
region is sized for that density.

7.3 Regions
-----------

Macros are placed by query, with their pins facing the logic they serve. The
SRAMs obstruct Metal1 to Metal4, and routing blockages close Metal5 and
TopMetal1 over them too, so no signal net crosses an SRAM. Nets between the
north band and the middle band pass through the centre gap.

The regions are listed below.

===========================  ===================================================
Region                       Contents
===========================  ===================================================
North band, west and east    Cell 0 and cell 1. Each cell's region is its
                             channel between bank B (north edge, R0, pins
                             south) and bank A (MX, pins north), with the half
                             of the centre gap beside it, from the north edge
                             down to bank A's south edge. About 90% of each
                             rotation unit's cells are placed inside it.
Middle band                  From west to east: APB registers, crossings and
                             history control (west zone, 200 um), the vectoring
                             unit (820 um) and the filter with the weights and
                             the tap-load output (1,105 um)
South edge, east             History SRAMs 0 and 1 (MX, pins north), flush with
                             the south and east edges and 20 um apart
Southwest corner             Clock, reset and APB ports, port buffers, reset
(170 x 191 um)               synchronizers and the clock entry (DR-5)
Strip west of the history    History control and the APB registers and crossings
===========================  ===================================================

Each SRAM has a keep-out ring of 10 um, widened to 20 um along its pin edge,
where the signal pins, the SRAM's Metal4 supply pins and the antenna diodes
of the SRAM inputs need room for access. The diodes are placed beyond that
ring. Two SRAMs never stand closer than 20 um, the two rings, which also
keeps the kit's spacing rules between their edges. Samples and decisions
enter on the west edge, the tap-load port leaves on the east edge, and scan
ports sit on the south edge next to the corner.

Every SRAM pin is driven or loaded from just beyond its ring, so that no
SRAM pin sees a long wire. After global placement, the one cell on an SRAM
pin's net (a capture flop, a read-enable multiplexer with the flop behind
it, or the flop that drives an input) is moved beside the pin. An input net
that reaches more than one SRAM, such as the bit masks that both banks of a
rotation cell share, gets a buffer for each SRAM beside its pins on that
net. Left to the global placer, history ``A_DOUT`` pins drove up to 91 fF
against their limit of 64 fF (run ``j``), and the shared ``A_BM`` nets gave
1.03 ns slews against 0.60 ns at global route (run ``u``).

The channel height ``h`` gives both bands the same density. A cell's region
has ``784.48 (h - 40) + 278 (h + 128.72) - 10 (128.72 + 40)`` um2 of free
area (the channel less its two pin-edge rings, and the half gap less the
banks' side rings), and the middle band has ``2124.96 (1067.44 - h)`` um2
plus the 75,000 um2 of the strip west of the history SRAMs. With the larger
cell's 322,300 um2 in each region and the middle band's 767,400 um2, both
bands come to 60% at ``h`` = 502 um. The channel is 505 um (``XPIC_CHANNEL``),
which leaves the north band at 59.8% and the middle band at 60.4%. The
middle band's zones are sized from the same areas at that density and a
band height of 562 um. The three widths add up to 2,146 um in a 2,125 um
band, so the west zone is planned at about 65% (200 um wide). The widths
only set the zones that the placed-design check reports, because the middle
band's units are placed without fences.

The regions are planned, not fenced. The global placer of this OpenROAD
counts the block's whole fixed area against each fence and stops
(``GPL-0301``), and its detailed placer misaligned cells to a fence's edges.
Three ways of moving a rotation unit's outlying cells into its region after
global placement were tried: to the nearest place inside it (run ``q``), to
the centre of its connected cells first (run ``r``), and from south of bank
A into the half of the centre gap (run ``s``). Each met the region share and
overflowed global routing (8,299, 8,472 and 33,315 overflows), the first two
where the moved cells piled up along the region's edge above bank A, the
third at the mouth of the centre gap with setup missed by 10 ns at
placement. Placing each unit again inside its region with the global placer
stopped with ``GPL-0305`` and ``GPL-0301``
(``runs/2026-12-25_route_q.rst``).

The flow therefore keeps the global placer's result (``XPIC_REGIONS = 0``,
the default). In run ``u`` it left 89.9% and 89.0% of the two rotation
units' cells inside their regions, at 55.5% and 52.6% density, with the
middle band's zones at 54 to 57%, so both bands come out at about the same
density as planned. The rest of each unit lies in the middle band south of
bank A. Its nets reach the channel through the centre gap, because routing
blockages close every layer over every SRAM, and run ``u``'s global route
has no overflow and no signal net over an SRAM (0 of 83,957). Nets that
crossed bank A were the cause of run ``j``'s routing, DRC and LVS failures.
The placed-design check prints each unit's share of its region as an unmet
requirement. ``XPIC_REGIONS = 1`` keeps the steps of
``flow/scripts/regions.tcl`` that move the units' cells into their regions
and legalize them there, and the check then requires every cell inside.

7.4 Clock tree
--------------

Each clock has one tree from its port at the southwest corner over all of
its sinks: flops, clock gates and SRAMs. Buffers that placement repair put
on the port nets are removed first, so the tree starts at the port. Each
clock gate is moved to the centre of its registers, and the tree builder
roots each gated subtree at its gate. It balances the gated and the free
branches against each other with delay buffers, and ``-balance_levels``
keeps the number of levels alike across them. Every clock buffer is
``sg13g2_buf_16``. Leaves have at most 8 sinks and 50 um of spread, and
buffers stand every 200 um along long clock wires, so every driver stays
within the kit's fanout limit of 8. A root that still drives more than 8
branches is split into buffers of at most 8 loads each after the tree is
built. Gates that legalization left more than 20 um from their subtree
roots are moved beside them.

Clock nets that drive buffers are routed on Metal3 to TopMetal1, and the
tree builder times its wires as Metal5. The longest of them, which drive
clock buffers over more than 800 um, carry a non-default rule of double
width and spacing on Metal5 and TopMetal1. A wider use of the rule and a
narrower layer range both overflowed global routing
(``runs/2026-12-25_route_q.rst``). Insertion is read with the 5% late derate of the SDC, so the
latest arrival must stay at or below 2.57 ns without it. Skew is the spread
of the arrival over
the registers (flops and SRAM clock pins). A clock gate's pin is a point
inside the tree, so it bounds the insertion delay, and sign-off checks its
enable timing. The scripts are ``flow/scripts/clock_tree.tcl`` and
``flow/scripts/cts_repair.tcl``.

Balancing cannot lower the latest arrival, so insertion is budgeted on its
own. The budget below follows the latest register of a trial tree on run
``n``'s placement (slow corner, no derate, wires estimated from placement as
Metal5), a weight register of the filter behind its clock gate.

=========================================  ==========  ===========
Part                                       Delay (ns)  Arrival (ns)
=========================================  ==========  ===========
Port to the root, one buffer on the way    0.38        0.38
Balancing delay buffers (three)            0.36        0.74
Four levels of the tree to the gate        0.59        1.33
Clock gate (``sg13g2_slgcp_1``)            0.23        1.56
Three levels of the gated subtree          0.46        2.02
=========================================  ==========  ===========

The trial's registers arrived between 1.72 and 2.02 ns (0.29 ns of skew)
and its clock gates between 1.01 and 1.47 ns. The registers nearest the
northeast corner of cell 1's channel (3,458 um from the port by way of the
centre gap) arrived at 1.75 ns and those nearest the northwest corner of
cell 0's channel at 1.87 ns, since the tree reaches them through branches
of the H-tree and not through a chain of buffers every 200 um. With the platform's own clock
wire in place of Metal5 the same tree reads 2.31 to 2.67 ns, which bounds
what the routed tree can reach. Both are estimates, and the own check
(``scripts/check_clock_tree.tcl``) measures the routed tree with extracted
parasitics at every corner and mode.

The tree builder clusters sinks by position alone, while every routing
layer is blocked over the SRAMs, so a clock net can join a driver on one side
of a bank to a load on the other. Its wire then runs round the bank through
the centre gap. In run ``x`` the net to the tap-load leaf buffer had 1.9 mm
of wire for 290 um of distance, a 0.41 ns edge at slow and the latest
registers of the tree (2.43 ns). The ECO therefore moves every core clock
pin whose edge at slow is over 0.25 ns to the nearest buffer of the same
tree with a free output, no SRAM in between and earlier loads, and keeps a
move only where no register arrives later than the latest or earlier than
the earliest (``flow/scripts/eco.tcl``). Every other pin of run ``x``'s
tree had an edge under 0.22 ns.

On the routed tree of run ``x`` the own check reads registers and SRAMs at
slow between 1.876 and 2.429 ns (2.550 ns with the late derate), a skew of
0.553 ns. Its first reading of 0.651 ns left out the wire of the clock nets
whose flat names hold a slash, which the hand-off SPEF then divided at that
slash. The SPEF now takes ``|`` as its divider, and the check fails on any
clock net without parasitics.

In run ``z`` the ECO found 12 clock pins with such an edge and moved 7 of
them (six leaf buffers and one register). The own check then read
registers and SRAMs at slow between 1.733 and 2.203 ns (2.313 ns with the
late derate), a skew of 0.470 ns, and 0.343 ns at typical and 0.276 ns at
fast.

7.5 Power grid
--------------

The grid is Metal1 rails, Metal5 straps and TopMetal1 straps. Metal5 straps
cross every SRAM's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) in a
macro grid. The block's supply pins are its TopMetal1 straps, and TopMetal2
carries no shape of the block.

8 Timing budgets
================

At the slow corner the SRAMs' clock to ``A_DOUT`` takes 6.6 ns (512x64) and
5.3 ns (64x64), so each wrapper captures read data in a flop beside the pin,
with only the read enable's multiplexer in front of it, because the kit's scan
flop has no enable. The macros' data inputs need about 0.9 ns of hold at the slow corner
(DR-6), which is repaired with delay cells after the clock tree.

The port budgets are those of the specification. Input and output delays
count from the mean clock arrival at the port registers.

==========  ==============  ===============  ================
Mode        Ports           Input max (ns)   Output max (ns)
==========  ==============  ===============  ================
func        smp_*           3.4
func        dec_*           4.25
func        tap_*           3.8              3.8
func        apb_*           8.0              8.0
shift       every port      10.0             10.0
==========  ==============  ===============  ================

All minimum delays are 0 ns. Every port is driven by ``sg13g2_buf_4`` and
loaded with 20 fF. The long paths inside the block are the cells' partial
sums into the vectoring unit, registered twice on arrival, the multiplier
operands of the vectoring unit, registered one step ahead of each
multiply, and the 32:1 weight mux of the filter, registered before the
multiplier.

9 Release 1.1: weight set sent on request
=========================================

9.1 Function
------------

Release 1.1 adds ``CTRL.SEND`` (interface, section 4.1). The APB side keeps
a ``SEND`` written since the last transfer in a pending flag, as it does
for ``INIT`` and ``CLEAR``, and the transfer carries it in a new held bit
(``hold_send``) of the configuration payload. The core turns a taken set
with ``hold_send`` into a one-cycle ``cmd_send``, which sets the
sequencer's ``send_pending``. The changes by module are listed below.

==================  ======================================================================
Module              Change
==================  ======================================================================
``xpic_apb_regs``   ``cmd_send`` from ``CTRL[3]``, ``ID`` reads ``0x58500101``
``xpic_cdc``        ``send_pending`` (APB side), ``hold_send`` in the payload,
                    ``core_cmd_send`` (core side)
``xpic_sequencer``  ``send_pending``, ``send_armed``, and ``start_send`` into ``load_start``
``xpic_rls``        wiring of ``cmd_send``
==================  ======================================================================

The sequencer's arbitration rests on its states. The weight update starts
only in ``STATE_RUN``, and the initialization and a send load only in
``STATE_IDLE``, where ``init_pending`` blocks a send load. All three wait for
``load_busy`` and for the ``load_start`` pulse, since ``load_busy`` rises a
cycle after it. ``start_send`` is therefore

    start_send = idle and not init_pending and send_pending and send_armed
                 and not (load_busy or load_start)

where idle is ``STATE_IDLE``, which excludes a running update and a running
initialization (``STATE_INIT`` lasts until every cell's ``init_done``), and
``load_start`` is registered from the update's own load or ``start_send``. ``send_pending`` is set by ``cmd_send`` and cleared by any
``load_start``, which also serves a ``cmd_send`` of the same cycle.
``send_armed`` rises with the first update's own load after a core reset
and stays high until the next one. The weights change only in the weight
update and at the end of the initialization, so no load is busy while
they change.

9.2 The ECO
-----------

Release 1.1 is built as an ECO on the routed release 1.0 layout, so that its
layout, pin order and clock tree carry over and only the changed logic is
placed and routed. The RTL, testbench, model and flow scripts of release
1.0 are not changed. The change lives in ``eco/resend/``, and ``make
eco-resend`` runs the steps below on copies in ``build/xpic_rls_resend/``.

===  ====================  ===============================================================
No.  Step                  Action
===  ====================  ===============================================================
1    patched sources       ``rtl.patch`` and the testbench, model and vector patches
                           applied to a copy of ``rtl/``, ``tb/``, ``model/`` and ``tests/``
2    synthesis             the 1.0 synthesis script on the patched RTL, which gives the
                           release 1.1 netlist (``synth.v``)
3    changed registers     a Yosys proof of every register input of the modules whose
                           RTL changed, 1.0 netlist against 1.1 netlist
4    cones                 the fan-in cone of each changed or new register in the 1.1
                           netlist, down to registers, ports and macros
5    patch                 on the 1.0 final database with its extracted parasitics:
                           fill removed, cones copied, changed registers reconnected,
                           dead gates swept, new cells placed, clocks and scan connected
6    repair                slew, capacitance, fanout, setup and hold of the patch's nets
                           with the 1.0 ECO's margins, in functional and shift timing
7    routing               the changed nets rerouted, antennas repaired, fill restored
8    final                 ORFS final report and GDS, and the slack on extracted
                           parasitics
===  ====================  ===============================================================

Flat synthesis numbers its cells and nets across the whole design, so the
patch moves the names, and with them ABC's mapping, of modules whose RTL is
unchanged (the filter's cell count moved by 1%). The proof of step 3
therefore compares only the modules whose RTL file changed, each of the
others a black box whose pins join both netlists. Gates keep no names across
two syntheses, so only register pins, ports and black box pins are matched,
and the proof models undefined values, because a register that one netlist
lacks starts undefined. Registers without a partner are new.

In step 5 the copied gates are named ``eco_resend_*`` and the new registers
keep their RTL names. Each new cell is placed at the mean of the placed
cells that it connects to and legalized with every other cell locked. A new
register is the scan flop of its kind (``sg13g2_sdfrbpq_1`` for
``sg13g2_dfrbpq_1``) and enters the scan chain of the nearest flop of its
clock root just ahead of it, so ``clk_apb`` flops join chain 7 and
``clk_core`` flops one of chains 0 to 6. Its clock pin takes the nearest leaf
buffer of the same root that has a free output under the fanout limit of 8
within 200 um and no SRAM in between, which is the rule of the 1.0 ECO.
Where none qualifies, a new leaf buffer of the nearest leaf's size is placed
beside the register and driven from the nearest buffer one level above the
leaves that has room.

In step 6 every net of release 1.0 that the patch left alone is held, so
repair sizes and buffers only the patch's nets. An endpoint whose paths
below the margin are all of release 1.0 is kept out of the repair by an
exception of that session, because those paths were signed off with
release 1.0. The flow SDC leaves ``scan_en`` free, so hold is repaired on
the new flops' shift paths too.

In run ``zr`` the proof found two changed registers (``apb_rdata[0]`` for the
``ID`` value and ``load_start``) and six new ones, whose cones held 81
gates. The ECO added 102 cells (the 81 gates, six flops, one leaf buffer of
``clk_core`` and 14 buffers for fanout), removed nine gates of the old
``apb_rdata[0]`` cone, resized none and rerouted 166 nets. The cone of
``apb_rdata[0]`` holds the whole APB address decode, about 55 gates,
because cones are copied whole. The paths through the patch keep 3.37 ns of
setup at slow and 0.15 ns of hold at fast, and the slack of release 1.0
moved by 5 ps at most (``runs/2026-12-26_eco_resend_zr.rst``).

9.3 Placement and sign-off
--------------------------

The patch lies where its fan-in and fan-out lie: the APB read mux copy and
the ``clk_apb`` flops beside the APB registers and the crossing in the west
end of the middle band, next to the port buffers of the southwest corner,
and the sequencer's flops and gates among the sequencer's cells. No macro,
pin, power strap or clock tree cell of release 1.0 moves.

``signoff/xpic_rls_resend.toml`` includes the same locked limits as
release 1.0 and names the patched design and testbench
(``eco/resend/design.json``) and the ECO's files. Its ``[frozen]`` table
starts from the release 1.0 final database and keeps pins, pin order,
outline, placement and the clock tree, except the ECO's added cells
(``eco_resend_*``), its new flops and the nine removed gates. Its own goals
bound the cells added (150), the cells removed (20) and the nets rerouted
(300). ``make signoff`` signs off release 1.0 and release 1.1 side by side,
each with every own check, and the release 1.1 hand-off views are
compared with the committed ``views/resend/`` by ``rebuilt``.

10 Release 1.2: power recovery
==============================

Release 1.2 is the release 1.1 function laid out again from synthesis for
power. Release 1.1 draws 85.42 mW at the typical corner on the sign-off
workload (run ``zr``), and release 1.2 must draw at most 68.3 mW, 20% less,
with every other target of the earlier releases held. Its RTL changes are a
patch on the release 1.1 sources (``lp/rtl.patch``), and its flow settings,
memory and clock gate table and checks are files of its own under ``lp/``,
so that releases 1.0 and 1.1 rebuild unchanged.

10.1 Where the power goes
-------------------------

The breakdown of run ``zr``'s sign-off power (``make power-breakdown``,
``runs/2026-12-26_power_breakdown_zr.rst``) puts 32.41 mW in the clock
network and 29.00 mW in the flops. Every clock buffer of release 1.1 is a
``sg13g2_buf_16``. The 805 free-running leaves, each driving 8 flops within
50 um, take 18.50 mW and the 256 free upper buffers 9.75 mW, while the
buffers below the 58 clock gates take 1.28 mW. A free-running flop draws
4.4 to 5.9 uW, almost all of it in its clock pin, and a gated one 0.2 to
1.7 uW. The SRAMs take 8.29 mW and the logic with its data buffers about
16 mW, of which the filter and the vectoring unit draw 2.2 mW.

10.2 Changes
------------

The changes below follow from that breakdown, in the order of their
estimated gain.

=========================  ==================================================================
Change                     Rule
=========================  ==================================================================
Clock buffers sized to     The tree is built as in release 1.0 but without balancing load
their loads                cells. Each ``clk_core`` buffer then takes, leaves first, the
                           smallest of ``buf_2``, ``buf_4``, ``buf_8`` and ``buf_16`` that keeps
                           the slow-corner slew at its loads within 0.12 ns and every sink
                           below it no later than 2.58 ns in the placement estimate, and never
                           later than the tree builder left it (``lp/clock_resize.tcl``)
Register clock gating      Registers that load in few cycles of the workload take an
                           ``xpic_clock_gate`` on their load enable, with ``scan_en`` on the
                           test input: 14 gates over 905 flops (regressor taps and decision,
                           scaled and a priori errors, and the vectoring unit's partial sums,
                           column sum, gain, gain inverse and coefficients)
Idle data paths            The filter's cross-product operands hold during the two
                           scaled-error products, and vectoring multiplier 3 loads at step 8
                           only in the last column, each enable taken from one registered
                           signal of the stage that discards the product
Tree balanced on its       After detailed routing and before the ECO, the ``clk_core``
extracted wires            buffers are resized on the extracted wires, at slow and without
                           derates, until every register clock pin arrives between 1.98 and
                           2.48 ns and no edge of the tree passes 0.18 ns, and the nets of
                           the resized buffers are routed again (``lp/clock_balance.tcl``).
                           The ECO then moves no clock pin
Cell sizes after routing   In a step after the ECO, on its extracted wires, the driver of
                           every net that breaks a slew or capacitance limit is sized up
                           until the net keeps 15% of its limit, hold is repaired again to
                           the ECO's margin, and cells on paths with slack above the ECO
                           margins are downsized (``lp/eco_power.tcl``). The ECO's own slew
                           repair is left out
=========================  ==================================================================

The arrival bound sets the tree's latency. Sized by slew alone, the trial
tree on release 1.0's placement put its latest sink at 2.891 ns with the
late derate, over the 2.7 ns limit (``runs/2026-12-26_lp_clock_trial.rst``).
Sized by arrival as well, the estimate keeps insertion where the tree
builder left it, and the early branches grow later, which lowers skew. The
2.58 ns bound is taken in the placement estimate, which read release 1.0's
latest sink 0.32 ns later than its routed tree.

The placement estimate places sinks, not branches, well. On the routed
tree of run ``lpa`` it read the sinks 0.24 ns late on average with a spread
of 0.10 ns, and the small buffers that it chose met routed wires, around the
SRAMs, that it had not seen, so the routed sinks spread from 1.95 to 2.79 ns
(``runs/2026-12-26_lp_layout_lpa.rst``). The balance on extracted wires
corrects that with few changes, since the timer keeps each net's extracted
wire when its driver changes size. On run ``lpa``'s routed database it
resized 15 of 1,941 buffers (13 up, 2 down) and took the sinks to 1.992 to
2.466 ns before the nets were routed again. In run ``lpa`` the ECO's clock
pin moves had hung leaf buffers below other leaf buffers and left one tree
buffer without a load, and its slew repair, which estimates the wires that
it adds, had left an ``sg13g2_buf_1`` on about 700 um to an SRAM enable, so
both are done on extracted wires instead.

Gating a register removes its hold multiplexer, so the patch lowers the
standard cell area, and the outline check holds the fixed core at 52 +-
0.5% starting utilization. The first release 1.2 floorplan holds
1,054,691 um2 of standard cells, 51.69%, 5,605 um2 above the lower edge
(``runs/2026-12-26_lp_synth_first.rst``). About 1,100 more flops that load
in 4 to 16.5% of cycles were left free for that reason
(``runs/2026-12-26_lp_registers.rst``).

10.3 Function and sign-off
--------------------------

No output changes in any cycle. The locked bench and its vectors decide,
and the output trace of the release 1.2 layout netlist is compared with that
of the release 1.1 synthesis over the trace bench and every run of the
sign-off bench (``make lp-output-traces``). ``signoff/xpic_rls_lp.toml``
includes the same locked limits, names the release 1.2 design, bench and
faults, and holds the own goal ``power_mw`` at most 68.3, measured as for
releases 1.0 and 1.1. ``make signoff-lp`` builds and signs off release 1.2
alone, and ``make signoff`` signs off all three releases.

11 Release 1.5: 125 MHz grade
=============================

Release 1.5 is the release 1.4 function (``SEND`` and ``FREEZE``) with
``clk_core`` at 125 MHz (8.0 ns) at the slow corner, laid out again in the
outline, pins and pin order of release 1.0, so that a top that holds
release 1.4 changes only its timing views. ``clk_apb`` stays at 50 MHz.

11.1 What stays
---------------

The outline and die, the pins and their order (325 pins), the SRAM places,
the floorplan of section 7.3, the supply grid, the clock tree method of
release 1.2 (section 10.2), the 48 spare groups of release 1.3, scan in
eight chains, both modes and every target of release 1.4 stay. The
starting utilization stays within 52 +- 0.5% of the fixed core, so the
release 1.5 synthesis may hold between about 1,049,000 and 1,079,000 um2 of
standard cells with its spare groups. The port budgets stay in nanoseconds
(section 8).

The update must take at most 320 cycles (section 3.1), and release 1.4
takes 291 cycles in the workload run, with 9 cycles a vectoring column
against the limit of 11. The 16 vectoring steps run in series, so one cycle
added to each column costs 16 of the 29 cycles left, while a stage in the
factor product or the weight update costs about one. A pipeline stage that
release 1.5 needs is therefore put off the per-column recurrence where it
can be, and adds at most one cycle a column. Every latency that moves is
stated in the interface specification, section 8.

11.2 What changes
-----------------

The sources are the release 1.4 sources with the patches below, from
``fast/``, applied in this order:

==================  ==========================================================
Patch               Change
==================  ==========================================================
``rtl_erratum``     No configuration transfer starts while the APB side is in
                    reset, so a held payload does not change from its request
                    until its acknowledge (interface, section 6.1). ``ID``
                    reads ``0x58500105``, and the tie cells of the version
                    field read ``0x0105``.
``rtl_rules``       A decision is selected when the decimation count is at
                    least the ``DECIM`` of that decision, and the count starts
                    at its maximum after a core reset (interface, section
                    3.2). A configuration request that the core has not
                    acknowledged when the APB side sees a core reset is
                    withdrawn, no transfer starts until the core runs again,
                    and after a reset the core takes a set only from a
                    request that it has first seen low (interface, section
                    6.1).
``rtl_timing``      Pipeline changes for 8.0 ns, each citing the path that it
                    fixes, bit-exact against the model. Not needed so far.
==================  ==========================================================

The constraint files take the core period from ``XPIC_CORE_PERIOD``, whose
default keeps 8.51 ns, and the crossing bound and the core reset bound
follow it. Release 1.5 sets it to 8.0 in its flow settings
(``fast/config.mk``) and in its sign-off configuration. Its flow
constraints (``fast/constraints``) add one exception to the common ones.
The scan enable reaches the ``clk_apb`` flops under the crossing bound in
the flow, where it is left free so that shift paths get hold repair, and at
8.0 ns that bound is shorter than its input delay and tree. Both sign-off
modes hold it by case analysis, so the flow leaves the path out.
