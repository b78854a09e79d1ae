Runs
====

One row per run that decided something; each links to its record. Slacks are
at ss_100C_1v60 in ns, for vdsl / adsl / shift. Clocks are ideal before the
tree is built. A sign-off marked cut was stopped once the checks that decided
the next change had reported; its slacks are the flow's own routed reports.
A stage marked clean ran from a fresh clone with an empty build folder.

============================ ============== ========== ========================= ===== ============ ========== ===== ===================
Record                       Stage reached  Commit     WNS                       TNS   Hold         Overflow   DRC   Area
============================ ============== ========== ========================= ===== ============ ========== ===== ===================
``model-r14-drift``          model          533c981    -                         -     -            -          -     -
``model-r15-slips``          model          533c981    -                         -     -            -          -     -
``model-slip-range``         model          85b1075    -                         -     -            -          -     -
``model-slip-s1``            model          85b1075    -                         -     -            -          -     -
``model-slip-s3``            model          85b1075    -                         -     -            -          -     -
``model-slip-echo``          model          85b1075    -                         -     -            -          -     -
``model-slip-v5``            model          85b1075    -                         -     -            -          -     -
``model-slip-drift``         model          85b1075    -                         -     -            -          -     -
``synth-farrow-taps``        synthesis      aed1db3    -                         -     -            -          -     35,173 cells at 4 taps
``place-t4``                 placement      0bf4abd    +0.994 / +6.346 / +3.338  0     +0.252       not run    -     50.8% of 4.95 mm²
``checks-clock-switch``      simulation     e005bd6    -                         -     -            -          -     -
``place-t4``                 placement      2163eea    +1.117 / +5.919 / +3.314  0     +0.263       not run    -     50.9% of 4.95 mm²
``signoff-partial-t4``       sign-off, part 4f8e703    +1.107 / +5.911 / -2.673  -     +0.108 at ff -          0     -
``layout-t4``                GDS            3e67e60    +1.065 / +5.911 / -2.643  -27.3 +0.096 at ff 0          0     50.9% of 4.95 mm²
``signoff-full-t4``          sign-off       41db8dc    +1.107 / +5.911 / +3.626  0     +0.108 at ff 0          0     50.9% of 4.95 mm²
``clock-trunk``              GDS            7f923e9    +0.833 / +5.854 / +3.768  0     +0.114 at ff 0          -     51.0% of 4.95 mm²
``signoff-trunk``            sign-off, cut  25560f6    +0.762 / +5.878 / +3.212  0     +0.116 at ff 0          -     50.9% of 4.95 mm²
``signoff-trunk``            sign-off       7f923e9    +0.953 worst of all       0     +0.147       0          1     51.0% of 4.95 mm²
``signoff-trunk``            sign-off       c2d8c2e    +0.815 worst of all       0     +0.133       0          0     51.0% of 4.95 mm²
``signoff-trunk``            sign-off, cut  24d3aa9    +0.862 / +5.884 / +3.417  0     +0.108 at ff 0          -     51.0% of 4.95 mm²
``signoff-final``            sign-off, PASS 82ae922    +0.921 / +5.918 / +5.847  0     +0.107 at ff 0          0     50.9% of 4.95 mm²
``clock-trunk``              sign-off, part f4a1d48    +0.452 / +5.927 / +3.522  0     +0.135 at ff 0          0     50.8% of 4.95 mm²
``clock-trunk``              route          -          +0.505 / +5.910 / +2.495  0     +0.137 at ff 0          0     50.9% of 4.95 mm²
``clock-trunk``              sign-off, part -          +0.831 / +5.960 / +1.942  0     +0.134 at ff 0          0     51.0% of 4.95 mm²
``closure-rev``              sign-off, FAIL 7e1e67d    +0.664 / +5.612 / +4.320  0     +0.133 at ff 0          0     51.0% of 4.98 mm²
``closure-rev``              sign-off, OPEN 287fc0a    +0.653 / +4.753 / +4.753  0     +0.119 at ff 0          0     51.1% of 4.98 mm²
``gate-level-checks``        simulation     eec5685    -                         -     -            -          -     -
``handoff``                  hand-off       4272673    -                         -     -            -          -     -
``closure-rev``              sign-off, OPEN f4d8674    +0.653 / +4.753 / +4.753  0     +0.119 at ff 0          0     51.1% of 4.98 mm²
``signoff-clean``            sign-off, OPEN befcee3    +0.653 / +4.753 / +4.753  0     +0.119 at ff 0          0     51.1% of 4.98 mm²
``bench-mutants``            mutants        3a96abc    -                         -     -            -          -     -
``closure-fix``              GDS            121a261    +0.970 / +5.867 / +3.664  0     +0.157 at ff 0          -     51.1% of 4.98 mm²
``closure-fix``              sign-off, FAIL 85b1075    +1.168 / +5.917 / +5.029  0     +0.131 at ff 0          0     51.1% of 4.98 mm²
``closure-fix``              sign-off, OPEN e3117f8    +1.168 / +5.917 / +5.029  0     +0.131 at ff 0          0     51.1% of 4.98 mm²
``bench-mutants``            mutants        df67ce7    -                         -     -            -          -     -
``signoff-clean``            sign-off, OPEN 7e0417f    +1.168 / +5.917 / +5.029  0     +0.131 at ff 0          0     51.1% of 4.98 mm²
``signoff-clean``            sign-off, OPEN beaac93    +1.168 / +5.917 / +5.029  0     +0.131 at ff 0          0     51.1% of 4.98 mm²
``die-area``                 synthesis      beaac93    -                         -     -            -          -     5.17 to 5.18 mm² die
``model-slip-bound``         model          96714c6    -                         -     -            -          -     -
``bench-mutants``            mutants        c09bbce    -                         -     -            -          -     -
``model-slip-v5``            model          6b98c37    -                         -     -            -          -     -
``bench-mutants``            mutants        c6d86f3    -                         -     -            -          -     -
``fifo-latency``             simulation     f0cc2fd    -                         -     -            -          -     -
``gate-level-checks``        simulation     cc0d2ac    -                         -     -            -          -     -
``release-1.0``              sign-off, PASS 931be64    +1.168 / +5.917 / +5.029  0     +0.131 at ff 0          0     51.1% of 4.98 mm²
``release-1.0``              clean, PASS    931be64    +1.168 / +5.917 / +5.029  0     +0.131 at ff 0          0     51.1% of 4.98 mm²
``model-slip-bound``         model          ac8c428    -                         -     -            -          -     -
``model-slip-v5``            model          ac8c428    -                         -     -            -          -     -
``power-recovery``           power, load    318c012    -                         -     -            -          -     -
``power-recovery``           power, stream  318c012    -                         -     -            -          -     -
``power-recovery``           power, ADSL2+  318c012    -                         -     -            -          -     -
``bench-mutants``            mutants        2a3facc    -                         -     -            -          -     -
``release-1.1``              route          2a3facc    +0.450 / +5.220 / +3.214  0     +0.149 at ff 0          0     core skew 0.683 ns
``release-1.1``              route          -          -                         -     -            -          -     core skew 0.813 ns
``release-1.1``              route          7de7783    +0.558 / +5.995 / +2.791  0     +0.151 at ff 0          0     core skew 0.529 ns
``release-1.1``              sign-off, PASS 39bdd42    +0.418 / +6.084 / +5.334  0     +0.129 at ff 0          0     51.0% of 4.98 mm²
``release-1.1``              sign-off, PASS dbd99f8    +0.418 / +6.084 / +5.334  0     +0.129 at ff 0          0     51.0% of 4.98 mm²
``release-1.1``              clean, PASS    dbd99f8    +0.418 / +6.084 / +5.334  0     +0.129 at ff 0          0     51.0% of 4.98 mm²
``eco-port-buffers``         placement      01a76db    +0.778 / +6.060 / +4.038  0     +0.264       not run    -     50.4% of 4.98 mm²
``eco-port-buffers``         placement      01a76db    +0.825 / +5.265 / +2.244  0     +0.293       not run    -     50.5% of 4.98 mm²
``release-1.2``              sign-off, FAIL 2308a66    +0.418 / +6.084 / +5.334  0     +0.129 at ff 0          0     51.0% of 4.98 mm²
``release-1.2``              sign-off, PASS e7b86fd    +0.418 / +6.084 / +5.334  0     +0.129 at ff 0          0     51.0% of 4.98 mm²
``release-1.2``              clean, FAIL    3e3edc5    -                         -     -            -          -     sign-off stopped: no design file
``release-1.2``              clean, PASS    1ab4154    +0.418 / +6.084 / +5.334  0     +0.129 at ff 0          0     51.0% of 4.98 mm²
``release-1.3``              route          9783bb6    +0.839 / +5.775 / +2.989  0     +0.156 at ff 0          0     51.2% of 4.98 mm²
``release-1.3``              route          af35c5d    +0.470 / +4.357 / +2.546  0     +0.155 at ff 0          0     51.1% of 4.98 mm²
``release-1.3``              sign-off, part af35c5d    -                         -     -            -          -     sdc, constrained, exceptions, crossings, structure pass
``release-1.3``              sign-off, FAIL af35c5d    +0.614 worst of all       0     +0.143 at ff 0          0     51.1% of 4.98 mm²
``release-1.3``              route          4927c5f    +0.466 / +4.356 / +2.546  0     +0.155 at ff 0          0     51.1% of 4.98 mm²
``release-1.3``              sign-off, PASS 7ddb3e2    +0.614 / +4.344 / +4.344  0     +0.143 at ff 0          0     51.1% of 4.98 mm²
``release-1.3``              clean, PASS    ea89bb4    +0.614 / +4.344 / +4.344  0     +0.143 at ff 0          0     51.1% of 4.98 mm²
``release-1.4``              simulation     08ac464    -                         -     -            -          -     mode changes drift the FIFO fills
``release-1.4``              simulation     5eeefd3    -                         -     -            -          -     minimum latency fails at change 1
``release-1.4``              sign-off, part 74f9459    +0.775 / +6.097 / +5.054  0     +0.122 at ff -          -     seven groups pass
``release-1.4``              sign-off, PASS 88941db    +0.775 / +6.097 / +5.054  0     +0.122 at ff 0          0     51.1% of 4.98 mm²
``release-1.4``              clean, PASS    7340d7c    +0.775 / +6.097 / +5.054  0     +0.122 at ff 0          0     51.1% of 4.98 mm²
============================ ============== ========== ========================= ===== ============ ========== ===== ===================
