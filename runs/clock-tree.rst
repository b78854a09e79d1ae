.. Written by make clock-insertion from build/flow/15_final.odb. Run the target again rather than edit this file.

Clock insertion and skew
========================

Insertion delay is the arrival of the clock's rising edge at each register and memory clock pin behind the domain's test mux, counted from the clock port through the rate mux (core and sample domains), the test mux and the clock gates. The timer propagates the routed tree with parasitics extracted from the routing by the kit's rules of each corner (rules.openrcx.sky130A.max.calibre at ss_100C_1v60, rules.openrcx.sky130A.nom.calibre at tt_025C_1v80, rules.openrcx.sky130A.min.calibre at ff_n40C_1v95), as the sign-off extracts, and each arrival is taken midway between the early and the late one, so the 5% derates cancel. Skew is the latest arrival less the earliest in the domain. Every sink of a domain whose clock passes the rate mux (clk_v, clk_a) must be reached within 3.5 ns, and the skew of every domain must stay at or under 0.6 ns. The insertion of the other domains is listed for reference.

The memories have a typical view only, so the rows of domains that hold memory clock pins (marked \*) are estimates at every corner.

In vdsl, 14 clock pins ahead of the test muxes run on raw clocks and are left out (u_afe_div4, u_afe_div_reset, u_core_mux, u_smp_mux).
In adsl, 14 clock pins ahead of the test muxes run on raw clocks and are left out (u_afe_div4, u_afe_div_reset, u_core_mux, u_smp_mux).

====  ============  ========  =====  ========  =========  ========  =========  ======
Mode  Corner        Domain    Sinks  Min (ns)  Mean (ns)  Max (ns)  Skew (ns)  Result
====  ============  ========  =====  ========  =========  ========  =========  ======
vdsl  ss_100C_1v60  clk_v\*   6519   2.680     2.996      3.152     0.472      pass
vdsl  ss_100C_1v60  afe_clk   377    2.679     2.888      2.937     0.257      pass
vdsl  ss_100C_1v60  aclk      118    2.673     2.873      2.915     0.242      pass
vdsl  tt_025C_1v80  clk_v\*   6519   1.451     1.631      1.720     0.269      pass
vdsl  tt_025C_1v80  afe_clk   377    1.437     1.557      1.588     0.151      pass
vdsl  tt_025C_1v80  aclk      118    1.457     1.568      1.591     0.134      pass
vdsl  ff_n40C_1v95  clk_v\*   6519   0.943     1.077      1.142     0.199      pass
vdsl  ff_n40C_1v95  afe_clk   377    0.943     1.035      1.055     0.112      pass
vdsl  ff_n40C_1v95  aclk      118    0.965     1.043      1.060     0.095      pass
adsl  ss_100C_1v60  clk_a\*   6519   2.669     2.985      3.141     0.472      pass
adsl  ss_100C_1v60  afe_div4  375    5.067     5.276      5.324     0.257      pass
adsl  ss_100C_1v60  aclk      118    2.673     2.873      2.915     0.242      pass
adsl  ss_100C_1v60  afe_clk   2      2.701     2.722      2.743     0.042      pass
adsl  tt_025C_1v80  clk_a\*   6519   1.447     1.626      1.716     0.269      pass
adsl  tt_025C_1v80  afe_div4  375    2.674     2.795      2.826     0.151      pass
adsl  tt_025C_1v80  aclk      118    1.457     1.568      1.591     0.134      pass
adsl  tt_025C_1v80  afe_clk   2      1.470     1.484      1.497     0.027      pass
adsl  ff_n40C_1v95  clk_a\*   6519   0.940     1.074      1.139     0.199      pass
adsl  ff_n40C_1v95  afe_div4  375    1.729     1.821      1.841     0.112      pass
adsl  ff_n40C_1v95  aclk      118    0.965     1.043      1.060     0.095      pass
adsl  ff_n40C_1v95  afe_clk   2      0.966     0.975      0.984     0.018      pass
====  ============  ========  =====  ========  =========  ========  =========  ======

Every domain meets both limits in every mode and corner.
