run,date,commit,level,stage,wns_ps,tns_ps,worst_hold_ps,overflow,router_drc,area_um2,cells,note
synthesis-trial,2026-12-21,dc5f928,mxs_port,synthesis,0.7,0,,,,8153,35331,estimate of the layout at synthesis; TAGS 64
synthesis-trial,2026-12-21,49d2c87,erinome_mxs,synthesis,-11.5,,,,,14158,70971,partitions as black boxes with guessed port timing
placement-trial,2026-12-21,144872c,mxs_port,placement with repair,31.0,0,-3.4,,,9320,43292,ideal clocks; hold not yet repaired; 61.8% placed
placement-trial,2026-12-21,144872c,erinome_mxs,placement with repair,31.1,0,0.6,,,140447,,die area; partitions from the placed abstract
placement-trial,2026-12-21,144872c,erinome_mxs,trial global route,,,,0.0% (tightest gcell 102%),,,,1396 congestion count; east cut 2875 nets
station-fence,2026-12-21,a1095e7+fence,erinome_mxs,placement with repair,0.7,0,0.6,,,140447,,port stations fenced above their slices
route-first,2026-12-21,909df44,mxs_port,routed and extracted,5.3,0,9.9,0.0%,0,10257,,76 x 200.6 um; 68% utilization; sign-off slack +11.6 / hold +8.7
route-first,2026-12-21,909df44,erinome_mxs,routed and extracted,-204.8,-90083,-17.7,0.0%,0,146067,,clock latency 358 to 875 ps at the registers
route-grown,2026-12-21,a69e72a,mxs_port,routed and extracted,25.1,0,10.9,0.0%,0,10047,48406,76 x 214 um; 62.4% utilization; 19.8% SLVT
route-grown,2026-12-21,a69e72a,erinome_mxs,routed and extracted,-51.5,-3756,-17.8,0.0%,0,153277,138625,740 x 310 um; partition clock pins at up to 795 ps against 334 ps at the stations
route-grown,2026-12-21,a69e72a,both,flat timing,-50.5,-2814,-17.8,,,,,func slow setup and hold; fast hold -14.5 ps; budget table 24968 of 42528 entries negative
route-freeze,2026-12-21,6089e09,mxs_port,routed and extracted,32.7,0,11.4,0.0%,0,10054,48325,62.4% utilization; 17.8% SLVT
route-freeze,2026-12-21,6089e09,erinome_mxs,routed and extracted,-75.4,-19681,-8.2,0.0%,0,153862,147108,11.1% SLVT; registers at 698 to 776 ps at SS
route-freeze,2026-12-21,6089e09,both,flat timing,-75.4,-19525,-8.2,,,,,budget table 26988 of 42528 entries negative
top-base,2026-12-21,a69e72a,erinome_mxs,routed,-51.5,-3756,-17.8,,0,153276,138625,flow unchanged on the 740 x 310 um die; 64471 repair buffers; station response gate 360 ps ahead of its registers
top-trunk,2026-12-21,a69e72a+trunk,erinome_mxs,global route,-118.3,-81784,-43.1,,,,,own clock trunk for the partitions and long nets on M4-M7; stopped after global route
top-trunk-gates,2026-12-21,a69e72a+trunk+gates,erinome_mxs,routed,-220.0,-129870,-70.8,,0,155956,168585,as top-trunk with gate trees rebuilt and the top's root delayed and the top-price area price from global route on; link hold windows below zero; 93977 repair buffers
top-gates,2026-12-21,a69e72a+gates+price,erinome_mxs,routed,-84.7,-18559,-11.3,,0,153439,140490,shared tree with 42 gate trees rebuilt and repairs at the top-price area price; hold buffers between partitions and stations placed up to 380 um away
top-price,2026-12-21,a69e72a+price,erinome_mxs,routed,-61.7,-10929,-10.0,,0,153103,136782,repairs at 15% of area per 1% of period; placement +22.7 ps with ideal clocks
top-base-signoff,2026-12-21,a69e72a,erinome_mxs,sign-off slack,-47.7,,-12.3,,0,,,sign-off timing of the top-base layout; hold -6.2 ps at SS; worst setup the station response gate
eco-any,2026-12-21,6089e09+eco,erinome_mxs,routed repair,-46.5,,1.5,,0,154795,,one round of the routed repair on the freeze layout; 110 s on 4 threads
route-straps,2026-12-21,841a641,mxs_port,routed and extracted,15.2,0,10.7,,0,,,macro straps 0.408 um on M5
route-straps,2026-12-21,841a641,erinome_mxs,routed and extracted,-105.5,-67944,-70.7,,0,,,link hold windows about 14 ps at FF; -70.7 ps at SS on dn_rsp_flit into u_port5
route-margin,2026-12-21,456652f,mxs_port,routed and extracted,12.8,0,10.7,,0,10062,48834,30 ps extra hold at link inputs and outputs; 15.4% SLVT
route-margin,2026-12-21,456652f,erinome_mxs,routed and extracted,-61.2,-24735,0.1,,0,154162,150864,link windows 26 to 43 ps at FF at global route; 10.3% SLVT
top-no-small-buffers,2026-12-21,456652f+dont_use,erinome_mxs,routed and extracted,-68.7,-8698,-0.5,,0,155418,146873,BUFx2 and BUFx3 kept from the top's repairs; not adopted
scan-timed,2026-12-21,a1409f3+scan,erinome_mxs,routed and extracted,-289.4,-140226,-24.3,,0,,,scan inputs timed in the top's repairs; not adopted
scan-hold,2026-12-21,a1409f3+scan-hold,erinome_mxs,routed and extracted,-58.8,-24431,-12.4,,0,,,scan inputs timed for hold only; link inputs of u_port2 -12.4 ps at FF; not adopted
route-lead,2026-12-22,16305dd,erinome_mxs,routed and extracted,-46.4,-15899,6.5,,0,154700,157116,link inputs left 20 ps ahead of the outputs by the alignment; 12.2% SLVT
grid-ir,2026-12-22,dbccc38+grid,mxs_port,routed and extracted,12.3,0,11.4,,0,10110,49240,one leaf buffer for each macro clock buffer; sign-off ir 0.51% VDD / 0.57% VSS; 16.4% SLVT
grid-ir,2026-12-22,dbccc38+grid,erinome_mxs,routed and extracted,-57.0,-10800,-34.0,,0,153569,145175,M8 every 10 um and M5 0.216 um; link inputs of u_port3 and u_port4 -34.0 ps hold at SS
top-skew,2026-12-22,dbccc38+grid+skew,erinome_mxs,routed and extracted,-71.7,-46888,-19.9,,0,154587,156967,top tree built with a skew bound of 100 ps instead of 25; not adopted
align-both,2026-12-22,71c8385,erinome_mxs,routed and extracted,-71.4,-24418,-4.4,,0,153471,144119,link windows centered at the worse corner of each side; sign-off ir 1.90% VDD / 1.46% VSS; 11.3% SLVT
link-pad,2026-12-22,71c8385+pad,erinome_mxs,routed and extracted,-224.0,-24980,4.7,,0,153471,144121,routed repair with a delay buffer at each link input under 5 ps of hold; the buffers were legalized away from their 2 um nets; not adopted
top-skew106,2026-12-22,881d2d2,erinome_mxs,routed and extracted,-63.8,-5920,5.2,,0,,,top tree with the 106 ps skew limit that the tree builder reports as leaving room; same figures at 4 and 8 threads
top-fenced,2026-12-22,0ac3b8c,erinome_mxs,routed and extracted,-55.7,-26530,-14.5,,0,,,station flops kept in their fences through the scan swap; misses moved onto the link inputs
top-window,2026-12-22,186c117,erinome_mxs,routed and extracted,-28.5,-62,3.4,,0,,,alignment centers the whole link window with input setup and output setup
top-slvt-gates,2026-12-22,d4e1d0e,erinome_mxs,routed and extracted,-0.7,-3,-8.1,,0,,,189 top clock gates swapped to SLVT; hold misses on three link inputs at SS
top-stacks,2026-12-22,99ec34a,erinome_mxs,routed and extracted,-12.5,-224,0.7,,0,152676,,M5-to-M8 power stacks kept to eight rows of cuts for the M6 width rule; sign-off func SS setup -18.6 ps on 317 endpoints; 9.0% SLVT
slvt-tree-1,2026-12-22,ec432c3+slvt-tree,erinome_mxs,routed and extracted,0.9,0,7.3,,0,,126271,SLVT tree cells at both levels; flat func SS setup +0.9 ps; shift hold from scan_in -26.5 ps at FF; not adopted
slvt-tree-2,2026-12-22,ec432c3+slvt-tree+shift-hold,erinome_mxs,routed and extracted,-19.3,-68,7.4,,0,152050,126480,adds a shift-mode hold pass to the routed repair; partition clock pins 130 ps later after alignment; flat func SS setup -46.3 ps; not adopted
clock-plan-1,2026-12-23,22b87ec,erinome_mxs,routed and extracted,-2.1,-4,5.4,,0,150248,127663,SLVT trees; chains set in one step from the clock plan; shift hold pass; flat func SS setup -13.9 ps; 20412 negative budget entries
clock-plan-2,2026-12-23,74b09cb,erinome_mxs,routed and extracted,0.0,0,6.2,,0,150447,129736,budgets carry the clock plan's 30 ps; flat timing passes in all four sessions; 6564 negative budget entries
clock-plan-3,2026-12-23,9710237,erinome_mxs,routed and extracted,0.0,0,6.2,,0,150445,129710,chains trimmed after routing; partition offsets within 14.4 ps at SS; flat func SS setup -6.5 ps at up_ready; 6296 negative budget entries
clock-plan-3,2026-12-23,9710237,mxs_port,routed and extracted,2.5,0,10.3,,0,10118,49087,782 rows at 64%; SLVT tree; budgets of the clock plan
port-strip,2026-12-23,7b34cca+align-through-buffers,erinome_mxs,routed and extracted,-11.1,-296,-16.6,,0,151823,146352,a port buffer for each of the 5184 link pins in a strip of 10 rows under the partitions; sign-off port_buffers passes; hold misses on the link inputs of u_port0 after the clock alignment; alignment step changed in the working tree only
route-check-modes,2026-12-23,1187110,erinome_mxs,final stage alone,-8.1,-38,5.1,,0,,,func and shift at SS and FF; worst shift hold +5.3 ps at FF; route check passes under erinome_mxs:slack:setup/func/SS
route-check-modes,2026-12-23,1187110,mxs_port,final stage alone,2.9,0,11.9,,0,,,func and shift at SS and FF; worst shift hold +11.9 ps at FF
restart-mends-1,2026-12-23,9a46845,erinome_mxs,routed and extracted,-2.0,-5,6.4,,0,150906,134406,first mends; chain of u_port0 and u_port1 removed in the repair; sign-off setup/func/SS -9.0 ps on 55 link inputs; lvs and ir pass
restart-mends-2,2026-12-23,f41eb2c,erinome_mxs,routed and extracted,2.0,0,6.4,,0,150903,134376,chains rounded at the corner with fewest steps; partitions within 17.2 ps
restart-mends-3,2026-12-24,7ee6b7f,erinome_mxs,routed and extracted,4.5,0,7.8,,0,151206,135596,round start mended; SLVT 18.3%; sign-off slack passes every item; flat timing passes; 2659 negative budget entries
restart-mends-3,2026-12-24,7ee6b7f,mxs_port,routed and extracted,2.9,0,11.9,,0,10061,48546,same routed DEF as commit 50e2b34
uplink-pairing-1,2026-12-24,285a972,erinome_mxs,synthesis,-65.6,,,,,14398,73166,arbiter pairs the largest quotas; worst estimate the reload flag through two adders to the second reload value
uplink-pairing-2,2026-12-24,a99a238,erinome_mxs,synthesis,-54.7,,,,,14556,74739,compares and sums ahead of the reload flag; worst estimate a staging read to an uplink register
uplink-pairing-2,2026-12-24,a99a238,erinome_mxs,routed and extracted,3.8,0,7.3,,0,150201,126282,routed repair with a 4 ps setup margin (-0.6 ps with none); SLVT 16.3%; sign-off setup +10.5 ps and hold +6.2 ps; flat timing passes; 3785 negative budget entries
clock-chain-search-1,2026-12-24,7ee6b7f,erinome_mxs,routed and extracted,4.5,0,7.8,,0,151206,135596,rebuilt with make route THREADS=8 on the commit: same budget table (2659 negative); 3272 negative with the top's reference register
clock-chain-search-2,2026-12-24,8445b5e,erinome_mxs,routed and extracted,2.1,0,5.6,,0,151512,141310,leaf clusters of 32; chains from flat searches (plan ECO; budget ECO; trim); partitions +7.9 to +11.7 ps SS and -3.6 to +7.1 ps FF; SLVT 15.2%; hold 7.5 ps func and 5.6 ps shift at FF; flat timing passes; 3933 negative budget entries (4803 with the old reference)
grid-eco-1,2026-12-26,8c79449,erinome_mxs,routed and extracted,1.6,0,5.6,,0,151512,141310,trial (not adopted): grid ECO widening the M8 and M9 straps to 2.0 um over their whole length on the layouts of commit 8445b5e; 4051 negative budget entries; sign-off setup +8.0 ps and hold +4.6 ps
grid-eco-2,2026-12-26,47a3b6f,erinome_mxs,routed and extracted,2.1,0,5.6,,0,151512,141310,grid ECO laying 2.0 um stretches over the M8 straps above the partitions and the M9 straps below their north edge; 3933 negative budget entries as before; sign-off ir 2.16% VDD and 2.06% VSS with the partitions' power (2.41% VDD without the ECO); sign-off setup +7.7 ps and hold +4.9 ps
port-eco-1,2026-12-26,0892191,erinome_mxs,routed and extracted,2.1,0,5.6,,0,151542,141311,port ECO on the chain trim (2025 link output port buffers to BUFx3 SLVT; 11 up_req_flit drivers to INVx3 or BUFx3 SLVT; a buffer at u_port6/up_rsp_valid) then the grid ECO; 2478 negative budget entries (3933 before); worst up_req_flit +0.9 ps and up_rsp_valid +4.9 ps; no group worse; flat timing and clock plan as before
