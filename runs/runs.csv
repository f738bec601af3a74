run,level,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,record
synth_1,fca_partition,adb3b9d,synthesis,+0.52,0.00,,,,552117,runs/synthesis.rst
synth_1,fca_top,adb3b9d,synthesis,-1.03,,,,,820337,runs/synthesis.rst
place_partition_1,fca_partition,489fa89,8_place,0.000,0.000,,0.0998,,588028,runs/place_partition_1.rst
place_top_1,fca_top,489fa89,8_place,-4.604,-7.277,,0.0997,,5399269,runs/place_top_1.rst
place_partition_2,fca_partition,3d32ce0,8_place,0.000,0.000,,0.0998,,588043,runs/place_top_2.rst
place_top_2,fca_top,3d32ce0,8_place,0.000,0.000,,0.0999,,5403606,runs/place_top_2.rst
route_partition_1,fca_partition,3d32ce0,9_cts,0.000,0.000,0.000,,,605535,runs/route_partition_1.rst
route_partition_1,fca_partition,3d32ce0,10_route,0.000,0.000,-0.003,0,0,,runs/route_partition_1.rst
route_partition_1,fca_partition,3d32ce0,11_finish,0.000,0.000,0.000,0,0,606845,runs/route_partition_1.rst
route_top_1,fca_top,c444518,10_route,-6.299,-25.297,-0.168,1213,,,runs/route_top_1.rst
route_top_2,fca_top,c444518,8_place,-0.481,-0.481,,0.0901,,5413289,runs/route_top_2.rst
route_top_2,fca_top,c444518,9_cts,0.000,0.000,0.000,,,5431796,runs/route_top_2.rst
route_top_2,fca_top,c444518,10_route,0.000,0.000,0.000,3,0,,runs/route_top_2.rst
route_top_2,fca_top,c444518,11_finish,0.000,0.000,0.000,,0,5444753,runs/route_top_2.rst
route_top_2,fca_top,c444518,12_eco,0.000,0.000,0.000,,0,5444753,runs/route_top_2.rst
route_top_3,fca_top,afccd9e,10_route,-0.111,,,,,,runs/route_top_3.rst
route_top_3,fca_top,cb60d9a,11_finish,0.000,0.000,0.000,,0,,runs/route_top_3.rst
signoff_final,fca_partition,cb60d9a,signoff,+0.060,0.000,+0.095,0,0,607123,runs/signoff/fca_partition.txt
signoff_final,fca_top,cb60d9a,signoff,+0.478,0.000,+0.065,0,0,5456241,runs/signoff/fca_top.txt
route_partition_2,fca_partition,e8a58cd,11_finish,0.000,0.000,0.000,0,0,609402,runs/route_partition_2.rst
route_top_4,fca_top,23bc693,10_route,0.000,0.000,0.000,0,0,,runs/route_top_4.rst
route_top_4,fca_top,23bc693,12_eco,0.000,0.000,0.000,,0,5458457,runs/route_top_4.rst
route_top_4,fca_top,23bc693,signoff_partial,+0.336,0.000,+0.058,0,0,5458457,runs/route_top_4.rst
release_1_0,fca_partition,04442c3,signoff,+0.447,0.000,+0.091,0,0,609402,runs/release.rst
release_1_0,fca_top,04442c3,signoff,+0.227,0.000,+0.076,1,0,5443864,runs/release.rst
synth_taps6,fca_top-taps6,37adca2,synthesis,-0.10,,,,,821762,runs/synthesis.rst
layout_top_taps6,fca_top-taps6,4262add,8_place,-0.268,-0.268,,,,,runs/layout_top_taps6.rst
layout_top_taps6,fca_top-taps6,4262add,10_route,+0.437,0.000,+0.103,3,0,,runs/layout_top_taps6.rst
layout_top_taps6,fca_top-taps6,4262add,12_eco,+0.104,0.000,+0.079,3,0,,runs/layout_top_taps6.rst
layout_top_taps6,fca_top-taps6,4262add,signoff_record,+0.236,0.000,+0.068,3,0,621889,runs/layout_top_taps6.rst
release_1_1_try1,fca_top-taps6,c31b0e3,signoff,+0.236,0.000,+0.068,3,0,,runs/release_1_1.rst
release_1_1_try2,fca_top-taps6,8e9e024,12_eco,-0.004,-0.004,+0.030,2,0,,runs/layout_top_taps6.rst
release_1_1_try2,fca_top-taps6,8e9e024,signoff,+0.140,0.000,+0.080,2,0,629078,runs/release_1_1.rst
release_1_1_try2,fca_top-taps6,8e9e024,flat_timing,-0.002,,+0.019,2,0,,runs/release_1_1.rst
eco_taps6,fca_top-taps6,628908d,12_eco,+0.016,0.000,+0.030,2,0,,runs/layout_top_taps6.rst
eco_taps6,fca_top-taps6,628908d,flat_timing,+0.018,0.000,+0.019,2,0,,runs/layout_top_taps6.rst
eco_taps6,fca_top-taps6,628908d,signoff_record,+0.140,0.000,+0.080,2,0,629107,runs/layout_top_taps6.rst
release_1_1,fca_partition,3d325de,signoff,+0.447,0.000,+0.091,0,0,609402,runs/release_1_1.rst
release_1_1,fca_top,3d325de,signoff,+0.227,0.000,+0.076,1,0,5443864,runs/release_1_1.rst
release_1_1,fca_top-taps6,3d325de,signoff,+0.140,0.000,+0.080,2,0,5594023,runs/release_1_1.rst
margin_taps6,fca_top-taps6,75e05d9,signoff_record,+0.297,0.000,+0.061,0,0,5595436,runs/taps6_margin.rst
release_1_2,fca_partition,3b8147c,signoff,+0.447,0.000,+0.091,0,0,609402,runs/release_1_2.rst
release_1_2,fca_top,3b8147c,signoff,+0.227,0.000,+0.076,1,0,5443864,runs/release_1_2.rst
release_1_2,fca_top-taps6,3b8147c,signoff,+0.297,0.000,+0.061,0,0,5595436,runs/release_1_2.rst
route_top_5,fca_top,cedf9db,trial_signoff_slack,+0.337,,+0.090,0,0,579948,runs/route_top_5.rst
route_top_5_tracks,fca_top-taps6,cedf9db,trial_signoff_slack,+0.072,,+0.083,0,0,,runs/route_top_5.rst
release_1_2_af8236a,fca_partition,af8236a,signoff,+0.447,0.000,+0.091,0,0,609402,runs/release_1_2.rst
release_1_2_af8236a,fca_top,af8236a,signoff,+0.227,0.000,+0.076,1,0,5443864,runs/release_1_2.rst
release_1_2_af8236a,fca_top-taps6,af8236a,signoff,+0.297,0.000,+0.061,0,0,5595436,runs/release_1_2.rst
release_1_2_74f6422,fca_partition,74f6422,signoff,+0.447,0.000,+0.091,0,0,609402,runs/release_1_2.rst
release_1_2_74f6422,fca_top,74f6422,signoff,+0.337,0.000,+0.090,0,0,5443885,runs/release_1_2.rst
release_1_2_74f6422,fca_top-taps6,74f6422,signoff,+0.297,0.000,+0.061,0,0,5595436,runs/release_1_2.rst
kit_liberty_74f6422,fca_partition,951a573,signoff slack,+0.397,0.000,+0.071,0,0,609402,runs/kit_liberty.rst
kit_liberty_74f6422,fca_top,951a573,signoff slack,+0.304,0.000,+0.063,0,0,5443885,runs/kit_liberty.rst
kit_liberty_74f6422,fca_top-taps6,951a573,signoff slack,+0.202,0.000,+0.040,0,0,5595436,runs/kit_liberty.rst
partition_extraction,fca_partition,951a573,trial_signoff_slack,+0.397,,+0.071,,,609402,runs/partition_extraction.rst
partition_extraction,fca_top,951a573,trial_signoff_slack,+0.344,,+0.064,0,0,5446801,runs/partition_extraction.rst
partition_extraction,fca_top-taps6,951a573,trial_signoff_slack,+0.115,,+0.012,1,0,5598506,runs/partition_extraction.rst
release_1_3_ec37675,fca_partition,ec37675,signoff,+0.397,0.000,+0.071,0,0,609402,runs/release_1_3.rst
release_1_3_ec37675,fca_top,ec37675,signoff,+0.344,0.000,+0.064,0,0,5446801,runs/release_1_3.rst
release_1_3_ec37675,fca_top-taps6,ec37675,signoff,+0.222,0.000,+0.032,1,0,5598506,runs/release_1_3.rst
release_1_3_ec37675,fca_top-invert,ec37675,signoff,+0.080,0.000,+0.041,,0,5598506,runs/release_1_3.rst
release_1_3_7677177,fca_partition,7677177,signoff,+0.397,0.000,+0.071,0,0,609402,runs/release_1_3.rst
release_1_3_7677177,fca_top,7677177,signoff,+0.344,0.000,+0.064,0,0,5446801,runs/release_1_3.rst
release_1_3_7677177,fca_top-taps6,7677177,signoff,+0.222,0.000,+0.032,1,0,5598512,runs/release_1_3.rst
release_1_3_7677177,fca_top-invert,7677177,signoff,+0.048,0.000,+0.043,,0,5599796,runs/release_1_3.rst
release_1_3_82d7a32,fca_partition,82d7a32,signoff,+0.397,0.000,+0.071,0,0,609402,runs/release_1_3.rst
release_1_3_82d7a32,fca_top,82d7a32,signoff,+0.344,0.000,+0.064,0,0,5446801,runs/release_1_3.rst
release_1_3_82d7a32,fca_top-taps6,82d7a32,signoff,+0.222,0.000,+0.032,1,0,5598512,runs/release_1_3.rst
release_1_3_82d7a32,fca_top-invert,82d7a32,signoff,+0.222,0.000,+0.028,,0,5599482,runs/release_1_3.rst
release_1_4_22afa87,fca_partition,22afa87,signoff,+0.478,0.000,+0.071,0,0,609856,runs/release_1_4.rst
release_1_4_22afa87,fca_top,22afa87,signoff,+0.482,0.000,+0.042,1,0,5449799,runs/release_1_4.rst
release_1_4_22afa87,fca_top-taps6,22afa87,signoff,+0.234,0.000,+0.066,1,0,5601083,runs/release_1_4.rst
release_1_4_22afa87,fca_top-invert,22afa87,signoff,+0.250,0.000,+0.072,,0,5602010,runs/release_1_4.rst
release_1_5_ea9af8f,fca_partition,ea9af8f,signoff,+0.478,0.000,+0.071,0,0,609855,runs/release_1_5.rst
release_1_5_ea9af8f,fca_top,ea9af8f,signoff,+0.184,0.000,+0.079,,0,5467003,runs/release_1_5.rst
release_1_5_ea9af8f,fca_top-taps6,ea9af8f,signoff,+0.240,0.000,+0.057,,0,5598456,runs/release_1_5.rst
release_1_5_ea9af8f,fca_top-invert,ea9af8f,signoff,+0.242,0.000,+0.056,,0,5599395,runs/release_1_5.rst
release_1_5_4563450,fca_top,4563450,signoff,+0.119,0.000,+0.050,,0,5462873,runs/release_1_5.rst
