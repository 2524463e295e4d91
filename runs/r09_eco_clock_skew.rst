r09: the ECO stage moves late far-sink buffers up the tree
==========================================================

flow/eco.tcl now reads the clock arrivals of the extracted routed layout before it removes the wires, and feeds
every far-sink clock buffer whose flops arrive more than 35 ps after the clk register mean from the input net of
its driver, one tree level earlier. ``make final`` in the tree of r08 reran only the ECO stage, fill and GDS on
r08's routed database, since no other stage's inputs had changed. Eight buffers moved, among them the one of the
three lane-11 symbol registers (71.8 ps late on the ECO's reading)::

  clknet_4_14__leaf_u_interpolator.lane\[11\].u_lane.lane_clk_far13: flops 71.8 ps after the mean, fed from clknet_2_3_0_u_interpolator.lane\[11\].u_lane.lane_clk now
  far-sink buffers moved up: 8
  [INFO RSZ-0051] Resized 9 instances: 4 up, 0 up match, 0 down, 5 VT
  [INFO RSZ-0032] Inserted 184 hold buffers.

The ECO's detailed route ended with no violations. ``signoff run signoff/bcdr.toml`` on the result (its pending
list was still that of r08's commit)::

  OPEN  slack        31 of 36 items passed
        fail setup/func/SS: -0.001234 ns (at least 0), u_loop_filter.kp[0]$_DFF_P_/QN to u_loop_filter.correction_update[21]$_SDFF_PN1_/D; 6 of 11666 endpoints miss, by 0.003524 ns in all
        fail hold/func/FF: -0.008499 ns (at least 0), u_interpolator.lane[11].u_lane.symbol[5]$_SDFF_PP0_/QN to u_interpolator.lane[11].u_lane.symbol[2]$_SDFF_PP0_/SI; 1 of 11662 endpoints miss, by 0.008499 ns in all
        (the same hold miss at TT, -2.8 ps, and in shift mode)
  PASS  clocks       16 of 16 items passed
  FAIL  record       18 of 19 items passed
        fail pending/*: nothing fails under the pending row bcdr:record: remove the row
  SIGNOFF FAIL bcdr (not signed off): 26 passed; failed: record; open: slack

============================ =============================== ===============================
Figure                       r08                             r09
============================ =============================== ===============================
setup slack, func SS         +0.4 ps                         -1.2 ps, 6 endpoints, 3.5 ps TNS
hold slack, func FF          +5.8 ps                         -8.5 ps, one scan input
port skew                    63.5 ps (limit 47.05)           39.0 ps
clock slew                   43.9 ps                         35.4 ps
clock skew, SS               87.8 ps                         64.0 ps
placed cells                 58,011                          58,036
wire                         236,001 um                      235,800 um
IR drop / power              1.29% / 38.3 mW                 1.29% / 38.3 mW
============================ =============================== ===============================

The clock checks now pass, and what is left is a 1.2 ps setup miss in the loop filter's correction update and
one hold miss of 8.5 ps at FF on the scan input that follows the moved lane-11 symbol register in its chain.
Both lie on nets that the ECO's repair judged on estimated parasitics. ``make -k measure`` on this layout:
loop slack, Vt mix (0.43% SLVT), scan shift on all nine chains and the reset simulation pass, and the SRAM clock
lead of the grant-queue SRAMs is still 23.3 ps at SS (state SRAMs 47.2 ps). The layout looks as in r08.

Next: a second ECO round on this database, with a hold buffer on that scan input and sizing on the six setup
endpoints, judged on its own extraction.

Correction (run r10): the loop-slack and clock-report figures above were read with no wire parasitics, because
the scripts extracted the wires but never passed them to the timer. On the layout of r09 the corrected
figures are in runs/r10_release.rst.
