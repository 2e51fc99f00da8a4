run,date,commit,level,stage,wns_ps,tns_ps,worst_hold_ps,overflow,router_drc,area_um2,cells,note
synthesis-trial,2026-12-21,dc5f928,mxs_port,synthesis,0.7,0,,,,8153,35331,estimate of the layout at synthesis; TAGS 64
synthesis-trial,2026-12-21,49d2c87,erinome_mxs,synthesis,-11.5,,,,,14158,70971,partitions as black boxes with guessed port timing
placement-trial,2026-12-21,144872c,mxs_port,placement with repair,31.0,0,-3.4,,,9320,43292,ideal clocks; hold not yet repaired; 61.8% placed
placement-trial,2026-12-21,144872c,erinome_mxs,placement with repair,31.1,0,0.6,,,140447,,die area; partitions from the placed abstract
placement-trial,2026-12-21,144872c,erinome_mxs,trial global route,,,,0.0% (tightest gcell 102%),,,,1396 congestion count; east cut 2875 nets
station-fence,2026-12-21,a1095e7+fence,erinome_mxs,placement with repair,0.7,0,0.6,,,140447,,port stations fenced above their slices
