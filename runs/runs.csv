level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
opa_slice,lanes3,3_place,6.1,0.0,-29.7,,,2765.2,18779,6a0d736
opa_slice,lanes4,3_place,29.7,0.0,-30.3,,,2909.8,19859,6a0d736
opa_slice,lanes5,3_place,29.3,0.0,-29.9,,,3089.6,21319,6a0d736
opa_slice,lanes8,3_place,-2.4,-2.4,-30.0,,,3556.2,24894,6a0d736
opa_slice,first,3_place,29.3,0.0,-29.9,,,3089.6,21319,6a0d736
