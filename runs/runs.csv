run,date,commit,stage_reached,wns_ns,tns_ns,hold_wns_ns,overflow,drc_count,area_um2,note
layout_first_route_adjustments,2026-12-23,bb64ef4,global route,0.712,0.000,0.029,13,,,layer adjustments 0.65/0.50/0.15/0.15 on the 34035-cell netlist left 13 gcell edges over capacity; flat 0.20 routes with none
layout_first_route_untuned,2026-12-23,35b2fda,hand-off,1.538,0.000,0.019,0,0,,SRAM branches tuned on placement estimates only; SRAM clock lead 0.41 to 0.74 ns at the slow corner after routing
layout_first_route,2026-12-23,35b2fda,hand-off,1.336,0.000,0.068,0,0,639636,branches tuned again on global routes; sign-off slack electrical clocks and layout groups pass; drc and lvs pass
