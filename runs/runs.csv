run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2
tile-r01,tile,synth,c3d9879,,,,,,,
tile-r02,tile,place,c3d9879,2.3,0.0,5.2,,,21188,2516.4
tile-r03,tile,place,c3d9879,3.9,0.0,5.0,,,15740,2052.5
tile-r04,tile,place,c3d9879,32.1,0.0,5.2,,,14335,1896.6
tile-r05,tile,place,c3d9879,4.5,0.0,4.8,,,21085,2494.1
tile-r06,tile,place,c3d9879,20.9,0.0,4.8,,,14260,1885.0
tile-r07,tile,place,c3d9879,37.2,0.0,5.0,,,15725,2052.3
tile-r08,tile,place,c3d9879,-5.9,-5.9,5.6,,,13471,1560.9
tile-r09,tile,place,c3d9879,26.5,0.0,4.8,,,14287,1887.2
tile-r10,tile,place,c3d9879,30.9,0.0,5.1,,,14215,1883.8
tile-r11,tile,place,c3d9879,34.7,0.0,4.8,,,14259,1883.5
tile-r12,tile,place,c3d9879,26.1,0.0,4.8,,,14275,1885.9
tile-r13,tile,place,3e601cc,31.2,0.0,5.0,,,14269,1886.6
tile-r14,tile,global_place,3e601cc,,,,,,14167,
tile-r15,tile,place,39d10da,12.5,0.0,8.3,,,16488,2101.3
tile-r16,tile,place,98ef0f7,101.1,0.0,4.7,,,16274,2151.0
tile-r17,tile,cts,2df404d,78.2,0.0,10.2,,,17584,2273.2
tile-r18,tile,cts,2df404d,80.8,0.0,10.0,,,17368,2237.3
tile-r19,tile,signoff,2df404d,42.1,0.0,5.8,0,0,16216,2171.5
tile-r20,tile,signoff,e6d5476,46.6,0.0,10.1,0,0,16415,2191.7
top-r01,top,place,2cd2aa6,-1447.0,-222101.3,10.4,,,45481,5534.0
top-r02,top,synth,2cd2aa6,-333.4,-10288.9,,,,51739,5698.4
top-r03,top,synth,1eccb27,-77.0,-1556.2,,,,52500,5516.6
top-r04,top,place,1eccb27,-248.2,-10133.9,5.2,,,54504,6679.0
top-r05,top,place,1eccb27,-508.1,-15157.8,5.2,,,54918,6738.0
top-rtl-r01,top,place,c14ac1b,10.6,0.0,5.0,,,56245,6770.0
top-r06,top,place,1eccb27,,,,,,,
top-r07,top,place,6193525,-545.3,-37323.3,5.0,,,54505,6681.0
tile-r21,tile,signoff,a7517a8,46.6,0.0,10.1,0,0,16415,2191.7
top-r08,top,place,a7517a8,10.6,0.0,5.0,,,56245,6770.0
top-r09,top,cts,9198b3f,4.1,0.0,12.0,,,,
top-r10,top,global_route,9198b3f,-31.2,-198.8,5.3,0,,,
top-r11,top,global_route,ad716b8,-210.6,-6134.6,5.1,0,,,
top-r11,top,route,ad716b8,-101.4,-4758.9,1.9,0,0,57989,7027.5
top-r11,top,signoff,ad716b8,-101.4,-4758.9,-2.6,0,36,57989,7027.5
top-r12,top,place,6cc9f70,5.7,0.0,5.0,,,58931,6891.0
top-r12,top,cts,6cc9f70,1.4,0.0,11.7,,,,
top-r12,top,global_route,6cc9f70,-1.0,-1.0,8.0,0,,,
top-r12,top,route,6cc9f70,-40.4,-1492.5,-55.6,0,0,,
tile-r22,tile,route,029573d,-10.6,-225.0,-0.2,0,0,16591,2219.7
tile-r22,tile,signoff,029573d,156.2,0.0,7.6,0,0,16591,2219.7
top-r13,top,place,cd0bd6b,-574.4,-566194.8,5.1,,,59599,7051.0
top-r14,top,place,0e7aea4,5.0,0.0,5.0,,,59179,6973.0
top-r14,top,cts,0e7aea4,-0.5,-0.5,12.0,,,,
top-r14,top,global_route,0e7aea4,1.4,0.0,8.0,0,,,
top-r15,top,place,38ea0ac,5.0,0.0,5.0,,,59179,6973.0
top-r15,top,cts,38ea0ac,5.2,0.0,12.0,,,,
top-r15,top,global_route,ba8e005,3.0,0.0,8.0,0,,,
top-r15,top,detail_route,444c22f,-40.6,-1272.8,0.3,,0,,
top-r15,top,eco_round1,6fd149e,-20.3,-204.1,4.6,,0,,
top-r15,top,eco_round2,6fd149e,-12.9,-84.0,4.6,,0,,
top-r15,top,final,d5a84ba,7.6,0.0,4.0,,0,61321,7295.4
tile-r23,tile,signoff,a26395f,156.2,0.0,7.6,0,0,16591,2219.7
top-r16,top,place,a26395f,5.0,0.0,5.0,,,59179,6973.0
top-r16,top,cts,a26395f,5.2,0.0,12.0,,,,
top-r16,top,global_route,a26395f,3.1,0.0,8.0,0,,,
top-r16,top,detail_route,a26395f,-40.5,-917.5,0.6,,0,,
top-r16,top,eco_round1,a26395f,-17.0,-124.1,4.8,,0,,
top-r16,top,eco_round2,a26395f,-1.3,-1.3,4.7,,0,,
top-r16,top,final,a26395f,9.3,0.0,4.7,,0,61542,7319.1
top-r16,top,signoff,a26395f,9.3,0.0,4.7,0,0,61542,7319.1
top-c1,top,cts,b5c293a,5.7,0.0,11.8,,,,
top-c1,top,global_route,b5c293a,20.2,0.0,14.0,0,,,
top-c1,top,detail_route,b5c293a,-16.1,-117.7,1.0,,0,,
top-c1,top,eco_round1,26afc51,,,,,,,
top-c1,top,eco_round1_full_route,b35fa5c,-1.9,-1.9,11.3,,0,,
tile-r24,tile,signoff,c525dd0,156.2,0.0,7.6,0,0,16591,2219.7
top-r17,top,place,c525dd0,5.0,0.0,5.0,,,,
top-r17,top,cts,c525dd0,5.7,0.0,11.8,,,,
top-r17,top,global_route,c525dd0,20.0,0.0,14.0,0,,,
top-r17,top,detail_route,c525dd0,-11.6,-54.4,8.9,,0,,
top-r17,top,eco_round1,fdfc635,-6.5,-6.5,13.0,,0,,
top-r17,top,eco_round2,fdfc635,11.3,0.0,14.0,,0,,
top-r17,top,vt_swap_first,fdfc635,25.0,0.0,9.9,,,,
top-r17,top,final,e39c495,25.0,0.0,12.9,,0,,
top-r17,top,signoff,e39c495,25.0,0.0,12.9,0,0,61345,7252.7
top-r18,top,place,60807d0,5.9,0.0,5.0,,,,
top-r18,top,cts,60807d0,5.0,0.0,12.0,,,,
top-r18,top,global_route,60807d0,20.3,0.0,14.0,0,,,
top-r18,top,detail_route,60807d0,-22.3,-291.9,4.2,,0,,
top-r18,top,eco_round1,4ef7610,-31.4,-143.4,12.5,,0,,
top-r18,top,eco_round2,4ef7610,-23.1,-44.3,13.6,,0,,
top-r18,top,vt_swap_before_split,4ef7610,25.1,0.0,13.6,,,,
top-r18,top,slew_split,c156a8d,4.0,0.0,13.6,,0,,
top-r18,top,final,df1cdb1,25.2,0.0,13.6,,0,,
top-r18,top,signoff,df1cdb1,25.2,0.0,13.6,0,0,62005,7370.0
tile-r25,tile,signoff,df1cdb1,156.2,0.0,7.6,0,0,16591,2219.7
tile-r26,tile,signoff,635cd22,156.2,0.0,7.6,0,0,16591,2219.7
top-r19,top,signoff,635cd22,26.7,0.0,13.0,0,0,62002,7367.7
