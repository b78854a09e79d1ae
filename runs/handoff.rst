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

A second
``make handoff`` from an empty build/handoff_work and fresh views gave the same
files byte for byte, and so did a third at commit 6d86df1, which also wrote the
netlists again. The sign-off's comparison of the committed views passed each
time (``--only rebuilt``, build/so_handoff_1 to build/so_handoff_3)::

    PASS  rebuilt      10 of 10 items passed, 2 s

The products that stay in build/handoff:

.. begin generated handoff products

The final layout is the one that commit 82ae922's flow built.

===================================================== ============ ================================================================ ======== ===========================================================
File                                                  Size (bytes) SHA-256                                                          Built at Content
===================================================== ============ ================================================================ ======== ===========================================================
``build/handoff/grenfell_cdr.gds``                    103,987,658  687f0f2f4981503dda7649ef4c37dc1964b68c1311f0803d7e685942fd7353d0 3f50c5e  GDS, kit cells and memories merged
``build/handoff/grenfell_cdr.odb``                    192,083,671  225d71df40eee585aa513e667819c0c6095ff5653527376b8029802c566558e8 3f50c5e  routed database
``build/handoff/grenfell_cdr.def``                    90,581,338   7a6d0fae0ab2c537544bd75e597c986f4b4688150a5e8bbd773d83d86bd42b9a 3f50c5e  routed DEF
``build/handoff/grenfell_cdr.v``                      9,167,016    605708769bcee397fdab9d815c4210546dd4fb90bbb15af496efc570c5248409 6d86df1  routed netlist without fill, decap, taps and antenna diodes
``build/handoff/grenfell_cdr_physical.v``             48,242,776   9669d7e6fee0ce10cbb575026b5cc8548f71a08c47e4e3ce615689bf55336006 6d86df1  routed netlist with every cell and the supplies
``build/handoff/spef/grenfell_cdr_ss_100C_1v60.spef`` 66,279,797   0820c9edcd8f299ada303457de24b037fd0cbe312067363c13c83ed837702ba9 3f50c5e  parasitics at ss_100C_1v60, the sign-off's extraction
``build/handoff/spef/grenfell_cdr_tt_025C_1v80.spef`` 65,462,208   0e59770c1d4d56a97e5e66928040a9723c635395071e610fdd8bcfcb7edc6577 3f50c5e  parasitics at tt_025C_1v80, the sign-off's extraction
``build/handoff/spef/grenfell_cdr_ff_n40C_1v95.spef`` 64,748,055   df843a84904fc9d0a8ba44b7e0a69d56717fe8cd8bbc0415b71fddb7f8945fc6 3f50c5e  parasitics at ff_n40C_1v95, the sign-off's extraction
===================================================== ============ ================================================================ ======== ===========================================================

.. end generated handoff products

Not checked here: the GDS is the flow's final GDS, whose DRC and LVS the
final sign-off passed, but the physical netlist has not been compared with it.
The abstract and the timing models have not been used in a top-level run. The
model writer leaves out exceptions that end at a pin or pass through one, so
the models hold ``mode_ack`` to its clock rather than to the 10 ns bound, and
every arc through a memory rests on its typical-only view.
