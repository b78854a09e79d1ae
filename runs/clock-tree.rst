.. Written by make clock-tree from build/flow/15_final.odb. Run the target again rather than edit this file.

Clock insertion and skew
========================

Insertion delay is the arrival of the clock's rising edge at each register and memory clock pin behind the domain's test mux, counted from the clock port through the rate mux (core and sample domains), the test mux and the clock gates. The timer propagates the routed tree with parasitics extracted from the routing by the kit's rules of each corner (rules.openrcx.sky130A.max.calibre at ss_100C_1v60, rules.openrcx.sky130A.nom.calibre at tt_025C_1v80, rules.openrcx.sky130A.min.calibre at ff_n40C_1v95), as the sign-off extracts, and each arrival is taken midway between the early and the late one, so the 5% derates cancel. Skew is the latest arrival less the earliest in the domain. Every sink of a domain whose clock passes the rate mux (clk_v, clk_a) must be reached within 3.5 ns, and the skew of every domain must stay at or under 0.6 ns. The insertion of the other domains is listed for reference.

The memories have a typical view only, so the rows of domains that hold memory clock pins (marked \*) are estimates at every corner.

In vdsl, 14 clock pins ahead of the test muxes run on raw clocks and are left out (u_afe_div4, u_afe_div_reset, u_core_mux, u_smp_mux).
In adsl, 14 clock pins ahead of the test muxes run on raw clocks and are left out (u_afe_div4, u_afe_div_reset, u_core_mux, u_smp_mux).

====  ============  ========  =====  ========  =========  ========  =========  ======
Mode  Corner        Domain    Sinks  Min (ns)  Mean (ns)  Max (ns)  Skew (ns)  Result
====  ============  ========  =====  ========  =========  ========  =========  ======
vdsl  ss_100C_1v60  clk_v\*   6518   2.802     3.038      3.252     0.450      pass
vdsl  ss_100C_1v60  afe_clk   377    2.227     2.478      2.584     0.357      pass
vdsl  ss_100C_1v60  aclk      121    2.704     2.908      2.962     0.259      pass
vdsl  tt_025C_1v80  clk_v\*   6518   1.515     1.653      1.762     0.247      pass
vdsl  tt_025C_1v80  afe_clk   377    1.223     1.349      1.411     0.188      pass
vdsl  tt_025C_1v80  aclk      121    1.475     1.588      1.618     0.143      pass
vdsl  ff_n40C_1v95  clk_v\*   6518   0.986     1.091      1.171     0.184      pass
vdsl  ff_n40C_1v95  afe_clk   377    0.807     0.901      0.947     0.139      pass
vdsl  ff_n40C_1v95  aclk      121    0.978     1.059      1.079     0.101      pass
adsl  ss_100C_1v60  clk_a\*   6518   2.791     3.027      3.241     0.450      pass
adsl  ss_100C_1v60  afe_div4  375    3.970     4.001      4.105     0.136      pass
adsl  ss_100C_1v60  aclk      121    2.704     2.908      2.962     0.259      pass
adsl  ss_100C_1v60  afe_clk   2      2.227     2.248      2.268     0.042      pass
adsl  tt_025C_1v80  clk_a\*   6518   1.511     1.649      1.758     0.247      pass
adsl  tt_025C_1v80  afe_div4  375    2.121     2.140      2.202     0.081      pass
adsl  tt_025C_1v80  aclk      121    1.475     1.588      1.618     0.143      pass
adsl  tt_025C_1v80  afe_clk   2      1.223     1.236      1.249     0.026      pass
adsl  ff_n40C_1v95  clk_a\*   6518   0.984     1.089      1.168     0.184      pass
adsl  ff_n40C_1v95  afe_div4  375    1.394     1.408      1.453     0.060      pass
adsl  ff_n40C_1v95  aclk      121    0.978     1.059      1.079     0.101      pass
adsl  ff_n40C_1v95  afe_clk   2      0.807     0.815      0.823     0.016      pass
====  ============  ========  =====  ========  =========  ========  =========  ======

Every domain meets both limits in every mode and corner.
