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
from = ["u_apb.request_idle_reg"]
reason = "APB request, kept inverted, into the core through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack_reg", "u_apb.core_available_reg"]
reason = "core acknowledge and core availability into the APB domain through u_ack_sync and u_available_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_merges_reg", "u_apb.hold_write_reg", "u_apb.hold_wdata*"]
reason = "held while the request is raised; the core reads them only when the synchronized request allows perform"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_rdata*"]
reason = "held from perform until the APB side sees the synchronized acknowledge and loads apb_prdata"

# Power of the full-load window of the workload run
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
