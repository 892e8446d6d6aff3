# Spare clusters of gsr_top, by unit: {unit clusters ...}
set spare_units {u_crossbar 2 u_sequencer 2 u_merge 2 u_reg_core 1 u_reg_fabric 1}
