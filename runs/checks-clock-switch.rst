Own checks: clock switch and four-state run
===========================================

``make clock-switch four-state pilot-latency`` on the RTL. The clock-switch
bench switches both muxes four times each way under traffic on every stream,
with neighbour models on the pin clocks and a PLL model that stops ``clk_v``
0, 1, 2 and 4 cycles after ``mode_ack`` rises and restarts it with irregular
edges. The four-state run starts every register unknown and checks each
control output after every domain's reset.

First run, commit 2163eea
-------------------------

============================= ============================================
Check                         Result
============================= ============================================
Core mux shortest pulse       6.290 ns (limit 6.29 ns)
Streams fft, eq, rxs, map,    no transfer lost or repeated
ifft
Converter                     3,679 converter sample edges against 3,671
                              sample-clock edges: 8 ADC samples lost and a
                              DAC sample taken twice 8 times
Four-state                    ``dac_strobe`` unknown in 33 phases after
                              power-on
Pilot bin to increment        10 cycles in both modes (limit 14)
============================= ============================================

At each switch to ADSL2+ the strobe was launched from the afe_clk side's
enable, which falls at the next falling edge, and from the divider phase
while the divided side was not yet enabled, so it announced two sample edges
that the mux no longer gave. After power-on the sample mux's divided-clock
enable stayed unknown until ``afe_div4`` first fell, since the divider stops
in the sample reset.

Fix and second run, commit e005bd6
----------------------------------

The sample mux got a look-ahead stage on its afe_clk side, one falling edge
ahead of the enable, and the strobe takes that stage and gates the divider
term with the divided side's enable. The sample mux clears its enables in
reset; the core mux is unchanged, so a core reset still ends the pulse in
progress whole.

A first attempt added the look-ahead stage to both sides of the mux. The
switch to VDSL2 then waited one more ``afe_div4`` falling edge (226 ns), the
streams were held that much longer, and the receive FIFO overflowed at three
of the four switches. With the stage on the afe_clk side alone, all 18 checks
pass: shortest core pulse 6.290 ns, sample mux 28.306 ns, 3,679 sample edges
with none lost, and no unknown control output after any reset. Each check
fails on its bad input (``make checks-selftest``).
