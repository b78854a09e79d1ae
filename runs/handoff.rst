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

The final layout is the one that commit 2a3facc's flow built.

===================================================== ============ ================================================================ ======== ===========================================================
File                                                  Size (bytes) SHA-256                                                          Built at Content
===================================================== ============ ================================================================ ======== ===========================================================
``build/handoff/grenfell_cdr.gds``                    107,908,932  50604249f545f6138cb835f2152c4de26cc7c5c5f881b9db289d038da65f30ef 39bdd42  GDS, kit cells and memories merged
``build/handoff/grenfell_cdr.odb``                    196,977,376  d3574d14c1a05488a0972ecb047165ba45d8bd62ef8eef17e87ae046bd19852f 1f3f57f  routed database
``build/handoff/grenfell_cdr.def``                    93,660,602   191348eb9b87d03c28c278be6530ffaf4437874bca2afadfbce98c714f1da5ce 1f3f57f  routed DEF
``build/handoff/grenfell_cdr.v``                      9,469,144    240958953ad05e3049140929ff6474bb891104db027470870989c728883555a3 39bdd42  routed netlist without fill, decap, taps and antenna diodes
``build/handoff/grenfell_cdr_physical.v``             49,002,224   0d00d6a8cf0c04f8707879ba2ae05e506d6e39d162304930a4b90f30e1ff46ed 39bdd42  routed netlist with every cell and the supplies
``build/handoff/spef/grenfell_cdr_ss_100C_1v60.spef`` 80,156,827   6f85b06e8fee1ccd1b19936290dda3f81e46d1d0e95460e3322c77f55bf983fe 1f3f57f  parasitics at ss_100C_1v60, extracted in the layout session
``build/handoff/spef/grenfell_cdr_tt_025C_1v80.spef`` 77,471,354   9479ae2f588e2052d3d691409d1ebbd9b3909050bcb60cf75bf560da143e529b 1f3f57f  parasitics at tt_025C_1v80, extracted in the layout session
``build/handoff/spef/grenfell_cdr_ff_n40C_1v95.spef`` 74,507,520   f5653fd821dbb9aace81e38fc4282bfab447c20e12ee2ca74914af18f3c68e89 1f3f57f  parasitics at ff_n40C_1v95, extracted in the layout session
===================================================== ============ ================================================================ ======== ===========================================================

.. end generated handoff products

Not checked here: the GDS is the flow's final GDS, whose DRC and LVS the
final sign-off passed, but the physical netlist has not been compared with it.
The abstract and the timing models have not been used in a top-level run. The
model writer leaves out exceptions that end at a pin or pass through one, so
the models hold ``mode_ack`` to its clock rather than to the 10 ns bound, and
every arc through a memory rests on its typical-only view.
