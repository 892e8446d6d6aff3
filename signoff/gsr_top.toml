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

# Register-port inputs that the design does not read (Sotkamo-GSR interface, Register port and
# Registers); ahb_hwdata[1:0] is read and not listed.
[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]",
  "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]",
  "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
  "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
  "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
  "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "registers are whole words, so ahb_haddr[1:0] is ignored; a transfer starts on htrans[1], so htrans[0] is not read; CONTROL's bits 1:0 are the only writable bits, so ahb_hwdata[31:2] reaches no register"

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
reason = "read_data has no reset and loads only at the core's take of a read (clock-gate enable take && !write); the core takes no access while its acknowledge is high, nor after a core reset until it has seen request low; the fabric loads ahb_hrdata only once the acknowledge synchroniser shows the acknowledge, and drops request at that edge, so read_data holds from before the acknowledge rises until the fabric has loaded it"

[[crossing]]
scheme = "qualified"
from = ["u_reg_fabric.address", "u_reg_fabric.write", "u_reg_fabric.write_data"]
reason = "the fabric holds address, direction and data while request is high; the core takes them only after the request synchroniser"

# Planted fault: ahb_hwdata[1:0] left unread
[[fault]]
patch = "tests/faults/hwdata_unread.patch"
build = "bash tests/faults/top_netlist_db.sh"
fails = "structure:unread_input"
release = true
