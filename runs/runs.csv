run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
place_01a_lane_order,place,-4.041,-830.525,0.270,96293,,527217,place_01_scan_order
place_01b_nearest_order,place,-3.868,-652.408,0.270,0,,502152,place_01_scan_order
place_01c_setup_repair,place,0.628,0.000,0.258,0,,505675,place_01_scan_order
place_02a_bands_open,place,0.697,0.000,0.169,0,,542441,place_02_outer_bands
place_02b_bands_40_20,place,0.681,0.000,0.259,0,,540565,place_02_outer_bands
place_02c_bands_60_30,place,0.705,0.000,0.253,0,,545401,place_02_outer_bands
place_02d_bands_70_40,place,0.746,0.000,0.185,0,,543140,place_02_outer_bands
place_03_rtl_43559_cells,place,0.658,0.000,0.215,0,,541536,
route_01a_adjust_45_35_15_15,global route,-1.210,-31.711,0.134,5523,,555555,route_01_first_route
route_01b_adjust_35_25_10_10,global route,-1.580,-5.510,,1587,,555555,route_01_first_route
route_01c_adjust_25_20_10_10,global route,-0.770,-5.220,,1075,,555555,route_01_first_route
route_01d_no_adjustment,finish,-0.044,-0.044,0.095,0,0,575297,route_01_first_route
route_02a_aim_120,finish,0.214,0.000,0.106,0,0,589633,route_02_clock_tree
route_02b_aim_140,finish,-0.373,-6.119,0.109,0,0,561933,route_02_clock_tree
route_02c_clock_path_140,finish,0.235,0.000,0.128,0,0,591078,route_02_clock_tree
route_03a_repair,finish,0.076,0.000,0.133,0,0,562605,route_03_repair_on_routes
route_03b_commit_292a8c8,finish,0.235,0.000,0.108,0,0,598167,route_03_repair_on_routes
signoff_01_first_layout_checks,signoff,0.547,0.000,0.103,0,11,581433,signoff_01_first_layout_checks
route_04a_channel_cap,finish,0.442,0.000,0.100,0,0,595845,route_04_channels_and_outline
route_04b_outline_2475,finish,0.339,0.000,0.138,0,15,593966,route_04_channels_and_outline
route_04c_and2_0_padding,finish,0.437,0.000,0.140,0,0,596701,route_04_channels_and_outline
signoff_02_whole,signoff,0.759,0.000,0.124,0,0,576301,signoff_02_whole
eco_01_frozen_updated_rules,assess,0.160,0.000,0.137,,,596701,eco_01_frozen_on_updated_kit
eco_02a_drive2_swap,eco_swap,-0.953,-16.938,0.141,,0,,eco_02_first_pass
eco_02b_drive2_finish,eco_finish,0.060,0.000,0.142,,0,626319,eco_02_first_pass
eco_02c_drive2_signoff,signoff,0.317,0.000,0.134,,0,605920,eco_02_first_pass
eco_03a_split_swap,eco_swap,-0.261,-0.933,0.134,,0,,eco_03_split_for_area
eco_03b_split_finish,eco_finish,0.100,0.000,0.139,,0,619191,eco_03_split_for_area
signoff_03_eco_whole,signoff,0.380,0.000,0.133,,0,598792,signoff_03_eco_whole
signoff_04_release_frozen,release,0.759,0.000,0.124,,0,576301,signoff_04_release
signoff_04_release_eco,release,0.380,0.000,0.133,,0,598792,signoff_04_release
memclk_01a_gate_behind_buffer,memclk_gate,0.100,0.000,0.022,,0,,memclk_01_gates_on_leaf_buffers
memclk_01b_gate_in_buffer_place,memclk_gate,0.100,0.000,0.083,,0,,memclk_01_gates_on_leaf_buffers
memclk_01c_finish,memclk_finish,0.100,0.000,0.123,,0,,memclk_01_gates_on_leaf_buffers
memclk_01d_signoff,signoff,0.378,0.000,0.127,,0,599370,memclk_01_gates_on_leaf_buffers
signoff_05_release_memclk,release,0.378,0.000,0.127,,0,599370,signoff_05_release_1_1
deselect_01a_buffer_tap,deselect_stage,-0.925,-4.920,-0.089,,0,,deselect_01_registers_on_compact_leaves
deselect_01b_gate_leaf_signoff,signoff,0.370,0.000,0.107,,0,600620,deselect_01_registers_on_compact_leaves
deselect_01c_compact_leaf_finish,deselect_finish,0.101,0.000,0.123,,0,,deselect_01_registers_on_compact_leaves
deselect_01d_signoff,signoff,0.378,0.000,0.124,,0,599800,deselect_01_registers_on_compact_leaves
signoff_06_release_deselect,release,0.378,0.000,0.124,,0,599800,signoff_06_release_1_2
grade_02a_1_2_rtl_place,place,0.411,0.000,0.180,,,594245,grade_02_synthesis_at_new_period
grade_02b_1_2_rtl_finish,finish,-0.034,-0.071,0.107,0,0,643944,grade_02_synthesis_at_new_period
grade_05a_lanes_result_place,place,0.589,0.000,0.237,,,590133,grade_05_trial_placement
grade_05b_rule_every_clock_net,finish,-0.405,-6.858,0.113,0,0,,grade_05_trial_placement
grade_05c_rule_every_level,finish,-0.385,-5.625,0.105,0,0,,grade_05_trial_placement
grade_05d_rule_tree_levels,finish,-0.076,-0.540,,0,0,,grade_05_trial_placement
grade_05e_frozen_rtl_place,place,0.706,0.000,0.240,,,573392,grade_05_trial_placement
grade_06a_first_pass_finish,finish,0.119,0.000,0.100,0,0,643614,grade_06_first_full_pass
grade_06b_signoff,signoff,0.133,0.000,0.105,,0,623213,grade_06_first_full_pass
grade_06c_derived_outline_finish,finish,0.185,0.000,0.112,0,0,642818,grade_06_first_full_pass
grade_08a_own_outline_place,place,0.430,0.000,0.260,,,574199,grade_08_closure_in_own_outline
grade_08b_own_outline_finish,finish,0.201,0.000,0.100,0,0,628166,grade_08_closure_in_own_outline
grade_08c_rule_nets_first,detailed_route,,,,,0,,grade_08_closure_in_own_outline
grade_08d_tree_cells_out_of_corners,finish,0.082,0.000,0.122,0,0,,grade_08_closure_in_own_outline
grade_08e_rule_cells_clear_of_memories,finish,0.080,0.000,0.128,0,0,,grade_08_closure_in_own_outline
grade_08f_global_route_hold_back_10,global_route,0.014,0.000,0.150,17,,,grade_08_closure_in_own_outline
grade_08g_global_route_hold_back_20,global_route,-0.762,-30.195,0.150,48,,,grade_08_closure_in_own_outline
grade_08h_every_rule_net_again,finish,0.201,0.000,0.118,0,0,,grade_08_closure_in_own_outline
grade_08i_failing_rule_nets_again,finish,0.201,0.000,0.100,0,0,628166,grade_08_closure_in_own_outline
grade_08j_signoff,signoff,0.456,0.000,0.104,,0,606264,grade_08_closure_in_own_outline
grade_09a_release_build,signoff,0.456,0.000,0.104,,0,606264,grade_09_release_2_0
metal_01a_all_held,route,,,,,0,,metal_01_rule_by_routing_trials
metal_01c_clock_memory_held,route,,,,,0,,metal_01_rule_by_routing_trials
metal_01d_corridor_guides,route,,,,,0,,metal_01_rule_by_routing_trials
metal_02a_metal_stage,metal_finish,0.054,0.000,0.120,,0,,metal_02_rule_by_drawn_wires
metal_02b_signoff,signoff,0.378,0.000,0.122,,0,599800,metal_02_rule_by_drawn_wires
signoff_07_release_metal,release,0.378,0.000,0.122,,0,599800,signoff_07_release_1_3
signoff_07b_repeat_3966c65,release,0.378,0.000,0.122,,0,599800,signoff_07_release_1_3
compact_01_trial_place,place,0.674,0.000,0.277,,,513576,compact_01_trial_placement
compact_02a_all_stages_shared,signoff_slack,0.439,0.000,0.119,,0,568713,compact_02_closure_in_released_outline
compact_02b_medium_synthesis,finish,,,,,0,568863,compact_02_closure_in_released_outline
compact_02c_five_stages_shared,signoff,0.431,0.000,0.111,,0,600049,compact_02_closure_in_released_outline
signoff_08_release_compact,release,0.434,0.000,0.113,,0,579706,signoff_08_release_2_1
regack_01a_clear_from_pin_grade90,signoff,0.456,0.000,0.104,,0,606260,regack_01_reg_ack_clear_eco
regack_01b_synchronizer_grade90,signoff,0.456,0.000,0.031,,0,606330,regack_01_reg_ack_clear_eco
regack_01c_synchronizer_compact,signoff,0.434,0.000,0.039,,0,579771,regack_01_reg_ack_clear_eco
regack_01d_synchronizer_metal,signoff,0.378,0.000,0.038,,0,599878,regack_01_reg_ack_clear_eco
signoff_09_release_regack,release,0.378,0.000,0.038,,0,599878,signoff_09_releases_1_4_2_2
signoff_09_release_regack90,release,0.456,0.000,0.031,,0,606330,signoff_09_releases_1_4_2_2
signoff_09_release_compact_regack,release,0.434,0.000,0.039,,0,579771,signoff_09_releases_1_4_2_2
