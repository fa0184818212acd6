run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,date
slice_place_h110,slice,place,41.5,0.0,12.6,14,,9527,55249,2026-12-20
slice_place_h112,slice,place,41.9,0.0,12.6,0,,9688,59600,2026-12-20
top_place_scan_in_repair,top,place,-199.1,-5171.6,-16.5,,,,,2026-12-20
top_place_scan_apart,top,place,-232.6,-8694.6,0.8,,,13104,91267,2026-12-20
top_place_rtl_0600,top,place,-246.3,-8460.1,-0.2,,,13266,89942,2026-12-20
