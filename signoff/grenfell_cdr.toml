include = "signoff/grenfell_cdr.limits.toml"
design = "design.json"

# gate simulation of the 40,000-cell netlist repeats the bench 80 times
patience = 4

# aclk is half the core clock with rising edges aligned, so its paths to and
# from the core are timed, not synchronized
related_clocks = [["aclk", "clk_v"], ["aclk", "clk_a"]]

[files]
synth = "build/synth/grenfell_cdr.v"
def = "build/flow/15_final.def"
gds = "build/flow/final.gds"

# The layout's copy of the memory LEF gives each input a gate area, which the
# kit's LEF lacks, so that antenna repair protects the nets into it.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# modes
[[mode]]
name = "vdsl"
sdc = ["constraints/vdsl.sdc"]

[[mode]]
name = "adsl"
sdc = ["constraints/adsl.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The tester drives inputs 2 to 4 ns after its scan_clk edge and strobes
# outputs 8 ns before the next one.
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*", "fft_*", "rxs_*", "map_*", "ifft_*", "eq_*", "adc_*", "dac_*",
        "s_axi_*", "irq", "core_rst_n", "afe_rst_n", "aresetn"]
modes = ["shift"]
input_ns = [2.0, 4.0]
output_ns = [0.0, 8.0]

# In the functional modes the scan ports carry the chain ends on the core
# clock, with the core streams' budgets.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["vdsl"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["adsl"]
input_ns = [0.0, 11.4]
output_ns = [0.0, 10.0]

# The memories' address and mask pins carry a 0.04 ns slew limit that no kit
# cell meets; they are held to the constraints' 1.5 ns instead.
[[timing.macro_pin]]
name = ["u_feq*/addr0*", "u_feq*/addr1*", "u_feq*/wmask0*",
        "u_echo/addr0*", "u_echo/addr1*", "u_echo/wmask0*",
        "u_txref*/addr0*", "u_txref*/addr1*", "u_txref*/wmask0*"]
reason = "typical-only memory view with a 0.04 ns input slew limit, above its characterized range of no kit driver"

# crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n", "afe_rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, and the tester holds the resets inactive while it shifts"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "afe_rst_n", "aresetn"]
reason = "each domain's reset is asserted asynchronously and released through a reset synchronizer on that domain's clock"

# In shift the strobe register runs on scan_clk while the divider and the
# sample mux keep the raw afe_clk; no converter runs then.
[[crossing]]
scheme = "other"
from = ["u_afe_div4.count_q", "u_smp_mux.g_look_ahead.settle0_q", "u_smp_mux.enable1_q"]
to = ["u_dac_strobe.strobe_q"]
modes = ["shift"]
reason = "scan shift only: the strobe register leaves the converter clock for the tester's while the divider and the sample mux keep it, and the strobe is not used"

[[crossing]]
scheme = "synchroniser"
from = ["mode_adsl"]
gated_by = ["u_mode_switch.follow_q", "u_mode_switch.select_q", "u_core_mux.enable0_q", "u_core_mux.enable1_q",
            "u_smp_mux.enable0_q", "u_smp_mux.enable1_q"]
reason = "mode request from the chip clock controller, asynchronous and quasi-static; until the first mode is taken after reset the muxes' select follows the port"

[[crossing]]
scheme = "synchroniser"
from = ["u_mode_switch.follow_q", "u_mode_switch.select_q"]
gated_by = ["mode_adsl", "u_mode_switch.follow_q", "u_core_mux.enable0_q", "u_core_mux.enable1_q",
            "u_smp_mux.enable0_q", "u_smp_mux.enable1_q"]
reason = "clock mux select from the core into each side's two-flop synchronizer on that side's falling edge, beside the other side's enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_mux.enable0_q", "u_core_mux.enable1_q", "u_smp_mux.enable0_q", "u_smp_mux.enable1_q"]
gated_by = ["mode_adsl", "u_mode_switch.follow_q", "u_mode_switch.select_q"]
reason = "each mux enable enters the other side's select synchronizer and the mode switch's synchronizer in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray_q", "u_rx_fifo.read_gray_q", "u_tx_fifo.write_gray_q", "u_tx_fifo.read_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.edge_gray_q", "u_tx_fifo.edge_gray_q"]
reason = "two-bit Gray count of sample-clock edges, one bit changing per edge, counted in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.u_event_sync.request_q", "u_rx_fifo.u_event_sync.acknowledge_q",
        "u_tx_fifo.u_event_sync.request_q", "u_tx_fifo.u_event_sync.acknowledge_q"]
reason = "request and acknowledge of the error-event handshake, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.control_q[0]"]
reason = "FIFO latency setting, static while the converter runs"

[[crossing]]
scheme = "reset"
from = ["u_afe_div_reset.sync_q", "u_rx_fifo.u_event_sync.dst_alive_q", "u_tx_fifo.u_event_sync.dst_alive_q"]
reason = "reset state of one domain, read by the other through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.memory_q", "u_tx_fifo.memory_q"]
to = ["u_rx_fifo.read_data_q", "u_tx_fifo.read_data_q"]
reason = "FIFO words, read only at an address that the synchronized write pointer has passed"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their eight chains from scan_in to scan_out and the lockup latches are added in the layout; the source ties the scan outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; they hold the shifted bit for half a cycle and carry no functional data"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the register bus is word addressed, so the byte offset bits are not decoded"

# coverage
[[coverage.exclude]]
module = "coef_bank"
text = ["end else if (!rst_sync_n) begin"]
reason = "rst_n is the synchronizer's stage2_q and sync_q and rst_sync_n is its sync_q, both the port in test mode, so rst_n high always comes with rst_sync_n high"

[[coverage.exclude]]
module = "pilot_detector"
text = ["if (difference > FULL_WIDTH'(2 ** (ERROR_WIDTH - 1) - 1)) begin", "end else if (difference < -FULL_WIDTH'(2 ** (ERROR_WIDTH - 1))) begin"]
reason = "at the top's Z_WIDTH of 22 the difference of two 22-bit words stays within 2^22 and never leaves the 24-bit error range"

[[coverage.exclude]]
module = "register_file"
text = ["read_data_q <= write_pending_q ? '0 : window_data;"]
reason = "a write reaches READ_WAIT only as the read of a byte write, with modify_q set, and leaves it through this arm only when lost, which gives no acknowledge"

[[coverage.exclude]]
module = "twiddle_cordic"
text = ["default: arctangent = 25'sd20;"]
reason = "arctangent is called only from the generated iterations 0 to 18, since the last iteration computes no angle, so the default for 19 is never selected"

# hand-off views: the committed copies against the ones that make handoff
# has just built from the final layout
[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/handoff/*.sdc"

# The specification's power target (Power): at most 55.0 mW in the workload
# run, VDSL2, tt, whole run, each macro at 5 mW on top of its own model.
[[goal]]
figure = "power_mw"
max = 55.0
