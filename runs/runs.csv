run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
place_01a_lane_order,place,-4.041,-830.525,0.270,96293,,527217,place_01_scan_order
place_01b_nearest_order,place,-3.868,-652.408,0.270,0,,502152,place_01_scan_order
place_01c_setup_repair,place,0.628,0.000,0.258,0,,505675,place_01_scan_order
place_02a_bands_open,place,0.697,0.000,0.169,0,,542441,place_02_outer_bands
place_02b_bands_40_20,place,0.681,0.000,0.259,0,,540565,place_02_outer_bands
place_02c_bands_60_30,place,0.705,0.000,0.253,0,,545401,place_02_outer_bands
place_02d_bands_70_40,place,0.746,0.000,0.185,0,,543140,place_02_outer_bands
place_03_rtl_43559_cells,place,0.658,0.000,0.215,0,,541536,
