Port buffers of adc_data
========================

Release 1.1's converter data sheet gives the ``adc_data`` pins up to 49.7 fF
at ss. In its layout ten bits drive a ``buf_1`` on the first site of the core,
19.44 µm from the pin, and six drive only a ``buf_2`` that stands 223 to 353 µm
inside the core. Distances in this record are the gap between the pin shape
and the cell outline, taken from the DEF and the cells' LEF sizes.

Cause
-----

No command of the placement stage removed or moved a port buffer of the six
bits, because they never had one. Up to 6_pdn every ``adc_data`` pin drives
its capture register (``u_adc_capture/sample_q[n]``) directly. Timing-driven
global placement (7_global_place) buffers and sizes the netlist while it
places, and keeps the result::

    [INFO GPL-0100] Timing-driven iteration at 193, virtual: false.
    [INFO GPL-1013] Total timing-driven delta area: 35235.04 (+6.60%)

It left a buffer beside the capture registers on six of the nets, and an
inverter on bits 0, 2 and 9 (7_global_place.def)::

    - rebuffer4751 sky130_fd_sc_hd__buf_2 + SOURCE TIMING + PLACED ( 240688 940326 ) N ;

The placement stage then buffers the ports with ``buffer_ports``, which
passes over an input whose only load is a buffer, wherever that buffer
stands. The stage's log counts 166 input buffers for 208 inputs, named
``input5412`` to ``input5577`` without a gap. A session that ran the same
``buffer_ports -inputs -outputs`` with ``-verbose`` on release 1.1's
8_scan_chains database names each of the six::

    [INFO RSZ-0213] Skipping input port adc_data[10] buffering.

An inverter is no buffer, so bits 0, 2 and 9 got their port buffer. The loop
that follows in the stage marks every ``buf_*`` cell on a port net with
``set_dont_touch``, and so kept the global placer's six buffers where they
stood. They are dont_touch in 9_place.odb, ``repair_design`` and
``repair_timing`` leave them, detailed placement moved each by less than 1 µm,
and they reach 15_final unchanged. This is why keeping the port nets from
repair did not help.

============  =============  ================  ======================  ==========
Bit           Buffer         7_global_place    9_place and 15_final    Gap to pin
============  =============  ================  ======================  ==========
adc_data[6]   rebuffer4758   245.09, 949.09    245.18, 949.28          245.43 µm
adc_data[10]  rebuffer4751   240.69, 940.33    240.58, 941.12          241.12 µm
adc_data[12]  rebuffer4752   353.40, 929.55    353.28, 930.24          353.04 µm
adc_data[13]  rebuffer4753   331.72, 920.27    331.66, 919.36          331.07 µm
adc_data[14]  rebuffer4754   222.51, 929.30    222.64, 930.24          223.28 µm
adc_data[15]  rebuffer4755   309.91, 925.70    310.50, 924.80          310.53 µm
============  =============  ================  ======================  ==========

The same holds for 15 inputs that the data sheet does not list. In release
1.1's final DEF, ``fft_re`` bits 1 to 10 and 12 to 15 and ``fft_tag[1]`` drive
a lone buffer 221 to 337 µm from the pin.

Fix
---

The flow patch in eco/ changes the placement stage alone. Ahead of
``buffer_ports`` it removes with ``remove_buffers`` every buffer that is the
only load of an input without a clock and is not dont_touch, and repeats this
until none is left, because ``afe_rst_n`` had two such buffers in series.
``buffer_ports`` then buffers every input, and the keep loop keeps the new
buffers at the pins. The clock pin buffers stay, since clock inputs are passed
over and the buffers of ``scan_clk`` are dont_touch. Keeping the port nets
from timing-driven global placement was the other choice, but it would change
every placement after it, while this fix leaves the stages up to 8_scan_chains
as they are.

Check
-----

``make placement-fix`` copies the tracked files into build/eco_placement/tree,
applies every patch of eco/, runs ``make place reports`` there on 4 threads,
and holds every ``adc_data`` pin of the placed DEF to buffers within 20 µm.
``make placement-fix-base`` does the same with the flow patch alone and
requires the copy's 8_scan_chains DEF to be release 1.1's. ``make
placement-fix-bad`` requires the check to fail on release 1.1's placement,
naming the six bits, and on a DEF cut short. All three passed at commit
01a76db. Each copy took 24 s from synthesis to the placed reports.

With the RTL patch the netlist is a new one (35,845 cells against 36,190), and
its global placement leaves every ``adc_data`` net wired to its capture
register, so ``buffer_ports`` buffers these with or without the flow patch. A
copy with the RTL patch alone (``make placement-fix
PLACEMENT_FIX_PATCHES=eco/rtl.patch
PLACEMENT_FIX_DIR=build/eco_placement/rtl_only``, at e4609a7) passes the check
too. The fix is therefore shown by the base copy, whose DEFs from 1_floorplan
to 8_scan_chains carry release 1.1's SHA-256 and hold the six buffers of the
table above. In both copies every ``adc_data`` pin drives one ``buf_1`` on the
first site of the core, 19.44 µm from the pin.

The setup and hold slacks are those of ``make reports`` at ss with ideal
clocks, in the copies and on release 1.1's own placement.

==========================================  ==================  ==================  ==================
Placement (9_place)                         Release 1.1         Flow patch alone    Flow and RTL patch
==========================================  ==================  ==================  ==================
``adc_data`` pins, buffers within 20 µm     10 of 16            16 of 16            16 of 16
Farthest ``adc_data`` load                  353.04 µm           19.44 µm            19.44 µm
Buffers taken off input nets                none                31 (30, then 1)     29 (27, 1, 1)
Input buffers from ``buffer_ports``         166                 196                 196
Cells, utilization with the macros          40,456, 50.3%       41,132, 50.4%       40,534, 50.5%
Setup WNS, vdsl / adsl / shift (ns)         +0.730 / +6.060 /   +0.778 / +6.060 /   +0.825 / +5.265 /
                                            +4.038              +4.038              +2.244
Worst hold (ns)                             +0.266              +0.264              +0.293
9_place DEF, SHA-256 (first 16 digits)      c8ac0d5ae7f567c6    26e6937ccd64f4c9    8e8e0bfb6ffdc57e
==========================================  ==================  ==================  ==================

The copy with both patches is a new layout, so its lower setup in adsl and
shift comes from its netlist and placement. The copy with the RTL patch alone
gives +0.797 / +5.794 / +2.244 ns.

Not checked
-----------

Neither copy was taken through the clock tree, hold repair or routing, so no
pin capacitance was extracted and the data sheet was not rebuilt. In release
1.1 the hold repair of the clock tree stage put a delay cell (``hold7817``,
``dlygate4sd3_1``) between the ``adc_data[5]`` pin and its port buffer, 22.20
µm from the pin. A full build with the patch can do the same, and a 20 µm
limit on a routed layout would then fail there. The other inputs of the copies
have their buffers 19.44 to 26.8 µm from the pin (the north edge's pins lie
farther from the first row), so the 20 µm limit is one for ``adc_data`` and
not for every port.

The patch mends the next full build only. In release 1.1's layout, and in an
ECO that buffers ``adc_data`` alone, the ``fft_re`` and ``fft_tag[1]`` pins keep
their distant buffers.
