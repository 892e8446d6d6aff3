# Bad input for the CI constraint check: the slice's functional constraints with one port name
# mistyped, which the check must report as a constraint that matches nothing.
source $::env(GSR_ROOT)/flow/gsr_slice/func.sdc
set_output_delay {*}$outside -max 200 [get_ports st_evicted]
