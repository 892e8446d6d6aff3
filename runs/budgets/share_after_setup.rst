================ =============== ========== ========== ========== ========== ========
port             budget (ps)     u_slice0   u_slice1   u_slice2   u_slice3   within  
================ =============== ========== ========== ========== ========== ========
``al_context``   at most 420 in  214.5      212.3      242.2      240.2      yes     
``al_count``     at most 420 in  184.4      182.0      232.3      230.8      yes     
``al_valid``     at most 300 in  109.3      111.4      137.4      183.3      yes     
``rl_context``   at most 540 in  271.4      269.6      289.8      289.3      yes     
``rl_valid``     at most 380 in  135.8      165.2      169.5      203.4      yes     
``ro_last``      at most 600 out 552.8      585.3      485.4      478.0      yes     
``ro_ready``     at most 300 in  229.8      219.7      160.4      165.2      yes     
``ro_tri_slot0`` at most 600 out 505.6      558.3      440.1      314.3      yes     
``ro_tri_slot1`` at most 600 out 512.1      551.8      463.8      339.5      yes     
``ro_tri_slot2`` at most 600 out 488.1      517.4      454.9      307.4      yes     
``ro_tri_valid`` at most 600 out 470.9      464.0      474.4      306.0      yes     
``ro_valid``     at most 600 out 558.0      567.4      565.5      483.4      yes     
``ro_vtx_data``  at most 600 out 559.3      587.4      495.0      531.2      yes     
``ro_vtx_slot``  at most 600 out 574.0      534.4      296.6      477.7      yes     
``ro_vtx_valid`` at most 600 out 491.6      517.2      476.6      294.3      yes     
``rst_n``        at most 520 in  226.5      212.6      335.0      329.9      yes     
``st_drop``      at most 260 out 259.6      217.0      237.5      222.2      yes     
``st_evict``     at most 260 out 237.7      224.5      228.1      221.5      yes     
``st_hit``       at most 260 out 243.0      241.6      234.7      253.6      yes     
``st_store``     at most 260 out 247.1      241.1      237.9      248.7      yes     
``wb_context``   at most 420 in  82.1       78.7       324.5      287.0      yes     
``wb_data``      at most 420 in  118.9      104.1      291.1      326.7      yes     
``wb_key``       at most 380 in  100.9      99.7       339.5      277.9      yes     
``wb_kind``      at most 380 in  82.8       78.1       290.2      221.1      yes     
``wb_valid``     at most 380 in  116.0      79.3       218.8      188.2      yes     
================ =============== ========== ========== ========== ========== ========
