# Swap picks of run T25, read by scripts/eco_list.py: the inverter line is scripts/eco_pick.tcl output (SS func
# on sign-off run T25); the flop line comes from a probe of launch_room on that run (see HOLD["T25"]).
GSR PICK swap {g_port[0].u_port_in/_1002_} INVx1_ASAP7_75t_R INVx1_ASAP7_75t_L
GSR PICK swap {u_launch/launch_room$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_L
