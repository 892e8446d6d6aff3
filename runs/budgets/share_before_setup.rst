================ =============== ========== ========== ========== ========== ========
port             budget (ps)     u_slice0   u_slice1   u_slice2   u_slice3   within  
================ =============== ========== ========== ========== ========== ========
``al_context``   at most 420 in  162.9      161.1      213.8      212.2      yes     
``al_count``     at most 420 in  153.8      172.8      263.1      261.6      yes     
``al_valid``     at most 300 in  65.5       85.1       200.6      209.0      yes     
``rl_context``   at most 540 in  225.6      224.5      291.3      290.0      yes     
``rl_valid``     at most 380 in  78.4       68.6       167.8      156.1      yes     
``ro_last``      at most 600 out 601.2      605.2      455.7      463.5      **no**  
``ro_ready``     at most 300 in  171.5      165.4      101.9      118.1      yes     
``ro_tri_slot0`` at most 600 out 575.5      588.0      246.3      261.7      yes     
``ro_tri_slot1`` at most 600 out 638.3      618.8      257.0      269.8      **no**  
``ro_tri_slot2`` at most 600 out 629.8      647.2      255.4      284.8      **no**  
``ro_tri_valid`` at most 600 out 569.2      588.7      235.5      241.6      yes     
``ro_valid``     at most 600 out 648.2      634.3      461.8      468.6      **no**  
``ro_vtx_data``  at most 600 out 581.7      620.6      222.2      275.3      **no**  
``ro_vtx_slot``  at most 600 out 601.2      556.9      264.6      252.3      **no**  
``ro_vtx_valid`` at most 600 out 568.8      546.7      235.0      245.1      yes     
``rst_n``        at most 520 in  187.9      178.6      306.0      304.6      yes     
``st_drop``      at most 260 out 131.1      164.0      241.2      246.4      yes     
``st_evict``     at most 260 out 130.3      171.1      222.0      240.5      yes     
``st_hit``       at most 260 out 131.6      161.8      231.9      253.8      yes     
``st_store``     at most 260 out 130.9      150.7      225.8      243.8      yes     
``wb_context``   at most 420 in  63.6       68.0       284.0      271.1      yes     
``wb_data``      at most 420 in  100.0      88.3       293.1      314.1      yes     
``wb_key``       at most 380 in  68.1       74.9       269.8      290.3      yes     
``wb_kind``      at most 380 in  59.6       62.2       238.2      237.2      yes     
``wb_valid``     at most 380 in  85.4       96.1       200.2      180.7      yes     
================ =============== ========== ========== ========== ========== ========
