# Sotkamo-GSR ring slice: implementation settings
include = "signoff/gsr_slice.limits.toml"
design = "designs/gsr_slice.json"
patience = 2

[files]
synth = "build/gsr_slice/1_synth.v"
odb = "build/gsr_slice/final.odb"
gds = "build/gsr_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/gsr_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/gsr_slice/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
