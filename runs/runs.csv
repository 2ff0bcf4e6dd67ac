run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth_slice_w32_gates,2026-12-22,61db113,rbe_slice,synthesis,,,,,,16152,"30,368 cells, 8,872 flops, 260 clock gates, area with macros"
synth_slice_w32_plain,2026-12-22,61db113,rbe_slice,synthesis,,,,,,17212,"40,679 cells, 8,872 flops, no inferred gates, area with macros"
synth_slice_w16_gates,2026-12-22,61db113,rbe_slice,synthesis,,,,,,15719,"27,205 cells, 8,872 flops, 263 clock gates, the chosen width, 8.8% over the plan's 25,000 cells"
synth_slice_w16_plain,2026-12-22,61db113,rbe_slice,synthesis,,,,,,16713,"36,907 cells, 8,872 flops, no inferred gates, area with macros"
synth_top_gates,2026-12-22,61db113,rbe_top,synthesis,,,,,,8654,"31,001 cells of its own, 11,774 flops, 397 clock gates, area with macros"
synth_top_plain,2026-12-22,61db113,rbe_top,synthesis,,,,,,9957,"44,894 cells, 11,774 flops, no inferred gates, area with macros"
place_w16_try1,2026-12-22,61e2e9d-dirty,rbe_slice,global placement,-24.2,-24.2,-7.7,,,,"stopped by the stage checks: clock gate test enables behind inverter pairs, which the check did not yet follow"
place_w16_try2,2026-12-22,61e2e9d-dirty,rbe_slice,legal placement,,,,,,,"failed: the room beside bank 0's arbiter lay over tap cells"
place_w16_try3,2026-12-22,61e2e9d-dirty,rbe_slice,placement,-30.3,-33.2,,,,,"design repair only, worst path through the Q multiplier to u_fold_term.term_q"
place_w16_try4,2026-12-22,61e2e9d-dirty,rbe_slice,placement,31.8,0.0,-7.7,,,16865,"setup repair added at placement"
groute_w16_try4,2026-12-22,61e2e9d-dirty,rbe_slice,global route,-64.9,-715.0,-7.6,11,,16865,"scratch global route of place_w16_try4, estimates by placement read long wires short"
place_rtl_update,2026-12-22,eaffca6-dirty,rbe_slice,placement,15.9,0.0,-7.7,,,16971,"slice RTL of 05:29, 27,398 cells"
groute_rtl_update,2026-12-22,eaffca6-dirty,rbe_slice,global route,-150.2,-4744.2,-7.6,0,,16971,"scratch, bank forwarding select to the write pins, XORs far from their pins"
place_channel_regions,2026-12-22,eaffca6-dirty,rbe_slice,placement,-80.3,-302.0,-7.7,,,17056,"scratch, each bank's cells held in its channel, not kept"
place_route_repair,2026-12-22,eaffca6-dirty,rbe_slice,global route,7.7,0.0,-7.7,0,,17074,"scratch, second setup repair on global routes took -167.6 ps to +73.5 ps before routing again, kept"
place_rtl_update2,2026-12-22,eaffca6-dirty,rbe_slice,legal placement,99.7,0.0,-7.6,,,,"stopped by the stage checks: a clock inverter on scan_en, which the check did not yet follow"
place_rtl_update3,2026-12-22,eaffca6-dirty,rbe_slice,placement,60.5,0.0,-7.7,0,,,"21.8 ps on global routes, worst at scan_en"
place_final,2026-12-22,61db113-dirty,rbe_slice,placement,84.8,0.0,-7.7,0,,16960,"88.4 ps before repair, 83.4 ps on global routes, 106.6 ps with scan_en held at 0, equivalent to the RTL"
top_gpl_c146dce,2026-12-22,c146dce-dirty,rbe_top,global placement,-129.4,-2029.8,-4.2,,,138731,"before repair, rdreq_ready to u_read_issue.pending, area with the slices' outlines"
top_place_c146dce,2026-12-22,c146dce-dirty,rbe_top,placement,7.1,0.0,-4.3,,,138815,"repair on placement gave +10.4 ps, +56.4 ps on global routes before the second repair, which then found nothing to repair"
top_groute_c146dce,2026-12-22,c146dce-dirty,rbe_top,global route,55.9,0.0,-4.9,0,,138815,"final global route, 1.7% of the die above 100% of routable tracks"
top_gpl_final,2026-12-22,e648923-dirty,rbe_top,global placement,-22.5,-32.2,-2.9,,,138723,"before repair, read request outputs from u_read_issue, 31,086 cells of its own"
top_place_final,2026-12-22,e648923-dirty,rbe_top,placement,45.6,0.0,-2.9,,,138791,"+34.6 ps after repair on placement, +59.5 ps on global routes before the second repair"
top_groute_final,2026-12-22,e648923-dirty,rbe_top,global route,80.4,0.0,-4.2,0,,138791,"rdreq_ready to u_read_issue.pending[1], 78.4 ps with scan_en held at 0, 1.6% of the die above 100%, target checks pass"
top_groute_design_repair,2026-12-22,e648923-dirty,rbe_top,global route,49.4,0.0,-4.2,0,,,"scratch, design repair on global routes added 9,766 buffers on nets over the slices, not kept"
cts_macro_leaf,2026-12-22,3f60507-dirty,rbe_slice,clock tree,-35.6,-578.8,-396.2,,,17962,"SRAM clock pins on the nearest leaf, 507 ps of wire to four macros, hold repair stopped at its buffer limit"
cts_macro_buffer,2026-12-22,3f60507-dirty,rbe_slice,clock tree,17.2,0.0,4.0,,,17675,"own buffer for each SRAM from the net above the nearest tree buffer, 5565 hold buffers, 8 gcell edges over"
route_off_track,2026-12-22,3f60507-dirty,rbe_slice,detailed route,10.1,0.0,-0.1,14,,,"stopped: 2136 SRAM pins off the M4 tracks, no access point"
cts_on_track,2026-12-22,3f60507-dirty,rbe_slice,clock tree,-24.2,-435.1,3.1,,,17808,"macros on the M4 track grid, re-placed at +93.8 ps; worst at clock gate SE from scan_en, 7132 hold buffers"
route_on_track,2026-12-22,3f60507-dirty,rbe_slice,detailed route,-57.5,-113.3,-2.7,14,111,17992,"global-route figures, -0.7 ps with scan_en held low; router left 111 violations at the east macros of banks 0 and 2, no extraction"
top_cts_sram_leaf,2026-12-22,0cc2809-dirty,rbe_top,clock tree,-76.0,-304.6,10.0,,,,"views of the placed slice, SRAM clock pins on the nearest flop's leaf, worst at clockgate$_365/ENA from rdreq_ready"
top_cts_gate_copies,2026-12-22,0cc2809-dirty,rbe_top,clock tree,-72.6,-1327.8,10.0,,,,"scratch, the tree builder copied 893 clock gates, not kept"
top_route_sram_leaf,2026-12-22,0cc2809-dirty,rbe_top,detailed route,-6.7,-6.7,3.6,0,0,,"global-route figures; sign-off: 9 pins over the slew limit, 14 ports without a buffer, clock slew 214 ps at TT on the SRAMs' leaves"
top_route_sram_buffers,2026-12-22,0cc2809-dirty,rbe_top,detailed route,21.0,0.0,6.4,0,0,,"global-route figures, own buffer for each SRAM, design repair on global routes; sign-off setup 40.6 ps, hold 5.3 ps, 63 ports without a buffer"
top_route_port_buffers,2026-12-22,09b40d4-dirty,rbe_top,detailed route,-16.1,-16.2,5.0,13,0,,"global-route figures, 345 port buffers; the layer adjustment of 0.25 left 13 edges over capacity, all with free tracks"
top_route_slice_tree,2026-12-22,09b40d4-dirty,rbe_top,detailed route,-55.5,-174.5,1.0,0,0,,"global-route figures, slice views with their own tree (390 to 436 ps); slices' clock pins at 237 ps, top registers at 705 ps"
top_route_strong_tree,2026-12-22,09b40d4-dirty,rbe_top,detailed route,-27.0,-80.6,2.8,0,0,,"global-route figures, tree of BUFx4 to BUFx24; slices' pins at 162 ps, registers up to 551 ps; sign-off setup 10.3 ps, hold -1.9 ps at FF"
top_route_hold_margin,2026-12-22,09b40d4-dirty,rbe_top,detailed route,7.7,0.0,4.2,0,0,140707,"extracted, 15 ps hold margin on global routes, views of the slice's tree; first whole sign-off run: setup 9.7 ps, hold 2.5 ps"
slice_route_grouped_chains,2026-12-22,09b40d4-dirty,rbe_slice,detailed route,99.6,0.0,9.9,14,1035,,"3:2, chains kept by clock net (2,404 hold buffers in place of 9,446); global-route figures; the router stopped after six rounds in the band beside banks 0 and 2"
slice_gr_density055,2026-12-22,09b40d4-dirty,rbe_slice,global route,,,,129,,,"3:2 at placement density 0.55, crowd moved to the corner of bank 2's east macro; not routed"
slice_place_band_blockage,2026-12-22,09b40d4-dirty,rbe_slice,placement,,,,,,,"3:2 with a 40% or 25% density blockage over the middle of the band: 665 and 519 gcell edges short at placement, crowd at the east channel's mouth; not routed"
slice_route_ratio16,2026-12-22,09b40d4-dirty,rbe_slice,detailed route,205.4,0.0,10.0,0,71,,"1.6:1 (141.70 x 226.80 um); global-route figures; 71 violations beside the macros of banks 0 and 2"
slice_route_ratio17,2026-12-22,09b40d4-dirty,rbe_slice,detailed route,262.1,0.0,9.4,0,0,17362,"5:3 (137.43 x 233.55 um); extracted by the flow; first clean route"
slice_route_final,2026-12-22,dccdda4-dirty,rbe_slice,detailed route,258.6,0.0,9.3,0,0,17380,"5:3, 253 port buffers, design repair on global routes; extracted by the flow"
top_route_routed_views,2026-12-22,09b40d4-dirty,rbe_top,detailed route,2.5,0.0,8.0,0,0,140466,"extracted, views of the routed slice (328 to 425 ps of tree); sign-off setup -21.0 ps at clockgate$_364/ENA from rdreq_ready"
top_route_gate_moved,2026-12-22,09b40d4-dirty,rbe_top,detailed route,10.1,0.0,3.0,0,0,,"extracted, first buffer below two missing gates moved above them; sign-off setup -3.9 ps at clockgate$_365/ENA"
top_route_gate_delay,2026-12-22,09b40d4-dirty,rbe_top,detailed route,40.5,0.0,7.2,0,0,,"extracted, missing gates clocked a buffer later after repair on global routes; sign-off setup 28.3 ps, hold 8.7 ps"
top_route_signoff2,2026-12-22,09b40d4-dirty,rbe_top,detailed route,24.9,0.0,4.8,0,0,140626,"extracted, views and GDS of the routed slice of 17:49, three gates a buffer later; second whole sign-off run: slack passes, port skew 67.8 ps against 44.5, IR drop 3.32% against 1.5%"
top_route_trial_1817,2026-12-22,09b40d4-dirty,rbe_top,detailed route,21.0,0.0,4.5,0,0,,"trial folder, slice views of 18:17; hold repair's buffer cap lifted after it stopped at 8,020 buffers (-14.3 ps hold before)"
top_signoff_final,2026-12-22,1080ee5,rbe_top,sign-off,12.4,0.0,7.6,0,0,168396,"whole run on the final slice's views: 27 checks pass, clocks (port skew 78.4 ps) and ir (13.1%) fail; die area"
slice_signoff_final,2026-12-22,20e863a,rbe_slice,sign-off,261.7,0.0,10.0,0,0,32097,"whole run: SIGNOFF PASS; die area"
top_trial_bumps,2026-12-22,6f4ce40-dirty,rbe_top,sign-off partial,-1.4,,3.6,0,,168396,"bump feeds, chains by clock arrival, request registers ungated: port skew 61.4 ps (846 of 2011 over), drop 2.31% VDD and 2.54% VSS, 15,888 hold buffers, rows 37.65%"
top_trial_skid_ungated,2026-12-22,58a3e92-dirty,rbe_top,sign-off partial,-6.7,,9.6,0,,168396,"skid registers without inferred gates, M6 pair at the slices' middle: port skew 50.9 ps (455 over), VSS drop 1.89%, VDD passes"
top_trial_skid_free_clock,2026-12-22,7ab4f58,rbe_top,sign-off partial,38.3,0.0,5.6,0,,168396,"skid buffers on the free clock, M6 pairs at middles and channel edges: port skew 12.6 ps, drop 0.97% VDD and 1.43% VSS, 8,963 hold buffers, rows 34.58%"
slice_place_32_old_banks,2026-12-23,dbd0581-trial,rbe_slice,placement,,,,0,,32072,"3:2 with P banks north and Q banks south: 1,614 nets across the band's middle, 1,121 M4 routes on 1,066 tracks, wire 544,549 um; not routed"
slice_route_32_p_west,2026-12-23,dbd0581,rbe_slice,routing,192.7,0.0,10.1,0,0,32072,"3:2 with P banks west and Q banks east: 756 nets across the band's middle, 661 M4 routes; 3,736 hold buffers"
slice_signoff_32_rooms,2026-12-23,dbd0581,rbe_slice,sign-off,198.9,0.0,9.7,0,0,32072,"whole run: lvs failed on 10 n-wells between two arbiters' rooms with no tap, record moved; all else passes"
slice_route_32_rooms_joined,2026-12-23,1cc1f04,rbe_slice,routing,247.2,0.0,10.8,0,0,32072,"rooms joined: lvs passes (run of lvs alone)"
top_route_32,2026-12-23,1cc1f04,rbe_top,sign-off partial,42.1,0.0,4.4,0,0,167082,"top on the 3:2 slices, die 364.01 x 459.00 um: slack, electrical and clocks pass, port skew 10.9 ps"
slice_signoff_clean_fbb4eb4,2026-12-23,fbb4eb4,rbe_slice,sign-off,237.4,0.0,9.4,0,0,32072,"make signoff from a clean clone: SIGNOFF PASS, 27 checks; drop 0.69%, port skew 16.0 ps, clock skew 32.1 ps, wire 379,478 um"
top_signoff_clean_fbb4eb4,2026-12-23,fbb4eb4,rbe_top,sign-off,60.9,0.0,12.9,0,0,167082,"make signoff from a clean clone: SIGNOFF PASS, 29 checks; drop VDD 1.11% and VSS 1.40% at the south port buffers, port skew 24.2 ps, 191.3 mW, wire 821,208 um; own checks all pass"
slice_eco_signoff_record,2026-12-23,bae4c4d,rbe_slice,sign-off,67.0,0.0,9.5,0,0,32072,"ECO revision, --record: SIGNOFF PASS, 29 checks; 271 cells added, drop 0.70%, 41.7 mW"
top_eco_signoff_record,2026-12-23,bae4c4d,rbe_top,sign-off,60.9,0.0,12.9,0,0,167082,"ECO revision, --record: SIGNOFF PASS, 30 checks; drop VDD 1.127% and VSS 1.425%, 194.6 mW; two age-rule mutants survive the top's bench"
release_1_0,2026-12-24,4a7254b,both,sign-off release,,,,0,0,,"make signoff SIGNOFF_RELEASE=--release from a clean clone: SIGNOFF PASS for rbe_slice, rbe_slice_eco, rbe_top and rbe_top_eco; own checks and hand-off folders pass; 173 min"
power_release_1_0,2026-12-24,a507fed,both,sign-off power,,,,,,,"release 1.0 rebuilt: standard cells slice 7.916 mW full and 0.126 idle, top 12.725 and 4.622; engine 44.39 and 5.13 mW; slice gate open in 65% of cycles"
power_trial_1,2026-12-24,2bc3ecf-trial,both,sign-off power,,,,,,,"gates open for work only, row-valid words, pin fields on wake, skid streams asleep while no slot busy: slice 6.800 and 0.125 mW, top 11.979 and 1.924; engine 39.18 and 2.42 mW; bench 1.757 beats per cycle"
slice_route_sram_early,2026-12-24,195faf7,rbe_slice,routing,238.2,0.0,12.2,0,0,32072,"SRAM clocks aimed 15 ps ahead of the registers' mean: 4,094 hold buffers (4,632 before, 3,450 in release 1.0), write data 918"
power_release_1_0_eco,2026-12-24,a507fed,both,sign-off power,,,,,,,"ECO revision of release 1.0 rebuilt (271 cells, setup +51.1 ps as recorded): standard cells slice 8.527 mW full and 0.127 idle, top 12.709 and 4.622; engine 46.82 and 5.13 mW; the top's runs read the slice's power from a run of its power check alone"
top_drop_alone_cf22bbb,2026-12-24,cf22bbb,rbe_top,sign-off ir,,,,,,,"drop check alone on a rebuilt cf22bbb with no slice run in the build folder: VSS 1.004%, VDD 0.840% at the spare map; solver given 27.95 mW, each slice 0 W"
top_drop_alone_a507fed,2026-12-24,a507fed,rbe_top,sign-off ir,,,,,,,"drop check alone with both levels' whole runs in place: VSS 1.403%, VDD 1.108% at the port buffers, equal to the whole run; solver given 191.28 mW"
eco_release_1_1_first,2026-12-24,367a95d,rbe_slice_eco,eco,81.4,0.0,12.2,,0,,"240 cells added; sign-off failed equiv, rtl and gatesim: the scan stitch moved a repair buffer that also drives bank 3's read logic onto a new flop"
eco_release_1_1_fixed,2026-12-24,8d2bfd5,rbe_slice_eco,eco,79.0,0.0,12.2,,0,,"scan stitch moves the next flop's scan input alone where the buffer drives logic; routed slice proved equal to the patched netlist (0 of 10,836 differ); 241 cells added"
record_release_1_1,2026-12-24,fc54dd8,both,sign-off,48.1,0.0,11.7,,0,,"make signoff --record on a clean clone, ECO and tops repeated after fixes: SIGNOFF PASS slice 28, ECO slice 29, top 30, ECO top 30; slice +266.6 ps; engine 35.95 mW full and 2.32 idle (ECO 38.40 and 2.33); flat insertion 454.9 ps against 450 (ECO 456.5), the only own check that fails"
top_inner_buffers,2026-12-24,6f04dd7,rbe_top,sign-off,35.9,0.0,6.9,,0,,"inner clock buffers sized to BUFx12f: top hold buffers 3,901 to 2,407, register mean 421 to 397 ps, but flat insertion 456.7 ps (ECO 460.5) at a slice register, idle 2.42 mW; taken back"
clock_trunk_wide,2026-12-25,02a3037,rbe_top,route,55.7,0.0,13.1,,,,"double width and spacing on the nets from the clock port to the slices: slices' pins at 170 to 176 ps, flat estimate 445.5 ps against 444.0; taken back"
clock_sram_beside_driver,2026-12-25,02a3037,rbe_slice,route,,,,,,,"SRAM buffers beside their feeding net's driver: slice latest register 247 ps (270 before), but SRAM clock slew 117 to 230 ps at FF and 6,057 hold buffers (4,094); taken back"
clock_sram_tap,2026-12-25,02a3037,both,route,70.4,0.0,13.3,,,,"tap buffer beside the feeding net's driver, SRAM buffer at its pin, at both levels; small gates stay above their buffer: slice latest 250 ps, 4,367 hold buffers; flat estimate 438.0 ps, 433.2 with the top's SRAMs aimed 15 ps early"
layout_repairs,2026-12-25,4dd37c9,both,route,64.4,0.0,13.1,,0,,"repaired RTL with the clock changes: flat estimate 426.3 ps on the flow's extraction; top hold buffers 2,956 (3,901 on release 1.1's layout); slices and ECO slice SIGNOFF PASS with --record (28 and 29 checks)"
top_drop_south,2026-12-25,4dd37c9,rbe_top,sign-off,64.4,0.0,13.1,,,,"sign-off's drop check failed VSS at 1.6189% (ECO top 1.5909%) against 1.5 at the spine's south end; runs of both tops stopped"
top_grid_south,2026-12-25,1880342,rbe_top,sign-off,64.1,0.0,13.1,,,,"one more VSS group of M8 near the south edge: drop run alone VSS 1.31%, VDD 1.41%"
