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

# Port budgets of the one partition constraint set, derived in the document
# "Slice port budgets" (section Budgets); the top's flat timing checks them.
[[timing.port]]
name = "wb_key*"
modes = ["func"]
input_ns = [0.02, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wb_kind*"
modes = ["func"]
input_ns = [0.02, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wb_valid"
modes = ["func"]
input_ns = [0.02, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wb_data*"
modes = ["func"]
input_ns = [0.02, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wb_context*"
modes = ["func"]
input_ns = [0.02, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "al_count*"
modes = ["func"]
input_ns = [0.02, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "al_context*"
modes = ["func"]
input_ns = [0.02, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "al_valid"
modes = ["func"]
input_ns = [0.02, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rl_valid"
modes = ["func"]
input_ns = [0.02, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rl_context*"
modes = ["func"]
input_ns = [0.02, 0.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ro_ready"
modes = ["func"]
input_ns = [0.02, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ro_*"
modes = ["func"]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 0.26]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.02, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# A bench of the slice's own ports, beside the top's bench that tests the
# slice where it stands. It reaches what gsr_top never sends a slice: four
# release requests queued behind the context under release, and records of
# two contexts waiting in the output queue when an end marker comes.
[[extra_bench]]
top = "gsr_slice_tb"
files = ["tb/gsr_slice_tb.sv"]
plusargs = ["+test=queue", "+test=late_end", "+test=partused", "+test=random +seed=1", "+test=random +seed=2"]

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

# scan chains are stitched on the placed database
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "the scan chain is stitched by location after global placement; functional mode holds scan_en low"
