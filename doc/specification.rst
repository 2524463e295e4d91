Akermanite-BCDR specification
=============================

Akermanite-BCDR recovers symbol timing for one upstream port of a 25G-class PAM4 PON OLT. It takes 12 signed
6-bit converter samples per cycle (12.75 GS/s), interpolates them onto the symbol grid of the ONU that owns the
current burst (12.4416 GBd) and hands 11 or 12 symbols per cycle to the equalizer. Each ONU's loop state is kept
between its bursts, so a burst starts from the phase and frequency with which the ONU ended its previous burst,
or from its ranging baseline. The block is one flat macro in ASAP7, top module ``bcdr``, with a core clock of
1.0625 GHz (941 ps) and a 100 MHz register ring clock.

This document fixes every format, rounding rule and latency, so that the RTL is bit-exact and cycle-exact
against the reference model (model/bcdr_model.py). Where the RTL and the model disagree, this document decides.
The ports and registers are tabulated in the interface description, sections Ports and Registers.

Cycle numbering
---------------

Core cycle n is the interval after rising edge n of ``clk``. A register "in cycle n" holds the value it took at
edge n. An input "in cycle n" is the value that the driver applies after edge n, and the block captures it into
its port register at edge n+1. An output "in cycle n" is the value seen just before edge n+1. Every port is
registered at the edge of the block, so an input applied in cycle n can first change a port output in cycle
n+2. The ring clock has its own cycle numbers with the same rules.

In the bench and the model, clock edge n of ``clk`` lies at (n + 0.5) x 0.941 ns and ring edge m at
5 ns + m x 10 ns. The two never coincide. A register of one domain that samples a signal of the other domain
at edge time t sees the value that the other domain's last edge before t produced.

The sample cycle n is the set of 12 samples captured into the converter register at edge n, so they were
applied in cycle n-1. Everything below that belongs to "cycle n" of the symbol path (the accumulator value,
lane phases, valid mask, burst state) refers to sample cycle n.

Formats
-------

Samples and lanes
~~~~~~~~~~~~~~~~~

``adc_sample[6j+5:6j]`` is sample j (j = 0 to 11) of the cycle, a signed 6-bit two's complement value, and
sample 0 is the earliest. Lane i (i = 0 to 11) of a cycle carries the i-th symbol of that cycle, lane 0 the
earliest. ``eq_symbol[8i+7:8i]`` is lane i, a signed 8-bit value, and ``eq_symbol_valid[i]`` its valid bit.
``eq_decision[2i+1:2i]`` and ``eq_decision_valid[i]`` return the equalizer's decision for lane i. A cycle has
11 symbols (lanes 0 to 10) or 12 (lanes 0 to 11).

Decision codes are the plain binary order of the levels:

====== =====
Code   Level
====== =====
2'b00  -3
2'b01  -1
2'b10  +1
2'b11  +3
====== =====

Phase, period and frequency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The phase unit is 2^-27 sample. All phase quantities below are integers in this unit.

================= ======================== ====================================================================
Quantity          Format                   Definition
================= ======================== ====================================================================
T_NOM             constant                 137,544,691 = round(2^27 x 10625/10368), the nominal symbol period
F                 24-bit signed            frequency word, phase units per symbol, held in [-2^20, 2^20 - 1]
T                 28-bit unsigned          period in use, T_NOM + F (T_NOM alone while a burst is pending)
acc               28-bit unsigned          accumulator, position of the cycle's lane 0 symbol after sample 0,
                                           in [0, T)
c                 25-bit signed            proportional correction, abs(c) <= 2^24 - 1
inc11, inc12      29-bit signed            11 T - 12 x 2^27 and 12 T - 12 x 2^27
off_i             31-bit unsigned          i x T for lane i (i = 0 to 11)
g                 28-bit unsigned          nominal grid phase of the cycle (see "Burst timer")
phase offset      28-bit signed            offset of an ONU's symbol grid from the nominal grid, kept in
                                           (-T/2, T/2]
================= ======================== ====================================================================

F is a 24-bit word in every register, SRAM word and report, but the loop filter and the state manager keep it
within [-2^20, 2^20 - 1] (about +-7,600 ppm). The limit keeps 12 T - 12 x 2^27 above the largest correction,
which the accumulator range proof below needs, and it is far beyond the 100 ppm that an ONU can show.

Loop-state and baseline words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both SRAMs of the state manager hold one 64-bit word per ONU (address = ONU id).

======= ===================================================================================
Bits    Field
======= ===================================================================================
[63:36] phase offset, 28-bit signed, from the nominal symbol grid, in phase units
[35:12] frequency F, 24-bit signed
[11:0]  reserved, written as 0 and ignored
======= ===================================================================================

When a word is taken into the staging register, its phase offset is clamped to [-68,772,345, +68,772,345]
(plus and minus floor(T_NOM/2)) and its frequency to [-2^20, 2^20 - 1]. Words written by the block itself
have their frequency in range, and their phase may exceed the clamp by up to F/2. Baseline words written
through the ring may lie outside both ranges.

Descriptor
~~~~~~~~~~

``map_descriptor`` carries one grant: ONU id, start S in nominal symbols from the frame's symbol 0 (valid below
1,555,200), length in symbols, preamble type and the frame number modulo 4 of the frame it belongs to. The field
positions are given in the interface description, section Descriptor.

Pipeline timing
---------------

The symbol path is a fixed pipeline. Only the port cycles and the loop cycles in this table are binding. The
stage in which the RTL registers an intermediate result inside the interpolator or the detector is free, as
long as these cycles hold.

================= =====================================================================================
Cycle             Event for sample cycle n
================= =====================================================================================
n-1               samples applied at ``adc_sample``
n                 samples in the converter register, acc(n), c(n), inc11(n), inc12(n), off_i(n) in their
                  registers, valid mask, burst start and end, symbol indices and tags determined
n+1               lane phases p_i(n) registered (stage 1); sample window of cycle n complete, since the
                  converter register now holds the samples of cycle n+1
n+2 to n+4        tap selection and coefficient lookup, products, sums (free placement)
n+5               ``eq_symbol``, ``eq_symbol_valid``, ``eq_burst_start``, ``eq_burst_end`` at the port
n+8               the equalizer applies ``eq_decision`` and ``eq_decision_valid`` for these lanes
n+9               decisions in the decision register (L = 4 edges after the ``eq_symbol`` register)
n+10              error terms e_k registered
n+11              E(n), the sum of the kept terms, and Q(n), the sum of their squares, registered
n+12              gain products registered
n+13              c(n+13) and F(n+13) hold the update from E(n)
n+14              acc(n+14) includes c(n+13); inc11, inc12 and off_i are loaded from F(n+13)
n+15              acc(n+15) is the first accumulator value stepped with the new increments
================= =====================================================================================

The loop delay from a sample cycle to the first accumulator value it moves is therefore 14 cycles (L + 10).

NCO and loop update
-------------------

The accumulator acc(n) is the position of lane 0's symbol of cycle n, in phase units after sample 0 of the
cycle. Each cycle both candidates are formed from the registered correction and increments:

    s11 = acc(n) + c(n) + inc11(n)

    s12 = acc(n) + c(n) + inc12(n)

If s11 < 0 the cycle has 12 symbols (nco_count(n) = 12, lane 11 valid) and acc(n+1) = s12. Otherwise it has 11
symbols and acc(n+1) = s11. The preload select overrides both (acc(n+1) = preload value, see "Hand-over").
Lane 11's valid bit is the sign of s11 in the same cycle. The correction c(n) moves acc(n+1) but not the lane
phases of cycle n.

The lane phase of lane i is p_i(n) = acc(n) + off_i(n), 31 bits unsigned. Its integer part b_i = p_i[30:27] is
the lane's base sample and is i or i+1 (12 is possible for lane 11 only), and its phase index is
p_i[26:21] (the fraction truncated to 64 phases).

Accumulator range. With acc(n) in [0, T) and abs(c) < 2^24, s11 >= 0 implies s11 < T because
12 x 2^27 - 10 T > T + 2^24 for every allowed T, and s11 < 0 implies 0 <= s12 < T because
12 T - 12 x 2^27 > 2^24 for every T >= T_NOM - 2^20. So acc(n+1) lies in [0, T(n)), where T(n) is the period
of the increments used in cycle n. The model asserts this in every cycle. In the one cycle after the
increments change from T_NOM to a burst's own period, acc may lie in [T, T_NOM), which is harmless: b_0 is
still 0 or 1 and lane 11 still has its valid bit from the same sign.

Increment and offset registers. inc11, inc12 and off_i are registers. At each edge they are loaded from the
period selected for the next cycle:

* at the edge that makes a preloaded burst live: T_NOM;
* at the join edge of a pending burst (see "Hand-over"): T_NOM + F of that burst;
* while a burst is pending and has not joined: T_NOM;
* otherwise: T_NOM + F(n), the frequency register of the cycle before the edge.

So a change of F at edge n+13 reaches the increments at edge n+14 and the accumulator at edge n+15.

Correction and frequency register. c and F are registers of the loop filter. At the edge from cycle m to m+1:

* at the edge that makes a preloaded burst live: c = 0, F unchanged;
* at the join edge of the pending burst: c = 0, F = the burst's frequency;
* else, if the loop is open in cycle m and the update waiting in cycle m (from E(m-12)) carries the current
  loop tag and at least one kept term: c and F take the update of "Loop filter";
* else c = 0 and F holds.

The loop is open from the edge that makes a burst live until the end-of-burst strobe: it closes at edge E+1,
where E is the burst's last cycle, and core reset closes it. Error terms of a burst that arrive after its end,
which are those of its last 12 cycles, are therefore never used.

Lane shift counter
~~~~~~~~~~~~~~~~~~

The NCO keeps a 3-bit signed lane-shift counter w that relates its own symbol count to the nominal grid. The
preload sets w to -1, 0 or +1 (see "Hand-over"). While a burst is pending:

    w(n+1) = w(n) + nominal_count(n) - nco_count(n)

saturated to [-2, +2]. nominal_count(n) is the burst timer's 11 or 12 for cycle n. When the unsaturated
update leaves [-1, +1] while w(n) was inside it, LANE_SHIFT_ERRORS increments at edge n+3. While no burst is
pending w holds. The NCO symbol in lane 0 of cycle n has the nominal index nco_base(n) = m0(n) - w(n), where
m0(n) is the burst timer's nominal index of the cycle's first nominal symbol.

Interpolator
------------

Each of the 12 lanes interpolates its symbol from TAPS samples of the cycle's window (top parameter TAPS, 4, 6
or 8; the block is built with 4, the value whose first synthesis came nearest the planned 50,000 cells). The window of cycle n holds samples -(TAPS/2 - 1) to 12 + TAPS/2 of the cycle: samples below
0 are the last samples of cycle n-1, and samples 12 and above are samples 0, 1, ... of cycle n+1. Tap k
(k = 0 to TAPS-1) of lane i uses window sample b_i - (TAPS/2 - 1) + k and coefficient h[phase][k], where phase
is the lane's phase index. Because b_i is i or i+1, each tap selects between two samples (three for lane 11).

Coefficient table
~~~~~~~~~~~~~~~~~

model/coefficients.py generates the table for the model and, through model/gen_coefficient_rom.py, for the
coefficient_rom module. h[phase][k] is the Lagrange interpolation weight of order TAPS-1 over the nodes at
offsets -(TAPS/2 - 1) to TAPS/2, evaluated at mu = phase/64, scaled by 128 and rounded to the nearest integer
with ties away from zero. Every value fits a signed 9-bit word. Row 0 is exactly 128 at the node at offset 0,
so a symbol that falls on a sample reproduces it.

Output rounding
~~~~~~~~~~~~~~~

    acc_sum = sum over k of sample_k x h[phase][k]

is an exact signed sum (18 bits hold it for every TAPS). The lane output is

    y = saturate(round_half_even(acc_sum / 32), -128, 127)

Round half even takes q = floor(acc_sum / 32) and r = acc_sum - 32 q, and returns q + 1 when r > 16, q + (q mod 2)
when r = 16 and q otherwise. A full-scale sample therefore maps to about 4 times its value.
``eq_symbol`` lane i carries y when the lane is valid and 0 otherwise.

Timing detector
---------------

The Mueller-Muller detector works on pairs of consecutive symbol slots of the same burst:

    e_k = y_k a_(k-1) - y_(k-1) a_k

where y is the lane output and a the reference level (-3, -1, +1 or +3). The predecessor of lane i > 0 is lane
i-1 of the same cycle. The predecessor of lane 0 is the last lane of the previous cycle (lane 10 or lane 11,
whichever was the previous cycle's last). A term is kept only when both symbols are valid, both carry the same
burst tag and both have a reference. A symbol with burst index k below the preamble length has its reference
from the preamble generator, independent of ``eq_decision_valid``. Any later symbol takes ``eq_decision`` of
its lane as reference when ``eq_decision_valid`` of its lane is high, and has no reference otherwise. The burst
tag is one bit that toggles at every preload, so the last symbol of a burst and the first of the next never
form a term, and terms of a finished burst never reach the next burst's loop.

The terms are formed in cycle n+9 from the decisions captured at edge n+9 and the lane outputs of cycle n
(delayed from the ``eq_symbol`` register), registered at edge n+10, and summed at edge n+11:

    E(n) = sum of the kept e_k of cycle n (16-bit signed; abs(E) <= 12 x 765 < 2^15)

    Q(n) = sum of the kept e_k^2 of cycle n (23-bit unsigned)

Each sum also carries the tag of its terms, a flag that at least one term was kept, and the acquisition flag
acq(n), which is 1 when any valid symbol of the burst in cycle n has an index below the preamble length.

Loop filter
-----------

The gain pair for E(n) is chosen by acq(n): KP_ACQ and KI_ACQ when acq(n) = 1, KP_TRK and KI_TRK otherwise.
The gain registers and LOCK_THRESHOLD are read in cycle n+11. The products are registered at edge n+12 and
applied at edge n+13 (see "NCO and loop update" for when they are applied at all):

    c = saturate((Kp x E) << P_SHIFT, -(2^24 - 1), 2^24 - 1)

    F = saturate(F + ((Ki x E) >>> I_SHIFT), -2^20, 2^20 - 1)

with P_SHIFT = 3 and I_SHIFT = 8. Kp and Ki are 8-bit unsigned, Kp x E and Ki x E are exact 24-bit signed
products, and >>> is an arithmetic shift right (rounding toward minus infinity). A positive E means that the
block samples early, so a positive c moves the sampling instants later.

Stability
~~~~~~~~~

The detector gain is measured with the model's transmitter (raised-cosine pulse with roll-off 0.5, 6-bit
samples): the mean of e_k per symbol is -220 per symbol period of timing error at the bench's amplitude (PAM4
level +-3 at about 21 LSB), so E moves by about K = 2,580 per sample of error per cycle. A full-scale signal
raises K to about 3,900, and clipping lowers it again. With a phase error x in samples and a frequency error f
in samples per symbol, the linearized loop is

    x(n+1) = x(n) - Gp x(n-13) + 11.71 f(n-1)

    f(n) = f(n-1) - Gi x(n-13)

with Gp = Kp x 2^3 x K / 2^27 and Gi = Ki x 2^-8 x K / 2^27. Its characteristic polynomial
z^13 (z - 1)^2 + Gp (z - 1) + 11.71 Gi has every root inside the unit circle for every Kp and Ki with
1 <= Ki <= Kp <= 255, for every K from 1,000 to 5,000 (checked at every integer pair). With Ki = 0 the frequency
holds and the other roots stay inside. At Kp = Ki = 255 and K = 3,900 the largest root is 0.994. The
proportional path alone stays stable up to Gp = 0.116, and Kp = 255 gives Gp = 0.059 at K = 3,900, so the gain
range has a margin of two. The allowed gain settings are therefore:

* 1 <= Kp <= 255 and 0 <= Ki <= Kp, for both pairs.

Settings outside this range are accepted by the registers but are not supported. The linearized loop is
stable for every allowed setting. Acquisition within a burst depends on the gains, the frequency offset and the
starting phase error. During the preamble the acquisition integral gain turns the starting error, seen through
the loop delay, into a frequency step, and a setting that cannot follow the offset plus that step slips whole
symbols (see "Loop stability in the model").

Lock and error energy
~~~~~~~~~~~~~~~~~~~~~

Every applied update also adds Q to a 40-bit energy accumulator, and in tracking (acq = 0) steps a 6-bit lock
counter: the counter increments (saturating at 63) when abs(E) <= LOCK_THRESHOLD and returns to 0 otherwise.
Both are cleared at the edge that makes a burst live. A burst is reported locked when the lock counter is at
least 16 in its last cycle E.

Sixteen consecutive tracking updates within the threshold take some 190 symbols. Because the errors of a burst's
last 12 cycles never reach the loop, a burst with a 32-symbol preamble must be about 370 symbols long to be
reported locked. Release 1.0 asked for a counter of 63 (some 740 symbols, more than a burst of a few hundred
symbols can give), and release 1.1 brought in the present rule as an ECO on release 1.0's routed database.

Preamble
--------

================ ================
Preamble type    Length (symbols)
================ ================
0                32
1                64
2                128
3                256
================ ================

The pattern is the same PRBS7 sequence for every type, cut to the type's length. With the 7-bit state
s_0 = 7'h7F, bit b_k = s_k[6] xor s_k[5] and s_(k+1) = {s_k[5:0], b_k}. Symbol k of the preamble is +3 when b_k
is 1 and -3 when it is 0. Bits b_0 to b_31, with b_0 in bit 0, form 32'h4F14_3040. The minimum burst is
64 symbols for every type, so a burst may consist of preamble only.

Burst timer
-----------

The burst timer keeps the nominal symbol grid. A frame is exactly 1,555,200 nominal symbols, and a cycle holds
124416/10625 = 11.70974 nominal symbols on average. The timer state in cycle n is:

=========== =========== ====================================================================================
Name        Format      Meaning
=========== =========== ====================================================================================
q           14 bits     residue: position of the cycle's first nominal symbol after sample 0, in units of
                        1/10368 sample, in [0, 10625)
m0          22-bit      nominal index of the cycle's first nominal symbol, counted from the current frame's
            signed      symbol 0 (-5 in the first cycle of a half-cycle frame)
g           28 bits     nominal grid phase, floor(q x 2^20 / 81), in phase units (always below T_NOM)
h           1 bit       phase of the current frame: 0 when its symbol 0 starts its cycle, 1 when it lies
                        62208/10625 symbols into its cycle
P           cycle       predicted first cycle of the next frame
=========== =========== ====================================================================================

Every cycle, nominal_count(n) = 12 when q(n) < 7541 and 11 otherwise, q(n+1) = q(n) + 3084 for 12 and
q(n) - 7541 for 11, and m0(n+1) = m0(n) + nominal_count(n). The RTL can keep g incrementally with the remainder
(q x 2^20) mod 81, but only the value floor(q x 2^20 / 81) is specified. The nominal symbol with index m lies
at g(n) + (m - m0(n)) x T_NOM in cycle n, up to the rounding of T_NOM.

A frame starts in cycle c. At every frame start, P becomes c + 132,812 + h, where h is the new frame's phase.
A frame start that follows the prediction (c = P) needs no realignment: q(P) is then 9083 for a half-cycle
frame and 0 for the other, and m0(P) = m0(P-1) + nominal_count(P-1) - 1,555,200, which is -5 or 0. A frame
start by realignment sets q = 0, m0 = 0 and h = 0 (cycle-aligned) or q = 9083, m0 = -5 and h = 1 (half-cycle),
as the rules below state.

Every frame start, predicted or not, also:

* swaps the grant banks (see "Grant queue") and increments FRAME_NUMBER;
* moves every start and end position held in the block (descriptors in flight, the staging register, the
  preload register, the NCO's burst, the guard position) by -1,555,200, so that positions stay relative to
  the current frame;
* sets P as above.

Frame pulse
~~~~~~~~~~~

``frame_pulse`` applied in cycle N marks the samples applied in cycle N+1 as the cycle that contains symbol 0,
so the pulse's candidate frame start is c = N+2 (the pulse is in its port register in cycle c-1, and its
effect is in the timer state of cycle c). Let L be the last frame start and P the prediction. A pulse with
candidate c is handled as follows, in this order:

======================================= ===============================================================
Pulse                                   Action at edge c
======================================= ===============================================================
first pulse after core reset            frame start, cycle-aligned; FRAME_NUMBER increments (from its
                                        reset value 16'hFFFF to 0); not counted
c = P                                   agrees: the frame start by prediction; frame valid is set
c = L + 1                               late by one: the current frame is re-timed to start at c
                                        (L = c, P = c + 132,812), cycle-aligned, without a bank swap
                                        and without a change of FRAME_NUMBER or positions; counted;
                                        frame valid cleared
c = P - 1 and h = 1 (132,813 predicted) early by one: frame start, half-cycle; counted; frame valid
                                        unchanged
c = P - 1 and h = 0 (132,812 predicted) early by one: frame start, cycle-aligned; counted; frame valid
                                        cleared
any other c                             frame start, cycle-aligned; counted; frame valid cleared
======================================= ===============================================================

"Counted" means FRAME_PULSE_ERRORS increments. A missing pulse keeps the prediction: when the frame starts at P
by prediction and no pulse has candidate P or P+1 (no pulse in its port register in cycle P-1 or P), the timer
runs on and FRAME_PULSE_ERRORS increments at edge P+1. Descriptors are released only while frame valid is set.
Frame valid is cleared by core reset, so after a reset the first pulse aligns the timer and the second, if it
agrees, lets releases begin, and after any other realignment releases wait for the next agreeing pulse.

Grant queue
-----------

The grant queue has two banks (``u_bank0``, ``u_bank1``), each a 256 x 64 SRAM. The fill bank takes the next
frame's descriptors from the MAC, and the active bank is read in order. Core reset makes bank 0 the fill bank
and bank 1 the active bank, both empty. Every frame start swaps them: the fill bank, with its write count and
read-ahead pointer, becomes the active bank, and the old active bank becomes the empty fill bank. Descriptors
of the old active bank that were never read are discarded at the swap, and DESC_DROPPED increases by their
number.

Map interface
~~~~~~~~~~~~~

A transfer takes place at edge m when ``map_valid`` and ``map_ready`` are both high in cycle m-1. The block
checks the descriptor in cycle m: when its frame bits [12:11] differ from (FRAME_NUMBER + 1) mod 4, it is
discarded and DESC_FRAME_ERRORS increments at edge m+1. Otherwise it is written to the fill bank at the
address given by the write count, which increments at edge m+1. The SRAM write is presented in cycle m+1 and
the word is in the bank from edge m+2.

``map_ready`` in cycle n is decided in cycle n-1 and is high exactly when, in cycle n-1:

* at least one frame has started since core reset;
* P - n > 64, so map_ready is low from P-64 to P (the commit window of 64 cycles and the swap cycle);
* the write count, including a descriptor written after the check of cycle n-1, plus ``map_ready`` of cycle
  n-1, is below 256.

The last rule counts a transfer that the block cannot yet see, so at most 256 descriptors are written into a
bank and the 257th waits for the swap. It then belongs to the new fill bank, and its frame bits decide whether
it is kept.

Reading and release
~~~~~~~~~~~~~~~~~~~

A read is decided in cycle d when all of these hold in cycle d:

* frame valid is set and CONTROL[0] (release enable) is 1;
* the grant slot is free: no descriptor is between its read and the end of its release check, and the
  staging register is empty and not reserved (a kept descriptor reserves it from its release check);
* a descriptor is available: the active bank has unread descriptors, or the cycle lies in the commit window
  (1 <= P - d <= 64), every descriptor of the active bank has been read and the fill bank has unread ones;
* no write to the same bank is checked in cycle d (a transfer discarded for its frame bits is no write).

The read pointer of that bank advances at edge d+1, the read is presented in cycle d+1, and the descriptor is
registered at edge d+3. Cycle r = d+3 is its release cycle, in which it is checked. Its start position is
S + 1,555,200 x j, where j is 1 for a descriptor read from the fill bank and 0 otherwise, less 1,555,200 for
every frame start at edges d+1 to r. The descriptor is dropped, and DESC_DROPPED increments at edge r+1, when
any of these hold:

* S >= 1,555,200;
* its length is below 64;
* its start position is below m0(r) + 192 (the minimum lead, 192 nominal symbols or 16.4 cycles);
* its start position is below the guard position plus 128 (the minimum guard).

The guard position is the end (start position plus length) of the last descriptor that was kept. Core reset
sets it to -2^23, and it is a 24-bit signed value that saturates at -2^23 when frame starts move it. A
dropped descriptor frees the grant slot from cycle r+1. A kept descriptor sets the guard position at edge r+1
and is prefetched.

Release timeline, with d the read decision:

===== ========================================================================================================
Cycle Action
===== ========================================================================================================
d     read decided, read pointer advances at edge d+1
d+1   bank read presented
d+3   descriptor registered, release checks (r)
r+1   prefetch presented to both state SRAMs (r+2 when the write-back is presented in r+1)
p+2   both words registered, state_valid[onu] read (p = the prefetch presentation cycle)
p+3   staging register full with the chosen word
===== ========================================================================================================

State manager
-------------

Two 256 x 64 SRAMs hold the loop-state words (``u_loop_state``) and the baseline words (``u_baseline``), and 256
flops state_valid[onu] tell which ONUs have a stored loop state. Core reset clears state_valid. The SRAM
contents are kept through a core reset and are undefined after power-up.

Prefetch. Both SRAMs are read in the same cycle p. In cycle p+2 the block chooses the loop-state word when
state_valid[onu] is set and the baseline word otherwise, clamps it (see "Loop-state and baseline words") and
loads it into the staging register at edge p+3 with the descriptor's fields and a source bit (1 = baseline).

Write-back. The ending state of a burst that ends in cycle E is registered at edge E+1 and presented to the
loop-state SRAM in cycle E+1. At edge E+2 the word is in the SRAM and state_valid[onu] is set, unless the
burst is marked "baseline changed" or a baseline write to the same ONU takes effect at edge E+2 (clearing
wins).

Baseline write. A baseline window write (ring) presented to the baseline SRAM in cycle b takes effect at edge
b+1 for ONU X. At that edge:

* state_valid[X] is cleared;
* if the staging register holds X, or a prefetch of X was presented in a cycle p with p+3 >= b+1, the staging
  register holds the written word (clamped, source bit 1) from edge max(b+1, p+3);
* if the NCO's burst (pending or running, from its preload compute cycle on) is X, it is marked "baseline
  changed";
* if the ending state record (below) belongs to X, it is marked "baseline changed", and its write-back, if it
  is not yet presented, does not set state_valid[X].

SRAM arbitration. In each cycle at most one access is presented to each SRAM:

================ ============================================================================================
SRAM             Order of priority
================ ============================================================================================
loop state       write-back, then prefetch, then ring window read
baseline         prefetch, then ring window read or write commit
grant banks      MAC write, then grant queue read (a read is not decided while a write to that bank is checked)
================ ============================================================================================

A write-back and a prefetch meet only when the prefetch would be presented in cycle E+1, and the prefetch then
waits one cycle. A ring access waits until the first cycle in which no higher-priority access is presented.

Hand-over
---------

The NCO has at most one burst of its own, pending (preloaded, before its first symbol) or running. The ending
state record holds the last ended burst's ONU, phase offset, frequency and its "baseline changed" mark. It is
written at edge E+1 and cleared by core reset.

Preload compute. The preload compute cycle k of the burst B in the staging register is the first cycle in which
the staging register is full, the NCO has no burst of its own, and k >= E+2 for the last end E. In cycle k the
block takes B's phase offset and frequency from the ending state record when its ONU is B's and it is not
marked, and from the staging register otherwise. It computes

    v = g(k+2) + phase offset

where g(k+2) is projected from q(k) over two cycles as if no frame realignment took place. It normalizes v
into [0, T_NOM): when v < 0 the preload value is v + T_NOM and w = -1, when v >= T_NOM it is v - T_NOM and
w = +1, else v and w = 0. The staging register is empty from edge k+1.

===== =========================================================================================================
Cycle Action (back-to-back case, k = E+2)
===== =========================================================================================================
E     last symbol of A (``eq_burst_end`` five cycles later); the loop closes at edge E+1
E+1   ending state of A registered, report built, write-back presented
E+2   preload compute of B (forward from A's ending state when B.onu = A.onu); A's report pushed at edge E+2
E+3   preload register holds B (select asserted); B is the NCO's burst
E+4   B live: acc = preload value, w set, tag toggled, loop open, c = 0, increments from T_NOM, energy and
      lock counter cleared
===== =========================================================================================================

The hand-over count is HANDOVER_LAST = (k+2) - max(E, f), where f is the first cycle in which B was in the
staging register, so it is 4 when B was staged by cycle E. It is written at edge k+2 only when a burst ended
since the previous preload, and HANDOVER_MAX keeps the largest value.

Pending burst. From the live cycle k+2 the accumulator steps at the nominal increments with c = 0, and w counts
the difference between the nominal and the NCO symbol counts. B's frequency joins in the cycle before the
cycle that contains nominal symbol S: in cycle n, when B has not joined and S - m0(n) < nominal_count(n) +
nominal_count(n+1) + nominal_count(n+2) (counts projected from q(n)), F is loaded with B's frequency and
inc11, inc12 and off_i with T_NOM + F at edge n+1. The condition also applies in the first pending cycle, so a
late burst joins at once.

Start. B starts in the first cycle s >= k+2 with S < nco_base(s) + nco_count(s). Its symbol 0 is in lane
max(S - nco_base(s), 0), and lanes from there to the cycle's last lane carry symbols 0, 1, ... of B. Lane 0
is taken only when the start is already below nco_base, which a frame realignment can cause. From the start, the burst counts NCO symbols: symbol index, preamble index and its end,
the cycle E that carries symbol length-1. Every lane that carries a symbol of B has its valid bit set. w holds
from the start on.

The lane shift does not depend on any rounding: the nominal lane of S is S - m0(s), and the NCO lane is that
plus w(s). A start whose phase plus offset falls just past T (w = +1) opens one lane later than the nominal
lane, and one whose sum falls below 0 (w = -1) one lane earlier, possibly in the previous cycle. When the
lane shift changes between the preload and the start because the NCO counted one symbol more or fewer than
the nominal grid, the start follows the NCO's count.

Ending state. At edge E+1 the block registers, from cycle E:

    d = acc(E) - g(E), then d - T_end when 2d > T_end, or d + T_end when 2d <= -T_end

with T_end = T_NOM + F(E), and the frequency F(E). d is the phase offset of the ending state. w does not enter
it, because it only moves the grid by whole symbols.

Burst report
------------

At edge E+1 the block builds one 64-bit report for the burst that ended in cycle E and pushes it into the
report FIFO at edge E+2. Its fields, with their widths and truncation, are given in the interface description.
The phase offset is d of the ending state and the frequency F(E), both truncated toward minus infinity. The
error energy is min(energy >> 12, 65535), where energy is the 40-bit sum of Q over the updates applied up to
edge E, lock is 1 when the lock counter in cycle E is at least 16 (see "Lock and error energy"), and the source
bit is 1 when the burst started from its baseline word and 0 when it started from a stored loop state or a
forward.

The FIFO holds 4 reports, counting the one on the port. A transfer takes place at edge n+1 when ``rpt_valid``
and ``rpt_ready`` are both high in cycle n. Because ``rpt_ready`` is registered at the port, the block learns of
a transfer one cycle later, so it presents a report for one cycle and then holds ``rpt_valid`` low for at least
one cycle:

* in cycle m the block pops the head when ``rpt_valid`` and ``rpt_ready`` were both high in cycle m-1;
* ``rpt_valid`` in cycle m+1 is high when it is low in cycle m and the FIFO, after the pop of cycle m, is not
  empty; ``rpt_data`` in cycle m+1 is then the head after that pop, and 0 whenever ``rpt_valid`` is low outside
  cycle k+2 of a core reset;
* a report pushed at edge m+1 is dropped, and REPORT_DROPPED increments, when the FIFO holds 4 reports after
  the pop of cycle m.

A report that is not taken is therefore presented again two cycles later.

Register ring
-------------

The ring connects up to eight nodes in a loop through 32-bit words. One request is outstanding on the whole
ring at a time. Every packet is two words on consecutive ring cycles with ``ring_in_valid`` high, the header and
then the data word. The header carries the destination node, a write bit, a response bit, a 2-bit status
(00 ok, 01 core in reset, 10 bad address) and a 16-bit word address (see the interface description).

Ring timing, with the header applied in ring cycle M:

* the header is in the input register in ring cycle M+1 and the data word in M+2; a header for this node not
  followed by a valid word is discarded; one for another node has already been forwarded;
* a packet whose destination differs from ``ring_node_id``, and every response, is forwarded unchanged: its
  words leave on ``ring_out_valid`` and ``ring_out_data`` in ring cycles M+2 and M+3;
* a request for this node is absorbed in ring cycle M+2. When the core is seen in reset in that cycle, the
  response (status 01, data 0) leaves in M+3 and M+4. Otherwise the node latches the address, the write bit and
  the data word in its request registers and toggles its request toggle at edge M+3;
* a request for this node that arrives while the node has one outstanding is discarded without a response.

The response header is the request header with bit 27 set and the status in [26:25]. Its data word is the read
data for a read and the write data for a write. A response leaves in the two ring cycles that follow the ring
cycle in which the node decides it.

Clock-domain handshake
~~~~~~~~~~~~~~~~~~~~~~

The ring side keeps the request toggle and its last-seen copy of the core's acknowledge toggle. The core side
keeps the acknowledge toggle and its last-seen copy of the request toggle. Each toggle crosses through a
``sync_2ff``, and so does each domain's reset state (the output of its ``reset_sync``). The request fields are
held stable from the request toggle, and the response from the acknowledge toggle (a window read's data from
one core edge after it), until the other side has acted, so they are sampled directly.

The receiving side of a toggle acts on a change as follows. Let t be the first cycle in which the synchronized
toggle differs from the last-seen copy. When the other domain's synchronized reset state is inactive in cycles
t, t+1 and t+2, and the receiving side is not in reset, it acts at edge t+3 and updates its copy. When the
reset state is active in any of these cycles, or the receiving side is in reset, it reloads its copy from the
synchronized toggle at the next edge and ignores the change. While in reset or while the other reset is seen,
each side reloads its last-seen copy from the synchronized toggle every cycle, so a toggle that a reset clears
is never taken for a request or an acknowledge.

Core side. The access is latched from the ring's request registers at edge t+3, and cycle x = t+3 is its
first cycle. A register access completes at edge x+1: a read returns the register value of cycle x, and a write
sets the register from edge x+1. A window access waits for its SRAM (see "SRAM arbitration"): with p the first
cycle from x+1 on in which its SRAM is free, a read completes at edge p+2 and a baseline commit at edge p+1.
At the completion edge the acknowledge toggle changes, the status and the data are latched for the ring, and
ACCESS_COUNT increments. A window read's data is latched one core edge after the toggle. An access to an
unlisted address completes at edge x+1 with status 10 and data 0. A write to a read-only register is ignored
and completes normally.

Ring side. While a request is outstanding, the node answers it with status 01 and data 0 when the core is seen
in reset in any cycle u, leaving in ring cycles u+1 and u+2, and it then reloads its copy of the acknowledge
toggle. Otherwise it sends the core's response when it acts on the acknowledge toggle at edge t+3, leaving in
ring cycles t+3 and t+4. While no request is outstanding, the node reloads its copy of the acknowledge toggle in
every cycle. A forwarded word takes precedence over a response word on ``ring_out_data``, and the response then
waits, which the one-request rule never makes necessary.

An access that completes in the core can still be answered with status 01, when the core reset is seen before
the ring has acted on the acknowledge. The requester then cannot tell whether a write took effect, and reads the
register back.

Registers
---------

The register map, with addresses, widths and reset values, is in the interface description. Addresses are word
addresses. Narrower registers read as zero-extended values and take the low bits of a write. CONTROL[0] (release
enable, reset value 1) gates the read decision of the grant queue. A write of BASELINE_LOW sets a 32-bit
holding register, and a write of BASELINE_HIGH commits {data, holding register} to the baseline SRAM at
BASELINE_INDEX. Reads of BASELINE_LOW and BASELINE_HIGH return the two halves of the baseline word at
BASELINE_INDEX, and reads of STATE_LOW and STATE_HIGH those of the loop-state word at STATE_INDEX. STATE_VALID
returns state_valid[STATE_INDEX]. The reset values of the gains and of LOCK_THRESHOLD are 128, 16, 32, 2 and
512.

The 16-bit counters saturate at 16'hFFFF. When a ring write and a core update of the same register fall in
one cycle x, the register at edge x+1 is the written value with the update of cycle x applied to it: a counter
becomes the written value plus its increment (saturating), FRAME_NUMBER the written value plus 1 at a frame
start, and HANDOVER_MAX the larger of the written value and the new hand-over count. The window reads use the
index register's value in the SRAM presentation cycle. The baseline commit uses BASELINE_INDEX and the low half
holding register as they are in cycle x.

Resets
------

Each domain has one reset, ``rst_n`` for the core and ``ring_rst_n`` for the ring node, both active low. Each
goes through a ``reset_sync``: two flops with no asynchronous clear, whose output is the only reset of the
domain. Every other register resets synchronously, and every ``clock_gate`` enable is ORed with its domain's
reset, so gated registers take their reset values too.

Core reset. When ``rst_n`` is low in cycle k, the core reset is asserted in cycle k+2 and every core register
holds its reset value in cycle k+3. When ``rst_n`` returns high in cycle r, the reset is released in cycle r+2,
and edge r+3 is the first functional edge. ``map_ready``, ``rpt_valid``, ``eq_symbol_valid``,
``eq_burst_start`` and ``eq_burst_end`` are ANDed with the inverted reset at the pin, so they are low in every
cycle in which the core reset is asserted, and no transfer is accepted at the edge that ends such a cycle.
The data registers hold their reset values from cycle k+3, so ``eq_symbol`` and ``rpt_data`` may still show
data in cycle k+2.
The core reset clears the grant queue, the staging register, the NCO and loop filter, state_valid, the report
FIFO, every register of the register file (to the reset values above) and the core side of the handshake, except
the response data and status. Those keep their value until the next access completes, because the ring samples
them up to three ring cycles after the acknowledge toggle and may act before it sees the reset. It
keeps the contents of the four SRAMs. An access in progress in the core is abandoned, and the ring answers it
with status 01. The converter register and the data pipeline of the interpolator have no reset, since no port
shows them without a valid bit.

Ring reset. When ``ring_rst_n`` is low in ring cycle k, the ring reset is asserted in ring cycle k+2 and the
ring node's registers hold their reset values in k+3. ``ring_out_valid`` is ANDed with the inverted ring reset
at the pin. The ring reset drops an outstanding request without a response, and packets in the forwarding path
are lost. An access that the core has already latched completes there, and its response is discarded. The
core keeps its registers and its bursts.

Minimum lengths. ``rst_n`` must stay low for at least 64 core cycles and ``ring_rst_n`` for at least 8 ring
cycles. The core reset is then asserted for at least 64 cycles (60 ns), so the ring sees it in at least five
consecutive ring cycles and ignores the acknowledge toggle that the reset clears. The ring reset is asserted
for at least 80 ns, so the core sees it for at least 80 cycles. 64 cycles also exceed the 15 cycles of the
symbol and loop pipelines and the prefetch latency. Shorter resets are not supported.

In shift mode (``scan_mode`` = 1) the reset pins bypass the synchronizers.

Clocking
--------

================= ============ ==============================================================================
Clock             Period       Domain
================= ============ ==============================================================================
``clk``           0.941 ns     everything but the ring node; 10 ns in shift mode
``ring_clk``      10 ns        ``ring_node`` and its side of the handshake, asynchronous to ``clk``
================= ============ ==============================================================================

The only crossings are the two handshake toggles and the two reset states through ``sync_2ff``, the request
fields and response data (held stable, sampled by the other side only after the toggle has been
synchronized), and both raw resets into their ``reset_sync``. Full scan uses 8 chains in ``clk`` and 1 in
``ring_clk``, and the ``reset_sync`` flops are the only unscanned flops.

Clock gates
~~~~~~~~~~~

Registers that load only at known events are clocked through a ``clock_gate`` (SE on ``scan_en``), 38 gates in
all: the interpolator and its 12 lanes, the detector, the loop filter, the four report FIFO entries, the grant
queue's write data register and the read capture register of each bank, the state manager's baseline commit
register and the read capture register of each of its SRAMs, and the register file's access, decode,
configuration and response registers. A gate never changes a port value compared with an ungated clock. The
lane gates are therefore enabled in the preload cycle itself, because a burst whose start a realignment has
already passed opens in lane 0 two cycles later, and its first taps use the samples of the cycle before.

No port shows a gate that stays open too long, so each enable is also held to the table below. Every enable is
high while the core reset is asserted. Outside it, the enable must be low in the cycles that the table gives. E
is the last cycle of the NCO's most recent burst, as in "Burst report", and before the first burst after a core
reset the rows that count from E hold from the first cycle in which the reset is released. The NCO has a burst
from the cycle after its preload compute cycle to E (see "Hand-over"). The cycles m, d, p and b are those of
"Map interface", "Reading and release", "State manager" and "Clock-domain handshake".

============================== ===== ==========================================================================
Gates                          Count Enable low
============================== ===== ==========================================================================
interpolator and its lanes     13    from E+8, in every cycle in which the staging register is empty and the
                                     NCO has no burst
detector                       1     from E+12, in every cycle in which the NCO has no burst
loop filter                    1     from E+13, in every cycle in which the NCO has no burst
report FIFO entries            4     in every cycle but E+1 of a burst, whose report is pushed at edge E+2
grant-queue write data         1     in every cycle but the check cycle m of a map transfer whose frame bits
                                     are kept
grant-queue read capture       2     in every cycle but d+2 of a read of its bank decided in cycle d
state-manager baseline commit  1     in every cycle but b-1 of a baseline commit presented in cycle b
state-manager read capture     2     in every cycle but p+1 of a read presented to its SRAM in cycle p, for a
                                     prefetch or a ring window read
register file                  13    in every cycle in which no ring access is in progress
============================== ===== ==========================================================================

The bounds at E follow "Pipeline timing": the last symbols of a burst are at the port in cycle E+5, its last
error sum is registered at edge E+11 and its last gain products at edge E+12. A ring access is in progress from
its cycle t (see "Clock-domain handshake") to the edge that completes it, and a window read also in the cycle
after that edge, in which its data is copied for the ring. A toggle change that the core ignores because of a
reset is in progress until it is ignored.

The block is idle when no descriptor is between its read decision and its release check, the staging and
preload registers are empty, the NCO has no burst, no symbol or error term is left in the interpolator, detector
or loop filter, no map transfer is being checked and no ring access is in progress. Descriptors held in a bank
do not count, because they reach the datapath only through a read. In an idle block every enable is low, so no
gate stays open for ever. Note that the lane gates stay open while a preloaded burst waits for its start,
however long the gap before it.

Floorplan
---------

The block is a rectangle of about 1.4:1, wider than tall, at 54% starting utilization. The four SRAMs sit in a
south band, flush with the south edge in R0 or MY: the grant banks at the south-west below the ``map_`` pins, the
loop-state and baseline SRAMs at the south centre below the NCO, pins facing each other across their logic. The
ring node and the report FIFO sit at the south-east. The north band holds the 12 interpolator lane strips in
lane order, lane 0 at the north, each running from its samples on the west edge to its ``eq_`` pins on the east
edge. The NCO and loop filter sit between the lane band and the state SRAMs, and the detector runs along the
east edge. Signals use M2 to M7, and M8 and M9 stay free for the chip's power grid.

Verification
------------

The reference model (model/bcdr_model.py) implements this document cycle by cycle for both clock domains on
one timeline, including the ring node, the handshake and every synchronizer, so that every core output is
predicted in every cycle. It asserts in every cycle that the accumulator stays in [0, T) of the increments used
(review finding R1) and that every predicted frame start lands on m0 = 0 or -5. model/gen_cases.py builds the
bench cases from fixed seeds and writes tests/cases/<case>/stimulus.hex, expect.hex and ring.hex:

    python3 model/gen_cases.py                 # all cases, under a minute on one core
    python3 model/gen_cases.py --case workload # one case
    python3 model/gen_cases.py --check         # regenerate into a temporary folder and compare

Some cases aim ring accesses or pulses at exact cycles. The generator runs the model once to find those cycles
and then builds the final stimulus, so a change of this document that moves any cycle changes the cases, and
``--check`` then fails until they are regenerated.

Bench conventions
~~~~~~~~~~~~~~~~~

The record formats are those of the bench data files. In addition:

* ``ring_node_id`` is tied to 3'd1, ``scan_mode``, ``scan_en`` and ``scan_in`` to 0.
* Every case drives ``rst_n`` low from cycle 0 to 69 and ``ring_rst_n`` low in ring cycles 0 to 9. Outputs are
  checked from cycle 72, the first cycle in which the core reset is released.
* The MAC queue: in cycle N, ``map_valid`` is high when the queue holds a descriptor and ``map_descriptor`` is
  its head (0 when the queue is empty). A descriptor joins the queue in the cycle of its record and leaves it at
  edge N+1 when ``map_valid`` and ``map_ready`` are both high in cycle N.
* ``eq_decision`` and ``eq_decision_valid`` come from the stimulus file. The generator produces them with an
  equalizer stand-in that slices the block's own output: for every lane that is valid in output cycle o it
  applies, in cycle o+3, code 2'b00 when y < -56, 2'b01 when -56 <= y < 0, 2'b10 when 0 <= y < 56 and 2'b11
  otherwise, with ``eq_decision_valid`` equal to ``eq_symbol_valid`` of cycle o. This is a bench convention and
  no function of the block.
* The ring master applies a request's header in ring cycle max(C, a+1), where C is the record's cycle and a
  the ring cycle of the data word of the previous response, and the data word in the next ring cycle, with
  ``ring_in_valid`` high in both and low otherwise (``ring_in_data`` 0). It applies a header only when
  ``ring_rst_n`` has been high since at least two ring cycles before. When it applies ``ring_rst_n`` = 0 while a
  request is outstanding, it abandons that request without a check and ignores ring output words until it
  applies its next request. The response is the two words for which ``ring_out_valid`` is high.
* The last record of ring.hex gives the number of ring cycles that the model ran, for information. The run
  length is the stimulus file's last record.
* The workload case prints ``FIGURE symbols_per_kcycle N`` with N = floor(1000 x valid symbols / cycles in which
  at least one lane is valid), over the whole run. The back-to-back case prints ``FIGURE turnaround_cycles N``
  with N the data of its HANDOVER_MAX read.

Loop stability in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop was run in the model, built with TAPS = 4 as the block is (``model/loop_stability.py``, run r29), on
one 24,000-symbol burst of preamble type 3 from an ONU whose symbol period is 60 ppm longer than nominal, at the
bench's amplitude (level +-3 at 21 LSB) with the case generator's noise (Gaussian, 0.4 LSB rms, added to each
sample before it is rounded). The ONU's baseline word has frequency 0 and a phase offset 0.15 symbol below or
above its true offset, so the starting error (stored minus true offset) is -0.15 or +0.15 symbol, and +0.15 has
the sign of the frequency offset. Because T_NOM is rounded down, the error of a burst preloaded most of a frame
ahead is up to 0.004 symbol lower at its first symbol. The NCO's phase error against the transmitter is taken at
every symbol, whole-symbol slips included. Each row gives the range over the same 48 draws. Every draw has its
own noise, payload and true offset, and its own start symbol, drawn uniformly from 0 to 1,531,200 so that the
burst lies anywhere in its frame and ends within it. The ranges are those of the draws and not bounds. Placed at
symbol 2,000 of its frame, the burst of 255, 255, 21, 21 at -0.15 reached 0.402 symbol in one of 12 draws. The
table and the figures below hold for TAPS = 4 only. Built with TAPS = 6 or 8, the model gives other figures over
the same draws, and run r29 lists them.

=============================== ======== ============= ============== ==========================================
KP_ACQ, KI_ACQ, KP_TRK, KI_TRK  Starting Final F       Largest error  Result
                                error    (ppm)         in the second
                                                       half (symbol)
=============================== ======== ============= ============== ==========================================
255, 255, 255, 255              -0.15    49.5 to 70.5  0.019 to 0.045 locked
255, 255, 255, 255              +0.15    49.5 to 70.5  0.019 to 0.045 locked
255, 0, 255, 0                  -0.15    0.0           0.046 to 0.069 proportional only, follows
255, 0, 255, 0                  +0.15    0.0           0.046 to 0.069 proportional only, follows
128, 128, 128, 128              -0.15    53.9 to 65.4  0.013 to 0.029 locked
128, 128, 128, 128              +0.15    53.9 to 65.3  0.012 to 0.029 locked
64, 16, 64, 16                  -0.15    9.1 to 64.6   0.034 to 1.08  ends within 0.02 symbol in 44 draws and
                                                                      0.62 to 1.08 symbol off in 4
64, 16, 64, 16                  +0.15    0.9 to 66.0   0.108 to 1.16  ends within 0.04 symbol in 12 draws and
                                                                      0.44 to 1.16 symbol off in 36
255, 255, 21, 21                -0.15    33.9 to 68.7  0.064 to 0.271 still settling, ends 0.03 to 0.21 symbol
                                                                      off
255, 255, 21, 21                +0.15    -93.4 to      3.17 to 3.58   F of the wrong sign, slips 3.2 to 3.6
                                         -72.7                        symbols
1, 1, 1, 1                      -0.15    -7.2 to -6.2  1.66 to 1.68   too slow to follow 60 ppm
1, 1, 1, 1                      +0.15    -7.8 to -6.9  1.38 to 1.39   too slow to follow 60 ppm
=============================== ======== ============= ============== ==========================================

With a full-scale signal (level +-3 at 30 LSB, K about 3,900) and 100 ppm, the 255, 255, 255, 255 setting keeps
within 0.021 to 0.047 symbol in the second half for either sign, over the same 48 draws.

With KI_ACQ at 255 the preamble turns the starting error, seen through the loop delay, into a frequency step
of the opposite sign. In both settings with KP_ACQ and KI_ACQ at 255, F leaves the preamble at 100.3 to 113.5
ppm for -0.15 and at -90.1 to -79.7 ppm for +0.15, against the true 60 ppm. When the error has the offset's
sign, tracking therefore starts some 145 ppm from the offset, and the slow tracking pair of 255, 255, 21, 21
cannot pull it back before the detector slips.

Test plan
~~~~~~~~~

The bench has one run per case. Cycle counts are core cycles.

==================== ======== ==============================================================================
Case                 Cycles   Content and findings covered
==================== ======== ==============================================================================
workload             175,000  six ONUs, 15,000 to 30,000-symbol bursts over 40,000 cycles, throughput
                              figure and power activity
back_to_back         136,114  40 bursts at the minimum guard, same and different ONUs with different baseline
                              frequencies, HANDOVER_MAX read for the turnaround figure (R8, R9)
gaps_and_short\_     269,070  runs of 64-symbol bursts, gaps of 100, 2,000 and 10,000 cycles, a gap across a
bursts                        frame boundary with read-ahead, short, late and guard-violating descriptors,
                              a missing frame pulse (R5, D5)
lane_shift_wrap      142,375  24 bursts whose start phase plus offset falls on each side of 0 and T, two of
                              them with a lane shift that changes between preload and start (R6, D1)
frame_parity         269,048  alignment, an agreeing pulse, a pulse one cycle early when 132,813 is predicted,
                              bursts at the start and end of frames of both parities (R4, D5)
frame_pulse_errors   401,251  a far pulse, a pulse early when 132,812 is predicted, a late pulse, no release
                              without agreement, discarded descriptors at swaps, a full fill bank, counter
                              and FRAME_NUMBER writes in the cycle of their update, then an agreeing pulse
                              and a realignment in the keep cycle of a burst, which opens in lane 0 of its
                              first live cycle from a preload phase 625 units above the 11/12 boundary, so
                              the count predicted from the preload decides that cycle's lane 11 (R4, D3, D5)
acquisition          152,375  large starting phase errors at the extreme gain settings, the accumulator
                              crossing the 11/12 boundary with saturated corrections (R1)
core_reset           319,282  core reset at minimum length in mid-burst with reports queued and map and
                              report transfers in the assertion cycle, then 80 core resets swept across ring
                              reads and writes with accesses right after each (R2, R3, R7, D4)
ring_reset           158,241  34 ring resets at minimum length swept across ring reads and writes while bursts
                              run, with an access in the first cycle after each (R2, R7, D4)
both_resets          142,114  both resets together from a state with bursts, queued reports, map writes and
                              ring traffic in flight, twice (R2, R3, D6)
arbitration          271,769  window reads aimed at write-backs and prefetches, baseline writes meeting the
                              same ONU staged, pending and running and a same-ONU forward, dropped
                              descriptors, report FIFO full, 257 descriptors in one frame and the stalled
                              descriptor across the swap, a counter write in the cycle of its increment
                              (D2, D3)
==================== ======== ==============================================================================

Together the runs take about 2.4 million core cycles. The R and D numbers are those of the findings table
in the design review. Finding R10 (report fields) is covered by every report of every case, and the
reset-assertion rule (D6) by every reset of the reset cases. Status 10 (bad address) cannot be expressed in the
ring record format and is left to inspection.

Clock-gate test
~~~~~~~~~~~~~~~

The bench sees only the ports, so the enable table in "Clocking" has a test of its own, run by
``make clock-gates`` (tests/clock_gates/run.py). It builds the bench with Verilator and a checker bound into
``bcdr``, which reads the enable of every ``clock_gate`` and the state that the table refers to: the
end-of-burst strobe, the NCO's burst, the staging and preload registers, descriptors in flight, the valid bits
of the interpolator, detector and loop filter, the SRAM pins, map transfers and the ring access state. The
checker reports a miss for an enable that is high in a cycle in which the table requires it low, for an enable
still high after 16 consecutive idle cycles, and for a gate that opened and was not seen closed in such an idle
stretch before the end of the run. A run without an idle stretch fails. A case passes when the bench passes and
the checker reports no miss. All 11 cases end in an idle stretch, and together with the build they take about
30 s on one core.

``python3 tests/clock_gates/run.py --mutant`` runs the same cases on a copy of the RTL with bit 0 of the burst
timer's next drain count held at 1 (see the design review, section Mutants). Every case must fail, from cycle
74 on, with the lane gates open before any burst.

Synchronizer test
~~~~~~~~~~~~~~~~~

``make sync-latency`` (tests/sync_latency/run.py) builds ``bcdr`` with a ``sync_2ff`` model whose latency is two
or three receiving cycles, drawn at random for every change of every synchronizer. Core and ring resets of the
minimum length and longer fall in every cycle of a ring transfer, from two cycles before the header to two
after the data word, for reads and writes of SCRATCH and BASELINE_HIGH, with 8 seeds in each domain. A ring
answer must be the one that the handshake rules above allow, ACCESS_COUNT must count every completed access
once, and the access after each reset must complete normally.

Lock qualification case
~~~~~~~~~~~~~~~~~~~~~~~

The case lock_qualification (137,539 cycles) holds ten bursts of 64 to about 3,000 symbols from ten ONUs.
LOCK_THRESHOLD is 65535 except where stated, so every tracking update steps the counter, and the counter ends
each burst at exactly the value in the table below. The generator sets the burst lengths from probe runs of the
model and stops with an error when an end value is off. Like every case, it spends its first frame waiting for
two agreeing frame pulses.

=============== ===============================================================================
Counter in E    Burst
=============== ===============================================================================
0               a 64-symbol burst, the minimum length
0               a 600-symbol burst with LOCK_THRESHOLD at 0 throughout
15, 16, 17      bursts of 360, 372 and 383 symbols, either side of the rule
40, 62          bursts of 653 and 910 symbols
63              a 1,400-symbol burst, saturated
5               the counter reaches 63, returns to 0 in a stretch of about 100 cycles at
                LOCK_THRESHOLD 0, and counts again to the end
30              the same after reaching 32
=============== ===============================================================================

Beside expect.hex, every case has reports.txt, which gives for each report record on ``rpt_data`` its cycle and
the lock counter with which the burst ended.

RTL freeze
==========

The RTL is frozen at TAPS = 4 with the lane-gate and clock-gate reset fixes of the first whole sign-off pass. The
outline is frozen with it: a die of 161.274 x 116.385 um and a core of 156.924 x 112.05 um (1.40:1) inside a
2.16 um margin, which the synthesized netlist fills to 54.1% at the start of placement (Floorplan and power, section Outline).
A later change to rtl/ needs a reason from a sign-off or timing report, a review finding or a failing test, and is
made as an ECO where the plan asks for one. Two changes were made. The response data and status of the register
file were taken out of the core reset, on the failing synchronizer test (design review, D4). The lock rule of the
burst report was changed for release 1.1 as an ECO on the routed database of release 1.0, which left rtl/
describing release 1.0. Release 2.0 takes that ECO into the source, so that rtl/ describes the released layout
again, and is implemented anew from it.
