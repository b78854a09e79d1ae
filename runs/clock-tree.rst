.. Written by make clock-insertion from build/flow/15_final.odb. Run the target again rather than edit this file.

Clock insertion and skew
========================

Insertion delay is the arrival of the clock's rising edge at each register and memory clock pin behind the domain's test mux, counted from the clock port through the rate mux (core and sample domains), the test mux and the clock gates. The timer propagates the routed tree with parasitics extracted from the routing by rules.openrcx.sky130A.max.calibre, one set of rules at every corner, and each arrival is taken midway between the early and the late one, so the 5% derates cancel. Skew is the latest arrival less the earliest in the domain. Every sink of a domain whose clock passes the rate mux (clk_v, clk_a) must be reached within 3.5 ns, and the skew of every domain must stay at or under 0.6 ns. The insertion of the other domains is listed for reference.

The memories have a typical view only, so the rows of domains that hold memory clock pins (marked \*) are estimates at every corner.

In vdsl, 14 clock pins ahead of the test muxes run on raw clocks and are left out (u_afe_div4, u_afe_div_reset, u_core_mux, u_smp_mux).
In adsl, 14 clock pins ahead of the test muxes run on raw clocks and are left out (u_afe_div4, u_afe_div_reset, u_core_mux, u_smp_mux).

====  ============  ========  =====  ========  =========  ========  =========  ======
Mode  Corner        Domain    Sinks  Min (ns)  Mean (ns)  Max (ns)  Skew (ns)  Result
====  ============  ========  =====  ========  =========  ========  =========  ======
vdsl  ss_100C_1v60  clk_v\*   6519   2.679     3.003      3.212     0.533      pass
vdsl  ss_100C_1v60  afe_clk   377    2.580     2.773      2.890     0.310      pass
vdsl  ss_100C_1v60  aclk      118    2.846     2.932      2.945     0.099      pass
vdsl  tt_025C_1v80  clk_v\*   6519   1.501     1.682      1.800     0.298      pass
vdsl  tt_025C_1v80  afe_clk   377    1.440     1.523      1.601     0.161      pass
vdsl  tt_025C_1v80  aclk      118    1.576     1.623      1.633     0.056      pass
vdsl  ff_n40C_1v95  clk_v\*   6519   1.017     1.152      1.238     0.220      pass
vdsl  ff_n40C_1v95  afe_clk   377    0.971     1.028      1.083     0.112      pass
vdsl  ff_n40C_1v95  aclk      118    1.066     1.103      1.111     0.045      pass
adsl  ss_100C_1v60  clk_a\*   6519   2.674     2.997      3.207     0.533      pass
adsl  ss_100C_1v60  afe_div4  375    4.732     4.809      4.925     0.194      pass
adsl  ss_100C_1v60  aclk      118    2.846     2.932      2.945     0.099      pass
adsl  ss_100C_1v60  afe_clk   2      2.580     2.588      2.597     0.018      pass
adsl  tt_025C_1v80  clk_a\*   6519   1.501     1.681      1.799     0.298      pass
adsl  tt_025C_1v80  afe_div4  375    2.587     2.636      2.713     0.126      pass
adsl  tt_025C_1v80  aclk      118    1.576     1.623      1.633     0.056      pass
adsl  tt_025C_1v80  afe_clk   2      1.440     1.449      1.459     0.019      pass
adsl  ff_n40C_1v95  clk_a\*   6519   1.017     1.152      1.238     0.220      pass
adsl  ff_n40C_1v95  afe_div4  375    1.730     1.768      1.823     0.093      pass
adsl  ff_n40C_1v95  aclk      118    1.066     1.103      1.111     0.045      pass
adsl  ff_n40C_1v95  afe_clk   2      0.971     0.981      0.990     0.019      pass
====  ============  ========  =====  ========  =========  ========  =========  ======

Every domain meets both limits in every mode and corner.
