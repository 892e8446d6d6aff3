================ =========== ======== ======== ======== ======== =========== ======== ==========
port             budget (ps) u_slice0 u_slice1 u_slice2 u_slice3 slice alone top uses slice uses
================ =========== ======== ======== ======== ======== =========== ======== ==========
``al_context``   300 in      +418.8   +420.9   +161.9   +166.0   +352.0      347      291       
``al_count``     300 in      +411.8   +414.7   +226.0   +230.3   +361.2      378      282       
``al_valid``     300 in      +215.0   +215.8   +13.6    +89.7    +35.1       245      570       
``rl_context``   200 in      +371.4   +370.9   +206.3   +207.9   +448.9      479      259       
``rl_valid``     200 in      +350.2   +335.3   +75.4    +166.9   +270.9      298      458       
``ro_last``      300 out     +56.0    +32.3    +53.6    +22.5    +294.6      547      250       
``ro_ready``     300 in      +136.9   +104.0   +95.1    +90.3    +21.9       271      563       
``ro_tri_slot0`` 300 out     +142.4   +103.0   +386.4   +347.6   +341.8      571      207       
``ro_tri_slot1`` 300 out     +142.0   +112.1   +387.4   +341.8   +333.4      552      197       
``ro_tri_slot2`` 300 out     +121.6   +71.6    +381.0   +355.5   +339.7      557      196       
``ro_tri_valid`` 300 out     +256.2   +225.9   +477.1   +459.9   +380.9      441      156       
``ro_valid``     300 out     -12.8    -31.7    +32.2    +16.0    +272.1      553      272       
``ro_vtx_data``  300 out     +29.4    +29.5    +302.8   +308.0   +260.4      530      269       
``ro_vtx_slot``  300 out     +80.3    +112.5   +358.7   +376.1   +348.5      590      177       
``ro_vtx_valid`` 300 out     +237.0   +211.0   +483.6   +471.3   +384.3      447      146       
``rst_n``        300 in      +369.9   +416.2   +268.9   +268.1   +402.4      438      214       
``st_drop``      200 out     +547.7   +534.0   +427.3   +421.6   +409.4      204      229       
``st_evict``     200 out     +478.4   +466.4   +370.2   +353.7   +348.4      180      275       
``st_hit``       200 out     +539.5   +532.2   +440.7   +446.1   +415.3      197      214       
``st_store``     200 out     +545.0   +518.9   +437.9   +470.4   +410.1      218      223       
``wb_context``   300 in      +568.4   +575.5   +324.4   +378.0   +387.2      296      269       
``wb_data``      300 in      +557.3   +558.8   +229.2   +190.1   +382.2      348      289       
``wb_key``       300 in      +208.1   +214.6   +4.3     +30.9    +25.1       319      558       
``wb_kind``      300 in      +286.8   +278.9   +64.8    +94.8    +89.0       280      566       
``wb_valid``     300 in      +185.8   +185.8   +91.7    +73.9    +46.0       222      550       
================ =========== ======== ======== ======== ======== =========== ======== ==========
