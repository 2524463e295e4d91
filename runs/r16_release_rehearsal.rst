r16: make signoff with --release of the same commit, in parallel with r15
=========================================================================

Run r16 is ``make signoff SIGNOFF_ARGS=--release`` in a second clean clone of 4835bd2 beside the project's
checkout, with its own empty build folder, started a minute after run r15 and run beside it at 8 threads. It
took 149 minutes and every part of it passed. The release bars apply, so nothing may stand open, and the record
check compared the figures with those of run r13, which runs/signoff.csv held at that commit::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bcdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  setup_slack_ns 0.003606, recorded as 0.006497 (within 0.0188)
  hold_slack_ns 0.005103, recorded as 0.004619 (within 0.0188)
  cell_area_um2 7496.5, recorded as 7495.7 (within 150)
  power_mw 38.343, recorded as 38.34 (within 0.767)

  model check: 4 of 4 corners and modes within 3 ps of the flat block: PASS
  lef check: 444 signal pins on their edges and layers, 0 faults: PASS

Every own script printed the same lines as in r15. The synthesized netlist and every database from synthesis to
6_final.odb, and the final netlist, equal those of r15 byte for byte, so two processes running side by side at
8 threads built one layout. r12 had diverged from r11 in the order of one clock net's global-route guides; that
did not recur here, and its cause inside the router was not traced.

This run is not the release: its commit still held r13's record and a README that called the block not signed
off. The release run follows on the commit that holds r15's record.
