run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,record
slice-stub,hxm_slice,place,-457.9,-119272.8,36.4,,not run,728.1,33.3,4144,hxm_slice_place.rst
slice-01,hxm_slice,place,-286.4,-221315.3,4.8,,not run,6503.7,62.1,47098,hxm_slice_place.rst
slice-02,hxm_slice,place,-34.2,-2004.4,-4.7,,not run,6311.6,61.1,44786,hxm_slice_place.rst
slice-03,hxm_slice,place,3.2,0.0,2.7,0.0992,not run,6302.0,61.1,44203,hxm_slice_place.rst
slice-04,hxm_slice,place,21.7,0.0,-6.5,0.0992,not run,6455.5,61.9,45205,hxm_slice_place.rst
slice-cts-01,hxm_slice,cts,-1.9,-2.3,-7.1,,not run,6758.5,63.4,47952,hxm_slice_place.rst
top-01,hxm_top,place,-213.6,-106050.5,37.9,,not run,3048.9,73.9,23127,hxm_top_place.rst
top-02,hxm_top,place,-38.8,-113.3,9.8,,not run,2998.9,73.8,22943,hxm_top_place.rst
top-03,hxm_top,place,-72.7,-252.5,23.7,0.0999,not run,2558.9,73.6,18701,hxm_top_place.rst
top-04,hxm_top,place,-102.3,-674.4,37.7,,not run,2647.1,73.7,19436,hxm_top_place.rst
top-05,hxm_top,place,-42.8,-42.8,26.4,0.0999,not run,2608.9,73.7,19102,hxm_top_place.rst
top-cts-01,hxm_top,cts,-4006.6,-9339029.0,-2793.8,,not run,3335.8,74.0,24349,hxm_top_place.rst
top-cts-02,hxm_top,cts,-363.1,-188103.2,-0.5,,not run,2822.1,73.8,20624,hxm_top_place.rst
slice-05,hxm_slice,place,-0.7,-1.3,3.1,0.0994,not run,6430.4,50.2,44872,hxm_slice_place.rst
slice-06,hxm_slice,place,46.0,0.0,3.1,0.0994,not run,6430.7,50.2,44874,hxm_slice_place.rst
top-06,hxm_top,place,-121.1,-391.2,13.0,0.0999,not run,2606.3,75.7,19012,hxm_top_place.rst
slice-07,hxm_slice,place,46.0,0.0,3.1,0.0994,not run,6430.7,50.2,44874,hxm_slice_place.rst
top-07,hxm_top,place,20.8,0.0,14.8,0.0999,not run,2678.3,75.8,20149,hxm_top_place.rst
slice-cts-02,hxm_slice,cts,-27.4,-43.2,-3.7,,not run,6818.6,51.8,47712,hxm_slice_route.rst
slice-cts-03,hxm_slice,cts,10.6,0.0,-3.7,,not run,6820.8,51.8,47740,hxm_slice_route.rst
slice-cts-04,hxm_slice,cts,24.3,0.0,-0.3,,not run,7565.6,54.8,55907,hxm_slice_route.rst
slice-grt-01,hxm_slice,grt,6.7,0.0,-4.7,0.0,not run,7597.4,54.9,56267,hxm_slice_route.rst
slice-route-01,hxm_slice,route,1.8,0.0,-31.0,0.0,4 markers,7597.4,54.9,56267,hxm_slice_route.rst
top-cts-03,hxm_top,cts,-408.8,-149528.2,-0.3,,not run,2908.7,75.8,21847,hxm_top_route.rst
top-cts-04,hxm_top,cts,-280.2,-13944.9,-2.0,,not run,,75.8,21428,hxm_top_route.rst
top-cts-05,hxm_top,cts,-173.9,-5075.0,-0.4,,not run,3099.6,75.9,21890,hxm_top_route.rst
top-cts-06,hxm_top,cts,-187.5,-2838.5,-10.9,,not run,,75.9,,hxm_top_route.rst
top-grt-01,hxm_top,grt,-256.3,-35752.5,-20.0,0.0,not run,3671.9,76.1,29504,hxm_top_route.rst
top-route-01,hxm_top,route,-241.7,-54814.5,-32.1,0.0,0 markers,3671.9,76.1,29504,hxm_top_route.rst
slice-cts-07,hxm_slice,cts,2.1,0.0,-2.0,,not run,7314.1,53.8,51362,slice_clock.rst
slice-08,hxm_slice,place,46.7,0.0,3.3,,not run,6469.2,50.3,45277,rc_fit.rst
top-trunk-01,hxm_top,cts,-172.2,,-36.5,,not run,,,,hxm_top_trunk.rst
top-trunk-02,hxm_top,cts,-172.2,,-44.4,,not run,,,,hxm_top_trunk.rst
top-trunk-03,hxm_top,cts,-173.5,-7171.0,-24.5,,not run,3303.8,76.0,25538,hxm_top_trunk.rst
top-trunk-04,hxm_top,cts,-173.7,-12339.7,-35.6,,not run,,,28105,hxm_top_trunk.rst
top-trunk-05,hxm_top,cts,-173.5,-7394.8,-20.7,,not run,3276.7,76.0,25173,hxm_top_trunk.rst
top-trunk-grt-01,hxm_top,grt,-294.0,-16767.4,-30.4,0.0,not run,3385.8,76.0,25865,hxm_top_trunk.rst
top-trunk-grt-02,hxm_top,grt,-256.8,-42419.3,-25.0,0.0,not run,3383.9,76.0,25760,hxm_top_trunk.rst
slice-cts-05,hxm_slice,cts,-66.6,-915.6,-10.6,,not run,7730.9,55.5,57931,rc_fit.rst
slice-09,hxm_slice,place,47.3,0.0,2.7,,not run,6422.4,50.2,44853,rc_fit.rst
slice-cts-06,hxm_slice,cts,5.0,0.0,-1.1,,not run,7595.7,54.9,56382,rc_fit.rst
slice-grt-02,hxm_slice,grt,9.5,0.0,-7.3,0.0,not run,7619.4,55.0,56676,rc_fit.rst
slice-eco-01,hxm_slice,eco,,,,,stopped on DRT-1231,,,,route_eco.rst
slice-eco-02,hxm_slice,eco,,,,,stopped on DRT-1231,,,,route_eco.rst
slice-grt-03,hxm_slice,grt,-182.0,-12114.2,-4.1,0.0,not run,8369.7,53.7,59915,slice_clock.rst
slice-route-02,hxm_slice,route,-204.1,-20002.5,-13.8,0.0,0 markers,8369.7,53.7,59915,second_pass.rst
top-place-02,hxm_top,place,60.6,0.0,26.3,,not run,3860.6,76.9,25239,second_pass.rst
top-cts-07,hxm_top,cts,-90.3,-707.2,-73.8,,not run,5261.0,77.4,38824,second_pass.rst
top-grt-02,hxm_top,grt,-136.4,-4375.6,-69.7,0.0,not run,5202.0,77.4,37195,second_pass.rst
slice-place-10,hxm_slice,place,43.1,0.0,,,not run,,50.7,,second_pass.rst
slice-cts-08,hxm_slice,cts,-9.1,-50.1,-0.6,,not run,8676.1,54.8,62567,second_pass.rst
slice-grt-04,hxm_slice,grt,-9.3,-79.5,-4.7,0.0,not run,8721.2,55.0,63092,second_pass.rst
top-route-02,hxm_top,route,-148.7,-57440.9,-102.0,0.0,0 violations,5202.0,77.4,37195,second_pass.rst
slice-place-11,hxm_slice,place,43.1,0.0,3.1,,not run,7579.8,50.7,53829,third_pass.rst
slice-cts-09,hxm_slice,cts,-9.1,-49.1,-5.5,,not run,8459.9,54.0,59576,third_pass.rst
slice-cts-10,hxm_slice,cts,-9.1,-54.9,0.0,,not run,8427.9,53.9,59130,third_pass.rst
slice-grt-05,hxm_slice,grt,-12.9,-243.8,5.7,0.0,not run,8848.6,55.5,64802,third_pass.rst
slice-route-03,hxm_slice,route,-49.3,-1277.3,-0.1,0.0,0 violations,8848.6,55.5,64802,third_pass.rst
top-place-03,hxm_top,place,57.8,0.0,22.0,,not run,3877.1,76.9,25281,third_pass.rst
top-cts-08,hxm_top,cts,-26.2,-189.2,-43.3,,not run,4983.1,77.3,34776,third_pass.rst
top-grt-03,hxm_top,grt,-26.6,-237.2,-15.8,0.0,not run,5063.4,77.3,35216,third_pass.rst
slice-eco-04,hxm_slice,eco,,,,,stopped (out of memory),,,,route_eco.rst
slice-eco-05,hxm_slice,eco,-49.0,,3.9,,0 violations,,,,route_eco.rst
slice-place-12,hxm_slice,place,46.1,0.0,3.2,,not run,7684.7,51.1,55512,fourth_pass.rst
slice-cts-11,hxm_slice,cts,-57.8,-885.9,-0.9,,not run,,,61046,fourth_pass.rst
slice-cts-12,hxm_slice,cts,-55.3,-920.5,-0.9,,not run,8580.4,54.5,61028,fourth_pass.rst
slice-grt-06,hxm_slice,grt,-65.2,-3388.4,2.9,,not run,8989.5,56.0,66571,fourth_pass.rst
slice-cts-13,hxm_slice,cts,-117.1,-3814.7,-4.7,,not run,8480.7,54.1,60613,fourth_pass.rst
slice-eco-06,hxm_slice,eco,-13.3,,-1.8,,0 violations,,,,fourth_pass.rst
top-place-04,hxm_top,place,59.0,0.0,12.9,,not run,3865.2,76.9,25800,fourth_pass.rst
top-cts-09,hxm_top,cts,-11.4,-87.9,-63.1,,not run,5220.6,77.4,39190,fourth_pass.rst
top-cts-10,hxm_top,cts,-20.9,-2792.9,-38.4,,not run,,,,fourth_pass.rst
top-cts-11,hxm_top,cts,-20.9,-551.4,-36.4,,not run,,,,fourth_pass.rst
top-cts-12,hxm_top,cts,-33.5,-262.0,-42.3,,not run,4977.7,77.3,35112,fourth_pass.rst
top-grt-04,hxm_top,grt,-78.4,-1342.6,-39.6,,not run,5351.0,77.4,39502,fourth_pass.rst
top-cts-13,hxm_top,cts,-114.9,-39161.8,0.0,,not run,4395.7,77.1,27482,fourth_pass.rst
slice-eco-07,hxm_slice,eco,-33.4,,1.0,,0 violations,8879.3,55.6,64960,fourth_pass.rst
slice-cts-14,hxm_slice,cts,-13.7,-67.5,0.0,,not run,8334.4,53.6,59283,fifth_pass.rst
slice-cts-15,hxm_slice,cts,2.1,0.0,-0.3,,not run,8327.6,53.5,59067,fifth_pass.rst
slice-cts-16,hxm_slice,cts,3.5,0.0,0.0,,not run,8226.6,53.1,58350,fifth_pass.rst
slice-grt-07,hxm_slice,grt,6.0,0.0,7.0,0.0,not run,8725.6,55.0,64487,fifth_pass.rst
top-place-05,hxm_top,place,60.6,0.0,28.8,,not run,3954.9,77.0,25465,fifth_pass.rst
top-cts-14,hxm_top,cts,-42.5,-325.6,-27.0,,not run,4981.8,77.3,33911,fifth_pass.rst
top-grt-05,hxm_top,grt,-63.4,-919.7,-26.2,0.0,not run,5140.4,77.4,35297,fifth_pass.rst
top-place-06,hxm_top,place,60.4,0.0,30.9,,not run,3875.1,76.9,25215,fifth_pass.rst
top-cts-15,hxm_top,cts,-15.3,-107.7,-30.8,,not run,4783.3,77.2,32040,fifth_pass.rst
top-grt-06,hxm_top,grt,-39.9,-403.2,-34.5,0.0,not run,4940.8,77.3,33544,fifth_pass.rst
slice-cts-17,hxm_slice,cts,-43.0,-347.9,-0.3,,not run,8418.4,53.9,60312,fifth_pass.rst
slice-route-04,hxm_slice,route,-39.8,,-1.1,0.0,0 violations,8725.6,55.0,64487,fifth_pass.rst
slice-eco-08,hxm_slice,eco,-8.7,-21.8,5.3,,0 violations,8758.4,55.6,64648,fifth_pass.rst
slice-eco-09,hxm_slice,eco,2.4,0.0,4.6,,0 violations,8776.3,55.2,64716,fifth_pass.rst
slice-cts-18,hxm_slice,cts,-30.4,-272.4,0.0,,not run,8307.5,53.5,58728,sixth_pass.rst
slice-cts-19,hxm_slice,cts,-17.0,-110.2,0.0,,not run,8231.7,53.2,57689,sixth_pass.rst
slice-cts-20,hxm_slice,cts,-1.5,-1.5,0.0,,not run,8286.4,53.4,58417,sixth_pass.rst
slice-grt-08,hxm_slice,grt,-20.2,-92.0,7.9,0.0,not run,8800.1,55.3,65414,sixth_pass.rst
top-cts-16,hxm_top,cts (tree step),-197.7,,-69.1,,not run,,,,sixth_pass.rst
top-route-04,hxm_top,route,-64.2,-9730.2,-39.2,0.0,0 violations,4940.8,77.3,33544,sixth_pass.rst
top-eco-01,hxm_top,eco,-73.4,-2695.9,-22.0,,0 violations,5108.0,77.4,34676,sixth_pass.rst
top-cts-17,hxm_top,cts,-15.3,-107.7,-30.8,,not run (GRT-0228 at global route),4783.3,77.2,32040,sixth_pass.rst
top-eco-02,hxm_top,eco,-75.6,-3207.4,-22.8,,0 violations,5100.2,77.4,34597,sixth_pass.rst
top-grid-01,hxm_top,grid trial (VDD 6.32%),,,,,not run,,,,seventh_pass.rst
top-grid-02,hxm_top,grid trial (VDD 4.87%),,,,,not run,,,,seventh_pass.rst
top-grid-03,hxm_top,grid trial (VDD 4.48%),,,,,not run,,,,seventh_pass.rst
top-grid-04,hxm_top,grid trial (VDD 4.98%),,,,,not run,,,,seventh_pass.rst
top-grid-05,hxm_top,grid trial (VDD 3.15% VSS 3.54%),,,,,not run,,,,seventh_pass.rst
top-grid-06,hxm_top,grid trial (VDD 2.69%),,,,,not run,,,,seventh_pass.rst
top-grid-07,hxm_top,grid trial (VDD 2.31% VSS 2.55%),,,,,not run,,,,seventh_pass.rst
top-grid-08,hxm_top,grid trial (VDD 1.99% VSS 2.29%),,,,,not run,,,,seventh_pass.rst
slice-eco-10,hxm_slice,eco,8.6,0.0,5.0,,0 violations,8777.3,55.2,64720,seventh_pass.rst
top-place-07,hxm_top,place,60.4,0.0,30.9,,not run,3875.1,76.9,25215,seventh_pass.rst
top-cts-18,hxm_top,cts,-15.3,-107.7,-30.8,,not run,4783.3,77.2,32040,seventh_pass.rst
top-grt-07,hxm_top,grt,-34.0,-329.6,-36.3,0.0,not run,4970.6,77.3,33974,seventh_pass.rst
top-route-05,hxm_top,route,-130.2,,-40.4,0.0,0 violations,,,,seventh_pass.rst
top-eco-03,hxm_top,eco,-69.7,-6381.2,-24.0,,0 violations,5179.0,77.4,35244,eighth_pass.rst
slice-eco-11,hxm_slice,eco,12.0,0.0,4.7,,0 violations,8779.9,55.2,64730,ninth_pass.rst
top-place-08,hxm_top,place,60.4,0.0,30.9,,not run,3875.1,76.9,25215,ninth_pass.rst
top-cts-19,hxm_top,cts,-15.3,-107.7,-30.8,,not run,4783.3,77.2,32040,ninth_pass.rst
top-grt-08,hxm_top,grt,-40.5,-420.6,-33.2,0.0,not run,4926.8,77.3,33365,ninth_pass.rst
top-route-06,hxm_top,route,-107.4,,-51.7,0.0,0 violations,,,,ninth_pass.rst
top-grt-09,hxm_top,grt,-18.4,-108.4,-12.9,0.0,not run,4860.1,77.3,32458,tenth_pass.rst
slice-eco-12,hxm_slice,eco,6.0,0.0,3.6,,0 violations,8779.9,55.2,64730,eleventh_pass.rst
top-route-07,hxm_top,route,,,,0.0,0 violations,,,,eleventh_pass.rst
slice-eco-13,hxm_slice,eco,10.3,,3.7,,0 violations,,,,twelfth_pass.rst
top-route-08,hxm_top,route,,,,0.0,0 violations,,,,twelfth_pass.rst
top-eco-05,hxm_top,eco,-84.7,-13885.4,3.1,,0 violations,5318.7,77.4,34539,thirteenth_pass.rst
slice-place-13,hxm_slice,place,44.6,0.0,3.1,,not run,7466.3,50.3,52208,fourteenth_pass.rst
slice-cts-21,hxm_slice,cts,24.7,0.0,-0.2,,not run,8077.3,52.6,56003,fourteenth_pass.rst
slice-grt-09,hxm_slice,grt,7.6,0.0,2.4,0.0,not run,8510.7,54.2,61731,fourteenth_pass.rst
slice-route-05,hxm_slice,route,,,,0.0,0 violations,,,,fourteenth_pass.rst
top-place-09,hxm_top,place,84.3,0.0,12.9,,not run,3939.4,77.0,27243,fourteenth_pass.rst
top-cts-20,hxm_top,cts,-12.0,-78.0,-27.2,,not run,4771.5,77.2,33116,fourteenth_pass.rst
top-grt-10,hxm_top,grt,-15.0,-81.4,-7.9,0.0,not run,4824.4,77.3,33478,fourteenth_pass.rst
slice-place-14,hxm_slice,place,44.6,0.0,3.1,,not run,7466.3,50.3,52208,fifteenth_pass.rst
slice-cts-22,hxm_slice,cts,24.7,0.0,-0.2,,not run,8077.3,52.6,56003,fifteenth_pass.rst
slice-grt-10,hxm_slice,grt,7.6,0.0,2.4,0.0,not run,8510.7,54.2,61731,fifteenth_pass.rst
slice-route-06,hxm_slice,route,,,,0.0,0 violations,,,,fifteenth_pass.rst
slice-eco-15,hxm_slice,eco,-26.2,-42.9,-7.8,,0 violations,8565.9,54.4,62179,fifteenth_pass.rst
top-place-10,hxm_top,place,84.3,0.0,12.9,,not run,3939.4,77.0,27243,fifteenth_pass.rst
top-cts-21,hxm_top,cts,-12.0,-78.0,-27.2,,not run,4771.5,77.2,33116,fifteenth_pass.rst
top-grt-11,hxm_top,grt,-15.0,-81.4,-7.9,0.0,not run,4824.4,77.3,33478,fifteenth_pass.rst
top-route-10,hxm_top,route,,,,0.0,0 violations,,,,fifteenth_pass.rst
slice-eco2-01,hxm_slice,eco2,-20.2,,-9.9,,0 violations,,,,fifteenth_pass.rst
slice-eco2-02,hxm_slice,eco2,-15.6,-66.3,-10.3,,0 violations,8570.3,54.4,62215,sixteenth_pass.rst
slice-eco3-01,hxm_slice,eco3,12.3,0.0,-0.5,,0 violations,8571.0,54.4,62223,sixteenth_pass.rst
top-eco-06,hxm_top,eco,,,,,stopped (DRT-1231),,,,sixteenth_pass.rst
top-eco-07,hxm_top,eco,-50.7,-1612.0,2.4,,0 violations,5319.5,77.4,35664,seventeenth_pass.rst
slice-place-15,hxm_slice,place,44.6,0.0,3.1,,not run,7466.3,50.3,52208,eighteenth_pass.rst
slice-cts-23,hxm_slice,cts,24.7,0.0,-0.2,,not run,8077.3,52.6,56003,eighteenth_pass.rst
slice-grt-11,hxm_slice,grt,7.6,0.0,2.4,0.0,not run,8511.0,54.2,61735,eighteenth_pass.rst
top-place-11,hxm_top,place,64.9,0.0,13.2,,not run,3937.5,77.0,27122,eighteenth_pass.rst
top-cts-22,hxm_top,cts,-11.0,-71.6,-28.9,,not run,4792.9,77.2,33313,eighteenth_pass.rst
top-grt-12,hxm_top,grt,-11.7,-49.4,-11.9,0.0,not run,4915.2,77.3,34527,eighteenth_pass.rst
slice-route-07,hxm_slice,route,17.3,0.0,-0.6,0.0,0 violations,,,,eighteenth_pass.rst
slice-eco-16,hxm_slice,eco,0.2,,-6.6,,0 violations,,,,eighteenth_pass.rst
slice-place-16,hxm_slice,place,44.6,0.0,3.1,,not run,7466.3,50.3,52208,twentieth_pass.rst
slice-cts-24,hxm_slice,cts,24.7,0.0,-0.2,,not run,8077.3,52.6,56003,twentieth_pass.rst
slice-grt-12,hxm_slice,grt,7.6,0.0,2.4,0.0,not run,8511.0,54.2,61735,twentieth_pass.rst
slice-route-08,hxm_slice,route,,,,0.0,0 violations,,,,twentieth_pass.rst
top-place-12,hxm_top,place,86.7,0.0,14.3,,not run,3930.1,77.0,27101,twentieth_pass.rst
top-cts-23,hxm_top,cts,-52.7,-1402.7,-47.7,,not run,4994.4,77.3,36134,twentieth_pass.rst
top-grt-13,hxm_top,grt,-53.5,-3020.0,-30.2,0.0,not run,5090.0,77.4,37081,twentieth_pass.rst
slice-eco-17,hxm_slice,eco,0.2,0.0,-6.6,,0 violations,8571.3,54.4,62193,twentieth_pass.rst
slice-eco2-03,hxm_slice,eco2,11.7,0.0,-12.3,,0 violations,8575.0,54.5,62229,twentyfirst_pass.rst
slice-eco3-02,hxm_slice,eco3,11.7,0.0,-2.6,,0 violations,8575.1,54.5,62231,twentyfirst_pass.rst
top-route-11,hxm_top,route,,,,0.0,0 violations,,,,twentyfirst_pass.rst
