Tap count from the first synthesis
==================================

The interpolator's tap count (TAPS, 4 to 8) is the block's sizing parameter. The whole RTL was synthesized once
for each even value with the project's synthesis settings (flow/config.mk, LVT, slow corner), and the
synthesized netlists were counted by ``signoff run signoff/bcdr.toml --only size -D variant=NAME``, whose
figure logic_cells leaves out buffers and ties.

===== ============= =========== ========= ==================================
TAPS  synth_cells   logic_cells registers  distance from 50,000 logic cells
===== ============= =========== ========= ==================================
4     53,656        49,695      5,865     305
6     59,030        54,580      6,361     4,580
8     58,652        54,329      6,471     4,329
===== ============= =========== ========= ==================================

TAPS = 4 is nearest, so the top's default is 4 and the bench cases are generated for it. TAPS = 8 counts
about the same as 6, because the outer Lagrange weights round to 0 at a coefficient scale of 128 for every
phase and synthesis removes those products.

Run: synthesis of commit 19fd000's RTL with TAPS set through VERILOG_TOP_PARAMS, flow variants base, taps4
and taps8. The register file's Icarus fix and the model's grant-read timing fix that followed change no cell
count.
