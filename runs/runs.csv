run,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
placement-1,detailed placement,1675 (synthesis),458.7,0.0,12.2,,not routed,,"register file, configuration shadow and phase sequencer only; SRAMs kept"
placement-2,detailed placement,83276 (synthesis),-23.1,-44.0,-8.3,0.0997,not routed,34098,"all units but the input side; slow corner setup, fast corner hold, ideal clocks"
placement-3,detailed placement,112890 (synthesis),-31.2,-78.0,-8.0,0.0999,not routed,39437,"every unit; 121576 cells placed without taps, over the ceiling of 100000"
route-1,clock tree,112890 (synthesis),-89.4,-89.4,8.4,,not routed,41196,"placement-3 netlist; SRAM clock pins on register leaf nets; one miss: soft_ready to the soft output clock gate enable"
route-1,detailed route,112890 (synthesis),-37.4,-37.4,5.1,0,0,41196,"extracted, both corners; 12865 hold buffers at the tree step"
route-2,detailed route,79633 (synthesis),-4.3,-4.3,-4.8,0,0,35687,"hold margin 10: fast hold misses on three serving_data inputs; SRAM clocks 51 ps after the mean at SS"
route-3,clock tree,80079 (synthesis),-6.3,-17.5,4.0,,not routed,36404,"own SRAM clock buffers, tree handed back to the tree builder, hold margin 20"
route-3,global route,80079 (synthesis),13.9,0.0,20.0,0,not routed,36404,"17 gcell edges over the reduced capacity, all with free tracks"
route-3,detailed route,80079 (synthesis),17.5,0.0,4.6,0,0,36404,"extracted; 108479 instances without fill and taps, 21846 hold buffers; signed off as signoff-1"
route-4,clock tree,79971 (synthesis),1.9,0.0,12.7,,not routed,36729,"RTL of 18:37; SRAM clock buffers at least BUFx12f"
route-4,global route,79971 (synthesis),18.7,0.0,20.0,0,not routed,36729,"1 gcell edge over the reduced capacity, with free tracks"
route-4,detailed route,79971 (synthesis),19.8,0.0,7.8,0,0,36729,"extracted; 109106 instances without fill and taps, 22519 hold buffers; signed off as signoff-2"
route-5,detailed route,81871 (synthesis),19.2,0.0,9.2,0,0,,"frozen RTL; soft_ready left without a port buffer by the floorplan repair; signed off as signoff-3 (FAIL port_buffers)"
route-6,detailed route,81871 (synthesis),19.3,0.0,3.8,0,0,37306,"frozen RTL; port buffer added after the tree and port nets held; signed off as signoff-4 (PASS; extracted setup 26.3 SS, hold 6.8 FF)"
route-7,final,81893 (synthesis),-21.9,-21.9,7.2,0,,,"beat data copied per soft buffer (fanout 22 at synthesis); setup miss on soft_ready to the soft output clock gate enable; change taken back, sign-off stopped"
route-8,detailed route,82063 (synthesis),16.8,0.0,1.9,0,0,37356,"frozen RTL c7df693; beat data copied per soft buffer, soft_ready out of the port clock gate enable; signed off as signoff-5 (PASS; extracted setup 27.4 SS, hold 4.1 FF)"
route-9,final,82073 (synthesis),15.9,0.0,1.5,2,0,35689,"scan chains by clock leaf, hold margins by class (3/12/16 ps), ECO stage; SRAM taps walked up from the leaf, buffer at the macro; 2157 hold buffers; register skew 40.5 ps at SS; sign-off slack check: setup +24.2 SS, hold +8.8 FF; hold column with the class margins"
route-10,final,82073 (synthesis),16.5,0.0,-0.9,37,0,35942,"SRAM clock buffer beside the tap's driver; register skew 29.7 ps, SRAM clocks of the llr and serving memories late, 4916 hold buffers; hold column with the class margins"
route-11,final,82188 (synthesis),19.9,0.0,-2.7,35,0,35867,"RTL with the specification's limitations designed out; tap chosen by arrival and distance, buffer at the macro; register skew 44.2 ps, 2630 hold buffers; hold column with the class margins (+10.3 without)"
route-12,final,82188 (synthesis),25.3,0.0,4.6,24,0,35829,"isolated SRAM clock branch with repeaters, taps up to three levels above the leaf feed; register skew 20.2 ps, SRAM leads 15-29 ps, 2804 hold buffers; hold column with the class margins"
route-13,final,82188 (synthesis),18.8,0.0,6.2,10,0,35739,"taps up to six levels above the leaf feed; register skew 21.4 ps, SRAM leads 35-62 ps, 1866 hold buffers; final report without the class margins"
route-14,final,82316 (synthesis),20.0,0.0,12.1,13,0,35677,"SRAM clocks gated in their wrappers: gate beside the tap driver, taps over the whole register tree trimmed with SLVT cells or a repeater, enable register on the nearest leaf; outline of release 1.0; ECO aims 22 and 10 ps; threshold voltage stage kept 7062 swaps (setup 25.6 to 20.0 ps in the layout timing, workload power 50.24 to 50.14 mW, SS leakage 3.19 to 2.79 mW); register skew 23.9 ps, SRAM leads 43-78 ps, 2156 hold buffers (50 on SRAM inputs), SLVT 4.5%; workload power 50.1 mW at signoff-9 against 79.1 mW on route-13"
eco1-1,ECO final,82387 (patched synthesis),20.1,0.0,11.1,,0,35718,"carrier indicator ECO on route-14: 488 cells added (59 registers) and 249 removed over 64 changed endpoints, 566 fill cells taken out where they went, 0 start cells moved, 969 nets rerouted by the ECO and 177 by the repair, 0 router markers; repair of the new logic: 42 cells, 32 start gates to SLVT; new registers at their leaf centres, register skew 23.9 ps"
1g2-1,final,83210 (speed grade synthesis),20.0,0.0,12.2,,0,,"speed grade at 833 ps with release 1.1's settings and pin placer; sign-off timing, clocks, power and frozen run: setup +23.7 ps, hold +11.8 ps, 51.98 mW, register skew 19.7 ps, leads 42.7-78.4 ps, 2753 hold buffers (115 on SRAM inputs), SLVT 7.3%; frozen failed, 247 pins moved; discarded"
1g2-2,clock tree,83210 (speed grade synthesis),-77.4,-7979.0,-20.4,,not routed,,"release 1.2's pins placed at the floorplan from its pin table; placement figures; the scan order step stopped: a CKINVDCx16 on a scan link of chain 3 after 1247 flops"
1g2-3,final,83210 (speed grade synthesis),20.0,0.0,12.1,,0,35720,"repairs without clock inverters; register skew 30.2 ps at SS over the 30 ps limit (tree bound 30), aggressor lead 36.8 ps (planned 40, tap estimate 21.8), routed write slack 39.8 ps; 1614 hold buffers (43 on SRAM inputs), SLVT 7.1%; pins moved again by the place stage's pin placer"
1g2-4,final,83210 (speed grade synthesis),18.7,0.0,12.3,,0,35843,"tree bound 25 ps, lead plan 45/50/60 ps, 130 ps write room margin on the aggressor and statistics memories before the tree (placement rooms 173.3 and 194.0 ps); register skew 22.4 ps, leads 58.2-83.0 ps, routed write slack 48.7 and 84.9 ps, 1701 hold buffers (55 on SRAM inputs); 253 pins moved by the place stage's pin placer"
1g2-5a,detailed placement,83210 (speed grade synthesis),-40.0,-436.3,-22.6,,not routed,,"1g2-5 through placement without the write room margin, outside make: the first placement at 833 ps with the part's pins; write rooms 91.1 (aggressor) and 142.0 ps (statistics)"
1g2-5,final,83210 (speed grade synthesis),20.0,0.0,12.2,,0,35735,"pins fixed at the floorplan, equal to release 1.2's table; placement -46.3 ps (TNS -1000.1), ECO stage +25.5/+12.3, threshold voltage stage to the 20 ps floor; register skew 18.7 ps, leads 45.8-84.3 ps, 1604 hold buffers (1 on an SRAM input), SLVT 7.7%; signoff-15 failed equiv: two registers' next states changed by release 1.1's scan order step at the ends of the chains, bench fails on the final netlist"
1g2-6,final,83210 (speed grade synthesis),20.2,0.0,12.3,,0,,"as 1g2-5 with the timing repair keeping logic and pin order (no rebuilt cones): the same two registers still differed; discarded"
1g2-7,final,83210 (speed grade synthesis),20.0,0.0,12.1,,0,35723,"1g2-5's placement; the speed grade's scan order step moves only the scan_out port's own repeaters at the chain ends; equiv passes, the equivalence checker EQUIVALENT to the RTL; register skew 19.0 ps, port registers within 9.5 ps, leads 45.8-87.8 ps in their windows, routed write slack at least 34.0 ps, 1598 hold buffers (6 on SRAM inputs), SLVT 8.2% of 91315 cells"
compact-trial,detailed placement,82387 (release 1.2's synthesis),-29.1,-349.8,-20.9,,not routed,35312,"the compact derivative's outline with 16 spare groups in place of 80 (make compact-spare-trial); the flow's constraint check after placement times every endpoint, clock pin and port, and signoff run --early passes (constrained 19 of 19): the spare flops' hook-up (DR-30) before the whole set"
compact-1,final,82387 (release 1.2's synthesis),20.1,0.0,12.2,22 tracks on 22 gcell edges,0,35950,"the compact derivative: core 276.48 x 184.14 um at 65.08% with 80 spare groups, PLACE_DENSITY 0.70, pins spread in release 1.2's order; first placement +0.6 ps setup, -21.0 ps hold; register skew 28.9 ps, port registers within 7.6 ps, leads 36.1-72.0 ps in their windows, 2729 hold buffers (92 on SRAM inputs), SLVT 3.6% of 93074 cells; signoff-18 +27.5 ps setup, +11.8 ps hold, 50.8 mW"
repair-base,final,82968 (synthesis),20.4,0.0,12.3,,0,35807,"release 1.5: release 1.1's part from the repaired RTL, pins placed from the committed pin table, the scan order step mended at the chains' ends; register skew 24.8 ps, leads 45.2-82.9 ps, 1895 hold buffers (190 on SRAM inputs), SLVT 3.0% of 91561 cells; final netlist EQUIVALENT to the RTL"
repair-eco1,ECO final,82955 (patched synthesis),20.5,0.0,11.0,,0,35848,"release 1.5: the carrier indicator ECO on repair-base, 64 changed endpoints, 424 cells and 59 registers added, 244 removed; register skew 24.7 ps, leads 45.3-82.9 ps, 1892 hold buffers (190 on SRAM inputs), SLVT 3.1% of 91859 cells; final netlist EQUIVALENT to the patched RTL"
repair-1g2,final,85483 (speed grade synthesis),20.0,0.0,12.1,,0,36102,"release 1.5: the speed grade from the repaired RTL with release 1.2's pins; register skew 21.3 ps, leads 55.0-77.6 ps in their windows, 2482 hold buffers (150 on SRAM inputs), SLVT 6.3% of 94707 cells; final netlist EQUIVALENT to its RTL"
repair-compact,final,82955 (release 1.2's synthesis),20.0,0.0,12.3,,0,35993,"release 1.5: the compact part from the repaired RTL in release 1.4's core of 276.48 x 184.14 um (65.25% starting utilization) with its pins; register skew 17.3 ps, leads 41.5-72.6 ps in their windows, 1828 hold buffers (189 on SRAM inputs), SLVT 3.3% of 93154 cells; final netlist EQUIVALENT to its RTL"
bank-base,final,82825 (synthesis),20.0,0.0,12.0,,0,35807,"release 1.6: release 1.1's part from the estimate-bank RTL with its pins and settings unchanged; register skew 29.4 ps, leads 46.5-82.2 ps, 2106 hold buffers (84 on SRAM inputs), SLVT 3.6% of 91451 cells; signoff-22 +24.5 ps setup, +11.8 ps hold, 50.0 mW; final netlist EQUIVALENT to the RTL"
bank-eco1,ECO final,83233 (patched synthesis),20.0,0.0,11.1,,0,35849,"release 1.6: the carrier indicator ECO on bank-base, 64 changed endpoints, 420 cells and 59 registers added, 231 removed; register skew 29.3 ps, leads 46.6-82.2 ps, 2103 hold buffers (84 on SRAM inputs), SLVT 3.6% of 91747 cells; signoff-22 +24.4 ps setup, +10.2 ps hold, 50.0 mW, 527 cells added and 1303 nets rerouted by the size figures; final netlist EQUIVALENT to the patched RTL"
bank-1g2,final,83906 (speed grade synthesis),18.6,0.0,12.7,,0,36016,"release 1.6: the speed grade from the estimate-bank RTL with release 1.2's pins; register skew 18.0 ps, leads 37.9-86.6 ps in their windows, 2436 hold buffers (146 on SRAM inputs), SLVT 6.8% of 93495 cells; signoff-22 +22.3 ps setup at 833 ps, +12.2 ps hold, 51.8 mW"
bank-compact,final,83243 (release 1.2's synthesis),20.0,0.0,12.5,,0,35970,"release 1.6: the compact part from the estimate-bank RTL in release 1.4's core with its pins and 80 spare groups; register skew 19.7 ps, leads 47.4-71.2 ps in their windows, 1554 hold buffers (117 on SRAM inputs), SLVT 4.0% of 93013 cells; signoff-22 +23.7 ps setup, +12.1 ps hold, 50.9 mW; final netlist EQUIVALENT to its RTL"
