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
vdsl  ss_100C_1v60  clk_v\*   6518   2.733     3.061      3.262     0.529      pass
vdsl  ss_100C_1v60  afe_clk   377    2.650     3.023      3.109     0.459      pass
vdsl  ss_100C_1v60  aclk      118    2.926     2.955      3.019     0.094      pass
vdsl  tt_025C_1v80  clk_v\*   6518   1.482     1.664      1.789     0.307      pass
vdsl  tt_025C_1v80  afe_clk   377    1.440     1.644      1.692     0.252      pass
vdsl  tt_025C_1v80  aclk      118    1.588     1.606      1.631     0.043      pass
vdsl  ff_n40C_1v95  clk_v\*   6518   0.966     1.097      1.187     0.221      pass
vdsl  ff_n40C_1v95  afe_clk   377    0.942     1.088      1.123     0.181      pass
vdsl  ff_n40C_1v95  aclk      118    1.051     1.067      1.080     0.029      pass
adsl  ss_100C_1v60  clk_a\*   6518   2.726     3.054      3.255     0.529      pass
adsl  ss_100C_1v60  afe_div4  375    4.846     4.995      5.079     0.233      pass
adsl  ss_100C_1v60  aclk      118    2.926     2.955      3.019     0.094      pass
adsl  ss_100C_1v60  afe_clk   2      2.650     2.671      2.692     0.042      pass
adsl  tt_025C_1v80  clk_a\*   6518   1.480     1.662      1.786     0.307      pass
adsl  tt_025C_1v80  afe_div4  375    2.574     2.679      2.725     0.151      pass
adsl  tt_025C_1v80  aclk      118    1.588     1.606      1.631     0.043      pass
adsl  tt_025C_1v80  afe_clk   2      1.440     1.454      1.468     0.028      pass
adsl  ff_n40C_1v95  clk_a\*   6518   0.964     1.095      1.185     0.221      pass
adsl  ff_n40C_1v95  afe_div4  375    1.677     1.752      1.787     0.109      pass
adsl  ff_n40C_1v95  aclk      118    1.051     1.067      1.080     0.029      pass
adsl  ff_n40C_1v95  afe_clk   2      0.942     0.951      0.960     0.018      pass
====  ============  ========  =====  ========  =========  ========  =========  ======

Every domain meets both limits in every mode and corner.
