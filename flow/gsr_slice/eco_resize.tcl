# Timing ECO list of the routed slice: instance, its master in the routed database, the master it gets.
# Chosen from sign-off's own slow-corner parasitics of run S22 (setup -7.9 ps at func/SS on eight
# endpoints from wb_key[3] and wb_key[4]): each cell below drives a slow edge on the worst paths, and with
# all five resized sign-off's netlist, SPEF and SDC gave setup +4.0 ps at func/SS and hold unchanged at every
# corner and mode (runs/slice_routing.rst, run S23). flow/common/eco.tcl stops if a name or master differs,
# since the names hold only for this netlist.
set eco_resize {
  input2768          BUFx2_ASAP7_75t_L   BUFx4f_ASAP7_75t_L
  input2769          BUFx2_ASAP7_75t_L   BUFx4f_ASAP7_75t_L
  u_release/_1153_   INVx1_ASAP7_75t_R   INVx3_ASAP7_75t_R
  u_output/place1841 BUFx3_ASAP7_75t_R   BUFx6f_ASAP7_75t_R
  u_ring/place2235   BUFx6f_ASAP7_75t_R  BUFx12f_ASAP7_75t_R
}
