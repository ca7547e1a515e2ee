# Release 1.3: release 1.1 with the SRAM bypass ECO of eco13/, built in build/eco13
include = "signoff/nacalar_cic.limits.toml"
design = "eco13/design.json"
patience = 4

[vars]
layout = "build/eco13/flow"
# Load of the power and drop checks, with its window named by FIGUREs of the
# run. scripts/power_loads sets each of the three loads with -D and names the
# heaviest by core power, pads left out as in the drop. BIST on all SRAMs
# together is the heaviest (runs/power_loads.rst).
power_mode = "bist"
power_run = "test=bist"
power_from = "bist_start_ns"
power_to = "bist_end_ns"

[power]
mode = "$power_mode"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

[files]
synth = "build/eco13/synth/synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# Pad cells come from the kit's I/O library at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Models written from the datasheets; they also report their pin activity
# to the bench, which measures latency and read rate at the SRAM pins
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

# Modes of nacalar_cic and the limits that the locked file leaves open, for
# signoff/nacalar_cic.toml. func comes first, as the main mode.

[[mode]]
name = "func"
sdc = ["eco13/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco13/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["eco13/sdc/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["eco13/sdc/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["eco13/sdc/tap.sdc"]

# tap mode times the TAP with every other clock as in func.
[[timing.clock]]
name = "core_clk"
modes = ["tap"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "fe_clk"
modes = ["tap"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["half_clk", "out_clk"]
modes = ["tap"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.45]

[[timing.port]]
name = "fe*_data*"
modes = ["tap"]
input_ns = [1.0, 5.6]

[[timing.port]]
name = "out_data*"
modes = ["tap"]
output_ns = [0.0, 6.8]

[[timing.port]]
name = ["ring_din", "ring_dout"]
modes = ["tap"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]

# The tester's ports in scan and BIST, against core_clk at its pad, with the
# front-end and link budgets. In bist only the inputs are clocked: the
# outputs hold their reset values and are bounded as asynchronous ones.
[[timing.port]]
name = ["fe_clk", "fe*_data*", "ring_din"]
modes = ["shift", "capture", "bist"]
input_ns = [1.0, 5.6]

[[timing.port]]
name = ["out_data*", "out_clk", "ring_dout"]
modes = ["shift", "capture"]
output_ns = [0.0, 6.8]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["shift", "capture"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]

# The half_clk divider takes core_clk from its pad as the root of half_clk,
# about 3 ns ahead of the trees. Its one port path is scan_en into its scan
# enable pin in shift and capture, timed from release 1.1 on.
[[timing.offset]]
name = ["u_core/u_clocks/half_divider_q*"]
reason = "root of half_clk, clocked from the core_clk pad ahead of the trees by design; in shift and capture its only port path is scan_en (fe1_data[1]) into its scan enable pin, which has over 9 ns of setup and 0.5 ns of hold"

# Output pads into the board's 10 pF
# The kit's Liberty limits the pad pin to 2.6 pF at the slow corner, below
# any board load, while its delay tables reach 30 pF.
[[timing.macro_pin]]
name = ["g_out_data*u_pad/pad", "u_pad_out_clk/pad", "u_pad_ring_dout/pad", "u_pad_tdo/pad"]
reason = "output pads drive the board's 10 pF, inside the range of the kit's delay tables (to 30 pF) but above the Liberty max_capacitance of 2.6 pF"

# Clock-domain crossings of nacalar_cic, for signoff/nacalar_cic.toml.
# Every entry but the test-mode reset applies in func, bist and tap, where
# core_clk, fe_clk and ring_clk (TCK) are unrelated. In shift and capture
# every tree but the TAP's runs on core_clk.

# Gray FIFO pointers and running flags between the input and core sides
[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_input/write_pointer_gray_q*", "u_core/u_input/write_side_running_q*"]
to = ["u_core/u_fifo_read/g_write_pointer_sync*", "u_core/u_fifo_read/u_write_running_sync*"]
reason = "Gray-coded FIFO write pointer and the write side's running flag, fe_clk to core_clk, each through a two-stage nacalar_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_fifo_read/read_pointer_gray_q*", "u_core/u_fifo_read/read_side_running_q*"]
to = ["u_core/u_input/g_read_pointer_sync*", "u_core/u_input/u_read_running_sync*"]
reason = "Gray-coded FIFO read pointer and the read side's running flag, core_clk to fe_clk, each through a two-stage nacalar_sync"

# Configuration ports: toggles through synchronizers, then held data
[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_fe_port/request_q*", "u_core/u_core_port/request_q*"]
to = ["u_core/u_fe_port/u_request_sync*", "u_core/u_core_port/u_request_sync*"]
reason = "request toggle of the configuration handshake, ring_clk to fe_clk and core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_fe_port/acknowledge_q*", "u_core/u_core_port/acknowledge_q*"]
to = ["u_core/u_fe_port/u_acknowledge_sync*", "u_core/u_core_port/u_acknowledge_sync*"]
reason = "acknowledge toggle of the configuration handshake, fe_clk and core_clk to ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_fe_port/config_hold_q*", "u_core/u_core_port/config_hold_q*"]
to = ["u_core/u_fe_port/domain_config_q*", "u_core/u_core_port/domain_config_q*"]
reason = "held configuration, loaded into the domain's copy only when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_fe_port/status_hold_q*", "u_core/u_core_port/status_hold_q*"]
to = ["u_core/u_fe_port/ring_status_q*", "u_core/u_core_port/ring_status_q*"]
reason = "held counter snapshot, loaded on the ring side only when the synchronized acknowledge matches the request"

# BIST control and status between TCK and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_tap/start_toggle_q*"]
to = ["u_core/u_bist/u_start_sync*"]
gated_by = ["fe1_data[1]"]
reason = "BIST start toggle from the TAP, through a two-stage nacalar_sync on the BIST clock; in shift and capture scan_en (fe1_data[1]) selects the second stage's scan input"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_bist/busy_q*", "u_core/u_bist/done*"]
to = ["u_core/u_tap/u_busy_sync*", "u_core/u_tap/u_done_sync*"]
reason = "BIST busy and done, core_clk to TCK through two-stage nacalar_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_bist/fail*"]
to = ["u_core/u_tap/dr_shift_q*"]
reason = "BIST status fields, which change only while done is low and are captured only once done has passed u_done_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_tap/bist_mode_q*"]
to = ["u_core/u_bist/u_mode_sync*"]
modes = ["tap"]
reason = "bist_mode from the TAP's sequencer into core_clk; held by case analysis in the other modes"

# BIST port select of the TAP, live in tap mode only
[[crossing]]
scheme = "static"
from = ["u_core/u_tap/bist_select_q*"]
modes = ["tap"]
reason = "bist_select changes only in the mode sequencer's steps, while the BIST controller is idle with its port enables and compare strobe low: it rises one TCK cycle after bist_mode, before any start, and falls three TCK cycles after bist_mode, once the controller has switched the ports back, so no SRAM pin or mismatch flag that it gates changes with it"

# BIST pins of the FIFOs' write ports outside bist mode
[[crossing]]
scheme = "static"
from = ["u_core/u_bist/bist_*", "u_core/u_fifo_bank/g_port*u_compare_a/mismatch*"]
modes = ["func", "tap"]
reason = "outside bist mode the BIST clock is gated off, so the BIST registers and the port A mismatch flags hold their reset values; in bist mode the write ports run on core_clk"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core/u_tap/*"]
modes = ["func", "bist", "tap"]
reason = "rst_n clears the TAP directly while test_mode is 0; its release is not synchronized to TCK because the TAP stays in Test-Logic-Reset with tms held high in operation"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core/u_ring/control_q[9]*", "u_core/u_ring/control_q[10]*"]
modes = ["func", "bist", "tap"]
reason = "chip reset and the input and core soft resets, each released through a domain's nacalar_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_core/u_tap/mode_hold_q*"]
modes = ["tap"]
reason = "mode_hold holds the input, core, output and ring domains through their reset synchronizers while the clock muxes switch; held by case analysis in the other modes"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers pass rst_n straight to every register, so scan patterns control the reset, and scan patterns drive it as a test input"

# Scan insertion
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[inserted]]
hold = { "scan_enable_gate/A" = 0, "scan_out_*/A" = 0 }
stage = "layout"
reason = "scan flops, chains, lockup latches, the scan enable gate and the chain-end buffers scan_out_1 to scan_out_8 are added by placement; the gate takes test_mode, which is 0 in functional mode, and each buffer stands where the RTL ties the test arm of the out_data mux to 0"

[[crossing]]
scheme = "static"
from = ["u_core.u_clocks.u_bist_reset.stage2_q"]
to = ["u_core.u_fifo_bank.g_port[*].u_ram.u_compare_a.mismatch"]
modes = ["func", "tap"]
reason = "the BIST reset clears the port A mismatch flags, which change only in bist mode, where the FIFO write ports run on core_clk; outside it the flags stay at their reset value"

[[crossing]]
scheme = "static"
from = ["fe*_data", "ring_din"]
to = ["u_core.u_input.port_q", "u_core.u_ring.*"]
modes = ["bist"]
reason = "in bist mode mode_hold keeps the input and ring domains in reset, so the front-end and ring inputs change no register"

# The bist SDC's false path among the held ring and configuration port
# registers rests on a_bist_held in nacalar_core; with mode_hold cut from
# their resets, the BIST run must fail.
[[fault]]
patch = "tests/faults/bist_hold_released.patch"
build = "make eco13-sources"
fails = "bench:run/test=bist"

# Planted faults of the SRAM bypass, each caught by the test mode phase of
# run scan_shift or by its BIST run after test mode
[[fault]]
patch = "tests/faults/sram_bypass_buffer_read_enable.patch"
build = "make eco13-sources"
fails = "bench:run/test=scan_shift"

[[fault]]
patch = "tests/faults/sram_bypass_buffer_write_address.patch"
build = "make eco13-sources"
fails = "bench:run/test=scan_shift"

[[fault]]
patch = "tests/faults/sram_bypass_buffer_select_low.patch"
build = "make eco13-sources"
fails = "bench:run/test=scan_shift"

[[fault]]
patch = "tests/faults/sram_bypass_fifo_port_a_select_inverted.patch"
build = "make eco13-sources"
fails = "bench:run/test=scan_shift"

[[fault]]
patch = "tests/faults/sram_bypass_fifo4_select_high.patch"
build = "make eco13-sources"
fails = "bench:run/test=scan_shift"

# Planted faults of the FIFO pointer resets, each caught by the stopped-clock
# phase of its run
[[fault]]
patch = "tests/faults/fifo_reset_core_side_own_reset.patch"
build = "make eco13-sources"
fails = "bench:run/test=input_reset"

[[fault]]
patch = "tests/faults/fifo_reset_input_side_own_reset.patch"
build = "make eco13-sources"
fails = "bench:run/test=core_reset"

# Hand-off views, committed under views/ and rebuilt by make views beside
# the build folder
[[rebuilt]]
committed = "views/nacalar_cic.lef"
built = "$layout/../views/nacalar_cic.lef"

[[rebuilt]]
committed = "views/nacalar_cic_*.lib"
built = "$layout/../views/nacalar_cic_*.lib"

[[rebuilt]]
committed = "views/nacalar_cic_scan_chains.txt"
built = "$layout/../views/nacalar_cic_scan_chains.txt"

[[rebuilt]]
committed = "views/sdc/*.sdc"
built = "$layout/../views/sdc/*.sdc"

# The ECO keeps release 1.1's pins, outline and placement and puts fillers
# back around its new cells.
[frozen]
start = "build/eco/flow/6_final.odb"
keep = ["pins", "outline", "placement"]
except = ["u_core.place13085"]
reason = "u_core.place13085, a buf_2 of release 1.0 on buffer_write_address[3], takes buf_4 in the ECO's slew repair because its net to the output buffer's A_ADDR[3] now also reaches the bypass compression, and legalization puts the larger cell two rows (7.56 um) lower"
