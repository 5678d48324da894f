run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
01a,207aa50,place,-3.7,-5.7,-11.5,0,,,plan outline 319.68 x 159.84 um at 53% utilization; trial global route 0 overflow
01b,207aa50,place,-41.9,-5137,,,,,placement density 0.45 spreads the tree logic and loses 35 ps; not kept
01c,d881fa4,place,-6.9,-12.2,-13.1,,,12370,outline 336.96 x 168.48 um re-derived at 48%; density 0.60
