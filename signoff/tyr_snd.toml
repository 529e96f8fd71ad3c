include = ["signoff/tyr_snd.limits.toml", "signoff/tyr_snd.bumps.toml"]
design = "designs/tyr_snd.json"
patience = 2

[vars]
build = "build/tyr_snd"
part = "build/tyr_part"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# our own models: the kit's fakeram7_128x64 model is an empty stub
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "tyr_part"
lef = "$part/tyr_part.lef"
gds = "$part/final.gds"
lib = { slow = "$part/tyr_part_slow.lib", typical = "$part/tyr_part_typical.lib", fast = "$part/tyr_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tyr_snd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tyr_snd.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tyr_snd.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tyr_snd.sdc"]

# budgets of the functional ports in shift, where every clock runs at 100 MHz;
# TDO is launched on the falling edge of tck and keeps its 2 ns
[[timing.port]]
name = ["desc_*", "ifft*", "apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# outside shift the partitions' chain ends are strobed in the next shift, with
# the same 4 ns; the top's own chains keep a set_max_delay and no budget
[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 4.0]

# resets
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "trst_n"]
modes = ["shift", "capture"]
reason = "test mode blocks the asynchronous clears and passes each reset straight to its domain, so the tester drives it as a synchronous input"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted at once, released through tyr_reset_sync in each domain that it resets"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["bist"]
reason = "bist runs on the same reset synchronizers as func, where their structure is checked; with the memory multiplexers held on the BIST engines, the engines' valid flags follow the synchronized reset alone and are taken for reset stages"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "bist"]
reason = "IEEE 1149.1 clears the TAP controller and instruction with tck stopped; trst_n is released with tms high, so the controller stays in Test-Logic-Reset whichever edge sees the release"

# handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_req*"]
reason = "APB request toggle into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.apb_ack*"]
reason = "core acknowledge back to APB"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_req*"]
reason = "TAP BIST start request into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.tap_ack*"]
reason = "core acknowledge of the TAP request"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.tap_status_toggle*"]
reason = "BIST status toggle to the TAP"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.status_ack*"]
reason = "TAP acknowledge of the status toggle"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_apb.core_write*", "u_apb.core_addr*", "u_apb.core_wdata*"]
reason = "APB request fields, held from the request until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.key*", "u_apb.nonce*"]
reason = "key and nonce, taken by the core only on a KEY_LOAD access, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.apb_rdata*", "u_core_regs.apb_slverr*"]
reason = "core response, held from the acknowledge until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.tap_status*"]
reason = "BIST status, held while its toggle crosses and until the TAP acknowledges"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func", "capture", "bist"]
reason = "scan_in is read only in shift; the tester holds it in every other mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches stand where a chain changes clock domain"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]"]
reason = "the interface ignores PPROT and the reserved descriptor bits 15:11"

# power and IR of the secure eight-stream 320 MHz NDP, whose first and last
# cycles the workload prints
[power]
from_ns = "secure_ndp_start_ns"
to_ns = "secure_ndp_end_ns"
# each partition draws the power that its own whole sign-off run measured on
# its final layout (PART16, 78.87 mW on the NDP), which make partition-power writes here
# and make check-partition-power compares in every make signoff
macro_mw.tyr_part = 78.87
