include = ["signoff/toe_engine.limits.toml", "signoff/toe_engine.power.toml"]
design = "design.json"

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

# Scan chains and lockup latches are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement"

# Power of the workload, with the bump feeds from the included file
[power]
mode = "func"
# The SRAM views give clock energy alone, so each macro is counted at 2.5 mW more, never less than the specification's
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 2.5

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
