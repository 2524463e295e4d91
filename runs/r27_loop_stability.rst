r27: loop stability in the model, both signs of the starting error
==================================================================

The specification's table of the loop in the model gave one result per gain setting for a burst with a
starting phase error of 0.15 symbol, without the error's sign, and concluded that no allowed setting diverges.
With the starting error (stored minus true offset) of the frequency offset's sign, the setting 255, 255, 21, 21
ends the burst with F of the wrong sign and slips over three symbols, and 64, 16, 64, 16 does not follow the
offset. Run r27 measures every row for both signs.

``python3 model/loop_stability.py`` (commit ac47362) plays one 24,000-symbol burst of preamble type 3 at
60 ppm through the reference model with the case generator's transmitter and equalizer stand-in, for each of
the 6 settings, both signs and 12 noise draws (seeds 1 to 12), 144 runs in 36 s on 8 workers. It takes the
NCO's phase error against the transmitter at every symbol from the model's symbol records, so whole-symbol
slips show, and reads F after the preamble and at the end. The lines of seed 1 for four of the settings::

  gains                sign seed  start_error  end_error  largest_2nd_half  preamble_ppm  final_ppm
  255,255,255,255      -1      1      -0.150     +0.003             0.038        +103.2      +54.4
  255,255,255,255      +1      1      +0.150     +0.003             0.038         -88.9      +54.4
  64,16,64,16          -1      1      -0.150     +0.007             0.040          +7.0      +58.7
  64,16,64,16          +1      1      +0.150     -0.685             0.685          -6.2      +20.7
  255,255,21,21        -1      1      -0.150     -0.055             0.080        +102.7      +65.1
  255,255,21,21        +1      1      +0.150     -3.418             3.418         -87.3      -80.7
  1,1,1,1              -1      1      -0.150     -1.659             1.659          +0.4       -6.3
  1,1,1,1              +1      1      +0.150     -1.382             1.382          -0.5       -7.4

Over the 12 draws:

=================== ================== ================== ==================== ====================
Setting             Old table          -0.15              +0.15                F after the
                                                                               preamble (-/+)
=================== ================== ================== ==================== ====================
255, 255, 255, 255  locked             locked, 12 of 12   locked, 12 of 12     +99 to +107 /
                                                                               -89 to -82 ppm
128, 128, 128, 128  locked             locked, 12 of 12   locked, 12 of 12     +53 to +57 /
                                                                               -48 to -44 ppm
64, 16, 64, 16      locked             10 of 12 end       3 of 12 end within   +7 / -6 ppm
                                       within 0.01        0.04 symbol, 9 are
                                       symbol, 2 are 0.58 0.47 to 1.15 off
                                       off
255, 255, 21, 21    still settling     settling, 12 of 12 slips 3.3 to 3.6     +100 to +105 /
                                                          symbols, 12 of 12    -89 to -82 ppm
1, 1, 1, 1          too slow           too slow           too slow             0 ppm
=================== ================== ================== ==================== ====================

The runs with -0.15 give the old table's results, so its starting error had the sign opposite to the
offset. The cause of the misses is the acquisition integral gain: at KI_ACQ = 255 the preamble turns the
starting error, behind the loop delay, into a frequency step of about 95 ppm of the opposite sign. With the
error of the offset's sign, tracking starts some 145 ppm from the true frequency, and a tracking pair of 21,
21 cannot pull it back before the detector slips. The specification now gives both signs and says that the
linearized loop is stable at every allowed setting while acquisition depends on the gains, the offset and the
starting error. The allowed range is unchanged.

With a full-scale signal (``--ppm 100 --level 30 --gains 255,255,255,255``) the largest error in the second
half is 0.025 to 0.040 symbol for either sign.

The script stops when a burst does not end or when the first symbol's error is not the planned one, since an
offset beyond the clamp would start from another error. With the planned error raised to 0.75 symbol it
stopped with "starting error 0.493". No whole-symbol slip of 255, 255, 255, 255 occurred in these 12 draws
for either sign. Nothing of the RTL, cases or layout changed, and no
bench or sign-off check was run for this record.
