# Round 2 of T25 (run T25b), read by scripts/eco_list.py as --trial. Chosen from T25a's budget shares
# (make check-budget-share: 13 of 200 over) and probed in memory with replace_cell on T25a's sign-off
# database and SPEF, slack through each slice pin at SS (setup) and FF (hold), top alone.
# st_ paths: the flow's hold cells between the slice pins and u_reg_core's event registers.
# u_slice0 st_drop -16.4 ps (setup through the pin +21.4 ps, hold at FF -12.1 ps of +40.9 ps share margin)
resize {hold4691} HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
# u_slice0 st_evict -2.7 ps (+30.9, -11.8 of +32.8)
resize {hold4686} HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
# u_slice1 st_evict -24.2 ps (+45.9, -23.5 of +47.2)
resize {hold4748} HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
# u_slice0 st_hit -2.9 ps (+21.6, -12.2 of +33.5)
resize {hold4688} HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
# u_slice1 st_hit -42.4 ps (+60.2, -34.1 of +58.1)
resize {hold4901} HB4xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
# u_slice2 st_store -3.5 ps (+18.5, -4.2 of +53.9)
resize {place3075} BUFx3_ASAP7_75t_R BUFx6f_ASAP7_75t_R
# ro_valid (-2.1 to -28.9 ps) and ro_last (-9.2, -10.6 ps): the merge's common path to release_count
# (+43.8 to +104.0 ps through the pins, hold at FF -0.3 to -5.6 ps of +60 ps or more)
resize {u_merge/_4631_} NAND2x1_ASAP7_75t_R NAND2x2_ASAP7_75t_R
resize {u_merge/place2459} BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R
resize {u_merge/_5196_} AND3x1_ASAP7_75t_R AND3x2_ASAP7_75t_R
resize {u_merge/hold6185} HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
resize {u_merge/hold6177} HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
swap {u_merge/_4630_} OA33x2_ASAP7_75t_R OA33x2_ASAP7_75t_L
swap {u_merge/_4625_} OA33x2_ASAP7_75t_R OA33x2_ASAP7_75t_L
# u_slice1 ro_vtx_data[6] -0.3 ps (+20.8, -11.5 of +54.2)
resize {hold5846} HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
# setup +0.8 ps at SS at write port 3's head-gate enable, from g_port[1]'s head_kind: the two flops'
# LVT twins and the arbiter's AND5 one size up take it to +8.5 ps; hold from the flops at FF +18.8 ps
swap {g_port[1].u_port_in/head_kind[0]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_L
swap {g_port[1].u_port_in/head_kind[1]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_L
resize {u_crossbar/g_slice[3].u_arbiter/_194_} AND5x1_ASAP7_75t_L AND5x2_ASAP7_75t_L
