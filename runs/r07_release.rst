r07: make signoff from a clean checkout
=======================================

A fresh clone of commit 8f1ce81 ran ``make signoff SIGNOFF_ARGS=--record`` with an empty HOME (8 threads,
OR_SEED 1): every stage from synthesis to the ECO variant's GDS in about 76 minutes (28 minutes for each of the
two detailed routes), the whole sign-off in about 10 minutes, then ``make measure``.

The layout and every sign-off figure came out equal to those of r06 (setup slack +0.795 ps, hold slack +3.893 ps,
236,207 um of wire, 38.31 mW), so the flow repeats exactly at a fixed thread count from committed files. The
verdict was the same as in r06::

  FAIL  slack        36 of 37 items passed
        fail pending/*: nothing fails under the pending row bcdr:slack: remove the row
  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 84.831 ps (at most 60), u_interpolator.lane[11].u_lane.symbol[5]$_SDFF_PP0_/CLK; 11 of 5680 pins over
  FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row bcdr:record: remove the row
        note: 16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL bcdr (not signed off): 25 passed; failed: slack, clocks, record

The lock check was not applicable in the clone's folder, and the three failures are two pending rows that no
longer fail and the clock slew of r06. ``make measure`` passed loop slack and the Vt mix and stopped at the SRAM
clock lead at SS (23.1 and 26.3 ps), because that commit's ``make signoff`` did not yet measure on past a
failing figure. The scan shift and the reset simulation were then run in the same tree with ``make -k measure``
of commit cd32b64: all nine chains shift (8 x 685 flops inverting, 196 not inverting, 785 shift cycles), and no
control output is unknown after reset.
