================ =========== ======== ======== ======== ======== =========== ======== ==========
port             budget (ps) u_slice0 u_slice1 u_slice2 u_slice3 slice alone top uses slice uses
================ =========== ======== ======== ======== ======== =========== ======== ==========
``al_context``   420 in      +424.6   +426.1   +372.0   +373.1   +232.8      214      277       
``al_count``     420 in      +442.2   +444.5   +332.4   +333.4   +241.0      263      267       
``al_valid``     300 in      +275.7   +255.1   +140.9   +122.0   +66.7       209      531       
``rl_context``   540 in      +372.9   +373.3   +320.5   +321.3   +114.0      291      264       
``rl_valid``     380 in      +371.7   +375.4   +286.2   +301.5   +103.3      168      409       
``ro_last``      600 out     +46.1    +40.1    +197.7   +182.5   +14.4       605      217       
``ro_ready``     300 in      +107.8   +126.8   +196.9   +180.7   +23.5       172      583       
``ro_tri_slot0`` 600 out     +95.6    +80.4    +442.3   +411.3   +36.6       588      194       
``ro_tri_slot1`` 600 out     +37.0    +45.6    +428.3   +387.3   +29.8       638      205       
``ro_tri_slot2`` 600 out     +60.0    +18.6    +431.5   +393.7   +29.2       647      196       
``ro_tri_valid`` 600 out     +125.2   +89.3    +461.8   +446.6   +54.2       589      184       
``ro_valid``     600 out     +18.0    +16.7    +207.2   +189.5   +28.8       648      211       
``ro_vtx_data``  600 out     +96.9    +45.9    +424.8   +395.9   +16.0       621      210       
``ro_vtx_slot``  600 out     +51.1    +114.5   +395.9   +423.7   +35.8       601      210       
``ro_vtx_valid`` 600 out     +123.6   +131.4   +457.8   +435.4   +52.2       569      184       
``rst_n``        520 in      +492.2   +482.4   +355.9   +356.6   +183.7      306      201       
``st_drop``      260 out     +531.3   +492.4   +421.0   +406.7   +365.2      246      209       
``st_evict``     260 out     +499.1   +445.8   +405.1   +395.2   +328.2      240      245       
``st_hit``       260 out     +528.4   +493.6   +438.3   +416.1   +363.4      254      207       
``st_store``     260 out     +533.5   +506.7   +447.3   +429.8   +366.3      244      205       
``wb_context``   420 in      +597.9   +595.5   +300.3   +326.5   +269.9      284      278       
``wb_data``      420 in      +552.2   +570.5   +301.0   +265.9   +251.8      314      282       
``wb_key``       380 in      +308.5   +303.1   +99.8    +71.5    +22.7       290      500       
``wb_kind``      380 in      +344.0   +344.4   +140.6   +135.2   +50.2       238      490       
``wb_valid``     380 in      +308.9   +291.3   +185.7   +185.0   +44.1       200      496       
================ =========== ======== ======== ======== ======== =========== ======== ==========
