================ =============== ========== ========== ========== ========== ========
port             budget (ps)     u_slice0   u_slice1   u_slice2   u_slice3   within  
================ =============== ========== ========== ========== ========== ========
``al_context``   at least 20 in  78.5       77.0       97.9       96.9       yes     
``al_count``     at least 20 in  76.6       75.4       79.5       78.3       yes     
``al_valid``     at least 20 in  54.8       50.4       70.2       88.7       yes     
``rl_context``   at least 20 in  109.5      108.6      107.4      106.8      yes     
``rl_valid``     at least 20 in  58.8       72.4       82.1       96.8       yes     
``ro_last``      at least 0 out  91.3       117.3      83.6       66.2       yes     
``ro_ready``     at least 20 in  128.8      113.6      78.3       80.5       yes     
``ro_tri_slot0`` at least 0 out  104.4      128.9      93.6       54.0       yes     
``ro_tri_slot1`` at least 0 out  123.5      136.2      91.2       53.2       yes     
``ro_tri_slot2`` at least 0 out  92.5       113.1      99.7       59.3       yes     
``ro_tri_valid`` at least 0 out  129.5      130.7      130.0      79.3       yes     
``ro_valid``     at least 0 out  95.4       102.7      80.2       46.8       yes     
``ro_vtx_data``  at least 0 out  48.9       39.7       33.5       37.5       yes     
``ro_vtx_slot``  at least 0 out  141.5      129.9      54.6       100.8      yes     
``ro_vtx_valid`` at least 0 out  143.0      160.8      128.4      68.8       yes     
``rst_n``        at least 20 in  114.6      107.6      179.0      174.9      yes     
``st_drop``      at least 0 out  28.7       14.7       37.1       36.1       yes     
``st_evict``     at least 0 out  18.7       18.6       31.4       39.7       yes     
``st_hit``       at least 0 out  19.8       24.3       37.6       50.8       yes     
``st_store``     at least 0 out  21.7       25.2       42.4       50.4       yes     
``wb_context``   at least 20 in  28.1       29.7       135.5      104.6      yes     
``wb_data``      at least 20 in  25.5       28.5       69.7       49.8       yes     
``wb_key``       at least 20 in  28.6       30.8       83.6       64.3       yes     
``wb_kind``      at least 20 in  27.2       30.0       121.3      98.0       yes     
``wb_valid``     at least 20 in  59.7       43.8       98.7       91.4       yes     
================ =============== ========== ========== ========== ========== ========
