Model run: residual echo across steps and a realignment (V1, S5)
================================================================

Command ``python3 -m model slip-echo`` at commit 85b1075 (model only). The far
end is off and the local transmitter's echo passes a five-tap channel on the
converter's grid. The transmit resampler takes one IFFT sample more or fewer
at each wrap, so the upstream signal stays on the office's grid, and the
receive window moves against that grid with every step. The NCO runs at the
exact rate with the loop open, the echo words are calibrated at 0 ppm on the
trained window, and every run holds steps of one sign and one realignment of
the other. 'unchanged' writes the echo words back as the design before the
revision did, and is the control.

The figures are the same as at commit 1466df7, because the model has since
changed only in its ``review`` command and its default of one BLAS thread a
process.

Result
------

====== ===== ========== ======= ===== ========== ======= ======= =========
Mode   ppm   echo words symbols steps multiples  before  after   realigned
====== ===== ========== ======= ===== ========== ======= ======= =========
vdsl   +50   conjugate  167     37    -1, +32    -46.5   -45.9   -63.4
vdsl   +50   unchanged  167     37    -1, +32    -46.5   +4.1    -65.3
vdsl   -50   conjugate  167     37    -32, +1    -46.4   -46.0   -63.2
vdsl   -50   unchanged  167     37    -32, +1    -46.4   +4.1    -63.3
adsl   +50   conjugate  221     12    -1, +8     -46.2   -45.9   -54.0
adsl   +50   unchanged  221     12    -1, +8     -46.2   +3.9    -54.4
adsl   -50   conjugate  221     12    -8, +1     -46.1   -45.9   -54.3
adsl   -50   unchanged  221     12    -8, +1     -46.1   +3.9    -54.4
====== ===== ========== ======= ===== ========== ======= ======= =========

The residual is in dB against the echo before subtraction. 'before' is the
worst symbol before the first step, 'after' the worst symbol from the first
step on, 'realigned' the symbol whose extension held the realignment.

::

   V1 does not hold: the residual stays within 1 dB of its trained level across every
   step and the realignment

With the conjugate twiddle the residual stays at its trained level (-46 dB
worst) across 37 steps and the realignment in VDSL2 and 12 steps and the
realignment in ADSL2+. Writing the echo words back unchanged, which the old S5
verdict relied on, leaves the residual 4 dB above the echo itself after the
first step, because the transmit side no longer steps with the receive side.
The residual swings between -46 and -68 dB with the delay's fraction over each
step cycle, before and after the first step alike. That is the two 4-tap
resamplers' interpolation error, not the passes.

Not checked
-----------

The far end together with the echo (record ``model-slip-s3`` runs both but
judges the pilot), the echo pairing by tag with a symbol offset other than 0,
and channels longer than the five taps.
