run,date,command,rtl,lanes,stage,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,record
synth-5,2026-12-21 07:59,make synth,first full RTL,5,synthesis,27351,15278.5,,,,,,lanes.rst
place-5,2026-12-21 08:11,make layout,first full RTL,5,detailed placement,30099,,53.0,0.0,-8.0,0 (estimate),,placement.rst
place-9,2026-12-21 08:29,make -f tools/synth.mk BUILD=build/lead synth; make -f tools/layout.mk BUILD=build/lead layout,nine lanes,9,detailed placement,42314,18657,57.8,0.0,-8.0,0 (estimate),,lanes.rst
fanout-1,2026-12-21 08:40,make BUILD=build/fanout/step1 synth layout,duplications 1 to 4,9,detailed placement,,,62.5,0.0,-8.0,0 (estimate),,fanout.rst
fanout-2,2026-12-21 08:45,make BUILD=build/fanout/step2 synth layout,column register copy,9,detailed placement,,,47.3,0.0,-8.0,0 (estimate),,fanout.rst
fanout-3,2026-12-21 08:48,make BUILD=build/fanout/step3 synth layout,write target copy,9,detailed placement,42259,18677,44.6,0.0,-8.0,0 (estimate),,fanout.rst
ci-1,2026-12-21 09:09,bash .ci/run (clean clone),reset bypass from kit cells,9,detailed placement,42640,18711,54.2,0.0,-8.0,0 (estimate),,placement.rst
cts-1,2026-12-21 09:43,make BUILD=build/cts layout layout-cts clock-report cts-check,stitched chains and clock tree,9,clock tree and repair,48578,,10.5,0.0,5.8 (FF),,,clock_tree.rst
ci-2,2026-12-21 09:55,bash .ci/run (clean clone),stitched chains,9,detailed placement,,18704,68.1,0.0,-8.0,0 (estimate),,placement.rst
signoff-1,2026-12-21 12:47,make signoff SIGNOFF_ARGS=--record (clean clone of 5ef5f9d),frozen RTL,9,GDS and full sign-off,42640,8016,23.4,0.0,2.1,0,0 outside stock classes,signoff.rst
timing-base,2026-12-21 13:35,make final gds views; signoff run signoff/ccm.toml --only timing,frozen RTL (rebuild of the first signed-off design),9,sign-off timing,,8016,23.4,0.0,2.1,0,,worst_paths.rst
closure-1,2026-12-21 14:22,make final views gds; signoff run signoff/ccm.toml -D build=build -j 4 --record,frozen RTL; second tree; decaps; sign-off extraction; hold ECO at 10 ps,9,GDS and full sign-off,42640,7713,33.8,0.0,10.1,0,0 outside stock classes,closure.rst
signoff-2,2026-12-21 15:46,make signoff SIGNOFF_ARGS=--record (clean clone of 9248e8a),frozen RTL; release 1.0,9,GDS and full sign-off,42640,7713,33.8,0.0,10.1,0,0 outside stock classes,signoff.rst
release-1,2026-12-21 16:01,signoff run signoff/ccm.toml --release -j 3 (same clone),frozen RTL; release 1.0,9,release sign-off,42640,7713,33.8,0.0,10.1,0,0 outside stock classes,signoff.rst
eco-1,2026-12-21 19:50,make eco-final eco-views eco-paths eco-equivalence eco-checks; signoff run signoff/ccm_eco.toml -D build=build -j 4,patched RTL (white clip); ECO on the 1.0 database,9,ECO to GDS and full sign-off (record not yet written),42473,7746,33.8,0.0,10.1,0,0 outside stock classes,eco.rst
signoff-3,2026-12-21 21:05,make signoff SIGNOFF_ARGS=--record (clean clone of 0912bfc),frozen RTL (release 1.0) and patched RTL with the ECO (release 1.1),9,GDS and full sign-off of ccm and ccm-eco,42640 / 42473,7713 / 7746,33.8 / 33.8,0.0,10.1 / 10.1,0,0 outside stock classes,signoff.rst
release-2,2026-12-21 21:26,signoff run signoff/ccm_eco.toml --release -j 4 (same clone),patched RTL with the ECO (release 1.1),9,release sign-off,42473,7746,33.8,0.0,10.1,0,0 outside stock classes,signoff.rst
ccm5-synth-1,2026-12-21 22:05,make ccm5-synth,release 1.1 copy at five lanes,5,synthesis,29942,15500.5,-91.9 (synthesis estimate),,,,,ccm5.rst
ccm5-place-1,2026-12-21 22:06,make ccm5-layout,release 1.1 copy at five lanes,5,detailed placement,29942,,61.5,0.0,-8.0,0 (estimate),,ccm5.rst
ccm5-route-1,2026-12-21 22:09,make ccm5-final,release 1.1 copy at five lanes,5,final timing and GDS,29942,,37.3,0.0,10.0,0,0,ccm5.rst
ccm5-place-2,2026-12-21 22:12,make ccm5-layout,copies of colour bit 11 per matrix row,5,detailed placement,30124,,62.3,0.0,-8.0,0 (estimate),,ccm5.rst
ccm5-route-2,2026-12-21 22:14,make ccm5-final,copies of colour bit 11 per matrix row,5,final timing and GDS,30124,,36.1,0.0,10.2,0,0,ccm5.rst
ccm5-synth-3,2026-12-21 22:14,make ccm5-synth,copies of colour bits 1 and 11 per matrix row,5,synthesis,30028,15499.5,-101.7 (synthesis estimate),,,,,ccm5.rst
ccm5-place-3,2026-12-21 22:15,make ccm5-layout,copies of colour bits 1 and 11 per matrix row,5,detailed placement,30028,,74.8,0.0,-8.0,0 (estimate),,ccm5.rst
fanout5-final,2026-12-21 22:15,make ccm5-layout BUILD=build/runs/fanout5/final LAYOUT_THREADS=4,committed derivative,5,detailed placement,30028,15499.5,74.8,0.0,-8.0,,,fanout.rst
fanout5-top_only,2026-12-21 22:16,make ccm5-layout BUILD=build/runs/fanout5/top_only LAYOUT_THREADS=4 CCM5_EXTRA_PATCHES=runs/fanout_ccm5/top_only.patch,without the bit 1 copies,5,detailed placement,30124,15511.5,62.3,0.0,-8.0,,,fanout.rst
fanout5-no_top_copy,2026-12-21 22:16,make ccm5-layout BUILD=build/runs/fanout5/no_top_copy LAYOUT_THREADS=4 CCM5_EXTRA_PATCHES=runs/fanout_ccm5/no_top_copy.patch,without the bit 1 and bit 11 copies,5,detailed placement,29942,15500.5,61.5,0.0,-8.0,,,fanout.rst
fanout5-no_phase_copies,2026-12-21 22:17,make ccm5-layout BUILD=build/runs/fanout5/no_phase_copies LAYOUT_THREADS=4 CCM5_EXTRA_PATCHES=runs/fanout_ccm5/no_phase_copies.patch,one phase select per lane,5,detailed placement,30038,15485.6,60.5,0.0,-8.0,,,fanout.rst
fanout5-no_reset_copies,2026-12-21 22:17,make ccm5-layout BUILD=build/runs/fanout5/no_reset_copies LAYOUT_THREADS=4 CCM5_EXTRA_PATCHES=runs/fanout_ccm5/no_reset_copies.patch,one core reset register,5,detailed placement,30068,15494.2,74.1,0.0,-8.0,,,fanout.rst
ccm5-route-3,2026-12-21 22:19,make ccm5-final ccm5-views,copies of colour bits 1 and 11 per matrix row,5,final timing with GDS and views,30028,,46.1,0.0,10.2,0,0,ccm5.rst
ci-3,2026-12-21 22:27,bash .ci/run (clean clone of 87bb0b3),release 1.0 and 1.1 and derivative ccm5,9 and 5,detailed placement of ccm and bench of all three,,,,,,,,signoff.rst
ccm5-signoff-1,2026-12-21 22:38,make ccm5-views-update ccm5-signoff,copies of colour bits 1 and 11 per matrix row,5,GDS and full sign-off (record not yet written),30028,5707.9,46.1,0.0,10.2,0,0 outside stock classes,ccm5.rst
signoff-4,2026-12-21 23:54,make signoff SIGNOFF_ARGS=--record (clean clone of 1924bd5),release 1.0 and 1.1 and derivative ccm5,9 and 5,GDS and full sign-off of ccm and ccm-eco and ccm5,42640 / 42473 / 30028,7713 / 7746 / 5708,33.8 / 33.8 / 46.1,0.0,10.1 / 10.1 / 10.2,0,0 outside stock classes,signoff.rst
release-3,2026-12-22 00:17,signoff run signoff/ccm5.toml --release -j 4 (same clone),derivative ccm5,5,release sign-off,30028,5708,46.1,0.0,10.2,0,0 outside stock classes,signoff.rst
signoff-5,2026-12-22 02:28,make signoff SIGNOFF_ARGS=--record (clean clone of 6a6652c),release 1.0 and 1.1 and derivative ccm5,9 and 5,GDS and full sign-off of ccm and ccm-eco and ccm5,42640 / 42473 / 30028,7713 / 7746 / 5708,33.8 / 33.8 / 46.1,0.0,10.1 / 10.1 / 10.2,0,0 outside stock classes,signoff.rst
trial-m1-ccm,2026-12-22 03:20,make ccm-lp-final BUILD=build/trial-m1 LP_MEASURES=lp/macro_gate.patch lp/lane_pairs.patch; signoff run --only power,release 1.2 trial: macro gates,9,final layout and power (46.76 mW),,,,,,0,0,release_1_2.rst
trial-m2-ccm,2026-12-22 02:58,make ccm-lp-final (macro gates behind an ICGx1 and a buffer; lane gates; pairs); signoff run --only power,release 1.2 trial: macro gates and lane gates,9,final layout and power (47.00 mW),,,31.9,0.0,10.0,0,0,release_1_2.rst
trial-m1-ccm5,2026-12-22 03:32,make ccm5-lp-final BUILD=build/trial-m1 LP_MEASURES=lp/macro_gate.patch; signoff run --only power,release 1.2 trial: macro gates,5,final layout and power (43.09 mW),,,,,,0,0,release_1_2.rst
trial-m15-ccm5,2026-12-22 03:20,make ccm5-lp-final BUILD=build/trial-m15 LP_MEASURES=lp/macro_gate.patch lp/lane_pairs.patch; signoff run --only power,release 1.2 trial: macro gates and pairs,5,final layout and power (41.97 mW),,,,,,0,0,release_1_2.rst
trial-m125-ccm5,2026-12-22 03:05,make ccm5-lp-final (macro gates; lane gates; pairs); signoff run --only power,release 1.2 trial: macro gates and lane gates and pairs,5,final layout and power (42.26 mW),,,33.7,0.0,10.4,0,0,release_1_2.rst
trial-r-ccm,2026-12-22 03:25,make ccm-lp-final BUILD=build/trial-r LP_MEASURES=lp/macro_gate.patch lp/lane_pairs.patch lp/read_reuse.patch; signoff run --only power,release 1.2 trial: macro gates and read reuse,9,final layout and power (37.40 mW),,,,,,0,0,release_1_2.rst
ccm5-lp-signoff-0,2026-12-22 03:55,make ccm5-lp-signoff SIGNOFF_ARGS=--record,macro gates and pairs and read reuse,5,full sign-off: FAIL gatesim 12 of 24 from one random start,30203,,64.6,0.0,10.1,0,0 outside stock classes,release_1_2.rst
ccm-lp-signoff-1,2026-12-22 04:50,make ccm-lp-signoff SIGNOFF_ARGS=--record,release 1.2 with the settle mark,9,GDS and full sign-off (SIGNOFF PASS; 37.51 mW),42639,8046.6,23.7,0.0,10.3,0,0 outside stock classes,release_1_2.rst
ccm5-lp-signoff-1,2026-12-22 04:48,make ccm5-lp-signoff SIGNOFF_ARGS=--record,release 1.2 with the settle mark,5,GDS and full sign-off (SIGNOFF PASS; 35.49 mW),30304,5758.2,22.0,0.0,10.0,0,0 outside stock classes,release_1_2.rst
ci-4,2026-12-22 05:24,bash .ci/run (clean clone of 34a67f7; empty HOME),five levels,9 and 5,17 CI steps (17 passed; 14 min 19 s),,,,,,,,signoff.rst
signoff-6,2026-12-22 06:36,make signoff (clean clone of 4ec3105; second pass after the disk filled),releases 1.0 1.1 and 1.2 and derivative ccm5,9 and 5,GDS and full sign-off of ccm and ccm-eco and ccm5 and ccm-lp and ccm5-lp (all SIGNOFF PASS),42640 / 42473 / 30028 / 42639 / 30304,7713 / 7746 / 5708 / 8047 / 5758,33.8 / 33.8 / 46.1 / 23.7 / 22.0,0.0,10.1 / 10.1 / 10.2 / 10.3 / 10.0,0,0 outside stock classes,signoff.rst
release-4,2026-12-22 06:34,signoff run signoff/ccm5_lp.toml --release -j 4 (same clone),release 1.2 of ccm5,5,release sign-off (SIGNOFF PASS),30304,5758,22.0,0.0,10.0,0,0 outside stock classes,signoff.rst
release-5,2026-12-22 06:40,signoff run signoff/ccm_lp.toml --release -j 4 (same clone),release 1.2 of ccm,9,release sign-off (SIGNOFF PASS),42639,8047,23.7,0.0,10.3,0,0 outside stock classes,signoff.rst
ci-5,2026-12-22 07:10,bash .ci/run (clean clone of 4a7edf7; empty HOME),five levels,9 and 5,17 CI steps (17 passed; 14 min 22 s),,,,,,,,signoff.rst
ccm5-lp-timing-1,2026-12-22 17:05,signoff run signoff/ccm5_lp.toml --only timing -j 4 (settle mark's constraint in its own file),release 1.2 of ccm5,5,sign-off timing group (8 of 8 checks passed; figures of ccm5-lp-signoff-1),30304,5758,22.0,0.0,10.0,,,release_1_2_corrections.rst
ccm-lp-timing-1,2026-12-22 17:12,signoff run signoff/ccm_lp.toml --only timing -j 4 (settle mark's constraint in its own file),release 1.2 of ccm,9,sign-off timing group (8 of 8 checks passed; figures of ccm-lp-signoff-1),42639,8047,23.7,0.0,10.3,,,release_1_2_corrections.rst
ccm8k-before-1,2026-12-22 17:20,make ccm8k-before (release 1.2 RTL synthesized and placed at 833 ps),release 1.2 of ccm at the grade's period,9,detailed placement (stage table),45900,,49.8,,,,,ccm8k.rst
ccm-lp-signoff-2,2026-12-22 17:49,make ccm-lp-signoff (settle mark's constraint in its own file; rebuilt from an empty build folder),release 1.2 of ccm,9,GDS and full sign-off (SIGNOFF PASS; record 21 of 21; macro counts on the final netlist pass),42639,8046.6,23.7,0.0,10.3,0,0 outside stock classes,release_1_2_corrections.rst
ccm5-lp-signoff-2,2026-12-22 18:06,make ccm5-lp-signoff (settle mark's constraint in its own file; rebuilt from an empty build folder),release 1.2 of ccm5,5,GDS and full sign-off (SIGNOFF PASS; record 21 of 21; macro counts on the final netlist pass),30304,5758.2,22.0,0.0,10.0,0,0 outside stock classes,release_1_2_corrections.rst
ccm8k-before-2,2026-12-22 17:36,make final (release 1.2 RTL at 833 ps on the ccm die; trial in its own build folder),release 1.2 of ccm at the grade's period,9,final timing (flow's final timing at SS and FF),45900,,13.7,0.0,10.3,,,ccm8k.rst
ci-6,2026-12-22 18:39,bash .ci/run (clean clone of 246fafe; empty HOME),five levels,9 and 5,19 CI steps (19 passed; about 13 min),,,,,,,,release_1_2_corrections.rst
ccm8k-ports-1,2026-12-22 18:30,make final (release 1.2 with ccm8k/ports.patch at 833 ps; trial),release 1.2 with the grade's port registers,9,final timing (flow's final timing at SS and FF),45597,,9.3,0.0,10.4,,,ccm8k.rst
ccm8k-1,2026-12-22 19:17,make ccm8k-final (an earlier form of ccm8k/datapath.patch with ports.patch),ccm8k,9,final timing,42934,,50.7,0.0,10.1,,,ccm8k.rst
ccm8k-2,2026-12-22 19:23,make ccm8k-final (datapath and port patches as committed at 19:16),ccm8k,9,final timing and sign-off (FAIL: power workload period and ctl_clk_out uncertainty entry; register fanout 3 over 32),44111,,31.1,0.0,10.0,,,ccm8k.rst
ccm8k-3,2026-12-22 20:28,make ccm8k-final (frame-start and control reset copies),ccm8k,9,final timing,,,-4.0,-4.0,,,,ccm8k.rst
ccm8k-4,2026-12-22 20:38,make ccm8k-final (head register on the free clock),ccm8k,9,final timing (register fanout 7 over 32),,,68.0,0.0,10.1,,,ccm8k.rst
ccm8k-5,2026-12-22 20:50,make ccm8k-final (per-byte frame-start copies; matrix row select),ccm8k,9,final timing and views (chip timing trial FAIL at SS: -51.8 ps),44139,,43.7,0.0,10.1,,,ccm8k.rst
ccm8k-6,2026-12-22 21:20,make ccm8k-final (BUFx12 at ctl_clk_out and as its hold delay cell),ccm8k,9,final timing and views (chip timing trial PASS),44139,,42.4,0.0,10.2,,,ccm8k.rst
signoff-7,2026-12-22 22:34,make signoff SIGNOFF_ARGS=--record (clean clone of fa395fa; brought to 012c27c before ccm8k's turn),releases 1.0 1.1 and 1.2 and derivative ccm5 and speed grade ccm8k,9 and 5,GDS and full sign-off of six levels (all SIGNOFF PASS; 67 min),42640 / 42473 / 30028 / 30304 / 42639 / 44139,7713 / 7746 / 5708 / 5758 / 8047 / 8223,33.8 / 33.8 / 46.1 / 22.0 / 23.7 / 42.4,0.0,10.1 / 10.1 / 10.2 / 10.0 / 10.3 / 10.2,0,0 outside stock classes,signoff.rst
ci-7,2026-12-22 22:46,bash .ci/run (clean clone of 012c27c; empty HOME),six levels,9 and 5,24 CI steps (23 passed; k8-datapath failed on a missing rule; 22 min 26 s),,,,,,,,signoff.rst
release-6,2026-12-22 22:58,signoff run signoff/ccm8k.toml --release -j 4 (same clone as signoff-7),speed grade ccm8k,9,release sign-off (SIGNOFF PASS; record 21 of 21),44139,8223,42.4,0.0,10.2,0,0 outside stock classes,signoff.rst
ccm8k-spare-1,2026-12-23 00:27,make ccm8k-spare-final (first layout with 124 spare clusters),ccm8k release 1.3,9,final timing (bank 3 macro clock lead -2.0 ps at FF),44143,,53.3,0.0,10.0,0,0,ccm8k_spare.rst
ccm8k-spare-2,2026-12-23 00:50,make ccm8k-spare-final (bank clock feeds searched along their source net),ccm8k release 1.3,9,final timing (leads 18.1 to 30.7 ps; chip timing trial AXI4-Lite output -9.9 ps at SS),44143,,40.2,0.0,10.0,0,0,ccm8k_spare.rst
ccm8k-spare-signoff-1,2026-12-23 01:19,make ccm8k-spare-signoff (work tree; run ccm8k-spare-2),ccm8k release 1.3,9,full sign-off (FAIL: equiv 5 ctl_clk spare flops undecided; rebuilt and record not yet committed),44139,8420,40.2,0.0,10.0,0,0 outside stock classes,ccm8k_spare.rst
ccm8k-spare-3,2026-12-23 01:40,make ccm8k-spare-final (ctl_clk_out fed 60 ps behind the control registers' mean),ccm8k release 1.3,9,final timing and views (chip timing trial AXI4-Lite output -21.1 ps at SS),44143,,81.3,0.0,10.1,0,0,ccm8k_spare.rst
ccm8k-spare-4,2026-12-23 01:55,make ccm8k-spare-final (ctl_clk_out delayed to 40 ps of hold slack),ccm8k release 1.3,9,final timing and views (chip timing trial AXI4-Lite output -19.6 ps at SS),44143,,42.5,0.0,10.0,0,0,ccm8k_spare.rst
ccm8k-spare-5,2026-12-23 02:05,make ccm8k-spare-final (ctl_clk_out delayed to 20 ps of hold slack; kept),ccm8k release 1.3,9,final timing and views (chip timing trial AXI4-Lite output -8.5 ps at SS; pending),44143,,42.7,0.0,10.0,0,0,ccm8k_spare.rst
signoff-8,2026-12-23 02:30,make signoff SIGNOFF_ARGS=--record (one clean clone of a51144b; empty HOME; no update during the run),releases 1.0 1.1 and 1.2 and derivative ccm5 and speed grade ccm8k and its release 1.3,9 and 5,GDS and full sign-off of seven levels (six SIGNOFF PASS; ccm8k-spare SIGNOFF OPEN on its pending equivalence item; its scan shift run failed on a tracer fault fixed after; 61 min),42640 / 42473 / 30028 / 30304 / 42639 / 44139 / 44139,7713 / 7746 / 5708 / 5758 / 8047 / 8223 / 8424,33.8 / 33.8 / 46.1 / 22.0 / 23.7 / 42.4 / 42.7,0.0,10.1 / 10.1 / 10.2 / 10.0 / 10.3 / 10.2 / 10.0,0,0 outside stock classes,ccm8k_spare.rst
metal-trial-1,2026-12-23 03:18,make ccm8k-spare-metal-trial (within signoff-8),ccm8k release 1.3 metal-only trial,9,routed trial and --only sign-off (frozen routing DRC LVS slack passed; 5 nets rerouted; REVISION 4 read),44139,8424,42.7,0.0,10.0,0,0 outside stock classes,ccm8k_spare.rst
release-7,2026-12-23 03:20,signoff run signoff/ccm8k_spare.toml --release -j 4 (same clone as signoff-8),ccm8k release 1.3,9,release sign-off (SIGNOFF FAIL: equiv with 5 ctl_clk spare flops undecided; 29 passed),44139,8424,42.7,0.0,10.0,0,0 outside stock classes,ccm8k_spare.rst
ci-8,2026-12-23 03:42,bash .ci/run (clean clone of 45cdf19; empty HOME),seven levels,9 and 5,29 CI steps in five lanes (29 passed; 10 min 17 s),,,,,,,,ccm8k_spare.rst
ccm8k-spare-6,2026-12-23,make ccm8k-spare-final (AXI4-Lite handshakes from clk registers; on an earlier machine),ccm8k release 1.3 with the handshake patch,9,final timing and views (chip timing trial AXI4-Lite output +22.0 ps at SS; sign-off electrical failed: s_axil_bready without its input buffer),44195,,40.6,0.0,10.1,0,0,ccm8k_spare.rst
ccm8k-spare-7,2026-12-23 05:44,make ccm8k-spare-final (every port buffer kept out of the later repairs),ccm8k release 1.3 with the handshake patch,9,final timing and views (chip timing trial AXI4-Lite output -6.3 ps at SS),44190,,32.0,0.0,10.1,0,0,ccm8k_spare.rst
ccm8k-spare-8,2026-12-23 06:00,make ccm8k-spare-final (the input buffers kept out of the later repairs; kept),ccm8k release 1.3 with the handshake patch,9,final timing and views (chip timing trial AXI4-Lite output +13.2 ps at SS and met at FF),44190,,43.3,0.0,9.8,0,0,ccm8k_spare.rst
ccm8k-spare-signoff-2,2026-12-23 06:08,make ccm8k-spare-signoff (work tree; run ccm8k-spare-8),ccm8k release 1.3 with the handshake patch,9,full sign-off (equiv open on 14 undecided ctl_clk spare flops; rebuilt and record failed until the views and figures are committed; own scripts passed),44190,8427,43.3,0.0,9.8,0,0 outside stock classes,ccm8k_spare.rst
ccm8k-spare-equiv-seed-1,2026-12-23 06:24,signoff run signoff/ccm8k_spare.toml --only equiv --seed 1 (run ccm8k-spare-8),ccm8k release 1.3 with the handshake patch,9,equivalence at another draw (18 ctl_clk spare flops undecided; only spare_117_flop_0 proved),44190,,,,,,,ccm8k_spare.rst
signoff-9,2026-12-23 06:45,make signoff SIGNOFF_ARGS=--record (one clean clone of 6ebe165 outside the work folder; empty HOME; no update during the run),releases 1.0 1.1 and 1.2 and derivative ccm5 and speed grade ccm8k and its release 1.3 with the handshake registers,9 and 5,GDS and full sign-off of seven levels (six SIGNOFF PASS; ccm8k-spare SIGNOFF OPEN on its pending equivalence item; every own script passed; the lock check had nothing to compare there; 88 min),42640 / 42473 / 30028 / 30304 / 42639 / 44139 / 44190,7713 / 7746 / 5708 / 5758 / 8047 / 8223 / 8426,33.8 / 33.8 / 46.1 / 22.0 / 23.7 / 42.4 / 43.3,0.0,10.1 / 10.1 / 10.2 / 10.0 / 10.3 / 10.2 / 9.8,0,0 outside stock classes,ccm8k_spare.rst
ccm8k-eco-rtl-1,2026-12-23 05:53,make ccm8k-eco-rtl-bench ccm8k-eco-clipped-bench ccm8k-eco-mutants ccm8k-eco-model,ccm8k release 1.4 (STATUS.CLIPPED),9,RTL benches (13 runs in each simulator; CLIPPED bench 47 of 47; 7 of 7 mutants caught; model tests 40 passed; all failing on release 1.3),,,,,,,,ccm8k_eco.rst
ccm8k-eco-1,2026-12-23 06:27,make ccm8k-eco-final (metal-only change on run ccm8k-spare-8),ccm8k release 1.4 (STATUS.CLIPPED),9,routed change and final timing (26 spares in 9 clusters; no cell added moved or resized; 0 route and design rule violations),44214,,42.9,0.0,9.8,0,0,ccm8k_eco.rst
ccm8k-eco-signoff-1,2026-12-23 06:44,signoff run signoff/ccm8k_eco.toml (work tree; run ccm8k-eco-1),ccm8k release 1.4 (STATUS.CLIPPED),9,full sign-off (FAIL: frozen with the layer list misread; equiv 12 unused ctl_clk spare flops undecided; record),44214,,42.9,0.0,9.8,0,0 outside stock classes,ccm8k_eco.rst
ccm8k-eco-signoff-2,2026-12-23 07:34,signoff run signoff/ccm8k_eco.toml (work tree; run ccm8k-eco-1),ccm8k release 1.4 (STATUS.CLIPPED),9,full sign-off (FAIL: equiv 12 unused ctl_clk spare flops undecided; record; frozen and 28 more passed; 64 nets rerouted),44214,,42.9,0.0,9.8,0,0 outside stock classes,ccm8k_eco.rst
signoff-10,2026-12-23 08:25,make signoff SIGNOFF_ARGS=--record (one clean clone of 82b92d0; empty HOME),releases 1.0 1.1 and 1.2 and derivative ccm5 and speed grade ccm8k and its release 1.3 with the handshake registers,9 and 5,stopped after 36 min: the kernel killed the ccm8k-spare sign-off for memory while a release 1.4 sign-off ran beside it; ccm ccm5 and ccm-lp had given SIGNOFF PASS with the lock compared; not used,,,,,,,,ccm8k_spare.rst
signoff-11,2026-12-23 09:02,make signoff SIGNOFF_ARGS=--record (one clean clone of c4dabc5; empty HOME; no update during the run),releases 1.0 1.1 and 1.2 and derivative ccm5 and speed grade ccm8k and its release 1.3 with the handshake registers,9 and 5,GDS and full sign-off of seven levels (six SIGNOFF PASS; ccm8k-spare SIGNOFF OPEN on its pending equivalence item alone; every own script passed including scan shift chip timing trial port structure and port bench; figures unchanged; 57 min),42640 / 42473 / 30028 / 30304 / 42639 / 44139 / 44190,7713 / 7746 / 5708 / 5758 / 8047 / 8223 / 8426,33.8 / 33.8 / 46.1 / 22.0 / 23.7 / 42.4 / 43.3,0.0,10.1 / 10.1 / 10.2 / 10.0 / 10.3 / 10.2 / 9.8,0,0 outside stock classes,ccm8k_spare.rst
release-8,2026-12-23 10:01,signoff run signoff/ccm8k_spare.toml --release (in the clone of signoff-11),ccm8k release 1.3 with the handshake registers,9,release bars (SIGNOFF FAIL on the pending equivalence item alone; 29 passed with the record; 12 min),44190,8426,43.3,0.0,9.8,0,0 outside stock classes,ccm8k_spare.rst
ccm8k-spare-equiv-retry,2026-12-23 12:15,signoff run signoff/ccm8k_spare.toml --only equiv (sign-off 1.6d; run ccm8k-spare-8),ccm8k release 1.3 with the handshake patch,9,equivalence tried again (the same 14 ctl_clk spare flops undecided; open on the pending row),44190,,,,,,,ccm8k_eco.rst
ccm8k-eco-equiv-retry,2026-12-23 12:15,signoff run signoff/ccm8k_eco.toml --only equiv (sign-off 1.6d; run ccm8k-eco-1),ccm8k release 1.4 (STATUS.CLIPPED),9,equivalence tried again (the same 12 unused ctl_clk spare flops undecided; pending row added and the spare flop check written to stand in),44210,,,,,,,ccm8k_eco.rst
ccm8k-eco-ci-1,2026-12-23 12:28,make ccm8k-eco-ci ccm8k-eco-early (work tree),ccm8k release 1.4 (STATUS.CLIPPED),9,CI checks (lock design bench coverage mutants passed: 30 of 30 and 18 of 20 control; early passed),44210,,,,,,,ccm8k_eco.rst
ccm8k-eco-signoff-3,2026-12-23 12:33,make ccm8k-eco-signoff (work tree; run ccm8k-eco-1),ccm8k release 1.4 (STATUS.CLIPPED),9,full sign-off and own scripts (29 passed; equiv open on its pending row; record failed without --record; every own script passed with the spare flop check; 20 min 42 s),44210,8426,42.9,0.0,9.8,0,0 outside stock classes,ccm8k_eco.rst
signoff-12,2026-12-23 12:57,make signoff SIGNOFF_ARGS=--record (one clean clone of 50dd91b; empty HOME; no update during the run),releases 1.0 1.1 1.2 1.3 and 1.4 and derivative ccm5 and speed grade ccm8k,9 and 5,GDS and full sign-off of eight levels (six SIGNOFF PASS with figures unchanged; ccm8k-spare and ccm8k-eco SIGNOFF OPEN each on its pending equivalence item alone; every own script passed; 72 min),42640 / 42473 / 30028 / 30304 / 42639 / 44139 / 44190 / 44210,7713 / 7746 / 5708 / 5758 / 8047 / 8223 / 8426 / 8426,33.8 / 33.8 / 46.1 / 22.0 / 23.7 / 42.4 / 43.3 / 42.9,0.0,10.1 / 10.1 / 10.2 / 10.0 / 10.3 / 10.2 / 9.8 / 9.8,0,0 outside stock classes,ccm8k_eco.rst
release-9,2026-12-23 15:01,signoff run signoff/ccm8k_eco.toml --release -j 4 (in the clone of signoff-12),ccm8k release 1.4 (STATUS.CLIPPED),9,release bars (SIGNOFF FAIL on the pending equivalence item alone; 30 passed with the record; 20 min),44210,8426,42.9,0.0,9.8,0,0 outside stock classes,ccm8k_eco.rst
ci-10,2026-12-23 15:27,bash .ci/run (clean clone of 4ae26d4; empty HOME),eight levels,9 and 5,33 CI steps in five lanes (33 passed; no step run twice; 14 min 14 s),,,,,,,,ccm8k_eco.rst
ccm-lp-valids-1,2026-12-23 23:40,make ccm-lp-final (work tree),ccm 1.2 with lp/axi_valids.patch,9,routed and final timing (setup and hold met; register fanout failed: u_csr.read_target[8] 47 and three more bits over 32),42625,,33.2,0.0,10.0,0,0,withdrawn.rst
ccm5-lp-valids-1,2026-12-23 23:45,make ccm5-lp-final (work tree),ccm5 1.2 with lp/axi_valids.patch,5,routed and final timing (setup and hold met; register fanout failed: u_csr.read_target[8] 34),30212,,49.5,0.0,10.1,0,0,withdrawn.rst
ccm8k-eco-valids-1,2026-12-23 23:48,make ccm8k-eco-final (work tree; on ccm8k-spare of the same tree),ccm8k release 1.4 with eco/ccm8k_1_4/valids.patch and its metal section,9,metal-only change routed and timed (31 spares; nets rerouted 74 by the script and 76 by sign-off; 0 DRC),44195,8426,19.1,0.0,9.8,,0,withdrawn.rst
ccm-lp-valids-signoff-1,2026-12-24 00:13,make ccm-lp-signoff (work tree; run ccm-lp-valids-1),ccm 1.2 with lp/axi_valids.patch,9,full sign-off and own scripts (SIGNOFF FAIL on the record alone; register fanout failed),42625,7883,33.2,0.0,10.0,0,0 outside stock classes,withdrawn.rst
ccm5-lp-valids-signoff-1,2026-12-24 00:13,make ccm5-lp-signoff (work tree; run ccm5-lp-valids-1),ccm5 1.2 with lp/axi_valids.patch,5,full sign-off and own scripts (SIGNOFF FAIL on the record alone; register fanout failed),30212,5693,49.5,0.0,10.1,0,0 outside stock classes,withdrawn.rst
ccm8k-eco-valids-signoff-1,2026-12-24 00:13,make ccm8k-eco-signoff (work tree; run ccm8k-eco-valids-1),ccm8k release 1.4 with the valids change,9,full sign-off and own scripts (SIGNOFF FAIL on coverage and mutants through the CLIPPED bench and on the record; equiv open as before; every own script passed),44195,8426,19.1,0.0,9.8,0,0 outside stock classes,withdrawn.rst
ccm8k-eco-valids-cm-1,2026-12-24 00:58,signoff run signoff/ccm8k_eco.toml --only coverage mutants (work tree; CLIPPED bench mended),ccm8k release 1.4 with the valids change,9,coverage and mutants (both passed: 29 of 30 and 19 of 20),44195,,,,,,,withdrawn.rst
ccm-lp-valids-2,2026-12-24 00:53,make ccm-lp-final (work tree),ccm 1.2 with the valids change and the read target registered twice,9,routed and final timing (register fanout failed: control_reset[6] 38),,,12.6,0.0,10.4,0,0,withdrawn.rst
ccm-lp-valids-3,2026-12-24 01:00,make ccm-lp-final ccm-lp-fanout (work tree),ccm 1.2 with lp/axi_valids.patch and lp/port_fanout.patch,9,routed and final timing (register fanout passed),42654,,45.1,0.0,10.0,0,0,withdrawn.rst
ccm5-lp-valids-3,2026-12-24 01:06,make ccm5-lp-final ccm5-lp-fanout (work tree),ccm5 1.2 with lp/axi_valids.patch and lp/port_fanout.patch,5,routed and final timing (register fanout passed),30279,,33.0,0.0,10.1,0,0,withdrawn.rst
chip-timing-valids-1,2026-12-24 01:14,make chip-timing on views/1.2 (ccm and ccm5) and views/ccm8k_1_4 at 833 ps,the committed 1.2 and 1.4 models,9 and 5,chip timing trial (1.2 both passed; 1.4 failed input setup at SS by 151.8 ps on s_axil_awvalid),,,,,,,,withdrawn.rst
signoff-13,2026-12-24 01:15,make signoff SIGNOFF_ARGS=--record (one clean clone of 366ff19; empty HOME; no update during the run),releases 1.0 1.1 1.2 1.3 and 1.4 and derivative ccm5 and speed grade ccm8k,9 and 5,GDS and full sign-off of eight levels (six SIGNOFF PASS with ccm-lp and ccm5-lp on new layouts; ccm8k-spare and ccm8k-eco SIGNOFF OPEN each on its pending equivalence item; every own script passed but the 1.4 chip timing trial on its pending row; 97 min),42640 / 42473 / 30028 / 30279 / 42654 / 44139 / 44190 / 44195,7713 / 7746 / 5708 / 5667 / 7785 / 8223 / 8426 / 8426,33.8 / 33.8 / 46.1 / 33.0 / 45.1 / 42.4 / 43.3 / 19.1,0.0,10.1 / 10.1 / 10.2 / 10.1 / 10.0 / 10.2 / 9.8 / 9.8,0,0 outside stock classes,withdrawn.rst
ci-11,2026-12-24 03:05,bash .ci/run (clean clone of 366ff19; empty HOME),eight levels,9 and 5,35 CI steps in five lanes (35 passed; no step run twice; 13 min 50 s),,,,,,,,withdrawn.rst
