run,date,level,stage reached,WNS ps,TNS ns,hold ps,overflow,DRC count,area um2,cells,note
S1,2026-12-23,gsr_slice,synth,-211.6,-335.5,n/a,n/a,n/a,9106,25545,first synthesis at PRODUCERS 16; unplaced and without wires; area includes 5918 um2 of macros
S2,2026-12-23,gsr_slice,pdn (failed),n/a,n/a,n/a,n/a,n/a,n/a,25545,PSM-0069 on VSS: outer rail vias removed with the die equal to the core (slice_floorplan)
S3,2026-12-23,gsr_slice,global placement (detailed failed),n/a,n/a,n/a,n/a,n/a,n/a,25545,DPL-0036: 7 buffers in the bank channel not legalised (slice_floorplan)
S4,2026-12-23,gsr_slice,detailed placement,-549.3,-1518.4,-9.5,n/a,n/a,n/a,n/a,scan enable paths lead; no setup repair yet (slice_placement_timing)
S5,2026-12-23,gsr_slice,detailed placement,-352.5,-717.7,-9.6,n/a,n/a,n/a,n/a,scan enable at the shift period; repair_timing added
S6,2026-12-23,gsr_slice,detailed placement,-320.2,-668.0,-9.7,n/a,n/a,n/a,n/a,newer RTL
S7,2026-12-23,gsr_slice,detailed placement,-287.1,-583.7,1.5,n/a,n/a,n/a,n/a,newer RTL
S8,2026-12-23,gsr_slice,detailed placement,-275.6,-265.8,-0.8,n/a,n/a,n/a,n/a,newer RTL
S9,2026-12-23,gsr_slice,detailed placement,-162.0,-19.6,0.1,n/a,n/a,3745.5,25880,newer RTL; 290 setup endpoints
S10,2026-12-24,gsr_slice,detailed placement,-240.1,-11.0,-1.4,n/a,n/a,3742.5,25841,newer RTL; 111 setup endpoints
S11,2026-12-24,gsr_slice,detailed placement,-169.1,-12.9,1.3,n/a,n/a,3904.8,26189,newer RTL; 109 setup endpoints; 55.9% placed
T1,2026-12-23,gsr_top,detailed placement,-2505.9,-1510.0,-2417.5,n/a,n/a,n/a,n/a,slice view without a clock tree: 2.5 to 4.5 ns insertion (top_placement)
T2,2026-12-23,gsr_top,detailed placement,-608.4,-174.8,-518.2,n/a,n/a,n/a,n/a,slice view after a trial tree; latency on the top's registers only
T3,2026-12-23,gsr_top,detailed placement,-578.4,-303.7,-529.5,n/a,n/a,2848.4,17837,newer RTL
T4,2026-12-24,gsr_top,detailed placement,-563.1,-130.7,-505.9,n/a,n/a,2825.4,17566,port budgets on the same latency; slice clock pins at zero
T5,2026-12-24,gsr_top,detailed placement,-182.4,-86.5,-53.7,n/a,n/a,2785.3,17199,ideal latency on the clock; 731 setup endpoints
T6,2026-12-24,gsr_top,detailed placement,-198.1,-108.0,-32.4,n/a,n/a,2815.4,17269,newer RTL; 728 setup endpoints
S12,2026-12-24,gsr_slice,detailed placement,-120.7,-3.1,1.8,n/a,n/a,3883.2,25995,newer RTL; 49 setup endpoints; core 105.3 x 168.75 um; 25895 cells at synthesis
T7,2026-12-24,gsr_top,detailed placement,-195.0,-100.0,-77.9,n/a,n/a,2768.1,17057,views of S12; 723 setup endpoints; core 260.6 x 350.5 um
S13,2026-12-24,gsr_slice,detailed placement,-76.0,-3.5,-3.6,n/a,n/a,4005.6,27597,RTL of sizing sweep B; 152 setup endpoints; 27642 cells at synthesis; core 105.84 x 169.83 um; 55.8% placed
T8,2026-12-24,gsr_top,detailed placement,-176.1,-72.1,-90.1,n/a,n/a,2764.0,16972,views of S13; 767 setup endpoints; core 261.7 x 352.6 um
S14,2026-12-24,gsr_slice,detailed placement,-27.7,-0.04,2.1,n/a,n/a,3966.7,27229,RTL at commit 315e4af (near-set select; registered release counts; clear before select); 8 setup endpoints; 27192 cells at synthesis
T9,2026-12-24,gsr_top,detailed placement,-185.0,-3.6,-64.9,n/a,n/a,2759.9,17021,views of S14 (same RTL as S14); registered head and oldest match in the port buffers; 137 setup endpoints
S15,2026-12-24,gsr_slice,detailed placement,-2.2,-0.008,-2.5,n/a,n/a,3359.4,22943,PRODUCERS 8; 23112 cells at synthesis; core 100.6 x 168.2 um (1:1.67); 6 setup endpoints
T10,2026-12-24,gsr_top,detailed placement,-176.3,-3.0,-34.6,n/a,n/a,2422.7,14973,PRODUCERS 8; views of S15; 14609 top cells at synthesis; core 251.2 x 349.4 um; 111 setup endpoints led by the launch allocator
S16,2026-12-24,gsr_slice,detailed placement,-2.25,-0.009,-5.5,n/a,n/a,3351.3,22857,rst_n registered at the slice input; 23118 cells at synthesis; 7 setup endpoints; core 100.6 x 168.2 um
T11,2026-12-24,gsr_top,detailed placement,-38.4,-0.108,-106.5,n/a,n/a,2377.5,14570,views of S16; launch pick from registers (release seen a cycle later); slice reset registered in the slice; port and merge late selects; 9 setup endpoints; 14578 top cells at synthesis
S17,2026-12-24,gsr_slice,global route,4.2,0.0,10.0,0,n/a,n/a,n/a,trial of the back-end stages on the RTL of commit 8622444 (registered coarse-gate activity; no slice reset register); clock tree C5 +5.2 ps setup and +8.6 ps hold with 314 hold buffers; route not run
S18,2026-12-24,gsr_slice,GDS and sign-off,-13.8,-0.027,5.2,0,3167,3685.5,25632,RTL of commit bcaf2c2 on S15's floorplan; clock tree +2.6/+10.0 ps; global route -1.5 ps; eight router rounds left 3167 markers at the tag ways' and outer banks' pins; figures from signoff (setup SS -13.8 ps, hold FF +5.2 ps); IR 2.12% VDD; SIGNOFF FAIL with the misses in signoff/pending
S19,2026-12-24,gsr_slice,detailed route (failed),5.3,0.0,10.0,0,n/a,n/a,n/a,tag ways ten rows apart at 15 um behind a soft 5 um keep-out that held no cell back; DRT-0255 in the first round on the ways' pins
S20,2026-12-24,gsr_slice,detailed route (failed),-31.9,-0.032,9.9,0,n/a,n/a,n/a,rows cut 7 um from the macros' sides; DRT-0255 again: the ways' pins at 15 um are off the M5 track grid
T12,2026-12-24,gsr_top,detailed placement,-1.8,-0.003,-26.3,n/a,n/a,2386.0,14722,RTL of commit bcaf2c2 on S18's views with LVT in repair; 4 setup endpoints; 14578 top cells at synthesis
T13,2026-12-24,gsr_top,global route (failed),-557.4,-31.3,-143.7,n/a,n/a,n/a,n/a,clock tree with delay chains of up to 24 buffers ahead of the top's registers (246 to 868 ps); hold repair stopped at its buffer limit; global route stopped with DRT-0073 (no access point for u_slice*/al_context[0])
S21,2026-12-24,gsr_slice,GDS and sign-off,12.9,0.0,0.2,0,3099,n/a,26043,RTL of commit f242fda (al_valid alone at the coarse gate) with a buffer at every port, S18's floorplan; placement +0.04 ps; clock tree -12.4 ps; global route +5.2/+9.8 ps; eight router rounds left 3099 markers at the tag ways' and outer banks' pins; signoff setup SS +12.9 ps, hold +0.15 ps, IR 2.12%; gatesim and port buffers now pass; SIGNOFF FAIL only on rows listed in signoff/pending
S22,2026-12-24,gsr_slice,GDS and sign-off,-7.9,-0.021,4.3,0,0,3690.7,n/a,RTL of commit f242fda; SRAM origins on the 48 nm M4/M5 track grid; M5 straps at 2.7 um; free-clock delay chain trimmed (2 buffers bypassed); placement and clock tree +4.6/+10.0 ps; global route +5.3/+10.1 ps; router 6990 then 893 then 0 markers; signoff passes routing/drc/lvs/parasitics/ir/clocks and fails setup by 7.9 ps on 8 endpoints from wb_key[3] and wb_key[4]
T14,2026-12-24,gsr_top,global route (failed),-69.6,-0.688,8.4,40,n/a,n/a,n/a,views of S21; slices on the 48 nm grid (pin access: no pin without access point); own trunk with the top tree behind 2 delay buffers (top registers 589 ps; slices' registers 582 ps); 2172 hold buffers; 40 global-route overflows at the north edge ports at a layer adjustment of 0.25
T15,2026-12-24,gsr_top,GDS and sign-off,-50.6,-0.411,-5.2,0,15,2851.0,19644,views of S22/S23; slices on the 48 nm grid; own trunk; layer adjustment 0.15; placement -2.15 ps; clock tree -29.6/-68.3 ps; global route -10.2 ps with no overflow; 20 router rounds left 15 markers at the north-edge pins; whole sign-off (runs/excerpts/T15_top_signoff.txt): setup -50.6 ps at SS (merge clock-gate enables from ro_valid), hold -5.2 ps at FF, port skew 87 ps, 86 slew misses, VSS drop 1.67%, ln_producer[4] net named as its port (two drivers in the netlist)
S23,2026-12-24,gsr_slice,GDS and sign-off,3.9,0.0,4.3,0,0,3691.0,n/a,S22's database with five cells resized after global route (flow/gsr_slice/eco_resize.tcl: the wb_key[3]/[4] input buffers BUFx2 to BUFx4f and three drivers of the next paths); chosen on sign-off's SPEF and SDC of S22 (+4.0 ps there); a resize on the routed database left 652 M1/M2 spacing markers and DRT-1231 and was dropped; router 6985 then 892/450/13/0 markers; SIGNOFF PASS (runs/excerpts/S23_slice_signoff.txt)
T16,2026-12-24,gsr_top,GDS and sign-off (routing drc lvs),n/a,n/a,n/a,0,0,2851.0,19644,T15 global route with 40 router rounds in one session: 15 markers after round 21 and 0 after round 32, where it stopped; signoff --only routing,drc,lvs pass (build/signoff_t16); netlist of the merge before commit a636d70
T17,2026-12-24,gsr_top,global route (stopped),-86.3,n/a,18.6,n/a,n/a,n/a,n/a,RTL of commit a636d70 (merge gates without take); placement density 0.40; the tree reached the registers from 300 to 631 ps; clock tree -86.3 ps at gate enables (clk group) and -389.9 ps on scan_en into hclk registers; the global route stage hung in its incremental route for 55 minutes and was stopped
T18,2026-12-24,gsr_top,global route (failed),-27.5,n/a,20.0,31,n/a,n/a,n/a,RTL of commit a636d70; density 0.60; flow SDC leaves scan_en setup into hclk to shift; hold margin 20 ps; slew margin 25%; clock tree -50.1 ps on 26 endpoints (the output gate no longer among them; skid gate -25.6 ps from out_ready); global route repair to about -27 ps; its incremental route hung again; routed afresh in a session of its own it ended with 31 overflows (GRT-0116): the repair's 125 hold and 92 slew buffers crowd the north end
T18b,2026-12-24,gsr_top,detailed route (stopped),-27.6,-0.165,7.7,0,n/a,n/a,n/a,T18 from its tree with hold margin 10 ps and no slew margin; 10 hold and 32 slew buffers; global route (own session after the repair) without overflow; 11 setup endpoints: slice inputs ro_ready/al_valid and gate enables; router 14301 then 2540 markers after 8 rounds, stopped
T19,2026-12-24,gsr_top,detailed route (stopped),-41.2,-0.318,9.4,0,n/a,n/a,n/a,RTL of commit a636d70; M8 straps at 10.8 um; no hold repair at the tree stage; slew margin 25%; global route repair 3633 BUFx2 hold buffers (input ports); route of the whole repaired netlist needed about 30 extra rounds; router 14447 then 2500 markers after 12 rounds; stopped
T19i,2026-12-25,gsr_top,detailed route (stopped),-40.8,-0.323,8.5,0,n/a,n/a,n/a,T19's tree with the incremental route after the repair; router 14571 then 8404 at 80% of round 2; stopped
T20,2026-12-25,gsr_top,GDS and sign-off (partial),-98.8,-1.26,-10.6,0,0,2774.4,n/a,T19's tree; hold repair with HB1-HB4xp67 delay cells (1366 HB4xp67 for 3633 BUFx2) and incremental route after it; global route -33.1 ps; router 8564 then 0 markers after 8 rounds (23 min); signoff (no drc/lvs/function): setup -98.8 ps at SS (slice ro_valid to merge ro_ready), hold -10.6 ps at FF and -55.1 ps in shift at the reset synchroniser, port skew 62 ps, 63 slew pins, IR passes
T20e,2026-12-25,gsr_top,GDS and whole sign-off,-22.4,-0.477,1.4,0,0,2777,n/a,"T20 rebuilt from committed files (commit 7740c13; global route and router counts equal T20's) with the ECO list of T20a (8 delay cells, 63 slew drivers upsized, 197 LVT swaps); ECO route 1286, 44, 29, 0 markers; whole signoff: 25 items pass (drc, lvs, gatesim, function items included), setup -22.4 ps on 67 write-port input paths, port skew 62.2 ps, one slew pin (runs/excerpts/T20e_top_signoff.txt)"
T20f,2026-12-25,gsr_top,GDS and whole sign-off,3.0,0.0,1.4,0,0,2775.7,n/a,"T20e's routed database with the round-2 list (91 delay cells HB4xp67 to HB3xp67, one LVT swap, one slew driver; scripts/eco_trial.tcl); ECO route 1755, 49, 29, 0 markers; whole signoff: setup +3.0 ps, hold +1.4 ps, slew and IR pass; port skew 62.1 ps stays open (runs/excerpts/T20f_top_signoff.txt)"
T20g,2026-12-25,gsr_top,GDS and whole sign-off,3.8,0.0,1.4,0,0,2776.1,n/a,"T20f's routed database with round 3 (the drivers of u_slice3's wb_key[3:5] stronger and LVT, for flat timing's -27.2 ps); ECO route 1944, 49, 29, 0 markers; SIGNOFF OPEN gsr_top: 28 passed, port skew 62.1 ps and record open; flat timing -21.7 ps on write-port input paths (runs/excerpts/T20g_top_signoff.txt)"
T20h,2026-12-25,gsr_top,GDS and whole sign-off,7.5,0.0,1.9,0,0,2773.5,n/a,"round 4 (scripts/eco_trial.tcl with a 30 ps setup target: 182 delay cells one size smaller, 16 cells LVT); ECO route ended with 0 markers; SIGNOFF OPEN gsr_top; flat timing -9.3 ps at the reset synchroniser from rst_n, -1.2 and -0.1 ps at the merge from u_slice1's ro_valid (runs/excerpts/T20h_top_signoff.txt)"
T20i,2026-12-25,gsr_top,GDS and whole sign-off,7.5,0.0,1.9,0,0,2773.5,n/a,"round 5 (round 1's second synchroniser delay cell HB4xp67 to HB3xp67, a stronger buffer and OR5 on the merge's output-gate enable path, ro_ready[3] to LVT); ECO route 2601, 106, 59, 3, 2, 2, 0 markers; SIGNOFF OPEN gsr_top: 28 passed, port skew 62.1 ps and record open; flat timing -1.2 ps on one endpoint (runs/excerpts/T20i_top_signoff.txt, runs/flat)"
S24,2026-12-25,gsr_slice,GDS and sign-off,-7.6,-0.062,5.5,0,0,3694.3,n/a,"rebudgeted functional constraints (commit a29f144), outline fixed at S23's core; synthesis unchanged; tree +3.8 ps, global route +0.9 ps, router 0 markers; sign-off FAIL on slack: -7.6 ps at SS on 23 endpoints from wb_key[3:4] into the near-owner compare (runs/excerpts/S24_slice_signoff.txt)"
S24e,2026-12-25,gsr_slice,GDS and sign-off,8.0,0.0,5.5,0,0,3694.3,n/a,"S24's routed database with flow/gsr_slice/eco_route.tcl (85 RVT cells to LVT, scripts/eco_trial.tcl grow at SS func, hold check at FF func and shift); SIGNOFF PASS gsr_slice, 29 passed (runs/excerpts/S24e_slice_signoff.txt)"
T22,2026-12-25,gsr_top,GDS and whole sign-off,-33.2,-0.061,-47.6,0,0,2751.7,n/a,"top on the rebudgeted slice (views of an intermediate view script, so not rebuildable): merge held in the spine's south part during global placement, trunk taps; tree stage port registers -24.0 to +20.9 ps; global route -43.7 ps; router 0 markers; sign-off with S24e's views: port skew 18.7 ps (T20i 62.1), setup -33.2 ps (ln_count to launch_room), shift hold -47.6 ps (rst_n to the synchroniser), 85 slew pins; no ECO (runs/excerpts/T22_top_signoff.txt)"
T23,2026-12-25,gsr_top,GDS and whole sign-off,-51.2,-0.074,-48.3,0,0,2758.8,n/a,"T22 from the committed files on S24e's final views; placement, tree and global route equal a clean checkout's; router 0 markers; sign-off: setup -51.2 ps (ln_count[1] to launch_room), hold -48.3 ps (write port 0 next_producer), shift hold at the reset synchroniser, 86 slew pins; clocks pass (runs/excerpts/T23_top_signoff.txt)"
T23e,2026-12-25,gsr_top,GDS and sign-off (partial),n/a,0.0,-0.1,0,0,n/a,n/a,"T23 with ECO round 1 (18 delay cells incl. launch_room's clock, a repeater on ln_count[1], 85 slew drivers, 18 trial edits); ECO route 0 markers; sign-off to the IR check: setup met, hold -0.1 ps at one scan input at FF, 6 slew pins (runs/excerpts/T23e_top_signoff.txt)"
T23f,2026-12-25,gsr_top,GDS and sign-off (partial),n/a,0.0,n/a,0,0,n/a,n/a,"T23 with ECO rounds 1 and 2 (a delay cell at a crossbar scan input, six slew drivers); ECO route 0 markers; sign-off to gatesim: every slack item passes, 2 slew pins over (344.3 and 323.9 ps) (runs/excerpts/T23f_top_signoff.txt)"
T23g,2026-12-25,gsr_top,GDS and whole sign-off,7.4,0.0,0.9,0,0,2764.1,n/a,"T23 with ECO rounds 1 to 3 (round 3: the 33 crossbar drivers above 285 ps one size up); ECO route 0 markers; SIGNOFF OPEN gsr_top: 29 passed, open: record only; port skew 40.3 ps; flat timing with S24e passes in both modes (runs/excerpts/T23g_top_signoff.txt, runs/flat/T23g_S24e_flat_timing.txt)"
S25,2026-12-25,gsr_slice,GDS and whole sign-off,7.8,0.0,5.6,0,0,3715.2,n/a,"S24's route (flow unchanged, rebuilt on a new machine) with S24e's 85 LVT swaps and 171 spare cells in 9 clusters (20.86 um2) placed by the routed-database stage; ECO route 0 markers; SIGNOFF PASS gsr_slice, 29 passed, recorded with --record (runs/excerpts/S25_slice_signoff.txt)"
T24,2026-12-25,gsr_top,GDS and whole sign-off,-17.6,-0.071,-51.3,0,0,2831.6,n/a,"merge change (output gate enable from ro_ready, RTL after freeze), merge box between the pairs' release pins, slice budgets in the flow; global route 0 overflow, setup -5.3 ps with the budgets; router 0 markers; 152 spare cells; SIGNOFF FAIL: setup -17.6 ps (ln_count[1] to launch_room), func hold -41.9 ps (write-port producers), shift hold -51.3 ps (reset synchroniser), 7 slew pins; bench, mutants, equivalence, LVS, DRC pass"
T24e,2026-12-25,gsr_top,GDS and sign-off (partial),-5.4,-0.011,-1.3,0,0,n/a,n/a,"T24 with ECO round 1 (scripts/eco_list.py T24: 50 delay cells incl. launch_room's clock, 20 trial downsizes of repair delay cells, 7 slew drivers); ECO route 0 markers; sign-off to routing: slew met, setup -5.4 ps at two wr3_producer bits, hold -1.3 ps at launch_room from ln_count[6]; stopped for round 2 (runs/excerpts/T24e_top_signoff_partial.txt)"
T24f,2026-12-25,gsr_top,GDS and whole sign-off,9.7,0.0,6.7,0,0,2835.6,n/a,"T24 with ECO rounds 1 and 2 (round 2 in the generator: no HB4 on wr3_producer[0] and [2], a delay cell on ln_count[6]'s branch to launch_room); ECO route 0 markers; SIGNOFF PASS gsr_top, 29 passed, recorded with --record; port skew 36.5 ps, IR 0.79% and 0.55%, power 188.68 mW (runs/excerpts/T24f_top_signoff_record.txt)"
T24g,2026-12-25,gsr_top,GDS and whole sign-off,9.7,0.0,6.7,0,0,2835.3,n/a,"T24 with ECO rounds 1 to 3 (round 3 from T24f's budget shares: no round-1 delay cells at u_slice1's st_ event registers, u_slice0's three and two on u_slice2's ro_valid path one size smaller, u_slice3's st_evict buffer upsized); ECO route 0 markers; SIGNOFF PASS gsr_top with --record and --release; flat 16 of 16; check-budget-share 200 of 200 (runs/excerpts/T24g_top_signoff_record.txt)"
S26,2026-12-26,gsr_slice,GDS and whole sign-off,7.8,0.0,5.6,0,0,3715.2,n/a,"S25's flow on the RTL of commits 0fee51b and d2435df (RELEASE_QUEUE 4 at 8 contexts: the synthesised netlist equals S25's, source attributes aside), rebuilt on a new machine; figures equal S25's; SIGNOFF PASS gsr_slice, 29 passed (runs/excerpts/S26_slice_signoff.txt)"
T25,2026-12-26,gsr_top,GDS and whole sign-off,-37.1,-0.399,-51.3,0,0,2876.9,n/a,"RTL of release 1.2 (eight requests ahead, merge queue of eight; read data loads only at a take), S26's views, T24g's flow without its ECO list; global route 0 overflow, setup -42.8 ps on the flow's estimate; router 0 markers; the spares' ECO route stopped on DRT-1231 (u_launch_fifo scan-enable pin) until the retry in flow/common/route_eco.tcl; SIGNOFF FAIL: setup -37.1 ps (ln_count[1] to launch_room, 37 endpoints), hold -51.3 ps (write-port producers, reset synchroniser in shift), 13 slew pins, levels and record; every function check, DRC, LVS and IR pass (runs/excerpts/T25_top_signoff.txt)"
T25a,2026-12-26,gsr_top,GDS and whole sign-off,0.8,0.0,2.1,0,0,2880.3,n/a,"T25 with ECO round 1 (scripts/eco_list.py T25: 40 delay cells incl. launch_room's clock HB2xp67 with its LVT flop, 33 slew drivers above 285 ps, 50 hold cells one size smaller, one LVT swap on the head-gate path); ECO route 0 markers after one DRT-1231 retry; SIGNOFF PASS gsr_top, 29 passed, recorded with --record; port skew 35.8 ps, IR 0.79% and 0.55%, power 188.95 mW (runs/excerpts/T25a_top_signoff_record.txt)"
T25b,2026-12-26,gsr_top,GDS and whole sign-off,7.9,0.0,6.7,0,0,2880.7,n/a,"T25 with ECO rounds 1 and 2 (round 2 from T25a's budget shares, runs/eco/T25a_round2_edits.txt: five st_ delay cells smaller, the merge's release-count path stronger, two head-gate flops LVT, three scan-input delay cells); ECO route 0 markers after one DRT-1231 retry; SIGNOFF PASS gsr_top, 29 passed, recorded with --record; port skew 35.8 ps, IR 0.79% and 0.55%, power 188.95 mW (runs/excerpts/T25b_top_signoff_record.txt)"
S27,2026-12-26,gsr_slice,GDS and whole sign-off,7.8,0.0,5.6,0,0,3715.2,n/a,"one-call make signoff THREADS=8 on a clean checkout of commit 48c01d2 (release 1.3): S26's layout rebuilt, every flow report byte for byte S26's; SIGNOFF PASS gsr_slice, 28 passed (lock N/A outside the workspace), and with --release (runs/excerpts/release_run_1_3_make_signoff.txt)"
T26,2026-12-26,gsr_top,GDS and whole sign-off,7.9,0.0,6.7,0,0,2880.7,n/a,"the same make signoff: T25b's layout rebuilt with its ECO list (DRT-1231 retry at the same pin), every flow report byte for byte T25b's; SIGNOFF PASS gsr_top, 29 passed, and 30 with --release; own checks pass; hand-off equal to S26 and T25b's (runs/excerpts/release_run_1_3_handoff.txt)"
