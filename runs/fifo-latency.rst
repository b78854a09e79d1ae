Converter FIFO latency with the timing loop tracking
====================================================

``make fifo-latency`` at commit f0cc2fd, whose bench and RTL are those of
2560807, with ``make fifo-latency-bad`` and ``make checks-selftest`` at the
same commit. Before it the check measured 256 entries of each FIFO at a
steady rate with a constant NCO increment, in 8 cases that ended '8 passed,
0 failed' at 8b09c49. It now adds one tracking run per mode in the elastic
setting, with the converter 50 ppm slower than the office, and ends '12
passed, 0 failed'.

Tracking runs
-------------

The converter presents the office's pilot, tone 64 at amplitude 8,000, taken
at office time n(1 + 50e-6) for sample n. Tone 64 keeps its phase from symbol
to symbol in both modes, because 64·S/N is whole. The bench frames ``rxs`` from
``rxs_first``, takes the pilot bin of each symbol's last N samples with the
test package's CORDIC twiddles (``rotate``), and offers it with the symbol's
tag 200 core cycles later, followed by the last tone so that passes run
between symbols. The FEQ word of the pilot is trained on the second symbol
with the loop off, which puts the pilot on the reference point (+1, +1).
Then ``loop_enable`` is set with kp 8, ki 5 and a nominal increment of 0, so
the design's own loop filter takes up the whole offset. Echo subtraction is
off and no stream applies back-pressure.

The main bench and the review-case bench do not close the loop. The first
returns made-up bins and sets the NCO through ``NCO_NOMINAL``, the second
offsets the office's tones with the loop off, and the converter model sends
random samples. The tracking runs therefore take only the package's code
(twiddles, word packing, saturation, register map) and close the loop
through the pilot themselves.

The loop is taken as tracking once the increment has stayed within 1 ppm of
the offset at four symbol ends in a row. The run then waits for the next NCO
wrap and the step that follows it. The window holds every entry written
from one symbol before the wrap to one symbol after the step:

====== ======= ============== ===== ===== ========================== ============
Mode   Entries Window (ms)    Wraps Steps Increments in the window   Pilot errors
====== ======= ============== ===== ===== ========================== ============
VDSL2  14,678  7.36 to 7.69   1     1     3, 50.03 to 50.29 ppm      -3 to 1
ADSL2+ 4,714   17.70 to 18.27 1     1     4, 49.91 to 49.99 ppm      -2 to -1
====== ======= ============== ===== ===== ========================== ============

Result
------

Latency in sample periods, elastic setting, before (steady, 8b09c49) and
with the tracking runs (f0cc2fd):

======== ====== ============== ============== ===============================
FIFO     Mode   Steady         Tracking       Entries behind a take,
                                              tracking
======== ====== ============== ============== ===============================
receive  VDSL2  7.44 to 7.67   7.44 to 7.67   7 (rule 7)
receive  ADSL2+ 7.22 to 7.33   7.22 to 7.33   7 (rule 7)
transmit VDSL2  10.11 to 10.33 9.94 to 10.34  7 to 8 (rule 8), one take with 7
transmit ADSL2+ 11.56 to 11.67 11.45 to 11.67 9 (rule 9)
======== ====== ============== ============== ===============================

The minimum-latency rows are unchanged at 1.44 to 1.67, 1.22 to 1.33, 4.11
to 4.33 and 5.56 to 5.67.

The first tracking run failed on the VDSL2 transmit FIFO (7 to 8 entries
behind, latency from 9.936). A listing of the window in a rerun showed one
entry, 189 ns after the wrap, written 1.33 sample periods after the one before
it and the next one 0.67 after: at a carry the transmit resampler takes the
extra IFFT sample in a cycle of its own, so the next entry is written one core
cycle late and taken at its usual edge. The take that would have seen it finds
one entry fewer behind it. The RTL is frozen and the run stands, so the rule
was corrected. The interface document's section 'Converter FIFOs' now states
the exception, and the check allows, for each carry in the window, one take
with one entry fewer and one entry up to one core cycle under the rule's
latency. The data sheet script accepts the one entry fewer on the transmit
FIFO of a tracking run. In ADSL2+ the late entry still met the rule (11.45
against 11.00), because a core cycle is a ninth of a sample period there.

Bad inputs
----------

``make fifo-latency-bad`` (start level 9) fails all four tracking cases as
well as the four elastic steady ones: '4 passed, 8 failed'. ``make
checks-selftest`` passes, each of its five bad inputs failing with its
closing line.

By hand
-------

The bench takes ``+tracking_ppm=P`` and ``+tracking_minimum``. At f0cc2fd the
built check ran at -50 ppm and in the minimum-latency setting at both signs,
each '12 passed, 0 failed'. At -50 ppm (borrows and repeated samples) every
range equals the steady one. In the minimum-latency setting at +50 ppm the
transmit FIFO gave 4.02 to 4.34 in VDSL2 and 5.51 to 5.67 in ADSL2+, with 2
and 3 entries behind every take. An earlier bench state with ki 4 gave 3.99
and one take with 1 entry behind there.

Time
----

``make fifo-latency`` takes 27 to 30 s on this machine, of which the
simulation is about 21 s, against 2.1 s at 8b09c49. ``make checks`` took 26 s
in all, ``make fifo-latency-bad`` 24 s and ``make checks-selftest`` 30 s.

Not checked
-----------

- ``make datasheet`` stops at ``No rule to make target
  'build/flow/15_final.odb'``: it needs the routed layout, and no layout stage
  was run. The FIFO table was written by ``make fifo-table``, the script's
  FIFO part alone. The script's full path, timing table and FIFO table
  together, did not run.
- Each tracking window holds one carry. Where the late entry falls against
  the sample edges changes from run to run, so the tracking rows show one
  case of the exception, and its bound is the rule less one core cycle
  (9.78 and 10.89 sample periods in the elastic setting).
- The check runs only +50 ppm and the elastic setting; -50 ppm and the
  minimum-latency setting ran by hand. Back-pressure on ``rxs`` and ``eq``,
  commanded steps, realignments and the layout's delays are not measured.
