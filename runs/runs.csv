run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001-first-placement,detail_place,-0.422,-0.53,-0.66,,,2357788
004-routed,detail_route,0.760,0.00,0.053,0,0,2396963
