run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,utilization_pct,note
001,2026-12-20,ad4db45,tributary,placement,82.8,0.0,,,,24407,52.1,first full-size placement at 888.9 ps; SS with 5% derates; ideal clocks; hold not judged before the tree
002,2026-12-20,ad4db45,nabeul_fem,placement,116.9,0.0,,,,20044,38.9,first top placement with the placed partition's views; utilization over the east strip and south band
