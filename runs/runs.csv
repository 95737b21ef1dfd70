run,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
placement-1,detailed placement,1675 (synthesis),458.7,0.0,12.2,,not routed,,"register file, configuration shadow and phase sequencer only; SRAMs kept"
placement-2,detailed placement,83276 (synthesis),-23.1,-44.0,-8.3,0.0997,not routed,34098,"all units but the input side; slow corner setup, fast corner hold, ideal clocks"
placement-3,detailed placement,112890 (synthesis),-31.2,-78.0,-8.0,0.0999,not routed,39437,"every unit; 121576 cells placed without taps, over the ceiling of 100000"
