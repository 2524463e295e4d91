Runs
====

One row per run that decided something. Slack is at the slow corner with the committed func.sdc (setup) and at
the fast corner (hold), in ps. Hold before the clock tree is built is read with ideal clocks and is not a
sign-off figure. Overflow is global-route overflow, DRC the router's violation count, and area the standard-cell
and macro area in um2.

=== ============================ ================= ======= ========= ====== ======== ===== ========= ===========
Run Commit of the RTL and flow   Stage reached     WNS     TNS (ns)  Hold   Overflow DRC   Area      Record
=== ============================ ================= ======= ========= ====== ======== ===== ========= ===========
r00 19fd000 (TAPS 4, 6, 8)       synthesis         n/a     n/a       n/a    n/a      n/a   9,450 at  taps_sizing
                                                                                           TAPS 4
r01 31ad672 (TAPS 4)             global placement  -143.8  -51.2     -14.5  not run  n/a   10,173    r01_first_placement
r02 821ee70 (TAPS 4)             clock tree        -119.8  -13.91    met    n/a      n/a   10,726    r02_clock_tree
r03 821ee70 (TAPS 4)             global route      -146.0  -26.60    -2.4   0        n/a   10,726    r03_route_and_eco
r03 821ee70 (TAPS 4)             GDS, no ECO       -117.4  -17.08    -6.5   0        0     10,726    r03_route_and_eco
r04 5dc9634 (TAPS 4)             global placement  -113.8  -6.24     n/a    n/a      n/a   not read   r04_rtl_timing
r05 5dc9634, ABC_AREA 1          global placement  +4.8    0         n/a    n/a      n/a   9,917       r05_abc_area
r06 76952cd (frozen RTL)         GDS, sign-off     +0.8    0         +3.9   0        0     10,308    r06_first_signoff
r07 8f1ce81, clean checkout      GDS, sign-off     +0.8    0         +3.9   0        0     10,308    r07_release
r08 de565ed, clean checkout      GDS, sign-off     +0.4    0         +5.8   0        0     10,306    r08_release
r09 ECO of r08 moves far sinks   ECO, sign-off     -1.2    -0.004    -8.5   0        0     10,308    r09_eco_clock_skew
r10 r09 layout, timing round     ECO, sign-off     +3.9    0         +7.4   0        0     10,309    r10_release
r10 d06d75f, clean checkout      GDS, sign-off     +6.4    0         +8.0   0        0     10,312    r10_release
r11 48be8a0, ECO on r10's route  GDS, SIGNOFF PASS +6.3    0         +6.0   0        0     10,314    r11_signoff_pass
r12 c59decb, clean checkout      GDS, SIGNOFF PASS +12.0   0         +4.4   0        0     10,313    r12_clean_signoff
r13 e810d2c, clean checkout      GDS, sign-off     +6.5    0         +4.6   0        0     10,305    r13_response_fix
r14 trial: timing round of the   GDS, SIGNOFF PASS +3.6    0         +5.1   0        0     10,306    r14_trial_eco_repair
    next commit on r13's route
r15 4835bd2, clean checkout      GDS, SIGNOFF PASS +3.6    0         +5.1   0        0     10,306    r15_signoff_pass
r16 4835bd2, --release           GDS, SIGNOFF PASS +3.6    0         +5.1   0        0     10,306    r16_release_rehearsal
r17 4e9bc0b, --release (1.0)     GDS, SIGNOFF PASS +3.6    0         +5.1   0        0     10,306    r17_release
r18 8a57f04, --record, 1.0 and   GDS, SIGNOFF PASS +3.6    0         +5.1   0        0     10,306    r18_lock_qualification
    the ECO of 1.1 on it
r19 8a57f04, --release (1.1)     GDS, SIGNOFF PASS +3.6    0         +5.1   0        0     10,306    r18_lock_qualification
r20 f47f35b (2.0, spares), in    GDS, sign-off     +5.0    0         +4.7   0        0     10,452    r20_release_2_0
    the project's checkout       FAIL (slew)
r21 f3033ff, stage by stage      global route      n/a     n/a       n/a    0        n/a   10,306    r21_repeatability
    under host differences
r22 78c595b, clean clone,        ECO timing round, n/a     n/a       n/a    0        0     n/a       r20_release_2_0
    daddfe0 from the timing      stopped
    round on
r23 de34f60, clean clone,        GDS, SIGNOFF PASS +4.1    0         +6.1   0        0     10,454    r23_release_2_0
    --record (2.0), resumed at
    the ECO rounds with 218c22d
    and dac8793
r24 de34f60, clone at a path of  ECO timing round, n/a     n/a       n/a    0        0     n/a       r23_release_2_0
    another length, 77e26be      stopped, DRT-0222
    from the timing round
r25 bb9a0b8, clean clone,        GDS, SIGNOFF PASS +4.1    0         +6.1   0        0     10,454    r25_release_2_0
    --release (2.0), in one      (29 passed)
    piece
r26 2c99462, clean synthesis,    synthesis, size   n/a     n/a       n/a    n/a      n/a   n/a       r26_size_limit
    size check at 50,000 planned PASS
    cells
r27 ac47362, model: one burst,   model, 144 runs   n/a     n/a       n/a    n/a      n/a   n/a       r27_loop_stability
    both signs of the starting
    error
r28 cbc8599, clean clone,        GDS, SIGNOFF PASS +4.1    0         +6.1   0        0     10,454    r28_release_limits
    --release at 50,000 planned  (29 passed)
    cells
r29 21f5e4f, model: burst start  model, 672 runs   n/a     n/a       n/a    n/a      n/a   n/a       r29_loop_stability_frame
    drawn over the frame, 48
    draws
=== ============================ ================= ======= ========= ====== ======== ===== ========= ===========
