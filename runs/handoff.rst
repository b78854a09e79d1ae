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

The final layout is the one that commit 4927c5f's flow built.

===================================================== ============ ================================================================ ======== ===========================================================
File                                                  Size (bytes) SHA-256                                                          Built at Content
===================================================== ============ ================================================================ ======== ===========================================================
``build/handoff/grenfell_cdr.gds``                    106,988,038  4b757b07542ebee794051719588a7d67ef3906dd86a6f10df848e2a87132fae5 3a33891  GDS, kit cells and memories merged
``build/handoff/grenfell_cdr.odb``                    196,755,316  3a104f27fe6e77a5c23ebc4d42d50749a66ab49e39cb5b5482cc0c5983b0bd5f 3a33891  routed database
``build/handoff/grenfell_cdr.def``                    93,118,578   ad087a7f48d6fad1cee0f9ddad7f91b9c9152a6f2705eea664ab65bf057188ab 3a33891  routed DEF
``build/handoff/grenfell_cdr.v``                      9,565,158    58ddf11da7ce2e8976b2f01d87bdf8ae9fc78504c6f8b32b8f7e6e99e9f2055b 3a33891  routed netlist without fill, decap, taps and antenna diodes
``build/handoff/grenfell_cdr_physical.v``             49,158,205   a8cd886b9f20d7d2a8e38a9a543ad6341cffd1f645476ed67e5fdf27780043f4 3a33891  routed netlist with every cell and the supplies
``build/handoff/spef/grenfell_cdr_ss_100C_1v60.spef`` 79,933,696   2f449d0a84fef83906161304523bd585b4586fd3d8cb430d37b8f4a9edab4db0 3a33891  parasitics at ss_100C_1v60, extracted in the layout session
``build/handoff/spef/grenfell_cdr_tt_025C_1v80.spef`` 77,248,338   a669ae77ad1f59bb4c7d3cef1cf8e4021ca7ea4d3d789684ed8221744529feda 3a33891  parasitics at tt_025C_1v80, extracted in the layout session
``build/handoff/spef/grenfell_cdr_ff_n40C_1v95.spef`` 74,243,291   f69e52868aeee2490fcb7347edcae5a0ebc6f7f02a38336c4c3e9c0fce197855 3a33891  parasitics at ff_n40C_1v95, extracted in the layout session
===================================================== ============ ================================================================ ======== ===========================================================

.. end generated handoff products

Not checked here: the GDS is the flow's final GDS, whose DRC and LVS the
final sign-off passed, but the physical netlist has not been compared with it.
The abstract and the timing models have not been used in a top-level run. The
model writer leaves out exceptions that end at a pin or pass through one, so
the models hold ``mode_ack`` to its clock rather than to the 10 ns bound, and
every arc through a memory rests on its typical-only view.
