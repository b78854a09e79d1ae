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

The final layout is the one that commit 287fc0a's flow built.

===================================================== ============ ================================================================ ======== ===========================================================
File                                                  Size (bytes) SHA-256                                                          Built at Content
===================================================== ============ ================================================================ ======== ===========================================================
``build/handoff/grenfell_cdr.gds``                    106,694,138  974554c07900dec75f6ef05269458119f03684fdd92a327e2b787d8d10e188b5 43c5bab  GDS, kit cells and memories merged
``build/handoff/grenfell_cdr.odb``                    196,786,467  f1e39480b89b9c47d6fbc402ae968abdd395eae11bc066e66755666e5c9a7701 43c5bab  routed database
``build/handoff/grenfell_cdr.def``                    92,882,790   408ff0d56ce68836be640892c908bc9e7356877bd4eef8f398a0c33ee91f24de 43c5bab  routed DEF
``build/handoff/grenfell_cdr.v``                      9,494,870    57cd1b102b73b7bdaab9e4c7ae48be866f9d93ec32dad52396a7e41d78709323 43c5bab  routed netlist without fill, decap, taps and antenna diodes
``build/handoff/grenfell_cdr_physical.v``             49,072,333   36d2cf9e565e4a5c39e4d12572c4080b81cb142eaa64cfbcdf88ff2edf5cc42f 43c5bab  routed netlist with every cell and the supplies
``build/handoff/spef/grenfell_cdr_ss_100C_1v60.spef`` 79,892,106   4fd5b210112a1152a7b479bfd314c744b352222a3f70a8afe4494b2474d2499e 43c5bab  parasitics at ss_100C_1v60, extracted in the layout session
``build/handoff/spef/grenfell_cdr_tt_025C_1v80.spef`` 77,224,197   2bda3d95430e90eac2f1de97a2232a372c224657746f79506f6d3190b1d48241 43c5bab  parasitics at tt_025C_1v80, extracted in the layout session
``build/handoff/spef/grenfell_cdr_ff_n40C_1v95.spef`` 74,334,680   36f9e8f49d2ad08853fad895f30f4b292491e4af4853d87517b56c3a96b6b6c9 43c5bab  parasitics at ff_n40C_1v95, extracted in the layout session
===================================================== ============ ================================================================ ======== ===========================================================

.. end generated handoff products

Not checked here: the GDS is the flow's final GDS, whose DRC and LVS the
final sign-off passed, but the physical netlist has not been compared with it.
The abstract and the timing models have not been used in a top-level run. The
model writer leaves out exceptions that end at a pin or pass through one, so
the models hold ``mode_ack`` to its clock rather than to the 10 ns bound, and
every arc through a memory rests on its typical-only view.
