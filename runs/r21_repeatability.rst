r21: f3033ff stage by stage under other CPU counts, CPU features and environments
=================================================================================

A clean ``make signoff`` of f3033ff on another host ended with setup +5.2 ps at SS (+3.6 ps here), hold
+3.9 ps at FF (+5.1 ps), 58,026 placed cells with 339 SLVT (58,022) and 234,117 um of wire, while the runs on
this host repeat byte for byte. The other host could not be examined, so its likely differences were
applied here one at a time to a clean clone of f3033ff, built stage by stage with ``make synth``, ``make
floorplan``, ``make place``, ``make cts`` and ``make route`` at NUM_CORES=8. Each run was stopped once
global routing was written.

After each stage, ``make stage-hashes`` (flow/stage_hash.py) hashed the netlist, the cell places, the power
grid, the database file, the route guides and the routed wires of every stage output. The results were
compared with r18 using ``make stage-hashes-compare``. Runs r18 and r19 agree on all 99 items, the ECO
variant included.

Cause
-----

Seven visible CPUs (``taskset -c 8-14``) changed nothing. Every openroad step still ran with ``-threads 8``,
and all 59 items through 5_1_grt agreed with r18.

Turning off the FMA and AVX2 code paths of libm (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA``, which glibc
2.41 accepts) changes the last bit of exp, pow and sin for about one input in 1,400 (log for 6 in a million), both in a
small C test and inside openroad::

  pow 0x1.29cd8ab7fe17cp+13 -0x1.b226e1a1783bp-2  default 3f950cf3537f0a35  -AVX2,-FMA 3f950cf3537f0a36

In that run the netlist, the cell places and every timing report agreed through global routing. The
database file first differed at 3_3_place_gp, and at 5_1_grt the guides of one clock net, delaynet_16_clk,
were written in another order (the same segments, swapped between its two branches). A run with
``-AVX2,-FMA,-FMA4``, which selects the same libm code, agreed with r18 in every item, so the CPU features
were not the cause. An unused variable of the same length (``UNUSED_TUNABLES=...``, 42 characters)
reproduced the database of the ``-AVX2,-FMA`` run, and one of 16 characters gave a third database. Another
user, home folder or checkout path on the other host changes the environment in the same way.

The cause is in flow/scan_stitch.tcl. After the chains are stitched, it removes the tie cells of the scan
outputs in the order of ``lsort -unique`` over the net handles. A handle such as
``_60f1c402d8550000_p_odb__dbNet`` spells the object's address with the low byte first. The heap layout
shifts with the environment, and so does the order of the deletions. The freed instance ids are then
reused by the clock tree in another order (at 4_cts, id 196 is clkbuf_leaf_3_clk in r18 and
clkbuf_regs_0_clk in the other run), which changes the pin access numbering of 712 clock buffers and the
guide order of delaynet_16_clk. Run r12 saw the same kind of difference in delaynet_11_clk. The detailed
router reads the guides in database order, and r12 showed that its first iteration already differs after
such a change.

Fix
---

The tie nets are now taken in the order of their names (flow/scan_stitch.tcl, the loop after the chains).
With that change, ``make place`` gave the same 3_3_place_gp database with no extra variable and with 16- or
42-character ones. ``make cts`` and ``make route``, stopped after global routing, then agreed on all 59 items
through 5_1_grt, guides and database bytes included, with no extra variable and with the 42-character one::

  stage hashes compare: all 59 stage items agree: PASS

Those layouts differ from r18 only in the database bytes from 3_3_place_gp on and in the guide order of
delaynet_16_clk, which the new deletion order happens to give as the other run did. Netlist, places and
guide segments are those of r18.

===================== ======= ======= ========== ============ ========= ========= ============ ============
Stage item            r19     7 CPUs  -AVX2,     -AVX2,-FMA,  unused    unused    fix, none    fix, unused
                                      -FMA       -FMA4        42 char   16 char                42 char
===================== ======= ======= ========== ============ ========= ========= ============ ============
synth, floorplan      same    same    same       same         kept      kept      kept         kept
3_3 netlist, places   same    same    same       same         same      same      same         same
3_3 database          same    same    differs    same         differs   differs   differs      = fix, none
4_cts netlist, places same    same    same       same         n/r       n/r       same         same
4_cts database        same    same    differs    same         n/r       n/r       differs      = fix, none
5_1_grt guide order   same    same    differs    same         n/r       n/r       differs      = fix, none
5_1_grt segments      same    same    same       same         n/r       n/r       same         same
===================== ======= ======= ========== ============ ========= ========= ============ ============

Each column is compared with r18, except that the last one is compared with the run to its left. Here
"kept" means that the run began from a kept floorplan of the 7-CPU run, and "n/r" that it was not taken
past placement. The worst slack in the placement, clock tree and global routing reports was the same in
every run (+20.08, +19.54, -303.50 and -53.32 ps), so the spread shows only from detailed routing on.

In release 2.0
--------------

The fix is in flow/scan_stitch.tcl from de34f60 on, and the release 2.0 runs build with it. The Makefile also
exports ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA`` from 78c595b on. That commit's message names the math
library as the cause of the changed guides. The runs above show that this was wrong: the change came from the
size of the environment, which the setting itself altered. The setting stays, because the library's results
do differ by processor and the stages after global routing were never tried under both variants, but no run
shows that it is needed. With both in place, two clean builds of one commit with different environments
(runs r23 and r24, whose clones sit in other folders) are compared stage by stage in the release record.

Not checked
-----------

Detailed routing and the ECO rounds were not run under any variant or with the fix. It is therefore not
shown that the fix reproduces the other host's layout, or that detailed routing has no such dependence of
its own. The other host's CPU and environment remain unknown. The other ``lsort -unique`` calls in flow/
(ci_checks.tcl, clock_report.tcl) feed reports only and were left as they are.
