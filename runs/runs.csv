run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,date
slice_place_h110,slice,place,41.5,0.0,12.6,14,,9527,55249,2026-12-20
slice_place_h112,slice,place,41.9,0.0,12.6,0,,9688,59600,2026-12-20
