# Ideal clock latency of the top before its clock tree
# The slices' registers are clocked a slice's mean insertion delay after the slice's clock pin (from
# the routed slice, written with its slow view), while the top's clock is still ideal. The clock gets
# that delay as ideal latency, as a tree balanced to the slices would give the top's registers and
# port budgets. OpenSTA takes a view's own tree delay off its clock pin's arrival, so the slices'
# registers see the same latency.
set file [open $::env(GSR_ROOT)/build/gsr_slice/gsr_slice_latency_slow.txt]
set insertion [string trim [read $file]]
close $file
puts "GSR: slice insertion delay $insertion ps taken as the top's ideal clock latency"
set_clock_latency $insertion [get_clocks clk]
