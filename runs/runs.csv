run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001-first-placement,detail_place,-0.422,-0.53,-0.66,,,2357788
004-routed,detail_route,0.760,0.00,0.053,0,0,2396963
005-clock-trunk,detail_route,0.643,0.00,0.037,0,0,2422377
006-signoff-routed,signoff,0.760,0.00,0.053,0,0,2396963
007-signoff,signoff,0.637,0.00,0.029,0,0,2422377
008-clean-rebuild,signoff,0.637,0.00,0.029,0,0,2422377
009-outline-3-2,signoff,0.555,0.00,0.066,0,0,2422336
010-gates-at-registers,signoff,0.647,0.00,0.060,0,0,2419755
011-release-clean-clone,signoff,0.647,0.00,0.060,0,0,2419759
012-power-em,em,,,,,,
013-release-1.0.1,signoff,0.647,0.00,0.060,0,0,2419759
014-grade-133-released,signoff,-0.186,-23.16,0.060,0,0,2419759
015-macro-clocks-ahead,signoff,0.168,0.00,0.072,0,0,2423435
016-power-em-two-rates,em,,,,,,
017-release-1.1,signoff,0.180,0.00,0.061,0,0,2422552
018-eco1,signoff,0.180,0.00,0.061,0,0,2424097
019-release-1.2,signoff,0.180,0.00,0.061,0,0,2424097
020-eco2,eco2 own timing 7.5 ns,0.159,0.00,0.082,0,0,2444500
021-tap-trial,trial slack 133 MHz,0.176,0.00,0.061,0,0,2444500
022-release-1.3,signoff,0.179,0.00,0.061,0,0,2444500
023-eco3,eco3 own timing 7.5 ns,0.159,0.00,0.082,0,0,2444500
024-release-1.4,signoff,0.179,0.00,0.061,0,0,2444500
025-rev2-plan,detail_place,-0.330,-2.96,-0.66,,,2396595
026-rev2-layouts,slack 133 MHz (rev2g),0.173,0.00,0.0595,0,0,2455588
027-release-2.0,signoff,0.173,0.00,0.0595,0,0,2455588
028-eco4,eco4 own timing 7.5 ns,0.189,0.00,0.088,0,0,2455588
029-release-2.1,signoff,0.173,0.00,0.0592,0,0,2455588
030-eco5,eco5 own timing 7.5 ns,0.19,0.00,0.09,0,0,2455588
031-release-2.2,signoff,0.173,0.00,0.0592,0,0,2455588
