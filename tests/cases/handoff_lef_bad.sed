# Spoils the block's abstract LEF for the handoff-lef-bad target, which must then fail on both pins
# fetch_req_valid moved along the north edge to x = 100 um
/^  PIN fetch_req_valid$/,/^  END fetch_req_valid$/ s/RECT  *[0-9.]* \([0-9.]*\) [0-9.]* \([0-9.]*\) ;/RECT  100.06 \1 100.26 \2 ;/
# sv_valid taken from Metal3 to Metal2
/^  PIN sv_valid$/,/^  END sv_valid$/ s/^\( *\)LAYER Metal3 ;/\1LAYER Metal2 ;/
