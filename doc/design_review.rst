Design review
=============

The plan was reviewed against the requirements before any design work, and every fault below was shown by
a failing case. A second reading of the fixed plan found six more (D1 to D6), and a mutant that survived the
bench found M1. Each fault, its fix and the test or run that covers it are listed below. The bench
case names are those of tests/cases.

=== ====================================================== ======== ================================================== ======================================
ID  Failing case                                           Severity Fix                                                Covered by
=== ====================================================== ======== ================================================== ======================================
R1  A negative correction in an 11-symbol cycle takes      serious  c is added to both candidate sums, the sign of s11 acquisition; the model's range
    acc below 0, so lane 0 needs sample -3, outside the             selects the count and lane 11's valid bit, and     assertion in every case
    window                                                          abs(c) is saturated below 1/8 sample
R2  A short core reset replays the last ring access, a     serious  each domain's reset state crosses into the other,  core_reset, ring_reset,
    ring reset invents one at address 0                             each side reloads its last-seen toggle, minimum    both_resets
                                                                    resets of 64 and 8 cycles
R3  Gated report FIFO pointers miss the synchronous        serious  the domain reset is ORed into every clock-gate     core_reset (reports queued),
    reset, so queued reports survive a core reset                   enable                                             four-state reset simulation
R4  The timer can take the wrong frame parity and open     serious  first pulse cycle-aligned, parity errors realign   frame_parity, frame_pulse_errors
    every burst about 6 symbols early                               and count, releases wait for an agreeing pulse,
                                                                    swap at the predicted frame end
R5  A fixed release lead overwrites the staging register   serious  release when the staging register is free, drop    gaps_and_short_bursts,
    of a short burst, and a long gap breaks the 4-cycle             short-lead and short bursts, nominal stepping      back_to_back
    hand-over                                                       until the burst joins
R6  A burst opens in the nominal lane although the NCO     serious  symbol 0 in lane j + w, length and preamble index  lane_shift_wrap
    placed its symbol 0 one lane later                              counted in NCO symbols
R7  A port output stays high in the edge that first sees   serious  the five core handshake outputs and                core_reset, ring_reset
    a reset, so a transfer is taken and lost                        ``ring_out_valid`` are gated with the registered
                                                                    reset
R8  The first error term of a burst pairs its symbol 0     minor    a term is kept only when both symbols carry the    back_to_back
    with the last symbol of the previous burst                      same burst tag
R9  The increments lag a preloaded frequency by one cycle  minor    the increments load the burst's frequency at its   back_to_back
                                                                    join edge
R10 Report fields do not fit 64 bits at full width         minor    field widths and truncation fixed                  every report of every case
D1  A lane shift that changes between preload and start    serious  a lane-shift counter tracks nominal against NCO    lane_shift_wrap
    opens the burst in the wrong lane                               counts since the preload, and the start follows
                                                                    the NCO count
D2  Nothing decides between a stored loop state and a      serious  state_valid flops, cleared by reset and by a       arbitration
    newer baseline                                                  baseline write, which also updates the staging
                                                                    register and marks the running burst
D3  A descriptor stalled across the bank swap lands in     serious  descriptors carry their frame number modulo 4 and  frame_pulse_errors, arbitration
    the next frame's bank                                           are discarded and counted when it differs
D4  A toggle that a one-domain reset clears looks like a   serious  the receiver acts on a change only after three     core_reset, ring_reset,
    request or an acknowledge                                       cycles without the other domain's reset; the       both_resets; sync_latency
                                                                    response data and status keep their value through  (``make sync-latency``)
                                                                    a core reset
D5  A missing frame pulse moves a frame by half a cycle    serious  a missing pulse keeps the prediction and counts,   gaps_and_short_bursts,
                                                                    an early pulse when 132,813 is predicted sets the  frame_parity, frame_pulse_errors
                                                                    half-cycle phase
D6  An asynchronous reset assertion reaches synchronous    serious  reset_sync synchronizes assertion too and is the   both_resets, every reset case;
    logic at an arbitrary time                                      only reset of its domain; output gates use it      four-state reset simulation
M1  A clock gate that stays open for ever changes no port, minor    the specification's table of when each enable      clock_gates (``make clock-gates``),
    so no bench case sees it (surviving mutant)                     must be low in an idle block                       and its run on the mutant
=== ====================================================== ======== ================================================== ======================================

Two budget figures were found within limits and are watched rather than fixed: the local density of the lane
band after scan and repair growth, and the write hold at the SRAM inputs at the fast corner. In run r15 the
latter is the block's worst hold, +5.1 ps at the baseline SRAM's write data at FF, an estimate on the SRAM's
typical-only view.

D4 rests on the three-cycle hold-off, which the bench exercises only with both synchronizers passing their
signals in the same cycle, because RTL simulation has no synchronizer skew. The synchronizer test
(tests/sync_latency) swaps in a model of ``sync_2ff`` whose first stage takes each change at the next receiving
edge or one edge later, at random for every change and every instance, and lets resets of either domain fall in
every cycle of a ring transfer, for reads and writes of a plain register and of a baseline word, over 8 seeds.
It checks that no access is duplicated, invented or lost, that each answer carries the status and data that the
specification allows, and that the next access after the reset works.

Under ring resets it passed from the start, with toggles reaching the core up to one cycle before the ring
reset state. Under core resets it failed: a completed access was answered with status 00 and data 0, 753 times
over the 8 seeds, and the same happened with the plain two-flop synchronizer. The core reset cleared the
response data one cycle after the acknowledge had been sent, and the ring, which samples that data up to three
ring cycles later, had not yet seen the reset. The reference model cleared it too, so core_reset and
both_resets expected data 0 for eight such answers. The response data and status now keep their value through a
core reset, in the RTL and the model, and the test passes. ``python3 tests/sync_latency/run.py --bad-model``
delays both reset-state crossings by three edges and must fail. It does, in the core runs only: the ring takes
the acknowledge toggle that the core reset clears for a completion and answers a read with status 00 and the
data of the access before (510 misses over the 8 seeds).

One fault was found in the RTL after the review. After a frame realignment, a burst whose start had already
passed opened in lane 0 two cycles after its preload, but the lane clock gate opened one edge too late to
capture the samples of the cycle before, so lane 0 was interpolated from a stale sample. The gate enable is
now registered from the cycle in which the staging register fills, one cycle ahead of the preload, and
frame_pulse_errors contains such a burst.

Mutants
-------

The mutant that holds bit 0 of the burst timer's next drain count at 1 (pin A of the ``if (reset)`` mux in the
logic of ``u_burst_timer.drain``) survives signoff's mutant check, which cannot see it because no port shows
it. The count then never returns to zero and only keeps the interpolator clock gates open. The extra edges load
sample, tap, product and sum registers that the normal gate loads again in the three edges before a valid
symbol uses them, valid, start, end and symbol registers that are already zero, and tags that are read only
beside a valid symbol, so no port value changes. The project's clock-gate test (the specification, section
Verification) kills it: ``python3 tests/clock_gates/run.py --mutant`` applies it to a copy of the RTL, and
every case fails from cycle 74, where the lane gates are open after the core reset and before any burst.
