.. Written by make clock-insertion from build/flow/15_final.odb. Run the target again rather than edit this file.

Clock insertion and skew
========================

Insertion delay is the arrival of the clock's rising edge at each register and memory clock pin behind the domain's test mux, counted from the clock port through the rate mux (core and sample domains), the test mux and the clock gates. The timer propagates the routed tree with parasitics extracted from the routing by rcx_patterns.rules, one set of rules at every corner, and each arrival is taken midway between the early and the late one, so the 5% derates cancel. Skew is the latest arrival less the earliest in the domain. Every sink of a domain whose clock passes the rate mux (clk_v, clk_a) must be reached within 3.5 ns, and the skew of every domain must stay at or under 0.6 ns. The insertion of the other domains is listed for reference.

The memories have a typical view only, so the rows of domains that hold memory clock pins (marked \*) are estimates at every corner.

In vdsl, 14 clock pins ahead of the test muxes run on raw clocks and are left out (u_afe_div4, u_afe_div_reset, u_core_mux, u_smp_mux).
In adsl, 14 clock pins ahead of the test muxes run on raw clocks and are left out (u_afe_div4, u_afe_div_reset, u_core_mux, u_smp_mux).

====  ============  ========  =====  ========  =========  ========  =========  ======
Mode  Corner        Domain    Sinks  Min (ns)  Mean (ns)  Max (ns)  Skew (ns)  Result
====  ============  ========  =====  ========  =========  ========  =========  ======
vdsl  ss_100C_1v60  clk_v\*   6318   3.390     3.602      3.784     0.394      FAIL
vdsl  ss_100C_1v60  afe_clk   377    2.525     2.746      2.896     0.370      pass
vdsl  ss_100C_1v60  aclk      118    3.427     3.505      3.566     0.139      pass
vdsl  tt_025C_1v80  clk_v\*   6318   1.865     1.998      2.095     0.229      pass
vdsl  tt_025C_1v80  afe_clk   377    1.392     1.499      1.579     0.187      pass
vdsl  tt_025C_1v80  aclk      118    1.874     1.924      1.967     0.094      pass
vdsl  ff_n40C_1v95  clk_v\*   6318   1.250     1.349      1.423     0.174      pass
vdsl  ff_n40C_1v95  afe_clk   377    0.936     1.008      1.061     0.125      pass
vdsl  ff_n40C_1v95  aclk      118    1.256     1.298      1.331     0.075      pass
adsl  ss_100C_1v60  clk_a\*   6318   3.372     3.584      3.766     0.394      FAIL
adsl  ss_100C_1v60  afe_div4  375    4.228     4.323      4.472     0.244      pass
adsl  ss_100C_1v60  aclk      118    3.427     3.505      3.566     0.139      pass
adsl  ss_100C_1v60  afe_clk   2      2.525     2.544      2.562     0.037      pass
adsl  tt_025C_1v80  clk_a\*   6318   1.859     1.992      2.088     0.229      pass
adsl  tt_025C_1v80  afe_div4  375    2.283     2.337      2.416     0.133      pass
adsl  tt_025C_1v80  aclk      118    1.874     1.924      1.967     0.094      pass
adsl  tt_025C_1v80  afe_clk   2      1.392     1.408      1.424     0.032      pass
adsl  ff_n40C_1v95  clk_a\*   6318   1.246     1.345      1.419     0.174      pass
adsl  ff_n40C_1v95  afe_div4  375    1.523     1.557      1.610     0.087      pass
adsl  ff_n40C_1v95  aclk      118    1.256     1.298      1.331     0.075      pass
adsl  ff_n40C_1v95  afe_clk   2      0.936     0.951      0.966     0.030      pass
====  ============  ========  =====  ========  =========  ========  =========  ======

Misses
------

- vdsl ss_100C_1v60 clk_v: 5280 of 6318 sinks over 3.5 ns, latest ``u_txref1/clk1`` at 3.784 ns
- adsl ss_100C_1v60 clk_a: 5199 of 6318 sinks over 3.5 ns, latest ``u_txref1/clk1`` at 3.766 ns
