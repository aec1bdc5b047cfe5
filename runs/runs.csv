run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization,slvt_pct,commit
mlp_slice.1,mlp_slice,synth,0.0,0.0,-,-,-,8613.4,61477,-,9.2,a36f19f
mlp_slice.2,mlp_slice,place,0.0,0.0,-14.7,-,-,9587.2,62961,0.668,15.3,a36f19f
mlp_slice.3,mlp_slice,place,0.0,0.0,-14.5,-,-,9596.0,63062,0.669,15.6,a36f19f
mlp_slice.4,mlp_slice,place,0.0,0.0,-14.2,-,-,9468.6,61484,0.661,10.8,a36f19f
mlp_slice.5,mlp_slice,place,0.0,0.0,-14.4,-,-,9464.3,61224,0.661,9.0,a36f19f
mlp_engine.1,mlp_engine,synth,0.0,0.0,-,-,-,4329.8,26855,-,1.6,a36f19f
mlp_engine.2,mlp_engine,place,-195.1,-260945.6,-17.4,-,-,8368.6,54214,0.927,12.9,a36f19f
mlp_engine.3,mlp_engine,place,-233.7,-287861.2,-17.6,-,-,8401.7,54369,0.928,16.2,a36f19f
mlp_slice.6,mlp_slice,place,0.0,0.0,-15.5,-,-,9447.0,61173,0.660,9.4,89ab0aa
mlp_engine.4,mlp_engine,place,-228.5,-265595.2,-16.0,-,-,8091.1,56939,0.924,13.1,89ab0aa
mlp_slice.7,mlp_slice,cts,0.0,0.0,10.0,-,-,9931.1,65956,0.690,8.1,cb46017
mlp_engine.5,mlp_engine,place,-171.6,-223858.5,-17.9,-,-,8142.7,57373,0.925,12.3,cb46017
mlp_slice.8,mlp_slice,route,0.0,0.0,8.3,-,0,9984.8,66740,0.693,8.1,cb46017
mlp_engine.6,mlp_engine,place,-272.1,-299646.2,-13.1,-,-,8167.5,56895,0.925,14.1,cb46017
mlp_engine.7,mlp_engine,place,-395.8,-273470.0,-15.9,-,-,8223.5,57427,0.926,17.1,d5b48ae
mlp_engine.8,mlp_engine,place,-355.1,-388282.4,-17.8,-,-,8623.3,60498,0.930,22.4,d5b48ae
mlp_engine.9,mlp_engine,place,-441.0,-402899.0,-15.9,-,-,8692.3,61090,0.931,27.7,d5b48ae
mlp_engine.10,mlp_engine,place,-865.9,-826693.4,-15.8,-,-,8815.4,61712,0.932,3.7,d5b48ae
mlp_slice.9,mlp_slice,place,0.0,0.0,-15.8,-,-,9463.7,61351,0.668,11.1,dce7ce1
mlp_engine.11,mlp_engine,place,-150.6,-108264.4,-18.5,344,-,7834.8,54963,0.817,17.3,d36d70f
mlp_engine.12,mlp_engine,place,-75.3,-47118.4,-17.6,-,-,7600.8,44245,0.814,14.8,d36d70f
mlp_engine.13,mlp_engine,place,-52.0,-40179.3,-17.9,-,-,-,42630,-,12.2,d36d70f
mlp_engine.14,mlp_engine,place,-44.0,-21464.3,-16.7,1102,-,-,-,-,-,d36d70f
mlp_engine.15,mlp_engine,place,-97.1,-88570.6,-18.4,-,-,6801.4,43355,0.806,11.3,d36d70f
mlp_engine.16,mlp_engine,place,-56.3,-60068.0,-19.0,-,-,-,42799,-,13.0,d36d70f
mlp_slice.10,mlp_slice,place,0.0,0.0,-21.8,-,-,9463.5,61347,0.668,10.9,c0a633a
mlp_slice.11,mlp_slice,cts,0.0,0.0,10.0,-,-,9910.7,65960,0.696,10.2,c0a633a
mlp_slice.12,mlp_slice,route,0.0,0.0,8.7,0,0,9972.2,66572,0.700,10.1,c0a633a
mlp_slice.13,mlp_slice,final,0.0,0.0,8.7,0,0,9972.2,66572,0.700,10.1,c0a633a
mlp_engine.17,mlp_engine,place,-32.3,-1543.4,-19.0,-,-,10602.6,67545,0.845,7.1,b3584bd
mlp_engine.18,mlp_engine,cts,-53.0,-12464.6,3.8,-,-,11090.3,74240,0.850,6.4,b3584bd
mlp_engine.19,mlp_engine,place,-103.0,-20371.0,-,-,-,-,66757,-,7.5,c0a633a
mlp_engine.20,mlp_engine,place,-16.9,-770.7,-17.5,-,-,9927.3,62935,-,6.9,c0a633a
mlp_engine.21,mlp_engine,place,0.0,0.0,-19.9,-,-,10413.4,66940,0.829,7.4,9f71c1e
mlp_engine.22,mlp_engine,place,0.0,0.0,-19.9,-,-,10904.0,70169,0.834,3.1,554d2f0
mlp_engine.23,mlp_engine,cts,0.0,0.0,10.0,-,-,12134.2,81736,0.846,6.0,554d2f0
mlp_engine.24,mlp_engine,route,-26.2,-1278.2,0.8,36,0,12651.1,87631,0.851,5.6,bd6c4d2
mlp_engine.25,mlp_engine,final,-26.2,-1278.2,0.8,36,0,12651.1,87631,0.851,5.6,2887e3e
mlp_engine.26,mlp_engine,eco,-5.3,-46.4,9.0,-,0,12908.0,91127,0.853,5.7,f1b6d70
mlp_engine.27,mlp_engine,final,-5.3,-46.4,9.0,36,0,12908.0,91127,0.853,5.7,f1b6d70
mlp_slice.14,mlp_slice,final,0.0,0.0,9.0,0,0,10021.2,67575,0.705,9.1,1ce1b6e
mlp_engine.28,mlp_engine,place,0.0,0.0,-19.6,-,-,11366.9,71684,0.838,10.3,5b2dd82
mlp_engine.29,mlp_engine,cts,-7.9,-21.4,9.2,-,-,11498.5,77411,0.839,7.8,5b2dd82
mlp_engine.30,mlp_engine,route,-19.1,-193.0,-6.6,2475,0,11732.4,79739,0.842,7.6,5b2dd82
mlp_engine.31,mlp_engine,eco,-12.4,-131.4,-4.0,-,0,12139.7,85155,0.846,7.1,7da206a
mlp_engine.32,mlp_engine,final,-12.4,-131.4,-4.0,2475,0,12139.7,85155,0.846,7.1,7da206a
mlp_engine.33,mlp_engine,place,0.0,0.0,-19.4,-,-,10976.8,73351,0.834,9.2,986267f
mlp_engine.34,mlp_engine,cts,-1.6,-1.6,9.8,-,-,11679.8,80916,0.841,7.3,986267f
mlp_engine.35,mlp_engine,route,-50.0,-1897.8,0.2,4235,0,11856.6,82640,0.843,7.2,986267f
mlp_engine.36,mlp_engine,eco,-0.8,-1.2,0.8,-,0,12209.4,87344,0.847,6.9,986267f
mlp_engine.37,mlp_engine,final,-1.8,-5.8,0.5,4235,0,12209.4,87344,0.847,6.9,986267f
mlp_slice.15,mlp_slice,final,0.0,0.0,9.0,0,0,10021.2,67575,0.705,9.1,986267f
mlp_engine.38,mlp_engine,place,0.0,0.0,-19.8,-,-,10772.0,70659,0.832,9.4,d6d3abd
mlp_engine.39,mlp_engine,cts,0.0,0.0,10.0,-,-,12024.4,80827,0.845,7.9,d6d3abd
mlp_engine.40,mlp_engine,route,-22.9,-621.8,-2.0,3000,0,12261.4,83427,0.847,7.7,d6d3abd
mlp_engine.41,mlp_engine,eco,0.0,0.0,8.2,-,0,12621.2,88325,0.851,7.3,d6d3abd
mlp_engine.42,mlp_engine,final,0.0,0.0,8.2,3000,0,12621.2,88325,0.851,7.3,d6d3abd
mlp_engine.43,mlp_engine,route,-64.7,-5814.1,-0.7,3683,0,12019.1,81945,0.845,6.6,bb442f4
mlp_engine.44,mlp_engine,eco,-7.1,-23.9,-1.2,-,0,12304.7,85707,0.847,6.6,bb442f4
mlp_engine.45,mlp_engine,final,-7.1,-23.9,-1.2,3683,0,12304.7,85707,0.847,6.6,bb442f4
mlp_engine.46,mlp_engine,route,-10.8,-10.8,-3.7,1,0,11998.0,81611,0.846,6.7,0be7792-dirty
mlp_engine.47,mlp_engine,eco,0.0,0.0,10.6,-,0,12331.5,86346,0.849,6.5,0be7792-dirty
mlp_engine.48,mlp_engine,final,0.0,0.0,10.6,1,0,12331.5,86346,0.849,6.5,0be7792-dirty
mlp_engine.49,mlp_engine,route,-5.8,-8.9,-0.3,3,0,11918.8,80445,0.845,5.9,541a43a
mlp_engine.50,mlp_engine,eco,0.0,0.0,3.6,-,0,12268.3,85168,0.849,5.6,541a43a
mlp_engine.51,mlp_engine,final,0.0,0.0,3.6,3,0,12268.3,85168,0.849,5.6,541a43a
mlp_slice_eco.1,mlp_slice_eco,saturate,0.0,0.0,-10.8,-,0,10003.6,67333,0.704,9.1,283e045
mlp_slice_eco.2,mlp_slice_eco,final,0.0,0.0,9.0,0,0,10027.6,67661,0.705,9.1,283e045
mlp_slice.16,mlp_slice,spares,0.0,0.0,-15.4,-,-,9626.9,62941,0.680,10.0,812cfb0
mlp_slice.17,mlp_slice,route,0.0,0.0,8.6,0,0,10121.6,68326,0.711,4.6,812cfb0
mlp_slice.18,mlp_slice,final,0.0,0.0,8.6,0,0,10121.6,68326,0.711,4.6,812cfb0
mlp_engine.52,mlp_engine,spares,0.0,0.0,-19.6,-,-,10746.5,70724,0.833,4.7,812cfb0
mlp_engine.53,mlp_engine,cts,0.0,0.0,10.0,-,-,11484.6,78663,0.841,4.6,812cfb0
mlp_engine.54,mlp_engine,route,-29.5,-618.8,-5.3,1,0,11783.1,81556,0.844,4.5,812cfb0
mlp_engine.55,mlp_engine,eco,0.0,0.0,10.2,-,0,12035.2,85095,0.846,4.5,812cfb0
mlp_engine.56,mlp_engine,final,0.0,0.0,10.2,1,0,12035.2,85095,0.846,4.5,812cfb0
mlp_engine.57,mlp_engine,route,-28.4,-586.0,-5.6,1,0,11783.1,81556,0.844,4.5,1c26551
mlp_engine.58,mlp_engine,eco,0.0,0.0,6.0,-,0,12047.0,85303,0.846,4.5,bca31fa
mlp_engine.59,mlp_engine,final,0.0,0.0,6.0,1,0,12047.0,85303,0.846,4.5,bca31fa
