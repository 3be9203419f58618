# Minke-VXU sign-off configuration

include = "signoff/minke_vxu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/minke_vxu/1_synth.v"
odb = "build/minke_vxu/6_final.odb"
gds = "build/minke_vxu/6_final.gds"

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

# Power of the full-load window of the workload run
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
