# Sotkamo-GSR top: implementation settings
include = "signoff/gsr_top.limits.toml"
design = "designs/gsr_top.json"
patience = 4

[files]
synth = "build/gsr_top/1_synth.v"
odb = "build/gsr_top/final.odb"
gds = "build/gsr_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/gsr_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/gsr_top/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "gsr_slice"
lef = "build/gsr_slice/views/gsr_slice.lef"
gds = "build/gsr_slice/final.gds"
lib = { slow = "build/gsr_slice/views/gsr_slice_slow.lib", typical = "build/gsr_slice/views/gsr_slice_typical.lib", fast = "build/gsr_slice/views/gsr_slice_fast.lib" }

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
