# Minke-VXU sign-off configuration

include = "signoff/minke_vxu.limits.toml"
design = "design.json"
patience = 4

# Stage of the layout to judge (9_final, after the timing ECO, unless a stage is judged early)
[vars]
stage = "9_final"

[files]
synth = "build/minke_vxu/1_synth.v"
odb = "build/minke_vxu/$stage.odb"
gds = "build/minke_vxu/$stage.gds"

# Data array macro, with the project's model, since the kit's ORs write data into the word
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/minke_vxu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/minke_vxu_shift.sdc"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and the chains are stitched after placement"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_reg", "u_apb.flush_reg", "u_apb.long_overlap_reg"]
reason = "APB request, flush request and the report of a long overlap of both resets into the core through u_request_sync, u_flush_sync and u_clear_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.done_reg", "u_apb.epoch*", "u_apb.core_reset_reg", "u_apb.flush_seen_reg", "u_apb.flush_echo_reg"]
reason = "core answer, Gray-coded core reset count, core reset state, the flush level that the core sees and its flush echo into the APB domain through u_done_sync, u_epoch_sync, u_core_reset_sync, u_flush_seen_sync and u_flush_echo_sync; the count steps one bit at a time, at most once every two clk cycles, and it is cleared only before its first step after power-up, while the APB side is held in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_merges_reg", "u_apb.hold_write_reg", "u_apb.hold_wdata*", "u_apb.hold_epoch*"]
reason = "loaded only in the cycle that raises the request and held while it is raised; the core reads them only when the synchronized request allows perform, and no request is raised while one cut by an APB reset may still reach the core"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_rdata*", "u_apb.answer_error_reg"]
reason = "set when the core answers a request and held until the next request, which the APB side raises only after it has used them and seen the answer drop, or after the answer of a cut request has risen and dropped or the core has echoed a flush raised after the cut"

# Faults that the bench must catch
[[fault]]
patch = "tests/cases/apb_cut_widened.patch"
fails = "bench"

# Power of the full-load window of the workload run
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
