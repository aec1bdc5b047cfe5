run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization,slvt_pct,commit
mlp_slice.1,mlp_slice,synth,0.0,0.0,-,-,-,8613.4,61477,-,9.2,a36f19f-dirty
mlp_slice.2,mlp_slice,place,0.0,0.0,-14.7,-,-,9587.2,62961,0.668,15.3,a36f19f-dirty
mlp_slice.3,mlp_slice,place,0.0,0.0,-14.5,-,-,9596.0,63062,0.669,15.6,a36f19f-dirty
mlp_slice.4,mlp_slice,place,0.0,0.0,-14.2,-,-,9468.6,61484,0.661,10.8,a36f19f-dirty
mlp_slice.5,mlp_slice,place,0.0,0.0,-14.4,-,-,9464.3,61224,0.661,9.0,a36f19f-dirty
mlp_engine.1,mlp_engine,synth,0.0,0.0,-,-,-,4329.8,26855,-,1.6,a36f19f-dirty
mlp_engine.2,mlp_engine,place,-195.1,-260945.6,-17.4,-,-,8368.6,54214,0.927,12.9,a36f19f-dirty
mlp_engine.3,mlp_engine,place,-233.7,-287861.2,-17.6,-,-,8401.7,54369,0.928,16.2,a36f19f-dirty
mlp_slice.6,mlp_slice,place,0.0,0.0,-15.5,-,-,9447.0,61173,0.660,9.4,89ab0aa-dirty
mlp_engine.4,mlp_engine,place,-228.5,-265595.2,-16.0,-,-,8091.1,56939,0.924,13.1,89ab0aa-dirty
mlp_slice.7,mlp_slice,cts,0.0,0.0,10.0,-,-,9931.1,65956,0.690,8.1,cb46017-dirty
mlp_engine.5,mlp_engine,place,-171.6,-223858.5,-17.9,-,-,8142.7,57373,0.925,12.3,cb46017-dirty
mlp_slice.8,mlp_slice,route,0.0,0.0,8.3,-,0,9984.8,66740,0.693,8.1,cb46017-dirty
mlp_engine.6,mlp_engine,place,-272.1,-299646.2,-13.1,-,-,8167.5,56895,0.925,14.1,cb46017-dirty
mlp_engine.7,mlp_engine,place,-395.8,-273470.0,-15.9,-,-,8223.5,57427,0.926,17.1,d5b48ae-dirty
mlp_engine.8,mlp_engine,place,-355.1,-388282.4,-17.8,-,-,8623.3,60498,0.930,22.4,d5b48ae
mlp_engine.9,mlp_engine,place,-441.0,-402899.0,-15.9,-,-,8692.3,61090,0.931,27.7,d5b48ae
mlp_engine.10,mlp_engine,place,-865.9,-826693.4,-15.8,-,-,8815.4,61712,0.932,3.7,d5b48ae
