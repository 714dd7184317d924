run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
march_00,march,floorplan,,,,,,,march_00_power_grid.rst
march_01,march,3_place,-0.649,-125.755,-0.120,8.66,,1375323,march_01_first_outline.rst
march_02,march,3_place,-1.122,-338.178,-0.363,11.92,,1375323,march_02_ties.rst
march_03,march,3_place,-0.890,-539.799,-0.349,12.00,,1375323,march_02_ties.rst
march_04,march,3_place,-0.639,-8.034,-0.356,7.43,,1381221,march_04_place_repair.rst
orkney_01,orkney,3_4_place_resized,,,,2199.65,,12173335,orkney_01_north_margin.rst
orkney_02,orkney,3_place,-18.807,-2824.776,-18.980,2199.65,,12173335,orkney_02_view_clock.rst
march_05,march,3_place,-0.380,-1.717,-0.339,12.77,,1396179,march_05_loose_supplies.rst
orkney_03,orkney,3_place,-13.271,-2276.435,0.098,2329.60,,12173335,orkney_03_record_path.rst
orkney_04,orkney,3_place,-16.290,-3141.713,-0.454,2311.26,,12173335,orkney_04_channel_repeaters.rst
march_06,march,3_place,-0.358,-1.806,-0.199,13.35,,1424181,
orkney_05,orkney,3_place,-14.189,-2749.017,0.030,2330.28,,12410484,
orkney_06,orkney,3_place,-9.184,-243.407,-0.215,,,,orkney_06_record_queue.rst
orkney_07,orkney,3_place,-9.123,-300.543,-0.136,,,,orkney_07_spread_queue.rst
orkney_08,orkney,3_3_place_gp,,,,,,,orkney_07_spread_queue.rst
orkney_09,orkney,3_place,-1.791,,,,,,orkney_09_seeded_place.rst
orkney_11,orkney,3_place,-1.603,,,,,,orkney_09_seeded_place.rst
orkney_12,orkney,3_place,-3.177,-152.674,,,,,orkney_09_seeded_place.rst
orkney_13,orkney,3_place,-3.898,-394.518,,,,,orkney_09_seeded_place.rst
orkney_14,orkney,3_place,-2.915,-169.244,-0.112,,,,orkney_09_seeded_place.rst
orkney_15,orkney,3_place,-5.557,-145.505,-0.131,,,,orkney_09_seeded_place.rst
orkney_16,orkney,3_place,-1.321,-10.907,-0.149,,,,orkney_09_seeded_place.rst
orkney_17,orkney,3_place,-0.828,-9.081,-0.202,,,,orkney_09_seeded_place.rst
march_07,march,6_final,-0.368,,,0,0,,march_07_routed.rst
march_08,march,6_final (ECO),-0.342,,,0,0,,march_07_routed.rst
march_09,march,6_final,-0.151,-0.151,0.061,0,0,,march_09_balanced.rst
orkney_18,orkney,4_cts,,,,,,,orkney_18_clock_route.rst
orkney_22,orkney,5_1_grt,,,-1.289,18499,,,orkney_18_clock_route.rst
orkney_23,orkney,5_1_grt,,,-1.289,15951,,,orkney_18_clock_route.rst
orkney_24,orkney,4_cts,-3.492,-269.966,-0.263,1907,,,orkney_18_clock_route.rst
orkney_25,orkney,3_place,0.155,0.000,-0.272,,,,orkney_25_upright_srams.rst
orkney_26,orkney,5_1_grt,-0.031,-0.410,0.028,0,,,orkney_25_upright_srams.rst
orkney_30,orkney,6_final,0.907,,0.042,0,0,,orkney_25_upright_srams.rst
orkney_31,orkney,6_final,-0.279,-0.452,,0,0,,orkney_31_balanced_tree.rst
orkney_32,orkney,6_final,-0.045,-0.045,-0.050,0,0,,orkney_31_balanced_tree.rst
march_10,march,6_final,0.076,0.000,0.042,0,0,,march_10_eco.rst
orkney_33,orkney,6_final,0.476,0.000,0.040,0,0,,orkney_33_eco.rst
orkney_34,orkney,5_2_route trial,,,,0,0,,orkney_34_trunk_layers.rst
march_11,march,6_final,0.076,0.000,0.042,0,0,,release_1_0.rst
orkney_35,orkney,6_final,0.476,0.000,0.040,0,0,,release_1_0.rst
orkney_36,orkney,5_2_route trial,,,,0,0,,orkney_36_trunk_flow.rst
orkney_37,orkney,5_4_eco trial,,,,0,0,,orkney_37_trunk_obstructions.rst
orkney_38,orkney,sign-off ir on run 35,,,,,,,orkney_38_end_feed.rst
march_12,march,6_final,0.076,0.000,0.042,0,0,,orkney_39_release_trial.rst
orkney_39,orkney,6_final,0.311,0.000,0.025,0,4,,orkney_39_release_trial.rst
orkney_41,orkney,6_final trial,0.794,0.000,0.033,0,0,,orkney_41_hold_passes.rst
march_13,march,6_final,0.076,0.000,0.042,0,0,,orkney_40_signed_off.rst
orkney_40,orkney,6_final,0.311,0.000,0.025,0,0,,orkney_40_signed_off.rst
orkney_42,orkney,6_final trial,0.152,0.000,0.081,0,0,,orkney_41_hold_passes.rst
march_15,march,6_final,0.076,0.000,0.042,0,0,,release_1_1.rst
orkney_44,orkney,6_final,0.152,0.000,0.081,0,0,,release_1_1.rst
march_16,march,5_1_grt failed,,,,,,,march_16_input_diodes.rst
march_17,march,5_1_grt failed,,,,,,,march_16_input_diodes.rst
march_18,march,5_route trial,-0.543,,,,0,,march_16_input_diodes.rst
orkney_45,orkney,5_1_grt trial,,,,,,,march_16_input_diodes.rst
march_19,march,6_final,0.133,0.000,0.058,0,0,,orkney_46_release_build.rst
orkney_46,orkney,6_final,0.806,0.000,0.075,0,0,,orkney_46_release_build.rst
orkney_47,orkney,4_cts trial,,,,,,,orkney_46_release_build.rst
march_20,march,6_final,-0.892,,0.024,0,0,1078322,march_20_fixed_diodes.rst
orkney_48,orkney,6_final,0.143,,0.099,0,0,792815,march_20_fixed_diodes.rst
march_21,march,6_final,0.199,0.000,0.034,0,0,1077993,orkney_49_top_diodes.rst
orkney_49,orkney,6_final,0.060,0.000,0.047,0,0,791579,orkney_49_top_diodes.rst
orkney_50,orkney,6_final trial,0.132,0.000,0.034,0,0,790480,orkney_49_top_diodes.rst
march_22,march,6_final,0.165,0.000,0.092,0,0,1081820,march_22_orkney_51.rst
orkney_51,orkney,6_final,0.155,0.000,0.087,0,0,791621,march_22_orkney_51.rst
orkney_52,orkney,6_final,0.132,0.000,0.065,0,0,791819,march_22_orkney_51.rst
march_23,march,6_final,0.232,0.000,0.087,0,0,1081812,release_1_2.rst
orkney_53,orkney,6_final,0.198,0.000,0.079,0,0,792378,release_1_2.rst
