# Spare clusters of gsr_slice, by unit: {unit clusters ...}
set spare_units {u_tag 3 u_release 2 u_write 2 u_alloc 2}
