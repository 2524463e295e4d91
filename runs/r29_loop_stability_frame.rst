r29: loop stability in the model, the burst anywhere in its frame
=================================================================

Run r27 placed every draw's burst at symbol 400 of its frame, and the specification's table gave its ranges
as those of such a burst in general. The script of r27 (commit cbc8599) with only its start symbol changed,
over its 12 draws, shows that they are not:

=================== ===== ==================== ==================== ====================
Setting             Sign  Symbol 400           Symbol 2,000         Symbol 394,000
=================== ===== ==================== ==================== ====================
255, 255, 21, 21    -0.15 0.064 to 0.093       0.070 to 0.402       0.076 to 0.261
64, 16, 64, 16      -0.15 0.037 to 0.592       0.036 to 0.159       0.031 to 0.443
64, 16, 64, 16      +0.15 0.177 to 1.148,      0.144 to 1.063,      0.350 to 1.045,
                          3 end within 0.04    1 ends within 0.04   none ends within 0.04
=================== ===== ==================== ==================== ====================

The figures are the largest error in the second half, in symbols, and the column for symbol 400 reproduces
r27. Run r29 measures the table again with the
start drawn for each draw.

``python3 model/loop_stability.py`` (commit 21f5e4f, in a clean clone) builds the model with TAPS = 4, the
default of ``Model()`` and the block's value, and now draws each draw's start symbol uniformly from 0 to
1,531,200, so that the 24,000-symbol burst ends within its frame. The start comes from the draw's own generator,
right after its true offset. The draws rose from 12 to 48 (seeds 1 to 48), since 12 start symbols sample a frame
thinly. The 48 starts run from 32,659 to 1,489,836. The run made 576 bursts in 2 min 27 s on 12 workers, and the
full-scale run (``--ppm 100 --level 30 --gains 255,255,255,255``) 96 more. Both outputs are identical to those
of the same script run in the working tree before the commit. Lines of seeds 1 and 5::

  gains                sign seed  start_symbol  start_error  end_error  largest_2nd_half  preamble_ppm  final_ppm
  255,255,255,255      -1      5         34686       -0.150     -0.002             0.041        +103.3      +55.1
  255,255,255,255      +1      5         34686       +0.150     -0.002             0.041         -86.8      +55.1
  64,16,64,16          -1      1       1156313       -0.153     -0.624             0.624          +7.5      +31.1
  64,16,64,16          -1      5         34686       -0.150     +0.006             0.066          +6.9      +59.3
  64,16,64,16          +1      1       1156313       +0.147     -1.011             1.011          -5.8       +1.7
  255,255,21,21        -1      1       1156313       -0.153     +0.206             0.271        +109.0      +46.0
  255,255,21,21        -1      5         34686       -0.150     -0.038             0.067        +101.8      +66.0
  255,255,21,21        +1      1       1156313       +0.147     -3.334             3.334         -81.1      -78.0

Largest error in the second half, in symbols:

=================== ===== ============================ ============================
Setting             Sign  r27, symbol 400, 12 draws    r29, start drawn, 48 draws
=================== ===== ============================ ============================
255, 255, 255, 255  both  0.021 to 0.038               0.019 to 0.045
255, 0, 255, 0      both  0.043 to 0.070               0.046 to 0.069
128, 128, 128, 128  both  0.014 to 0.027               0.012 to 0.029
64, 16, 64, 16      -0.15 0.037 to 0.59, 2 of 12 off   0.034 to 1.08, 4 of 48 off
64, 16, 64, 16      +0.15 0.18 to 1.15, 9 of 12 off    0.108 to 1.16, 36 of 48 off
255, 255, 21, 21    -0.15 0.064 to 0.093,              0.064 to 0.271,
                          F 64.0 to 69.6 ppm           F 33.9 to 68.7 ppm
255, 255, 21, 21    +0.15 3.28 to 3.64                 3.17 to 3.58
1, 1, 1, 1          -0.15 1.66 to 1.67                 1.66 to 1.68
1, 1, 1, 1          +0.15 1.38 to 1.39                 1.38 to 1.39
Full scale, 100 ppm both  0.025 to 0.040               0.021 to 0.047
=================== ===== ============================ ============================

F after the preamble, in the settings with KP_ACQ and KI_ACQ at 255, moved from 98.6 to 106.9 ppm to 100.3 to
113.5 ppm for -0.15, and from -89.1 to -82.4 ppm to -90.1 to -79.7 ppm for +0.15. The conclusions hold. The
settings at 255 and at 128 lock at either sign, the tracking pair of 21, 21 slips over three symbols when the
starting error has the offset's sign, and 1, 1, 1, 1 is too slow. The rows of 64, 16, 64, 16 and of 255, 255,
21, 21 at -0.15 widen, and the specification now gives the new ranges and counts and says how the start and the
noise (the case generator's 0.4 LSB rms) are drawn.

With the start drawn, the first check of the script stopped at seed 1 with "starting error -0.153" against
0.15 +- 0.002. The descriptor is read ahead and its burst preloaded at the end of the frame before, and the NCO
then waits at T_NOM, which is 0.36 phase unit below the nominal period, until the start. Over up to 1,531,200
symbols that moves the first symbol's error by up to -0.004 symbol, and the 48 draws start from -0.154 to
-0.150 and from +0.146 to +0.150. The check now allows 0.006. With the planned error raised to 0.75 symbol it
stopped with "starting error -0.510", so it still catches an offset beyond the clamp.

That drift is too small to explain how the results change with the start, and the cause of the spread was not
traced. The ranges are those of the draws and not bounds. None of the 48 drawn starts reached the 0.402 symbol
that symbol 2,000 gave for 255, 255, 21, 21 at -0.15, and the specification quotes that figure beside the
table. Nothing of the RTL, cases or layout changed, and no RTL simulation, bench or sign-off check was run for
this record.

Other TAPS
----------

Every figure above, and the specification's table, is for TAPS = 4. The same script at commit 7e78992 was run
again with only ``Model()`` changed to ``Model(taps=6)`` and to ``Model(taps=8)``, for the two settings that the
table does not give as locked, over the same 48 seeds (``--gains 255,255,21,21`` and ``--gains 64,16,64,16``, 12
workers, 384 bursts in 2 min 13 s):

=================== ===== ============================ ============================ ============================
Setting             Sign  TAPS = 4 (table)             TAPS = 6                     TAPS = 8
=================== ===== ============================ ============================ ============================
255, 255, 21, 21    -0.15 0.064 to 0.271,              0.063 to 0.423, 2 above 0.3, 0.064 to 0.519, 4 above 0.3,
                          F 33.9 to 68.7 ppm           F 40.4 to 73.5 ppm           F 20.0 to 73.5 ppm
255, 255, 21, 21    +0.15 3.17 to 3.58,                3.33 to 3.64,                3.38 to 3.70,
                          F -93.4 to -72.7 ppm         F -95.5 to -78.8 ppm         F -97.7 to -80.0 ppm
64, 16, 64, 16      -0.15 0.034 to 1.08, 4 of 48 off   0.013 to 0.041, all follow   0.010 to 0.025, all follow
64, 16, 64, 16      +0.15 0.108 to 1.16, 36 of 48 off  0.053 to 0.961, 47 end       0.043 to 0.083, all follow,
                                                       within 0.04                  F 55.5 to 57.3 ppm
=================== ===== ============================ ============================ ============================

The figures are the largest error in the second half, in symbols. F after the preamble for 255, 255, 21, 21
moves from 100.3 to 113.5 ppm at TAPS = 4 to 107.8 to 115.8 ppm at TAPS = 6 and 111.4 to 118.1 ppm at TAPS = 8
for -0.15. The table therefore does not carry over to another TAPS, and the specification says that it holds for
TAPS = 4 only. The rows of 255, 255, 255, 255, of 255, 0, 255, 0, of 128, 128, 128, 128 and of 1, 1, 1, 1 were
not run at TAPS = 6 or 8, and the modified script was not committed.
