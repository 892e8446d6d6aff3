# Ideal clock latency of the top before its clock tree
# The slices' views carry the insertion delay of their trial trees, while the top's clock is still
# ideal. The clock gets the mean of that delay as ideal latency, as a tree balanced to the slices
# would give the top's registers and port budgets. OpenSTA takes a view's own tree delay off its
# clock pin's arrival, so the slices' registers see the same latency.
set view [open $::env(GSR_ROOT)/build/gsr_slice/gsr_slice_slow.lib]
set text [read $view]
close $view
set delays [regexp -all -inline {clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
set insertion [expr {([lindex $delays 1] + [lindex $delays 3]) / 2}]
puts "GSR: slice insertion delay $insertion ps taken as the top's ideal clock latency"
set_clock_latency $insertion [get_clocks clk]
