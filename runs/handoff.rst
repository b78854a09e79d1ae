Hand-off to chip integration
============================

``make handoff`` at commit 3f50c5e built the hand-off from the final layout,
which commit 82ae922's flow built and the final whole sign-off passed. ``make
handoff-views`` then copied the LEF abstract, the six timing models and the
three constraint files to views/. The sign-off's run had read this layout's
DEF (the same SHA-256 as below), so its extraction at each corner was copied
rather than made again.

The constraint check read each hand-off file back without the port budget
procedures and compared what the timer then holds with the mode's own files::

    pass vdsl: 2215 written constraint lines agree
    pass adsl: 2281 written constraint lines agree
    pass shift: 2473 written constraint lines agree

The LEF check::

    pass signal pins: 337 on the die edges (east 161, north 142, west 34)
    pass obstructions: met1, met2, met3, met4 blocked over 2765.06 x 1860.48 um, met5 open
    pass supply pins: on met5 alone (vccd1 47, vssd1 47 shapes)

``make datasheet`` at commit 60978a3 read the six timing reports of the
converter pins (``10 passed, 0 failed``, with the FIFO rule and the three
SPEF notes) and wrote the data sheet into the integration notes, and ``make
pin-table`` and ``make insertion-table`` wrote their tables there.

``make handoff-selftest`` saw each check fail on its bad input: a
``set_max_delay`` raised from 10 to 11 ns in the vdsl file (constraint line
673 differs), one ``adc_data`` pin moved 2 um off the west edge, and two data
sheet reports, one cut in half and one with a garbled line::

    FAIL vdsl ss_100C_1v60: vdsl_ss_100C_1v60.rpt: the report ends early, without '== end'
    FAIL vdsl tt_025C_1v80: vdsl_tt_025C_1v80.rpt, setup adc_data[0], line 41: not understood: Path Tpye: max
    8 passed, 2 failed

The constraint check first reported the first line on which the two written
files differ. With the delay raised, the timer wrote the reset ports as a
command of their own and every later line moved, so the report named an
unrelated line (``-from [list [get_cells {scan_lockup_7_0}]``, line 687 at
commit beaac93). The check now compares whole commands and names those that
only one side holds, and the self-test passes only when the report names the
raised delay. On the layout of beaac93, with the new script::

    FAIL vdsl: 1 commands only in the mode's own, 2 only in the hand-off file
      hand-off:    set_max_delay -ignore_clock_latency -from [list [get_ports {afe_rst_n}] [get_ports {aresetn}] [get_ports {core_rst_n}]] 11.000000
    0 passed, 1 failed

The same self-test with the earlier comparison script fails (``the comparison
does not name the changed delay``), and the three modes' own hand-off files
still pass (2236, 2302 and 2497 lines).

A second
``make handoff`` from an empty build/handoff_work and fresh views gave the same
files byte for byte, and so did a third at commit 6d86df1, which also wrote the
netlists again. The sign-off's comparison of the committed views passed each
time (``--only rebuilt``, build/so_handoff_1 to build/so_handoff_3)::

    PASS  rebuilt      10 of 10 items passed, 2 s

The products that stay in build/handoff:

.. begin generated handoff products

The final layout is the one that commit 74f9459's flow built.

===================================================== ============ ================================================================ ======== ===========================================================
File                                                  Size (bytes) SHA-256                                                          Built at Content
===================================================== ============ ================================================================ ======== ===========================================================
``build/handoff/grenfell_cdr.gds``                    106,450,882  d797bd6e06c559fd72d425e74e4d8cec838fc38397ca7ba9041d8ce70f45719d 88941db  GDS, kit cells and memories merged
``build/handoff/grenfell_cdr.odb``                    196,559,972  fd962f91c1146395c98522c518e07ea0bae7818f67668069b54a580f114118fc 88941db  routed database
``build/handoff/grenfell_cdr.def``                    92,742,475   ae0c111f4a727ae3357b2128a1acbd7315660316b27b7b3d7c647f8498277ad8 88941db  routed DEF
``build/handoff/grenfell_cdr.v``                      9,539,696    f179bf3675c977af208399fd17ceaf3d2c5e7171b0c37f67b35ea0a9f7bcba00 88941db  routed netlist without fill, decap, taps and antenna diodes
``build/handoff/grenfell_cdr_physical.v``             49,066,054   7b62f497b5d99bb9eb2a79c79c463e73f0547ecd840df9c9d1e28173440a0937 88941db  routed netlist with every cell and the supplies
``build/handoff/spef/grenfell_cdr_ss_100C_1v60.spef`` 78,937,746   f4cd822ea867b924332470fda902dbcace2ecd4a6ae91299a008167028efe305 88941db  parasitics at ss_100C_1v60, extracted in the layout session
``build/handoff/spef/grenfell_cdr_tt_025C_1v80.spef`` 76,310,723   14ea7441b8f23288dfbc6723e8d38fa3b62b7b7db5d715e26d5b7d39e707adf5 88941db  parasitics at tt_025C_1v80, extracted in the layout session
``build/handoff/spef/grenfell_cdr_ff_n40C_1v95.spef`` 73,320,848   8e1cf100f15ab128a08aad3e7a91176fbf775ba4fa6e471a22e0ae8ec4c42671 88941db  parasitics at ff_n40C_1v95, extracted in the layout session
===================================================== ============ ================================================================ ======== ===========================================================

.. end generated handoff products

Not checked here: the GDS is the flow's final GDS, whose DRC and LVS the
final sign-off passed, but the physical netlist has not been compared with it.
The abstract and the timing models have not been used in a top-level run. The
model writer leaves out exceptions that end at a pin or pass through one, so
the models hold ``mode_ack`` to its clock rather than to the 10 ns bound, and
every arc through a memory rests on its typical-only view.
