run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,date
slice_place_h110,slice,place,41.5,0.0,12.6,14,,9527,55249,2026-12-20
slice_place_h112,slice,place,41.9,0.0,12.6,0,,9688,59600,2026-12-20
top_place_scan_in_repair,top,place,-199.1,-5171.6,-16.5,,,,,2026-12-20
top_place_scan_apart,top,place,-232.6,-8694.6,0.8,,,13104,91267,2026-12-20
top_place_rtl_0600,top,place,-246.3,-8460.1,-0.2,,,13266,89942,2026-12-20
slice_route_bank_order,slice,route,-248.8,,5.1,18,26726,,,2026-12-20
slice_route_taller,slice,route,-163.4,,5.1,0,5631,,,2026-12-20
slice_cts,slice,cts,2.8,0.0,5.1,,,10116,64170,2026-12-20
slice_route_bit_order,slice,route,56.5,0.0,-2.8,0,0,10134,64463,2026-12-20
slice_eco,slice,eco,56.5,0.0,5.2,0,0,10136,64496,2026-12-20
slice_signoff_first,slice,signoff,52.2,0.0,1.4,0,0,10136,64496,2026-12-20
slice_final,slice,finish,46.4,0.0,9.1,0,0,10156,64841,2026-12-20
slice_signoff_check,slice,signoff,50.1,0.0,4.0,0,0,10156,64841,2026-12-20
top_place_scan,top,place,-5.2,-20.0,-6.3,,,,,2026-12-20
top_cts_first,top,cts,-158.2,-1890.7,5.5,,,,,2026-12-20
top_cts_sram_leaf,top,cts,-4.2,-4.2,5.7,,,,,2026-12-20
top_route_abstract,top,route,,,,0,,,,2026-12-20
top_route_standin,top,route,-127.4,-11552.2,5.4,0,12256,,,2026-12-20
top_place_rtl_0710,top,place,-82.6,-579.5,-6.1,,,,,2026-12-20
top_route_pins_open,top,route,-168.5,-7309.1,5.2,0,10149,,,2026-12-20
top_route_edge_rows,top,route,-161.6,-62927.4,5.3,0,15425,14536,91367,2026-12-20
top_route_above_pins,top,route,-170.5,-106578.4,2.2,0,16318,,,2026-12-20
top_route_no_design_repair,top,route,-31.8,-695.4,5.0,0,17660,,,2026-12-20
top_route_final,top,route,-46.5,-1603.6,5.1,0,10102,15985,95429,2026-12-20
slice_place_pin_strip,slice,place,22.7,0.0,12.8,,,,,2026-12-20
slice_final_pin_strip,slice,finish,38.6,0.0,9.1,0,0,10078,63908,2026-12-20
slice_signoff_pin_strip,slice,signoff,52.9,0.0,0.5,0,0,10078,63908,2026-12-20
top_route_pin_strip,top,route,-185.7,-108918.9,5.4,0,39,,,2026-12-20
top_eco_pin_strip,top,eco,-176.0,-95108.8,-24.6,0,446,,,2026-12-20
top_route_sram_straps,top,route,-17.3,-33.8,5.6,0,0,,,2026-12-20
top_eco_no_margin,top,finish,-7.1,-9.6,4.5,0,0,,,2026-12-20
top_eco_margin_20,top,finish,-24.4,-26.4,4.5,0,0,,,2026-12-20
top_eco_two_rounds,top,finish,10.0,0.0,5.2,0,0,,93962,2026-12-20
slice_outline_114,slice,signoff,83.3,0.0,6.7,0,0,10170,,2026-12-21
top_report_085aff8_signoff_wires,top,report,-26.5,-39.7,-4.3,,,,,2026-12-21
top_report_old_outline_signoff_wires,top,report,-19.2,-125.4,10.2,,,,,2026-12-21
top_report_114_signoff_wires,top,report,-19.3,-44.5,7.2,,,,,2026-12-21
top_eco2_114_signoff_wires,top,finish,-8.5,-29.9,5.3,,0,,,2026-12-21
slice_signoff_114,slice,signoff,83.3,0.0,6.7,,0,10170,51497,2026-12-21
top_layout_a_wire_length,top,finish,16.0,0.0,2.1,,0,,,2026-12-21
top_layout_b_north_strip,top,finish,9.5,0.0,4.2,,0,,,2026-12-21
top_layout_c_north_strip_no_eco3,top,finish,18.3,0.0,5.1,,0,,,2026-12-21
top_layout_c_signoff_timing,top,signoff,17.7,0.0,5.0,,,,,2026-12-21
b0_slice_eco,slice,finish,18.0,0.0,6.5,,0,,,2026-12-21
b0_slice_eco_signoff_timing,slice,signoff,27.6,,6.4,,,,,2026-12-21
b0_top_eco,top,finish,3.9,0.0,5.2,,0,,,2026-12-21
b0_flat_timing,both,signoff,3.6,0.0,5.2,,,,,2026-12-21
b0_top_eco_signoff_timing,top,signoff,3.8,,5.2,,,,,2026-12-21
top_layout_d_refcount_fix,top,finish,24.4,0.0,5.2,,0,,,2026-12-21
top_layout_d_signoff_timing,top,signoff,24.9,0.0,5.2,,,,,2026-12-21
top_layout_e_port_faults,top,finish,10.8,0.0,5.2,,0,,,2026-12-22
b0_top_eco_layout_e,top,finish,5.5,0.0,5.2,,0,,,2026-12-22
top_layout_f_port_buffers,top,finish,10.8,0.0,5.2,,0,,,2026-12-22
top_layout_f_flat_timing,both,signoff,10.9,0.0,5.2,,,,,2026-12-22
b0_top_eco_layout_f,top,finish,5.5,0.0,5.2,,0,,,2026-12-22
b0_flat_timing_layout_f,both,signoff,5.2,0.0,5.3,,,,,2026-12-22
top_layout_f_signoff_timing,top,signoff,36.6,0.0,5.2,,,,,2026-12-22
b0_top_eco_layout_f_signoff_timing,top,signoff,5.4,,5.2,,,,,2026-12-22
top_layout_g_finish,top,finish,17.6,0.0,5.1,,0,,,2026-12-22
top_layout_g_flat_timing,both,signoff,17.0,0.0,4.5,,,,,2026-12-22
b0_top_eco_layout_g,top,finish,17.8,0.0,4.8,,0,,,2026-12-22
b0_flat_timing_layout_g,both,signoff,17.2,0.0,4.5,,,,,2026-12-22
top_layout_g_signoff_timing,top,signoff,20.4,0.0,4.8,,,,,2026-12-23
b0_top_eco_layout_g_signoff_timing,top,signoff,18.4,,4.8,,,,,2026-12-23
top_supply_points_first_finish,top,finish,-12.1,-12.1,5.2,,0,,,2026-12-23
top_supply_points_skew_finish,top,finish,10.2,0.0,5.2,,0,,,2026-12-23
top_layout_h_finish,top,finish,10.0,0.0,5.1,,0,,,2026-12-23
top_layout_h_flat_timing,both,signoff,9.4,0.0,5.1,,,,,2026-12-23
b0_top_eco_layout_h_first,top,finish,10.8,0.0,5.1,,0,,,2026-12-23
b0_top_eco_layout_h,top,finish,11.0,0.0,5.1,,0,,,2026-12-23
b0_flat_timing_layout_h_first,both,signoff,10.2,0.0,5.1,,,,,2026-12-23
b0_flat_timing_layout_h,both,signoff,11.0,0.0,5.1,,,,,2026-12-23
top_layout_h_signoff_timing,top,signoff,10.5,0.0,5.2,,,,,2026-12-23
b0_top_eco_layout_h_signoff_timing,top,signoff,15.4,,5.2,,,,,2026-12-23
