Akermanite-BCDR interface
=========================

This is what the block shows at its ports and registers. The timing and the behaviour behind each item are
specified in the Akermanite-BCDR specification, which this description follows section by section.
Every port is registered at the edge of the block. The only logic between a port flop and its pin is the reset
gate of the five core handshake outputs and of ``ring_out_valid``.

Ports
-----

======================== ===== ===== ============== ===============================================================
Port                     Dir   Width Clock          Function
======================== ===== ===== ============== ===============================================================
``clk``                  in    1                    core clock, 941 ps
``rst_n``                in    1     ``clk``        core reset, active low, at least 64 cycles
``adc_sample``           in    72    ``clk``        12 signed 6-bit samples, sample j in [6j+5:6j], sample 0 first
``eq_symbol``            out   96    ``clk``        12 signed 8-bit symbols, lane i in [8i+7:8i], 0 when not valid
                                                    outside cycle k+2 of a core reset
``eq_symbol_valid``      out   12    ``clk``        lane i carries a symbol of the current burst
``eq_burst_start``       out   1     ``clk``        the cycle's lanes carry symbol 0 of a burst
``eq_burst_end``         out   1     ``clk``        the cycle's lanes carry the last symbol of a burst
``eq_decision``          in    24    ``clk``        decision code of lane i in [2i+1:2i], L = 4 cycles after the symbol
``eq_decision_valid``    in    12    ``clk``        lane i's decision is valid
``map_valid``            in    1     ``clk``        descriptor offered
``map_descriptor``       in    64    ``clk``        descriptor (table below)
``map_ready``            out   1     ``clk``        descriptor accepted at the next edge when ``map_valid`` is high
``rpt_valid``            out   1     ``clk``        report offered
``rpt_data``             out   64    ``clk``        report (table below), 0 when ``rpt_valid`` is low outside
                                                    cycle k+2 of a core reset
``rpt_ready``            in    1     ``clk``        report taken at the next edge when ``rpt_valid`` is high
``frame_pulse``          in    1     ``clk``        the samples of the next cycle contain the frame's symbol 0
``ring_clk``             in    1                    ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``           in    1     ``ring_clk``   ring reset, active low, at least 8 cycles
``ring_node_id``         in    3     ``ring_clk``   this node's ring address, static
``ring_in_valid``        in    1     ``ring_clk``   ring word valid
``ring_in_data``         in    32    ``ring_clk``   ring word
``ring_out_valid``       out   1     ``ring_clk``   ring word valid
``ring_out_data``        out   32    ``ring_clk``   ring word
``scan_mode``            in    1                    shift mode, bypasses the reset synchronizers
``scan_en``              in    1                    scan enable, also the test enable of every clock gate
``scan_in``              in    9                    chain inputs, 8 in ``clk`` and 1 in ``ring_clk``
``scan_out``             out   9                    chain outputs, tied low in the RTL
======================== ===== ===== ============== ===============================================================

Port timing
-----------

========================================= ==================================================================
Item                                      Cycle
========================================= ==================================================================
samples applied                           cycle n-1 (sample cycle n)
``eq_symbol`` and flags of sample cycle n cycle n+5
``eq_decision`` for those lanes           applied in cycle n+8, captured at edge n+9
``frame_pulse``                           applied in cycle N, symbol 0 in the samples applied in cycle N+1
map transfer                              edge m, when ``map_valid`` and ``map_ready`` are high in cycle m-1
report transfer                           edge n+1, when ``rpt_valid`` and ``rpt_ready`` are high in cycle n;
                                          ``rpt_valid`` is never high in two consecutive cycles
core reset                                ``rst_n`` low in cycle k: outputs gated from cycle k+2, registers
                                          reset in cycle k+3; high in cycle r: first functional edge r+3
ring reset                                the same in ring cycles
========================================= ==================================================================

Descriptor
----------

======= ===== ========================================================================================
Bits    Width Field
======= ===== ========================================================================================
[63:56] 8     ONU id
[55:35] 21    start S, nominal symbols from the frame's symbol 0, valid below 1,555,200
[34:15] 20    length in symbols, at least 64
[14:13] 2     preamble type: 0, 1, 2, 3 for 32, 64, 128, 256 symbols
[12:11] 2     frame number modulo 4 of the frame that the descriptor belongs to
[10:0]  11    reserved, written as 0 and ignored
======= ===== ========================================================================================

Report
------

======= ===== ========================================================================================
Bits    Width Field
======= ===== ========================================================================================
[63:56] 8     ONU id
[55:36] 20    phase offset of the ending state, bits [27:8] of the 28-bit value, in 2^-19 sample
[35:20] 16    frequency F, bits [23:8] of the 24-bit word, in 2^-19 sample per symbol
[19:4]  16    error energy, min(sum of e_k^2 >> 12, 65535)
[3]     1     lock: the burst's lock counter ended at 16 or more (63 in release 1.0)
[2:1]   2     preamble type
[0]     1     source: 1 = baseline word, 0 = stored loop state or forward
======= ===== ========================================================================================

Loop-state and baseline words
-----------------------------

======= ===== ========================================================================================
Bits    Width Field
======= ===== ========================================================================================
[63:36] 28    phase offset from the nominal grid, signed, in 2^-27 sample, in (-T/2, T/2]
[35:12] 24    frequency F, signed, in 2^-27 sample per symbol, used within [-2^20, 2^20 - 1]
[11:0]  12    reserved, written as 0 and ignored
======= ===== ========================================================================================

Ring packet
-----------

A packet is a header word and a data word on consecutive ring cycles with ``ring_in_valid`` high. A request for
this node is answered with one response packet. Any other packet is forwarded unchanged two ring cycles later.

======= ===== ========================================================================================
Bits    Width Header field
======= ===== ========================================================================================
[31:29] 3     destination node
[28]    1     1 = write
[27]    1     1 = response
[26:25] 2     status: 00 ok, 01 core in reset, 10 bad address
[24:16] 9     reserved, 0
[15:0]  16    word address
======= ===== ========================================================================================

The response header is the request header with bit 27 set and the status. The response data is the read data,
or the write data for a write, and 0 with status 01 or 10. With the core and ring idle, a request applied in
ring cycle M is latched in the core four core cycles after the first core edge that follows ring edge M+3, and
its response leaves about nine ring cycles after M.

Registers
---------

======== =================== ====== ===== ======== ===============================================================
Address  Name                Access Width Reset    Function
======== =================== ====== ===== ======== ===============================================================
16'h0000 SCRATCH             rw     32    0        no effect
16'h0001 CONTROL             rw     1     1        [0] release enable
16'h0002 KP_ACQ              rw     8     128      proportional gain during the preamble
16'h0003 KI_ACQ              rw     8     16       integral gain during the preamble
16'h0004 KP_TRK              rw     8     32       proportional gain after the preamble
16'h0005 KI_TRK              rw     8     2        integral gain after the preamble
16'h0006 LOCK_THRESHOLD      rw     16    512      lock threshold on abs(E)
16'h0007 FRAME_NUMBER        rw     16    16'hFFFF incremented at every frame start, 0 in the first frame
16'h0008 FRAME_STATUS        ro     3     0        [0] a frame has started, [1] frame valid, [2] half-cycle frame
16'h0010 DESC_DROPPED        rw     16    0        descriptors dropped at release or discarded at a swap
16'h0011 DESC_FRAME_ERRORS   rw     16    0        descriptors discarded for their frame bits
16'h0012 FRAME_PULSE_ERRORS  rw     16    0        frame pulses off the prediction, and missing pulses
16'h0013 REPORT_DROPPED      rw     16    0        reports dropped at a full FIFO
16'h0014 LANE_SHIFT_ERRORS   rw     16    0        lane shift leaving -1 to +1 while a burst is pending
16'h0015 ACCESS_COUNT        ro     32    0        ring accesses completed in the core before this one
16'h0016 HANDOVER_LAST       ro     8     0        last hand-over count in cycles
16'h0017 HANDOVER_MAX        rw     8     0        largest hand-over count in cycles
16'h0020 BASELINE_INDEX      rw     8     0        ONU of the baseline window
16'h0021 BASELINE_LOW        rw     32    0        write: low half holding register; read: baseline word [31:0]
16'h0022 BASELINE_HIGH       rw     32    --       write: commits {data, low half}; read: baseline word [63:32]
16'h0024 STATE_INDEX         rw     8     0        ONU of the loop-state window
16'h0025 STATE_LOW           ro     32    --       loop-state word [31:0]
16'h0026 STATE_HIGH          ro     32    --       loop-state word [63:32]
16'h0027 STATE_VALID         ro     1     --       state_valid[STATE_INDEX]
======== =================== ====== ===== ======== ===============================================================

The 16-bit counters saturate at 16'hFFFF. A write to a read-only register is ignored and answered with status
00. Any other address is answered with status 10 and data 0. Every register of the core resets with the core.
While the core is in reset, every request for this node is answered with status 01 and data 0.

Requests that meet
------------------

================================ ============================================ ==========================================
Resource or event                Requests                                     Outcome
================================ ============================================ ==========================================
loop-state SRAM                  write-back, prefetch, ring window read       write-back first, the prefetch waits one
                                                                              cycle, the ring read waits for the first
                                                                              free cycle
baseline SRAM                    prefetch, ring window read or commit         prefetch first, the ring access waits
staging register, ONU X          baseline commit to X while X is staged or    the staging register takes the written
                                 its prefetch is in flight                    word, source bit 1
NCO burst and ending state of X  baseline commit to X while X is pending,     the burst is marked: its write-back does
                                 running, or ended and not yet preloaded      not set state_valid[X] and no same-ONU
                                 over                                         forward is made from it
state_valid[X]                   write-back sets and baseline commit clears   clearing wins
                                 at the same edge
next burst of the same ONU       forward from the ending state and the        the forward wins unless the ending state
                                 staged word                                  is marked
grant banks                      MAC write and a predicted bank swap          cannot meet: ``map_ready`` is low from 64
                                                                              cycles before the predicted frame start
                                                                              to the swap
grant banks                      MAC write and a swap caused by a pulse       the write goes to the bank chosen when it
                                                                              was checked and counts in the new active
                                                                              bank when checked in the cycle before
fill bank                        MAC write and read-ahead                     the write first; no read is decided in a
                                                                              cycle in which a write to that bank is
                                                                              checked (a transfer discarded for its
                                                                              frame bits is no write)
fill bank                        257th descriptor of a frame                  ``map_ready`` stays low until the swap;
                                                                              the descriptor then belongs to the next
                                                                              fill bank and is checked against its
                                                                              frame number
descriptor                       frame bits differ from the fill frame        discarded, DESC_FRAME_ERRORS
descriptor                       start at or past 1,555,200, length below     dropped at release, DESC_DROPPED
                                 64, start before the lead or before the
                                 guard
descriptor                       unread in the active bank at a swap          discarded, DESC_DROPPED
report FIFO                      push when 4 reports remain after the         dropped, REPORT_DROPPED; a push and a pop
                                 cycle's pop                                  at the same edge both take place
counters, FRAME_NUMBER,          ring write and core update in one cycle      written value plus the update (the larger
HANDOVER_MAX                                                                  of the two for HANDOVER_MAX)
DESC_DROPPED                     release drop and swap discard at one edge    both added, the order is free
c and F                          preload, join and loop update at one edge    the preload wins, then the join
frame timer                      pulse and predicted frame start              per the frame pulse table of the
                                                                              specification
ring node                        request while one is outstanding             discarded without a response
ring output                      forwarded word and response word             the forwarded word first
handshake                        toggle change while the other domain's       ignored, the last-seen copy reloaded
                                 reset is seen within three cycles
================================ ============================================ ==========================================
