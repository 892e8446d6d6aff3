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

# Ports beyond the locked groups: the register-port reset on hclk, the test
# ports and clocks in functional mode, and every port in shift mode.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "gsr_slice"
lef = "build/gsr_slice/gsr_slice.lef"
gds = "build/gsr_slice/final.gds"
lib = { slow = "build/gsr_slice/gsr_slice_slow.lib", fast = "build/gsr_slice/gsr_slice_fast.lib", typical = "build/gsr_slice/gsr_slice_typical.lib" }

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the core clock's and the fabric clock's part of the scan chain"

# Register-port inputs that the design does not read (Sotkamo-GSR interface, register port): registers
# are read and written as whole words, so the byte offset is ignored; a transfer starts on htrans[1]
# (NONSEQ or SEQ); the only writable bits are CONTROL's bits 1:0.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[*]"]
reason = "ahb_haddr[1:0] is ignored (whole-word registers), htrans[0] tells only SEQ from NONSEQ and IDLE from BUSY, and only bits 1:0 of a write reach a register (CONTROL); the other write-data bits have no register"

# Clock-domain crossings between clk and hclk (Sotkamo-GSR specification, Clocks, resets and modes;
# Sotkamo-GSR interface, register port)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_fabric.request", "u_reg_core.acknowledge"]
reason = "the register port's four-phase handshake: request and acknowledge each enter the other domain through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_in_reset"]
reason = "the fabric side's core-in-reset flag follows the core's reset through a two-stage synchroniser on hclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.stage"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the core's two-stage reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data"]
to = ["u_reg_fabric.ahb_hrdata"]
reason = "the core holds its read data while acknowledge is high; the fabric loads it only after the acknowledge synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_fabric.address", "u_reg_fabric.write", "u_reg_fabric.write_data"]
reason = "the fabric holds address, direction and data while request is high; the core takes them only after the request synchroniser"
