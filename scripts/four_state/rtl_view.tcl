# Behavioural Verilog of gsr_top's RTL for the four-state run, written by Yosys (yosys -c)
# GSR_VIEW_RTL lists the RTL files, GSR_VIEW_MODELS the SRAM models, GSR_VIEW_BLACKBOXES the modules kept
# as instances and GSR_VIEW_OUT names the file written.
yosys -import

# Icarus 13 cannot elaborate some of the RTL (a loop variable in a part-select), so Icarus runs the
# RTL as slang elaborates it and Yosys writes it back: registers, memories, muxes and operators, with
# constant folding only and no start values.
set platform $::env(PLATFORM_DIR)
read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

set blackboxes {}
foreach module [concat {fakeram_256x128 fakeram7_64x28} $::env(GSR_VIEW_BLACKBOXES)] {
  lappend blackboxes --blackboxed-module $module
}
read_slang {*}$::env(GSR_VIEW_RTL) {*}$::env(GSR_VIEW_MODELS) --top gsr_top {*}$blackboxes
hierarchy -check -top gsr_top
yosys proc

# A register with an init attribute would start known in Icarus and hide a missing reset.
select -assert-none a:init

# write_verilog has no expression for the bitwise mux, so it becomes AND and OR gates.
bwmuxmap
write_verilog -noattr $::env(GSR_VIEW_OUT)
