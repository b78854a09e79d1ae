Model run: a bound on the coefficient drift (R14)
=================================================

Command ``python3 -m model slip-bound`` at commit 96714c6 (model only). The
drift run (record ``model-slip-drift``) took its reload intervals from four
random sets of words. This run bounds the drift instead, with the model's own
twiddle table and write-back.

After n passes a stored word is ``W_n = Q_n*W_0 + sum of T_n...T_(i+1)*e_i``,
where T_i is the quantized twiddle of pass i (c and s of the CORDIC over
2^18), Q_n the product of the T_i and e_i the write-back rounding of pass i.
Round half up keeps e_i within half a unit in I and in Q, so ``|e_i| <=
sqrt(2)/2``, and a quarter turn rounds nothing. So ``|W_n|`` lies within
``|W_0|*|Q_n| ± R_n``, with R_n the sum of each ``|e_i|`` times the gains of
the later twiddles. The drift run compares each word with its start turned
exactly, which keeps the magnitude of W_0, so its measure is
``|20*log10(|W_n| / |W_0|)|`` against 0.1 dB. The bound on that measure is
the larger of ``20*log10(|Q_n| + R_n/|W_0|)`` and ``-20*log10(|Q_n| -
R_n/|W_0|)``. The twiddle gains (0.9999973
to 1.0000028) come from the model's CORDIC table, per tone, for both signs of
the 50 ppm pattern and every start within its cycle of B + 1 passes. An echo
word has the bound of its tone, since the conjugate twiddle has the same gain.

R_n is the same for every word, so the bound is worst for the smallest word.
The interface document gives W in Q3.13 but no range of magnitudes, so the run
takes the drift record's 2,048 to 16,384 (-12 to +6 dB of unity), and the
bound holds for every word of at least 2,048. A reload writes the trained
word turned by M with the pass arithmetic, which adds one write-back at an
unknown angle before the first pass ('after reload'). The last column lets
every pass take any angle, which covers any B, any offset and steps of either
sign.

Result
------

Passes after which every word of at least the smallest magnitude is still
within 0.1 dB, worst over all tones, and the time at the 50 ppm pass rate
(911 a second in VDSL2, 248 in ADSL2+):

====== ======== ============ ============ ============= ==========
Mode   Smallest From exact   After reload Any passes,   s, after
       word     start                     after reload  reload
====== ======== ============ ============ ============= ==========
vdsl   2,048    32           31           31            0.0340
vdsl   4,096    65           64           64            0.0703
vdsl   8,192    128          127          127           0.1394
vdsl   16,384   249          248          248           0.2723
adsl   2,048    32           31           31            0.1248
adsl   4,096    65           64           64            0.2576
adsl   8,192    128          127          127           0.5113
adsl   16,384   250          249          248           1.0024
====== ======== ============ ============ ============= ==========

At 2,048 and after a reload, each tone keeps 31 or 32 passes, except the
multiples of 32, whose realignment is a whole number of quarter turns and
rounds nothing. They keep 33 in VDSL2 and 34 or 36 in ADSL2+. Tone 0, 1,024
in VDSL2 and the multiples of 256 in ADSL2+ are turned exactly and never
move.

The same words as the drift run (its four seeds for each mode and sign, design
rounding, 50 ppm pattern) were turned through 20,000 passes and each of the
2,560 words compared with its own bound at every pass. None passed it, in dB
or as the error vector against ``Q_n*W_0``. Every word of magnitude 2,048 to
2,100 on tones 1 to 16, FEQ and echo, was also turned through 150 passes of
each sign, which finds words far worse than the random sets.

====== ============ ============ ============== ============ ===========
Mode   Bound, after Searched,    Searched word  Four sets,   Interval at
       reload       first past                  first past   50 ppm
                    0.1 dB                      0.1 dB
====== ============ ============ ============== ============ ===========
vdsl   31           49 (0.054 s) (978, -1811),  92 (0.101 s) 0.034 s
                                 tone 1
adsl   31           62 (0.250 s) (114, -2096),  82 (0.330 s) 0.12 s
                                 tone 5
====== ============ ============ ============== ============ ===========

::

   vdsl  bound: every word of at least 2048 within 0.1 dB for 32 passes (0.0351 s), 31 after a reload (0.0340 s); measured: first word past 0.1 dB after 92 passes (0.101 s); searched: after 49 passes
   adsl  bound: every word of at least 2048 within 0.1 dB for 32 passes (0.1288 s), 31 after a reload (0.1248 s); measured: first word past 0.1 dB after 82 passes (0.330 s); searched: after 62 passes
   bound holds: no measured or searched word past its bound
   quarter-unit control exceeded in every run
   run time 201.8 s

Diagnosis
---------

The worst word lies between the bound and the search: 31 to 49 passes in
VDSL2 and 31 to 62 in ADSL2+. The intervals of the drift record were
therefore not safe. A word of 2,058 on tone 1 leaves 0.1 dB after 49 passes
in VDSL2, 0.054 s at 50 ppm, where the record gave 0.10 s. The integration
notes now state the bound: a reload at least every 31 passes, 0.034 s in
VDSL2 and 0.12 s in ADSL2+ at 50 ppm with the reset bounds, and longer in
proportion at smaller offsets. Nearly all of the bound is the rounding. The
twiddles' gain costs one pass at 2,048 (33 without it) and 16 at 16,384.

The bound is not reached. At the pass where a set's own bound first admits
0.1 dB (33 or 34), its worst word was 0.020 to 0.047 dB off.

The check was seen to fail. The run keeps two controls. With a quarter-unit
rounding the bound is passed by 868 to 1,660 word-passes in every set, from
the first pass, and the run fails unless that happens. The bound without the
twiddles' gain is passed by none of the drift run's words, because the term
is worth at most one pass at 2,048. Words built for the purpose do pass it
(see below). ``python3 -m model slip-bound --unit 0.25 --passes 2000``, which
takes the quarter unit as the bound under test, exits 1:

::

   vdsl    +1   24      changed     972      1    3778    160     66  0.044
   vdsl  bound: every word of at least 2048 within 0.1 dB for 65 passes (0.0714 s), 64 after a reload (0.0703 s); measured: first word past 0.1 dB after 92 passes (0.101 s); searched: after 49 passes
   bound does not hold: a measured or searched word past its bound

With HALF_UNIT set to 0.25 the model self-test failed as well (``FAIL
test_drift_bound one pass adds 0.3535533905932738``, 20 passed, 1 failed).
``make model`` passes at this commit with 21 tests. The closing lines of the
command were worded again at the next commit, and both runs above were
repeated there with the same figures (191.7 s, and 114.3 s for the control). The drift command
(``python3 -m model slip-drift``, 20,000 passes) gives the same figures as its
record.

The gain term on a bad input
----------------------------

The twiddles' gain adds at most 2.8e-6 of a word a pass, about 0.045 units at
16,384, against the 0.707 that one pass's rounding may add. A word passes a
bound that leaves the gain out only if it rounds outward by more than 0.66
in that one pass, on a tone of high gain, and none of the drift run's words
does. The run therefore also turns words of 15,900 to
16,384 once on the tone of largest twiddle gain (309 in VDSL2, gain
1.0000028, and 106 in ADSL2+, gain 1.0000025). The words are taken from a
box of 401 by 401 around each diagonal of the turned word, so that many round
by nearly half a unit outward in both parts. Each word is compared with the
bound after that pass, and the run fails if one passes the bound or if none
passes the bound without the gain term.

``python3 -m model slip-bound`` at commit ac8c428 gives the figures of the
tables above, unchanged, and the built words below (counts are the same for
both signs and for FEQ and echo words). It took 182.9 s and exits 0.

====== ===== ========= ============ ====== ============ ==========
Mode   Tone  Gain      Words a case Design Quarter unit No twiddle
====== ===== ========= ============ ====== ============ ==========
vdsl   309   1.0000028 641,748      0      125,184      1,276
adsl   106   1.0000025 643,204      0      128,444      1,072
====== ===== ========= ============ ====== ============ ==========

::

   bound holds: no measured, searched or built word past its bound
   quarter-unit control exceeded in every run
   no-twiddle control exceeded by built words in every case
   run time 182.9 s

The bad input for the gain term is the bound computed without it.
``python3 -m model slip-bound --no-twiddle --passes 2000`` at ac8c428 exits 1
in 127.9 s. Its tables give 33 passes at 2,048 (32 after a reload), the
drift run's words stay within it, and the built words pass it (1,276 a case
in VDSL2, 1,072 in ADSL2+)::

   vdsl  bound: every word of at least 2048 within 0.1 dB for 33 passes (0.0362 s), 32 after a reload (0.0351 s); measured: first word past 0.1 dB after 92 passes (0.101 s); searched: after 49 passes
   bound does not hold: a measured, searched or built word past its bound

The self-test builds the same words for the +1 FEQ case of each mode
(``test_drift_bound_gain_term``). With the gain dropped from each pass of the
bound it failed (``FAIL test_drift_bound_gain_term vdsl bound exceeded by 1276
built words``, and ``test_drift_bound`` with it, which expects 32 passes),
21 passed and 2 failed. ``make model`` passes at ac8c428 with 23 tests.

Not checked
-----------

Saturation. The derivation assumes that no product clips at 32,767, which
holds for words of up to 16,384 while they stay within 0.1 dB but not for
words near full scale. Words below 2,048, whose bound falls in proportion (15
passes at 1,024). The phase of the words, which the drift run does not judge
either. The worst word itself, between the bound and the search. The search
covered only tones 1 to 16, magnitudes 2,048 to 2,100 and the start of the
cycle. Writes with some byte strobes off, which round twice. The built words
catch the gain term after one pass only, and at the largest words. A missing
gain term at 2,048, where it is worth 0.006 units a pass, was not seen to
fail.
