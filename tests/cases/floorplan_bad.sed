# Spoils a placed DEF for the floorplan check, which must then fail on these three
# Statistics RAM turned to face north
/stats[^ ]* RM_IHPSG13_1P_512x64_c2_bm_bist + / s/ N ;$/ FS ;/
# fetch_req_valid moved to the west edge
/^ *- fetch_req_valid + NET/,/PLACED/ s/PLACED ( [0-9]* [0-9]* ) [A-Z]* ;/PLACED ( 100 900000 ) E ;/
# The outline of the first full pass, 2618.88 x 1765.26 um
s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 2618880 1765260 ) ;/
