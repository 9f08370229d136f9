run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,core_um,cells
r01_first_synthesis,29cd738+818ffad,floorplan,,,,,,266.9x190.6,152426
r02_first_placement,29cd738+818ffad,3_place,-370.8,-368477,-9.0,1.85% tiles (placer estimate),,266.9x190.6,171314
r03_placement_after_rtl_rounds,443decb (checkout da55c61),3_place,-187.5,-120676,-7.7,,,274.4x196.0,183143
r04_full_size_after_protocol_fixes,a1a7ef4 (constraints 6e5bed6),3_place,-125.7,-29245,-10.5,,,294.8x210.6,213675
r05_placement_after_read_and_switch_changes,c1cc4e3,3_place,-182.8,-37738,-8.2,,,294.1x210.1,207645
r06_first_full_pass,77eb3ad (RTL c1cc4e3),3_place,-248.2,-59595,-12.6,,,294.1x210.1,213031
r06_first_full_pass,77eb3ad (RTL c1cc4e3),4_cts (committed constraints),-72.0,-9510,-34.2,,,294.1x210.1,
r06_first_full_pass,77eb3ad (RTL c1cc4e3),5_1_grt,,,,0,,294.1x210.1,
r06_first_full_pass,77eb3ad (RTL c1cc4e3),5_2_route stopped (out of memory),,,,,,294.1x210.1,
r07_t2,first part of 21a499e,3_place,-81.2,-3167,-11.2,,,296.4x211.7,206695
r07_t3,21a499e,3_place,-99.8,-9418,-11.1,,,296.4x211.7,205126
r08_frozen_rtl_to_detailed_route,21a499e (flow 2708f9b),3_place,-99.8,-9418,-11.1,,,296.4x211.7,205126
r08_frozen_rtl_to_detailed_route,21a499e (flow 2708f9b),4_cts (func.sdc; M5 clock RC),-7.5,-30.6,8.4,,,296.4x211.7,
r08_frozen_rtl_to_detailed_route,21a499e (flow 2708f9b),4_cts (flow SDC; platform clock RC),-98.4,-1365,-27.4,,,296.4x211.7,
r08_frozen_rtl_to_detailed_route,21a499e (flow 2708f9b),5_1_grt,,,,0,,296.4x211.7,
r08_frozen_rtl_to_detailed_route,21a499e (flow 2708f9b),5_2_route stopped at 70% of the first pass,,,,,54061 (router's count at 70%),296.4x211.7,
r09_switch_side_copy,717a7cc,3_place,-64.5,-7549,-10.7,,,297.1x212.2,207919
r09_switch_side_copy,717a7cc,4_cts (func.sdc; M5 clock RC),-36.3,-42.6,9.6,,,297.1x212.2,
r10a_route_64_iterations,5401d53 (r08's database),5_2_route first iteration,,,,,119697 (router's count after its first iteration),296.4x211.7,
r10b_route_two_iterations,955a98c (r08's database),5_2_route cut off at 60% of the second iteration,,,,,72495 (router's count at 50% of the second iteration),296.4x211.7,
r10c_rebuild_from_clean_checkout,944d5bd (bench d5530e3),3_place,-99.8,-9417.7,-11.1,,,296.4x211.7,205126
r10c_rebuild_from_clean_checkout,944d5bd (bench d5530e3),5_1_grt,,,,0,,296.4x211.7,
r10c_rebuild_from_clean_checkout,1520353 (make grt-report on 944d5bd's database),5_1_grt (func.sdc; global-route parasitics; slow corner),-843.4,-874439.0,-79.2,,,296.4x211.7,
r10c_rebuild_from_clean_checkout,1520353 (make grt-report on 944d5bd's database),5_1_grt (func.sdc; global-route parasitics; fast corner),-146.6,-4453.5,-88.4,,,296.4x211.7,
r10e_trial_repair_at_global_route,9c65203 (trial repair at global route on a copy of r10c's database),5_1_grt after repair_design and repair_timing (flow SDC; global-route parasitics; slow corner),-269.4,-298041,,,,296.4x211.7,
r10d_route_final_signoff,9c65203 (r10c's database from global route on),5_2_route one iteration,,,,,119697 (router's count after its first iteration),296.4x211.7,
r10d_route_final_signoff,9c65203 (r10c's database from global route on),6_final (flow's final report; extracted parasitics of the unclean route; slow corner),-1004.1,-1604702,,,,296.4x211.7,
r11a_place_density_0.55,5b2c4e3 with PLACE_DENSITY 0.55 (r10c's floorplan),3_place,-160.7,-17128.5,-14.8,2.48% tiles (placer estimate),,296.4x211.7,
r11b_grt_critical_nets_resistance,b4fde55 (global route of r10c's clock-tree database),5_1_grt (func.sdc; global-route parasitics; slow corner),-29.4,-1676.0,3.4,0,,296.4x211.7,
r11b_grt_critical_nets_resistance,b4fde55 (global route of r10c's clock-tree database),5_1_grt (func.sdc; global-route parasitics; fast corner),229.8,0.0,-5.4,0,,296.4x211.7,
r11c_grt_cugr,5b2c4e3 with -use_cugr (global route of r10c's clock-tree database),5_1_grt,,,,121315 (CUGR's wire overflow),,296.4x211.7,
r11d_trial_repair_on_r11b,b4fde55 (trial repair at global route on a copy of r11b's database),5_1_grt after repair_design and repair_timing (flow SDC; global-route parasitics; slow corner),-18.2,-32.8,,0,,296.4x211.7,
r10f_whole_signoff_run,5b2c4e3 (flow inputs of 9c65203; r10d's final database),6_final (sign-off timing reports; extracted parasitics of the unclean route; slow corner),-1004.1,,-98.9 (fast corner),,94390 (sign-off routing check),296.4x211.7,
r12_rebuild_replaced_machine,9bc23aa (clean checkout on the replaced machine),3_place (flow report; slow corner),,-9417.65,,,,296.4x211.7,203233
r12_rebuild_replaced_machine,9bc23aa (clean checkout on the replaced machine),5_1_grt (func.sdc; global-route parasitics; slow corner),-29.4,-1676.0,3.4,0,,296.4x211.7,
r12_rebuild_replaced_machine,9bc23aa (clean checkout on the replaced machine),5_2_route one iteration,,,,,110688 (router's count after its first iteration),296.4x211.7,
x15b_macro_clock_buffers,9bc23aa with the register-file clock buffers of flow/post_cts.tcl (r12's placement),4_cts after repair (flow SDC; placement parasitics; slow corner),-56.9,-251.0,,,,296.4x211.7,
r12_rebuild_replaced_machine,9bc23aa (clean checkout on the replaced machine),6_final (flow final report; extracted parasitics of the one-iteration route; slow corner),-157.05,-92110.94,,,110688 (router),296.4x211.7,
r13a_one_run_flow_table,646fb82 (clean build),3_place (slow corner; placement parasitics),-331.0,-253330,,219.9 placer estimate (3.02% of tiles),,245.7x175.5,131014
r13b_view_and_lookup_registers,1339275 (clean build),3_place (slow corner; placement parasitics),-262.7,-132311,,203.8 placer estimate (2.76% of tiles),,245.7x175.5,128857
r14_unit_restructurings,bb3b92c (clean build),3_place (slow corner; placement parasitics),-205.1,-96898,,113.9 placer estimate (1.87% of tiles),,238.1x170.1,116950
r15_ownership_last_check,51a98ec (clean build),3_place (slow corner; placement parasitics),-233.0,-106663,,,,240.4x171.7,120544
r16_abc_area_script,bb3b92c with ABC_AREA=1 (clean build),3_place (slow corner; placement parasitics),-290.1,-207472,,,,238.1x170.1,126114
r17_without_group_compare,bb3b92c without the group compare (trial; clean build),3_place (slow corner; placement parasitics),-36.7,-726,,,,238.9x170.6,117758
r18_grant_per_output,f4086df (clean build),3_place (slow corner; placement parasitics),-219.5,-55591,,,,242.7x173.3,121235
r19_status_response_fix,43d2fb9 (clean build; 4 threads),3_place (slow corner; placement parasitics),-53.0,-653,-12.4,,,242.7x173.3,121680
r19b_layer_adjustment_022,43d2fb9 with the adjustment of f5a5182 (r19's clock-tree database; 6 threads),5_1_grt first route (before repair),,,,0,,242.7x173.3,121680
r19_routed_base,43d2fb9 (clean build; 4 threads to the clock tree and 8 after; flow f5a5182),5_1_grt after repair (slow corner; global-route parasitics),0.6,0,19.8,0,,242.7x173.3,121680
r19_routed_base,43d2fb9 (clean build; flow f5a5182),6_final (sign-off; slow corner setup and fast corner hold; extracted parasitics),-83.6,-15390,3.6,0,0 routing; 338 DRC markers (M6.W.2),242.7x173.3,121668
r20_frozen_outline,deced9b (synthesis and floorplan; 4 threads),2_floorplan (DEF equal to r19's),,,,,,242.7x173.3,121680
r19c_route_repair,43d2fb9 (r19's routed database; flow/route_repair.tcl of commit 5cd55dd),route repair before its detailed route (slow corner; extraction with placement estimates on the changed nets),5.0,0,10.0,,,242.7x173.3,121668
r21_mended_allocation,b859c70 (clean build; 10 threads; flow ffc6ff0),3_place (slow corner; placement parasitics; before timing repair),-204.9,-70328,-9.5,,,242.7x173.3,126278
r22_grant_path,6383110 (clean build; 10 threads; r19's outline at 51% utilization),3_place (slow corner; placement parasitics; before timing repair),-266.2,-111125,-5.4,,,242.7x173.3,130760
r23_outline_sized,6383110 (clean build; 12 threads; outline of 6383110),3_place (slow corner; placement parasitics; before timing repair),-246.1,-129801,,,,249.5x178.2,130760
r23_outline_sized,6383110 (r23's placement; 4 threads; flow 860f203),4_cts (slow corner; placement parasitics; after the clock tree's repair),-106.2,-63611,,,,249.5x178.2,130760
r24_grant_as_last_select,3c8db5d (clean build; 8 threads; flow c032ff1),3_place (slow corner; placement parasitics; before timing repair),-95.2,-10599,-13.5,,,249.5x178.2,131096
r24_grant_as_last_select,3c8db5d (r24's placement; 4 threads; flow 28190fc),4_cts (slow corner; placement parasitics; after the clock tree's repair),-24.2,-1088,,,,249.5x178.2,131096
r25_flow_match_by_head,2a38c18 (clean build; 6 threads; flow c032ff1; reverted by 0995a0e),3_place (slow corner; placement parasitics; before timing repair),-133.3,-25154,-12.9,,,249.5x178.2,129027
r24_grant_as_last_select,3c8db5d (r24 clock-tree database; 8 threads; flow 8fada00),5_1_grt setup repair after 120 iterations (slow corner; global-route parasitics; from the log; stage stopped unfinished),-3.3,-54,,0,,249.5x178.2,131096
r24_grant_as_last_select,3c8db5d (r24 clock-tree database; 12 threads; flow 8fada00),5_1_grt (slow corner for setup and fast for hold; global-route parasitics; after the repair after global routing),9.0,0,9.7,0,,249.5x178.2,131096
r24_grant_as_last_select,3c8db5d (r24 global-route database; 12 threads; flow 8fada00),5_2_route violations after the second of the detailed router's passes (from the log; stage stopped unfinished in its third pass),,,,,16446,249.5x178.2,131096
r24_grant_as_last_select,3c8db5d (r24 global-route database; 12 threads; flow c9262c3),5_2_route violations after the fourth of the detailed router's passes (from the log; third run; stopped in its fifth pass; snapshot kept),,,,,934,249.5x178.2,131096
r26_rebuild_and_route,3c8db5d (rebuilt from synthesis; placement 8 threads; clock tree 4; global route 12; flow c9262c3),5_1_grt (slow corner for setup and fast for hold; global-route parasitics; after the repair after global routing; the flow's report),9.0,0,9.7,0,,249.5x178.2,131096
r26_rebuild_and_route,3c8db5d (r26 global-route database; 12 threads; flow c9262c3),5_2_route violations after the sixth of the detailed router's passes (from the log; stopped in its seventh pass; snapshots kept),,,,,57,249.5x178.2,131096
