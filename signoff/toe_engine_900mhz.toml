include = ["signoff/toe_engine_900mhz.limits.toml", "signoff/toe_engine.power.toml"]
name = "toe_engine_900mhz"
design = "design.json"

# Triple every time-out of the sign-off's tools. In the release 1.1 run (make signoff on this machine) the timing
# audits took 25 to 35 minutes a mode at SS (func 34.6, capture 33.0, mbist 32.8, shift 25.3), the DRC 61.5 minutes
# in all and the mutants 67.7. A clean clone on another build machine of the same kind took 58 minutes for the func
# audit and passed the 60-minute time-out in capture's. Two thirds of an audit are one search from each of the 580
# input ports, about 1.15 s each at 100,000 cells, so its time follows the design's size, not its constraints.
patience = 3

[files]
synth = "build/synth/toe_engine.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# SRAM macros, with the project's own models: the kit's register-file model has the wrong ports and its RAM model
# ORs writes
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]
# The kit's abstract with its supply stripes set back from the signal pins, made by scripts/regfile_lef.py
lef = "build/macros/fakeregfile_128x64.lef"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Directed bench of the window-scale cap
[[extra_bench]]
top = "scale_cap_tb"
files = ["tb/toe_tb_pkg.sv", "tests/directed/scale_cap_tb.sv"]
plusargs = ["+test=scale_cap"]
timescale = "1ns/1ps"

# Directed bench of the derived worst-case ACK and CRC latencies
[[extra_bench]]
top = "latency_tb"
files = ["tb/toe_tb_pkg.sv", "tests/directed/latency_tb.sv"]
plusargs = ["+test=latency"]
timescale = "1ns/1ps"

# Directed bench of the TAP's pause states and of MBIST_CTRL during a run
[[extra_bench]]
top = "tap_states_tb"
files = ["tb/toe_tb_pkg.sv", "tests/directed/tap_states_tb.sv"]
plusargs = ["+test=tap_states"]
timescale = "1ns/1ps"

# Directed bench of read responses longer than 16 KB
[[extra_bench]]
top = "long_response_tb"
files = ["tb/toe_tb_pkg.sv", "tests/directed/long_response_tb.sv"]
plusargs = ["+test=long_response"]
timescale = "1ns/1ps"

# Directed bench of the reserved ordered kind and of releases held by the ACK port
[[extra_bench]]
top = "ordered_kinds_tb"
files = ["tb/toe_tb_pkg.sv", "tests/directed/ordered_kinds_tb.sv"]
plusargs = ["+test=ordered_kinds", "+test=release_burst"]
timescale = "1ns/1ps"

# Directed bench of the MSS clamp and of first beats meeting a busy transmit-state bank
[[extra_bench]]
top = "mss_contention_tb"
files = ["tb/toe_tb_pkg.sv", "tests/directed/mss_contention_tb.sv"]
plusargs = ["+test=mss_contention", "+test=write_latency"]
timescale = "1ns/1ps"

# The sixteen-context bench is not an extra bench: the mutant runs build every extra bench against a design whose
# NUM_CONTEXTS the bench can't set, so make directed runs it instead
# Directed bench of the segment outputs after a core reset or a BIST exit cuts a response
[[extra_bench]]
top = "output_clear_tb"
files = ["tb/toe_tb_pkg.sv", "tests/directed/output_clear_tb.sv"]
plusargs = ["+test=output_clear", "+test=bist_entry_beat"]
timescale = "1ns/1ps"

# Directed bench of close short ends, busy-tid first beats and a done tid used again
[[extra_bench]]
top = "payload_ends_tb"
files = ["tb/toe_tb_pkg.sv", "tests/directed/payload_ends_tb.sv"]
plusargs = ["+test=payload_ends"]
timescale = "1ns/1ps"

# Directed bench of the 40-cycle bound on ordered operations and transmit-state writes, and of the input queue
[[extra_bench]]
top = "ordered_bound_tb"
files = ["tb/toe_tb_pkg.sv", "tests/directed/ordered_bound_tb.sv"]
plusargs = ["+test=ordered_bound"]
timescale = "1ns/1ps"

# Directed bench of the segment rate and first-beat timing at small MSS
[[extra_bench]]
top = "small_mss_tb"
files = ["tb/toe_tb_pkg.sv", "tests/directed/small_mss_tb.sv"]
plusargs = ["+test=small_mss", "+test=sweep"]
timescale = "1ns/1ps"

# Scan chains and lockup latches are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement"

# Power of the workload, with the bump feeds from the included file
[power]
mode = "func"
# Count every SRAM at no less than the specification's 2.5 mW at 830.08 MHz, which is 2.5 x 900 / 830.08 = 2.71 mW
# at 900 MHz. On the workload at 830.08 MHz the register files' views gave 4.6 mW each and the RAMs' 2.36 mW, which
# scales to 2.559 mW at 900 MHz, so the RAMs get the difference of 0.151 mW, rounded up.
macro_mw.fakeram_256x128 = 0.16
macro_mw.fakeram_256x64 = 0.16

# Netlist structure
[[allow]]
what = "unread_input"
names = ["hdr_data[64]", "hdr_data[65]", "hdr_data[66]"]
reason = "reserved bits of every header record, ignored as the interface specification states"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from tck to clk registers"

# Clock-domain crossings and asynchronous resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_hdr.hdr_ready_q", "u_seg.u_input.pay_tready"]
reason = "asynchronous clear of the header and payload ready registers as rst_n falls, so that neither input takes a transfer in reset; rst_n stays low for at least three clk cycles, and the synchronized reset then holds both registers' inputs at 0 for two edges after its release, so the release needs no edge relation (bench runs resets and reset_offered)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta_q"]
reason = "core reset, asserted asynchronously by the chip and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.instruction_q", "u_tap.mbist_ctrl_q", "u_tap.state_q", "u_tap.tdo_en_q", "u_tap.tdo_q"]
reason = "asynchronous TAP reset as IEEE 1149.1 defines it; TMS is high at its release, so the controller stays in Test-Logic-Reset whatever the edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.status_done"]
reason = "BIST done flag, a level, into the two-stage synchronizer on tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.status_fail_map", "u_mbist.status_pass"]
reason = "pass flag and failing-macro map, held stable while done is 1 and captured only after the synchronized done"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_q"]
gated_by = ["u_tap.mbist_ctrl_q"]
reason = "BIST request, a level into the two-stage synchronizer on clk, enabled by the instruction decode listed as static below"

[[crossing]]
scheme = "static"
from = ["u_tap.mbist_ctrl_q"]
to = ["u_mbist.u_request_sync.meta_q"]
reason = "instruction decode that enables the BIST request; it changes at Update-IR, after Capture-IR has cleared the start bit, or falls on trst_n, which can only end the request, so the AND never passes two changes at once"

[[crossing]]
scheme = "other"
from = ["u_tap.select_q"]
modes = ["mbist"]
reason = "macro select mask, held stable while the request is high; in mbist the synchronized request is held at 1 by case analysis, so its qualifying enable reads as a constant there"

[[crossing]]
scheme = "qualified"
from = ["u_tap.select_q"]
reason = "macro select mask, held stable while the request is high and read only after the synchronized request"

# The bump feed points are generated by the floorplan stage and committed beside this file
[[rebuilt]]
committed = "signoff/toe_engine.power.toml"
built = "build/flow/power_sources.toml"
