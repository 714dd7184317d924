run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
march_00,march,floorplan,,,,,,,march_00_power_grid.rst
march_01,march,3_place,-0.649,-125.755,-0.120,8.66,,1375323,march_01_first_outline.rst
march_02,march,3_place,-1.122,-338.178,-0.363,11.92,,1375323,march_02_ties.rst
march_03,march,3_place,-0.890,-539.799,-0.349,12.00,,1375323,march_02_ties.rst
march_04,march,3_place,-0.639,-8.034,-0.356,7.43,,1381221,march_04_place_repair.rst
orkney_01,orkney,3_5_place_dp,,,,2199.65,,12173335,orkney_01_north_margin.rst
orkney_02,orkney,3_place,-18.807,-2824.776,-18.980,2199.65,,12173335,orkney_02_view_clock.rst
