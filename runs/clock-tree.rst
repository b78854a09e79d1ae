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
vdsl  ss_100C_1v60  clk_v\*   6531   2.771     3.059      3.336     0.564      pass
vdsl  ss_100C_1v60  afe_clk   379    2.283     2.589      2.736     0.453      pass
vdsl  ss_100C_1v60  aclk      121    2.804     2.934      2.995     0.191      pass
vdsl  tt_025C_1v80  clk_v\*   6531   1.497     1.668      1.800     0.303      pass
vdsl  tt_025C_1v80  afe_clk   379    1.242     1.414      1.502     0.260      pass
vdsl  tt_025C_1v80  aclk      121    1.536     1.606      1.644     0.107      pass
vdsl  ff_n40C_1v95  clk_v\*   6531   0.971     1.102      1.200     0.230      pass
vdsl  ff_n40C_1v95  afe_clk   379    0.816     0.947      1.007     0.192      pass
vdsl  ff_n40C_1v95  aclk      121    1.022     1.072      1.098     0.076      pass
adsl  ss_100C_1v60  clk_a\*   6531   2.772     3.059      3.336     0.564      pass
adsl  ss_100C_1v60  afe_div4  377    4.286     4.374      4.519     0.233      pass
adsl  ss_100C_1v60  aclk      121    2.804     2.934      2.995     0.191      pass
adsl  ss_100C_1v60  afe_clk   2      2.283     2.296      2.310     0.027      pass
adsl  tt_025C_1v80  clk_a\*   6531   1.498     1.669      1.801     0.303      pass
adsl  tt_025C_1v80  afe_div4  377    2.279     2.333      2.420     0.141      pass
adsl  tt_025C_1v80  aclk      121    1.536     1.606      1.644     0.107      pass
adsl  tt_025C_1v80  afe_clk   2      1.242     1.252      1.261     0.019      pass
adsl  ff_n40C_1v95  clk_a\*   6531   0.971     1.103      1.201     0.230      pass
adsl  ff_n40C_1v95  afe_div4  377    1.496     1.534      1.594     0.098      pass
adsl  ff_n40C_1v95  aclk      121    1.022     1.072      1.098     0.076      pass
adsl  ff_n40C_1v95  afe_clk   2      0.816     0.822      0.829     0.013      pass
====  ============  ========  =====  ========  =========  ========  =========  ======

Every domain meets both limits in every mode and corner.
