run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
chan-route-ideal-ports,2026-12-25,nile_chan,10_global_route,-54.8,-2661.9,-167.2,0,,2907,ports timed from the ideal clock after the tree; 1166 hold buffers went to input ports
chan-route,2026-12-25,nile_chan,10_global_route,17.4,0.0,13.4,0,,3054,clock_tree_built set in every stage after the tree
chan-final-1,2026-12-25,nile_chan,12_final,20.1,0.0,10.6,0,0,5639,extracted; hold is the FF figure; area counts fill
chan-signoff-pe1,2026-12-25,nile_chan,signoff slack electrical,24.8,0.0,11.8,,,,electrical failed: mem_req and smp_period without a port buffer
chan-signoff-pe2,2026-12-25,nile_chan,signoff slack electrical,24.6,0.0,11.5,,,,inputs buffered; slack and electrical pass
top-route-1,2026-12-25,nile_idm,11_detail_route,,,,0,3698,,banks off the M5 track grid; violations at the pin edges of bank columns 1 and 2
top-route-2,2026-12-25,nile_idm,11_detail_route,,,,0,12966,,M4 blockage over the bank edge strips; pins shut in; reverted
top-route-3,2026-12-25,nile_idm,11_detail_route,,,,0,54,,bank columns on sites where an M5 track runs along the pin edge
top-route-4,2026-12-25,nile_idm,11_detail_route,,,,0,0,,second router pass from the wires left
top-signoff-pe1,2026-12-25,nile_idm,signoff slack electrical,11.6,0.0,13.0,,,,bank gates clocked at the root; bank clock pins about 100 ps ahead of the registers
top-final-gates,2026-12-25,nile_idm,12_final,28.0,0.0,13.8,0,0,11395,bank gates moved to their banks and hung one level above the register leaves; hold is the FF figure
chan-w20-final,2026-12-25,nile_chan,12_final,13.6,0.0,11.0,0,0,3317,FFT width 20; 19817 cells from synthesis; die 102.816 x 82.620 um; hold is the FF figure
chan-w20-signoff-pe3,2026-12-25,nile_chan,signoff slack electrical clocks,18.3,0.0,11.3,,,,FFT width 20; all three pass
top-w20-final,2026-12-25,nile_idm,12_final,33.7,0.0,11.8,0,0,2300,partition views of width 20; die 303.696 x 189.81 um; hold is the FF figure
chan-w20-signoff-full2,2026-12-25,nile_chan,signoff whole,18.3,0.0,11.3,,0,3271,ir failed at the delay-32 SRAM (VDD 1.117% and VSS 1.665% against 0.5%); gatesim fails from ones on both netlists; bench row pending stale
chan-w20-sram-straps,2026-12-25,nile_chan,12_final,12.8,0.0,11.6,0,0,3296,SRAM M5 straps at 1.08 um; hold is the FF figure
chan-w20-signoff-ir1,2026-12-25,nile_chan,signoff power ir drc routing grid,,,,,0,,ir passes: VDD 0.314% and VSS 0.344%; drc passes
top-w20-sram-straps,2026-12-25,nile_idm,12_final,98.2,0.0,12.9,0,0,2266,bank M5 straps at 2.16 um and bump-aligned M8 and M9 mesh; hold is the FF figure
top-w20-signoff-pe4,2026-12-25,nile_idm,signoff slack electrical clocks,95.3,0.0,12.1,,,,all three pass
chan-w20-signoff-full3,2026-12-25,nile_chan,signoff whole,15.4,0.0,10.8,,0,3250,26 checks pass; bench fails only on a stale pending row; record wants a --record run; ir 0.344%; clock latency 201 ps and skew 18 ps at SS
chan-w20-eco-trial,2026-12-25,nile_chan,13_eco,12.8,0.0,20.2,,0,,trial of the ECO stage on sign-off's SPEF with a 20 ps hold margin; 1608 hold buffers and 3210 nets rerouted without violation; not kept
top-w20-signoff-full1,2026-12-25,nile_idm,signoff whole,95.3,0.0,12.1,,,2011,mirrored partitions misplaced in the GDS (relative LEF path lost); 16 scan port nets unmatched in the parasitics (bracketed buffer names); RTL does not elaborate (chan_table.sv:107)
chan-w20-signoff-full4,2026-12-25,nile_chan,signoff whole,15.4,0.0,10.8,,0,3250,27 checks pass; only record fails (no --record run yet); ir 0.344%; power 16.9 mW
top-w20-signoff-pe5,2026-12-25,nile_idm,signoff layout and timing,95.3,0.0,12.1,,0,,partition GDS placed by full LEF paths and scan port buffers renamed; parasitics drc lvs routing slack electrical clocks pass
top-w20-signoff-full2,2026-12-25,nile_idm,signoff whole,95.3,0.0,12.1,,0,2011,all pass but ir (VSS 1.724% fed over the M9 straps) and levels and record
top-w20-dense-mesh,2026-12-25,nile_idm,signoff power ir drc grid slack,84.7,0.0,10.9,0,0,2252,M7 straps every 1.28 um and M8 and M9 every 6 um; ir 0.832% over the straps and 1.273% at the bump sites; drc passes
chan-w20-signoff-record,2026-12-25,nile_chan,signoff whole,15.4,0.0,10.8,,0,3250,SIGNOFF PASS with --record from b7e643b; 27 checks pass
top-w20-signoff-record,2026-12-25,nile_idm,signoff whole,84.7,0.0,10.9,,0,1997,SIGNOFF PASS with --record from b7e643b; 29 checks pass; IR 1.273% VDD and 1.249% VSS fed at the bump lattice; power 122 mW
checks-1,2026-12-25,both,own checks,25.6,0.0,3.5,,,,flat timing passes in both modes (setup SS +25.6 ps; hold FF +3.5 ps); insertion 456.4 ps and spread 73.1 ps at SS; SLVT 3.56%; IR sum 1.592%; scan 72 chains pass; clock layers fail (8 and 39 pieces below M5)
chan-clock-layers,2026-12-25,nile_chan,signoff slack electrical clocks routing drc,17.1,0.0,8.9,,0,,close tree stages moved up against their drivers; clock-layer rule passes (longest stub 0.448 um)
top-clock-layers-upper,2026-12-25,nile_idm,signoff slack electrical clocks routing drc,-4.1,-6.4,9.1,,0,,macro gates behind own buffers driven two levels above the leaves; 24 loads on a level-2 net; setup fails at SS
top-clock-layers,2026-12-25,nile_idm,signoff slack electrical clocks routing drc,74.9,0.0,5.0,,0,,macro gates behind own buffers beside them; clock-layer rule passes (60 trunks; longest stub 0.364 um)
chan-clklayers-signoff-record,2026-12-25,nile_chan,signoff whole,17.1,0.0,8.9,,0,3251,SIGNOFF PASS with --record from 6c913a1 (clock trunks on M5 and up)
top-clklayers-signoff-record,2026-12-25,nile_idm,signoff whole,74.9,0.0,5.0,,0,2044,SIGNOFF PASS with --record from 6c913a1; power 122.1 mW
checks-2,2026-12-25,both,own checks,17.8,0.0,-3.6,,,,all pass but flat hold at FF (-3.6 ps on 4 smp_data1 input endpoints); clock layers pass; insertion 478.1 ps and spread 97.1 ps at SS; SLVT 3.54%; IR sum 1.592%; scan passes
long-bench-1,2026-12-26,nile_idm,bench counter_wrap,,,,,,,BENCH PASS in 114 s over 51.9 million cycles; FRAME_COUNT TRIG_IGNORED LINES_DROPPED and the out_tag frame field past their wraps; 4928 lines equal to the model
clock-balance-trial,2026-12-26,nile_idm,signoff whole and own checks,44.4,0.0,13.8,,0,2040,bank gates on a sixth delay-matched branch behind a buffer each; top matched after hanging; hold margins 20 ps; spread 45.7 ps; flat hold at FF +6.7 ps
release1-chan-signoff-record,2026-12-26,nile_chan,signoff whole,17.1,0.0,8.9,,0,3251,SIGNOFF PASS with --record in a clean clone of 108bda4 (make signoff); layout equal to 6c913a1's
release1-top-signoff-record,2026-12-26,nile_idm,signoff whole,44.4,0.0,13.8,,0,2040,SIGNOFF PASS with --record in a clean clone of 108bda4 (make signoff); power 122.3 mW; goals on line cycles latency and die area pass
checks-3,2026-12-26,both,own checks,17.8,0.0,6.7,,,,all pass in the same make signoff; insertion 429.4 ps and spread 45.7 ps at SS (259.0 and 31.5 ps at FF); SLVT 3.55%; IR sum 1.592%; scan 72 chains; rules pass
handoff-1,2026-12-26,both,hand-off set,,,,,,,33 files with manifest; 8 stand-alone SDC pairs read back equal to sign-off within 0.001 ps
release1-chan-release,2026-12-26,nile_chan,signoff whole --release,17.1,0.0,8.9,,0,3251,SIGNOFF PASS on the clean build of 108bda4; record check passes
release1-top-release,2026-12-26,nile_idm,signoff whole --release,44.4,0.0,13.8,,0,2040,SIGNOFF PASS on the clean build of 108bda4; levels record and goals pass
release11-eco-trial,2026-12-26,nile_idm_eco,signoff whole,34.9,0.0,10.3,,0,2053,first whole run of the ECO'd top; parasitics power and IR failed since the new flops lacked the layout's escaped names (56 nets unmatched); levels read a stale partial run; the rest passed
release11-eco-layout,2026-12-26,nile_idm_eco,16_eco_final,31.3,0.0,16.8,0,0,2308,ECO stages on 12_final in the clean clone of 8c069e2; 180 patch cells and 158 repair cells added; 221 removed; layout tool's timer; hold is the FF figure
release11-chan-signoff-record,2026-12-26,nile_chan,signoff whole,17.1,0.0,8.9,,0,3251,SIGNOFF PASS with --record in a clean clone of 8c069e2 (make signoff); layout equal to release 1.0's
release11-top-signoff-record,2026-12-26,nile_idm,signoff whole,44.4,0.0,13.8,,0,2040,SIGNOFF PASS with --record in the same make signoff; layout equal to release 1.0's
release11-eco-signoff-record,2026-12-26,nile_idm_eco,signoff whole,32.8,0.0,14.4,,0,2053,SIGNOFF PASS with --record in the same make signoff; frozen passes; 338 cells added 221 removed 0 resized 0 moved; 935 nets rerouted; power 122.4 mW
release11-checks,2026-12-26,both,own checks on the ECO'd top,17.8,0.0,7.0,,,,all pass in the same make signoff; insertion 429.7 ps and spread 46.0 ps at SS (259.2 and 31.7 ps at FF); SLVT 3.54%; IR sum 1.587 and 1.593%; scan 72 chains 13427 flops 12277 compares; rules pass
release11-handoff,2026-12-26,both,hand-off set,,,,,,,release 1.1 set of 36 files with manifest; top views in func and shift; 8 stand-alone SDC pairs read back equal to sign-off within 0.001 ps
release11-chan-release,2026-12-26,nile_chan,signoff whole --release,17.1,0.0,8.9,,0,3251,SIGNOFF PASS on the clean build of 8c069e2; record check passes
release11-top-release,2026-12-26,nile_idm,signoff whole --release,44.4,0.0,13.8,,0,2040,SIGNOFF PASS on the clean build of 8c069e2; levels record and goals pass
release11-eco-release,2026-12-26,nile_idm_eco,signoff whole --release,32.8,0.0,14.4,,0,2053,SIGNOFF PASS on the clean build of 8c069e2; frozen levels record and goals pass; mutants 26/30 and 18/20 by the twelve runs alone
release10-handoff-rebuild,2026-12-26,both,hand-off set 1.0,,,,,,,make handoff-1.0 in the clean build at 56f340c; 33 files with a release 1.0 manifest; 8 stand-alone SDC pairs equal to the 1.0 sign-off within 0.001 ps as in handoff-1
release10-hold-agreement,2026-12-26,nile_idm,10_global_route,,,13.7,,,,FF hold of the routed 1.0 top paired with the layout timer by endpoint; worst optimism -28.4 ps at partition inputs and -28.0 at input ports
release10-flat-partition-hold,2026-12-26,nile_idm,signoff FF,,,6.7,,,,flat hold minus the top with partition views at the partition pins; -8.7 ps into the partitions and -1.5 out
release11-hold-buffers,2026-12-26,nile_idm,signoff netlist of 664f3e9,,,,,,,1377 hold buffers at the 1.1 top (1332 at 1.0): bank 335; partition 15; SI 581; flop D and gate enable 378; output port 68
release11-idle-power,2026-12-26,nile_idm,signoff netlist of 664f3e9,,,,,,,idle at TT: top cells and banks 6.334 mW (clock 1.853); whole block 7.134 mW; every pin annotated from the window
release11-clock-share,2026-12-26,nile_idm,9_clock_tree of 664f3e9,,,,,,,common path to the last trunk buffer; bank hold pessimism 33.7 ps at SS and 19.7 at FF; 25.7 and 15.6 derived with the path through the top branch's matching delay
release11-handoff-views,2026-12-26,nile_idm,hand-off views of 664f3e9,,,,,,,views against flat timing: up to 42.1 ps optimistic at SS (clock-to-output without derates) and 18.8 ps on hold (own extraction); 0.9 ps after both fixes and flat-written views
release12-trial-root-net,2026-12-26,nile_idm,12_final,,,,,0,,first 1.2 layout: 653 hold buffers; clock layer rule failed in 21 places (root net to the gate's clock pin routed as a leaf; gate buffers up to six rows from their gates; 9.3 um M4 jog through a bank gap)
release12-trial-feed-buffer,2026-12-26,nile_idm,12_final,,,,,0,,feed buffer in front of the branch gate alone: banks 24 ps late at SS and 910 hold buffers; replaced by a tap buffer that the registers share
release12-chan-signoff-record,2026-12-26,nile_chan,signoff whole --record,17.1,0.0,8.9,,0,3251,SIGNOFF PASS (28 checks) on the clean build of 866fb95; same figures as releases 1.0 and 1.1
release12-top-signoff-record,2026-12-26,nile_idm,signoff whole --record,64.6,0.0,12.9,,0,1998,SIGNOFF PASS (29 checks) on the clean build of 866fb95; goals power 121.93 mW and cell area 1997.7 um2 within release 1.1's; mutants 26/30 and 19/20
release12-checks,2026-12-26,both,own checks,17.8,0.0,8.8,,,,all pass; insertion 428.5 and spread 44.8 ps at SS (258.5 and 31.0 at FF); SLVT 3.56%; IR sum 1.587 and 1.592%; scan 72 chains longest 303 13428 flops 12996 compares; rules pass (clock stub 0.306 um); bank branch path; 646 hold buffers (142 to bank pins); idle 5.895 mW top and 6.695 mW block
release12-clock-share,2026-12-26,nile_idm,9_clock_tree and 12_final,,,,,,,common path to clock_bank_tap; bank hold pessimism 22.7 ps at SS and 13.1 at FF on the final stage
release12-hold-by-class,2026-12-26,nile_idm,signoff FF,,,10.2,,,,worst FF hold by class: ports +15.4 (flat +10.2); SRAM +14.1; partition inputs +30.6; SI +13.0; gate enables +71.0; outputs +44.4
release12-handoff,2026-12-26,both,hand-off set,,,,,,,39 files with TT SPEF; 8 stand-alone SDC equal to sign-off within 0.001 ps; top views against flat timing on 8896 arcs: largest optimism 0.9 ps
release12-ci,2026-12-26,both,make ci,,,,,,,fresh clone with an empty home: passed in 10 min 0 s on 1b19f54 and in 9 min 45 s on e2fee5c
release12-chan-release,2026-12-26,nile_chan,signoff whole --release,17.1,0.0,8.9,,0,3251,SIGNOFF PASS (29 checks) on the clean build of 866fb95
release12-top-release,2026-12-26,nile_idm,signoff whole --release,64.6,0.0,12.9,,0,1998,SIGNOFF PASS (30 checks) on the clean build of 866fb95; levels record and goals pass
release13-spare-reach,2026-12-26,both,scripts/spare_reach.py,,,,,,,25 um each way within 10% of the period at SS with one long-net buffer; 871 of 6011 partition setup endpoints and 74 of 5686 top endpoints below 120.9 ps (1.2 sign-off)
release13-trial-apb-spares,2026-12-26,both,10_global_route,-32.9,,15.0,0,,,trial: partition spares on the nearest register's clock and top spares on apb_pclk; partition +18.8 ps; top apb tree 9 to 102 buffers and root 23 um west; steering and bank gaps held no group
release13-tied-flop,2026-12-26,nile_chan,signoff --only constrained structure,,,,,,,1.2 partition layout with one tied-clock spare flop and a tied NAND2: both checks pass
release13-spares-chan,2026-12-26,nile_chan,12_final,19.6,0.0,10.9,0,0,,21 groups and 357 spares tied; global route +16.7 ps with hold +36.4 / +12.3 ps; clock layer stub of 1.125 um
release13-spares-top-first,2026-12-26,nile_idm,10_global_route,-64.5,,15.0,0,,,branch gate test enable fed through the bank column gap; clock stage started at -332.9 ps
release13-spares-top,2026-12-26,nile_idm,12_final,57.6,,9.1,0,0,,84 groups and 1428 spares tied; global route +26.4 ps after setup repair in detailed placement; 790 hold buffers; clock layer stub of 14.3 um
release13-second-chan,2026-12-26,nile_chan,12_final,20.7,0.0,10.6,0,0,,22 groups and 374 spares; clock stages moved clear of M5 straps; clock layer rule pass (0.457 um); 1056 hold buffers
release13-second-top,2026-12-26,nile_idm,12_final,64.1,,14.7,0,0,,86 groups and 1462 spares; hold repaired after global routing only: 667 hold buffers (689 with the repair after the tree too; 764 without spares); clock layer rule pass (0.196 um)
release13-second-signoff,2026-12-26,both,signoff whole,23.1,0.0,11.5,,0,3302,trial sign-off of the second build: all checks pass but the top's run record (cell area 2136.9 against 1997.7); top +67.4 ps setup and +7.3 ps hold; flat hold at FF -0.8 ps at smp_data2[9]
release13-port-margins,2026-12-26,nile_idm,signoff --only slack parasitics clocks,71.0,0.0,12.9,,,,sample inputs 10 ps and sample scan outputs 0 in the flow-only hold lines: 675 hold buffers; flat hold at FF +5.1 ps; 690 buffers with the repair after the tree too
release13-chan-signoff-record,2026-12-26,nile_chan,signoff whole --record,23.1,0.0,11.5,,0,3302,SIGNOFF PASS (28 checks) on the clean build of 22f9ade; power 16.878 mW (goal 16.96); 22 spare groups
release13-top-signoff-record,2026-12-26,nile_idm,signoff whole --record,71.0,0.0,12.9,,0,2132,SIGNOFF PASS (29 checks) on the clean build of 22f9ade; goals power 121.95 mW and cell area 2132.5 um2; mutants and coverage pass; 86 spare groups
release13-checks,2026-12-26,both,own checks,24.3,0.0,5.1,,,,all pass; insertion 423.2 and spread 40.1 ps at SS (257.2 and 28.1 at FF); spares 374 and 1462 with reach 21.3 and 20.5 um; 675 hold buffers; idle 5.908 mW; SLVT 3.72%; IR sum 1.587 and 1.592%; scan 72 chains longest 294 12348 compares; rules pass
release13-handoff,2026-12-26,both,hand-off set,,,,,,,39 files; 8 SDC pairs equal to sign-off within 1 ps; top views against flat timing on 8896 arcs: largest optimism 1.3 ps
release13-ci,2026-12-26,both,make ci,,,,,,,fresh clone with an empty home: passed in 11 min 7 s on 22f9ade beside the clean sign-off run and in 9 min 29 s on 77e0e35
release13-chan-release,2026-12-26,nile_chan,signoff whole --release,23.1,0.0,11.5,,0,3302,SIGNOFF PASS (29 checks) on the clean build of 22f9ade
release13-top-release,2026-12-26,nile_idm,signoff whole --release,71.0,0.0,12.9,,0,2132,SIGNOFF PASS (30 checks) on the clean build of 22f9ade; levels record and goals pass
release14-timing-before,2026-12-26,nile_idm,layout tool timer on 1.3 sign-off parasitics,143.1,,88.2,,,,paths through the pins that the change moves: _09558_ A 143.1 / 122.8 ps, _09558_ B 253.5 / 88.2 ps, _09647_ A2 305.2 / 123.4 ps, _09647_ B 206.9 / 88.5 ps (setup SS / hold FF)
release14-route-ao21,2026-12-26,nile_idm,15_eco_route,,,,,3,,first mapping with the g43 ao21 on the accept OR3: DRT-0073 at the oa21 pins under a kept tie wire; then 3 end-of-line violations between net7618 and net901 at the ao21's A2 and B pins under three crossing M2 wires, the same with the join wire freed and with the nets swapped
release14-route-nand2,2026-12-26,nile_idm,15_eco_route,,,,,0,,nand2 on the OR3's busy input: 11 nets routed on M2-M4 with no violation on them; 2 Overlap markers of net901 in the final check, gone once router segments on the join wire are left out
release14-eco-trial,2026-12-26,nile_idm_eco,signoff --only,71.0,0.0,12.9,,0,2132,logic layout timing decks: 22 pass (frozen 0 cells changed and 11 nets); function goals faults: bench gatesim mutants and both faults pass
release14-eco-full,2026-12-26,nile_idm_eco,signoff whole,71.0,0.0,12.9,,0,2132,31 pass; record not yet written
release14-chan-signoff-record,2026-12-26,nile_chan,signoff whole --record,23.1,0.0,11.5,,0,3302,SIGNOFF PASS (28 checks) on the clean build of 0af8949; the release 1.3 partition
release14-top-signoff-record,2026-12-26,nile_idm,signoff whole --record,71.0,0.0,12.9,,0,2132,SIGNOFF PASS (29 checks) on the clean build of 0af8949; the routed release 1.3 top that the change starts from
release14-eco-signoff-record,2026-12-26,nile_idm_eco,signoff whole --record,71.0,0.0,12.9,,0,2132,SIGNOFF PASS (31 checks) on the clean build of 0af8949; frozen pass; goals 0 cells added removed moved resized and 11 nets rerouted; both faults fail the bench
release14-rtl-13,2026-12-26,nile_idm_eco,signoff --only rtl -D design=nile_idm,,,,,,,the 1.4 layout against the 1.3 RTL: registers fail at the 16 u_frame.trigger_ignored registers and nowhere else; ports outputs clocks resets macros pass
release14-equiv,2026-12-26,nile_idm_eco,equivalence,,,,,,,clean build of 0af8949: the 1.4 netlist equal to the patched RTL; against the 1.3 RTL NOT-EQUIVALENT at apb_prdata[1]; seen to fail on the 1.3 netlist
release14-checks,2026-12-26,nile_idm_eco,own checks on the 1.4 top,24.3,0.0,5.2,,,,all pass; insertion 423.2 and spread 40.1 ps at SS (257.2 and 28.1 at FF); spares 374 and 1459 untaken with reach 21.3 and 23.9 um; 675 hold buffers; idle 5.908 mW; SLVT 3.72%; IR sum 1.587 and 1.592%; scan 12348 compares; rules pass; layers M1 M2 V1 V2 M3 V3 M4
release14-handoff,2026-12-26,both,hand-off set,,,,,,,40 files; layers that differ from 1.3: M1 M2 V1 V2 M3 V3 M4; top views against flat timing on 8896 arcs: largest optimism 1.3 ps
release14-chan-release,2026-12-26,nile_chan,signoff whole --release,23.1,0.0,11.5,,0,3302,SIGNOFF PASS (29 checks) on the clean build of 0af8949
release14-top-release,2026-12-26,nile_idm,signoff whole --release,71.0,0.0,12.9,,0,2132,SIGNOFF PASS (30 checks) on the clean build of 0af8949
release14-eco-release,2026-12-26,nile_idm_eco,signoff whole --release,71.0,0.0,12.9,,0,2132,SIGNOFF PASS (32 checks) on the clean build of 0af8949; frozen levels record goals and faults pass; make release took 32 min 37 s
release14-ci,2026-12-26,both,make ci,,,,,,,fresh clone with an empty home: passed in 14 min 39 s on 2956ae7 beside the clean release run; the release 1.4 configuration's bench coverage and mutants in the place of the top's
release20-fold,2026-12-26,nile_idm,equivalence,,,,,,,folded 2.0 RTL proved equal to the routed 1.4 top netlist; scan_en held at 0; 172 spare flops unpaired
release20-fold-bench,2026-12-26,nile_idm,signoff lock design bench,,,,,,,SIGNOFF PARTIAL; 12 runs pass at 833 ps; line 256 cycles; latency 283 cycles; frame end 534 cycles after the last line's strobe (probe)
release20-baseline-chan,2026-12-26,nile_chan,make baseline-833,-53.4,-9683.7,11.5,,,,1.4 partition of the clean build of 0af8949 at 833 ps SS func with OCV; 453 failing endpoints; worst u_coef_ram read into u_capture.fft_data_q[19]; twiddle multiply -51.7 (226); hold +40.0 SS
release20-baseline-top,2026-12-26,nile_idm_eco,make baseline-833,-5.3,-11.9,12.9,,,,1.4 top with the partition's SS view at 833 ps; 3 failing endpoints: u_handshake.response[11] -5.3; out_ready to u_frame.read_pointer[2] -4.7; u_chan0/mem_wdata[3] -1.9; hold +37.8 SS
release20-baseline-flat,2026-12-26,both,make baseline-833,-51.7,-38068.0,5.2,,,,1.4 top with four partition copies at 833 ps; 1811 failing endpoints (4 x 452 partition and 3 of the top); partition SRAMs read at 5% derate by the top's constraints (coefficient read -42.5 against -53.4 alone); hold +37.8 SS
release20-placed14-chan,2026-12-26,nile_chan,make place-chan,-15.7,-150.6,,,,3292.1,1.4 RTL at 833 ps; 7_global_place SS func with OCV; 34 failing endpoints; 19 of the 20 worst in the u_fft twiddle products; 22032 cells; 57.4% utilization
release20-placed14-top,2026-12-26,nile_idm,make place-top CHAN_VIEWS=build/views14,-27.7,-27.7,,,,2182.6,1.4 RTL at 833 ps on the routed 1.4 partition views; 1 failing endpoint (out_ready to u_frame.read_pointer[2]); scan_en to APB flops bounded at shift period: +2464.0 (old bound -36.2)
release20-placed14-flat,2026-12-26,both,make check-placed-flat,-27.7,,,,,,placed top with four placed partition copies at SS func; ideal clocks; 185 failing endpoints; worst out_ready to u_frame.read_pointer[2]
release20-placed14-derate-chan,2026-12-26,nile_chan,7_global_place,19.7,0.0,,,,,1.4 RTL at 833 ps; synthesis with the 5% derate in its estimate (4175.5 um2); released outline 102.816 x 82.620 um; utilization 57.6%; worst u_coef_ram read into u_capture.fft_data_q[19]
release20-routed14-chan,2026-12-26,nile_chan,signoff slack clocks electrical,16.8,0.0,10.8,0,0,3515,1.4 RTL at 833 ps synthesized at the derated clock and routed in the released outline; sign-off setup +16.8 SS and hold +10.8 FF; insertion 212.0 ps and skew 17.9 ps; utilization 60.5% final
release20-placed20-chan,2026-12-26,nile_chan,7_global_place,4.8,0.0,,,,3314,2.0 RTL of 3cd6369 at 833 ps; 20935 synthesized cells; utilization 58.0%; worst u_twiddle_0 product
release20-placed20-top,2026-12-26,nile_idm,7_global_place,-20.5,-48.0,,,,2194,2.0 RTL on the 2.0 partition's views; worst u_smp_reset stage to u_frame.state; trigger_ignored counter -9.6
release20-placed20-flat,2026-12-26,both,check-placed-flat,-20.5,,,,,,placement parasitics of both levels with ideal clocks; 5 failing endpoints all in u_frame
release20-pass1-chan,2026-12-26,nile_chan,signoff whole --record,13.8,0.0,10.9,0,0,3455,SIGNOFF PASS (28 checks) at 833 ps; power 18.123 mW; IR 0.338/0.370%
release20-pass1-top,2026-12-26,nile_idm,signoff whole --record,44.7,0.0,12.7,0,0,2098,SIGNOFF FAIL on crossings: a chain ended at u_frame.u_settings_sync.first_stage[15]; power 131.53 mW; IR 1.458/1.341%
release20-pass1-checks,2026-12-26,both,make -k checks,,,-1.5,,,,flat hold FF -1.5 ps at u_ingress.data0[0]; clock layer rule 2 and 14 shapes below M5; insertion 433.6 ps and spread 53.8 ps SS; SLVT 3.56%; IR sums 1.796/1.711%
release20-pass2-chan,2026-12-26,nile_chan,signoff whole --record,13.8,0.0,10.9,0,0,3455,SIGNOFF PASS (28 checks) on the flow with the chain-end and port hold changes
release20-pass2-top,2026-12-26,nile_idm,signoff whole --record,46.3,0.0,13.9,0,0,2100,SIGNOFF PASS (30 checks); power 131.53 mW; IR 1.447/1.340%
release20-pass2-checks,2026-12-26,both,make -k checks,,,10.4,,,,every check passes but the clock layer rule (2 shapes in the partition and 28 at the top beyond the 0.5 um stub); flat setup SS +10.2 and hold FF +10.4
release20-sibling-trial,2026-12-26,both,9_clock_tree to 11_detail_route,,,,,,,close loads of a trunk moved together on the pass-2 placements: partition clean (longest stub 0.451 um); top 14 shapes (longest 1.422 um); a variant one row apart moved the fault to the root net (6.996 um) and was dropped
release20-clean-a-chan,2026-12-27,nile_chan,signoff whole --record,12.3,0.0,9.9,0,0,3466,fresh clone of 5e5adfe with trunk loads moved together; SIGNOFF PASS (28 checks); clock layer rule clean (longest stub 0.451 um)
release20-clean-a-top,2026-12-27,nile_idm,signoff whole --record,54.9,0.0,13.0,0,0,2112,fresh clone of 5e5adfe; SIGNOFF FAIL on ir: VSS 1.7317% at clkbuf_3_5__f_clock_branch_top_net (279.45 34.29) against 1.5%; clock layer rule clean (longest stub 0.274 um); change taken back
release20-clean-b-chan,2026-12-27,nile_chan,signoff whole --record,13.8,0.0,10.9,0,0,3455,fresh clone of f8fe0e3 with an empty home; SIGNOFF PASS (28 checks); power 18.123 mW; IR 0.338/0.370%
release20-clean-b-top,2026-12-27,nile_idm,signoff whole --record,46.3,0.0,13.9,0,0,2100,fresh clone of f8fe0e3; SIGNOFF PASS (30 checks); power 131.53 mW; IR 1.447/1.340%
release20-clean-b-checks,2026-12-27,both,make -k checks,10.2,,10.4,,,,every own check passes but the clock layer rule (2 and 28 shapes, longest 0.550 and 3.227 um); insertion 433.8 ps and spread 53.5 ps SS; SLVT 3.56%; IR sums 1.785/1.711%; hold buffers 581; idle 6.161 mW; scan 1025 and 12295 compares
release20-clean-chan,2026-12-27,nile_chan,signoff whole --record,12.3,0.0,9.9,0,0,3466,fresh clone of 0bb5efe with an empty home; SIGNOFF PASS (28 checks); power 18.129 mW; IR 0.338/0.370%
release20-clean-top,2026-12-27,nile_idm,signoff whole --record,37.1,0.0,6.8,0,0,2126,fresh clone of 0bb5efe; SIGNOFF PASS (30 checks); power 131.71 mW; IR 1.367/1.341%
release20-clean-checks,2026-12-27,both,make -k checks,6.2,,6.9,,,,every own check passes; clock layer rule longest stubs 0.451 and 0.192 um; insertion 433.1 ps and spread 52.5 ps SS; SLVT 3.48%; IR sums 1.705/1.712%; idle 6.311 mW; scan 1025 and 12367 compares; hold buffers 817 (failed the release 1.2 bound of 688 and passed when run again at b85fac8 without it)
release20-clean-release,2026-12-27,both,make release,,,,,,,SIGNOFF PASS nile_chan (29 checks) and nile_idm (31 checks) with --release; signoff/pending empty
release20-clean-handoff,2026-12-27,both,make handoff,,,,,,,43 files; manifest names release 2.0 and clk_smp at 833 ps; 13404 arcs at SS TT FF both modes; largest optimism 1.0 ps data and 0.4 ps clock path; min_pulse_width not compared
release21-area-rtl14,2026-12-27,nile_chan,7_global_place,17.4,0.0,,,,,1.4 RTL of 0af8949 with its own script at 909 ps; 4059.1 um2 synthesized; utilization 56.5%
release21-area-rtl14-833,2026-12-27,nile_chan,7_global_place,19.7,0.0,,,,,1.4 RTL with the 2.0 script at the derated 833 ps; 4175.5 um2 synthesized; utilization 57.6%
release21-area-rtl20,2026-12-27,nile_chan,7_global_place,4.8,0.0,,,,,2.0 RTL at 833 ps; 4178.5 um2 synthesized; utilization 58.0%
release21-area-step1,2026-12-27,nile_chan,7_global_place,21.9,0.0,,,,,twiddle tables folded to one octant ahead of the coefficient registers; 4165.5 um2; utilization 57.4%; proved equal to the 2.0 RTL
release21-area-step2,2026-12-27,nile_chan,7_global_place,21.3,0.0,,,,,twiddle products sized to the coefficients' range; 4093.9 um2; utilization 56.8%; top mutants 25 of 30
release21-area-step3,2026-12-27,nile_chan,7_global_place,20.0,0.0,,,,,low 14 product bits added in the multiply cycle and only their carry registered; 4047.1 um2; 2725 registers; utilization 55.9%; top mutants 25 of 30
release21-area-route3,2026-12-27,nile_chan,signoff --only slack electrical power,26.6,0.0,8.2,0,,,step 3 routed; own-cell power 1.307 mW; hold on the ctl_run input into u_capture.run_q
release21-pass1-rebuild,2026-12-27,nile_idm,12_final,,,,,,,first 2.0 pass rebuilt from 964f878; 619 hold buffers (banks 28, steering 271, sample inputs 107, crossings 62, scan 112, outputs 36)
release21-top-trial-banks,2026-12-27,nile_idm,12_final,,,,,,,2.0 partition views; banks matched 50 ps ahead of their drivers with upsized bank gates; 732 hold buffers (banks 17, steering 323)
release21-top-trial-lead,2026-12-27,nile_idm,12_final,,,,,,,top 20 and 30 ps ahead of the partitions with the bank trial; 586 and 534 hold buffers
release21-top-trial-crossing,2026-12-27,nile_idm,12_final,,,,,,,bank branch from its own buffer at the crossing; bank pins at 347.5 ps against 346.6; 577 hold buffers (banks 192)
release21-top-trial-siblings,2026-12-27,nile_idm,12_final,,,,,,,registers driving the banks delayed 30 ps on sibling leaves; 573 hold buffers (banks 27); clock layer rule failed at 3 nets between sibling stages
release21-top-t8,2026-12-27,nile_idm,signoff --only slack clocks electrical,61.6,0.0,8.0,0,,,top 30 ps ahead of the partitions; 620 hold buffers; clock layer rule met; hold at FF on a scan input
release21-top-t11,2026-12-27,nile_idm,signoff --only slack clocks electrical,61.6,0.0,11.3,0,,,after the ECO padding the 2 ends under 12 ps on sign-off parasitics; flat hold FF 11.6 ps and flat setup 6.2 ps
release21-clean1-chan,2026-12-27,nile_chan,signoff whole --record,26.6,0.0,8.2,0,0,3272,fresh clone of e467da0 with an empty home; SIGNOFF PASS (28 checks); power 18.102 mW; own cells 1.307 mW; IR 0.338/0.370%
release21-clean1-top,2026-12-27,nile_idm,signoff whole --record,43.5,0.0,12.1,0,0,2095,fresh clone of e467da0; SIGNOFF OPEN on mutants (25 of 30); power 131.52 mW; own cells 4.521 mW; IR 1.365/1.339%; the ECO padded no end
release21-clean1-checks,2026-12-27,both,make -k checks,14.8,,11.3,,,,every own check passes but the clock layer rule (1 and 8 shapes; longest stubs 0.915 and 3.773 um); 542 hold buffers; spread 63.6 ps SS; the release bars were stopped for the next build
release21-clean-chan,2026-12-27,nile_chan,signoff whole --record,25.5,0.0,8.6,0,0,3281,fresh clone of 4c7df28 with an empty home; SIGNOFF PASS (28 checks); power 18.111 mW; own cells 1.316 mW; IR 0.338/0.370%; mutants 27 of 30
release21-clean-top,2026-12-27,nile_idm,signoff whole --record,57.8,0.0,10.8,0,0,2098,fresh clone of 4c7df28; SIGNOFF OPEN on mutants (25 of 30; survivor 29 in twiddle 1's clamp); power 131.60 mW; own cells 4.569 mW; IR 1.366/1.340%; ECO padded 1 end
release21-clean-checks,2026-12-27,both,make -k checks,18.9,,12.3,,,,every own check passes; clock layer rule longest stubs 0.454 and 0.324 um; insertion 434.4 ps and spread 72.9 ps SS; SLVT 6.95%; IR sums 1.704/1.710%; idle 6.273 mW; scan 1035 and 13183 compares; 525 hold buffers; make signoff 4183 s
release21-clean-handoff,2026-12-27,both,make handoff,,,,,,,built again at 429c724 in the release clone; 43 files; manifest names release 2.1 and clk_smp at 833 ps; 13404 arcs at SS TT FF both modes; largest optimism 0.9 ps data and 0.5 ps clock path; min_pulse_width not compared
release21-clean-floorplan,2026-12-27,nile_chan,floorplan check,,,,,,,floorplan check of the release clone at 429c724 on the global placement of 4c7df28; utilization 55.9% (at most 56.5%); 43 of 43 checks pass
release21-clean-release,2026-12-27,both,make release,,,,,,,SIGNOFF PASS nile_chan (29 checks) and SIGNOFF FAIL nile_idm (30 passed; mutants 25 of 30 against 26); release 2.1 not released
release21b-pins-a,2026-12-27,nile_idm,signoff parasitics slack clocks,38.2,0.0,12.8,0,,,first top with the pins of 2.0 from the pin table; top register tree 19 ps slow and the 30 ps lead lost (gap -22.6 ps); 730 hold buffers (limit 675); clock layer rule passes; hold agreement 0.91 ps on bank 13 wen_in
release21b-pins-c,2026-12-27,nile_idm,signoff parasitics slack clocks,63.6,0.0,12.3,0,,,partition branches delayed when the top's tree comes out late; 561 hold buffers; clock layer rule fails with 10 shapes up to 1.374 um on clknet_3_4__f_clock_branch_top_net in the M5-filled strips beside the bank pin edges
release21b-pins-d,2026-12-27,nile_idm,signoff parasitics slack clocks,35.2,0.0,12.7,0,,,M5 capacity halved in 8 um strips beside the bank pin edges; clock layer rule passes (0.347 um); 576 hold buffers; hold agreement 0.06 ps over 44 ends; bank write enables read 0.84 to 0.94 ps more hold in the layout timer than in sign-off
release21b-eco-trace,2026-12-27,nile_idm,ECO hold sessions on the first 2.1 build,,,10.8,,,,ECO's SS+FF session with constraints read before parasitics took u_readout.out_data[100] as reference (4.1 ps late at FF): +14.34 against sign-off +10.79 ps on smp_data0[4]; FF alone with parasitics first +10.74 ps; own extraction 5.6% more capacitance than sign-off's
release21b-prdata-mutants,2026-12-27,nile_idm,signoff lock design bench coverage mutants,,,,,,,first 2.1 RTL with the patched tables run as an extra bench; mutant 5 caught by nile_tb.test=tables; 26 of 30 and 18 of 20 caught; 25 of 30 by the locked bench alone; failed only on the pending row nile_idm:mutants, then removed
release21b-clean-chan,2026-12-27,nile_chan,signoff whole --record,25.5,0.0,8.6,0,0,,fresh clone of b4c4489; SIGNOFF PASS (27 checks; lock not applicable since no lock stood beside the clone when the partition ran); mutants 27 of 30 and 15 of 20; the same partition layout as release21-clean-chan
release21b-clean-top,2026-12-27,nile_idm,signoff whole --record,35.2,0.0,12.7,0,0,2084,fresh clone of b4c4489; SIGNOFF PASS (30 checks); mutants 26 of 30 with the patched tables run as extra bench (25 by the locked bench); pins of 2.0; ECO padded 3 ends; power 131.59 mW; own cells 4.562 mW; IR 1.366/1.340%
release21b-clean-checks,2026-12-27,both,make -k checks,12.3,,12.3,,,,every own check passes; 567 pins and 100 straps equal to 2.0's; hold agreement 0.06 ps over 44 ends; clock layer rule longest stubs 0.454 and 0.347 um; insertion 435.1 ps and spread 76.9 ps SS; lead 25.8 ps SS; SLVT 6.97%; IR sums 1.704/1.710%; idle 6.254 mW; 576 hold buffers; make signoff 3726 s
release21b-clean-handoff,2026-12-27,both,make handoff,,,,,,,43 files; manifest names release 2.1 and clk_smp at 833 ps; top views from 13_eco; 13404 arcs at SS TT FF both modes; largest optimism 0.7 ps data and 0.5 ps clock path; min_pulse_width not compared; 7326 of 8960 port arcs moved over 5 ps against release 2.0's views
release21b-clean-gates,2026-12-27,both,make bench-patches-gates,,,,,,,patched tables run on the final netlists of b4c4489 (both levels together) from random start 1; passed in 1596 s; 36047 apb_pclk cycles checked; 2359 read completions; 0 failures
release21b-clean-release,2026-12-27,both,make release,,,,,,,SIGNOFF PASS nile_chan (29 checks) and SIGNOFF FAIL nile_idm (30 passed; mutants 25 of 30 by the locked bench against 26); release 2.1 a candidate until the lock takes tests/bench/prdata_outside_reads.patch
release21b-ci,2026-12-27,both,.ci/run,,,,,,,fresh clone of 1e3a744 with an empty HOME; ci: passed in 787 s; pin table held against the synthesized top's 567 ports and its bad copy caught
release21c-faults,2026-12-27,both,signoff lock bench faults,,,,,,,RTL of 9730b95 with the lock's bench; top bench 16 of 16 and faults 3 of 3 (read_remote_on_writes caught by test=tables: apb_prdata 11112222 outside a read's completion); partition bench 15 of 15 and fault butterfly_2_carry caught by test=unmap: line 0060 differs from the model
release21c-reset-stage,2026-12-27,nile_idm,make bench-reset-stage,,,,,,,top with a third APB reset synchronizer stage from X; read data check failed in 12 of 12 runs once each with apb_prdata unknown in its first checked cycle (tables: ERROR [41] apb_prdata xxxxxxxx outside a read's completion)
release21c-port-mean-bad,2026-12-27,nile_idm,make port-mean-bad,,,,,,,b4c4489 build at SS with the readout's 595 clk_smp registers left out; own register mean 343.9 ps against the helper's 346.3 ps; cross-check failed as it must; unchanged the same build passes at SS and FF with the arrivals of release21b
release21c-def-compare,2026-12-27,both,make def-compare,,,,,,,development build rebuilt from the floorplan with macro_pin_strips shared by the keep-out and the M5 cut; final DEFs of both levels equal those of the b4c4489 build in all 12 sections; def-compare-bad fails on one cell moved by a site
release21c-lock20,2026-12-27,both,signoff lock,,,,,,,fresh clone of b85fac8 (release 2.0) beside the lock of release 2.1; LOCK FAIL on tb/nile_tb.sv as expected since the lock now holds the 2.1 bench; 0 pending rows off the locked list
release21c-bench-x,2026-12-27,nile_idm,make bench,,,,,,,every bench run of the lock's bench on the RTL of a420ef7 from X in 23 s; 12 of 12 BENCH PASS; read data check in all 12 runs: 233120 apb_pclk cycles and 6555 read completions with 0 failures
release21c-clean-chan,2026-12-27,nile_chan,signoff whole --record,25.5,0.0,8.6,0,0,,fresh clone of 2e6558d beside the lock with an empty HOME; SIGNOFF PASS (29 checks); mutants 27 of 30 and 15 of 20; fault butterfly_2_carry fails unmap; final DEF equal to release21b-clean-chan's in all 12 sections
release21c-clean-top,2026-12-27,nile_idm,signoff whole --record,35.2,0.0,12.7,0,0,2084,fresh clone of 2e6558d beside the lock; SIGNOFF PASS (30 checks); mutants 26 of 30 and 18 of 20 (17 by the locked bench alone); faults 3 of 3; ECO padded 3 ends; final DEF equal to release21b-clean-top's in all 12 sections
release21c-clean-checks,2026-12-27,both,make -k checks,12.3,,12.3,,,,every own check passes with figures equal to release21b-clean-checks; 567 pins and 100 straps equal to 2.0's; hold agreement 0.06 ps over 44 ends; 576 hold buffers
release21c-clean-handoff,2026-12-27,both,make handoff,,,,,,,43 files; manifest names release 2.1 and clk_smp at 833 ps and commit 2e6558d clean; 13404 arcs at SS TT FF both modes; 0.7 ps data and 0.5 ps clock path; views equal to release21b-clean-handoff by hash; GDS shapes equal
release21c-clean-release,2026-12-27,both,make release,,,,,,,SIGNOFF PASS nile_chan (30 checks; mutants 27 of 30 and 15 of 20) and SIGNOFF PASS nile_idm (31 checks; mutants 26 of 30 and 17 of 20 by the locked bench); release exit 0 after 4939 s
release21c-ci,2026-12-27,both,.ci/run,,,,,,,fresh clone of cef84f0 with an empty HOME; ci: passed in 810 s; faults 1 of 1 (partition) and 3 of 3 (top); make bench 12 runs from X pass; lock not applicable without a lock beside the clone
release30a-def-compare,2026-12-27,both,make def-compare,,,,,,,fresh clones of c380704 and ef474b6 built from the floorplan with the top's ECO on its own routed parasitics; nile_chan and nile_idm final DEFs equal release 2.1's in all 12 sections
release30a-place-regions,2026-12-27,nile_idm_column,7_global_place,,,,,,,placement regions for the middle band and north end; the placer read only the top-level region and a spare group was legalized 58 um out of the second channel; stage stopped on spare reach 61.7 um against 24
release30a-place,2026-12-27,nile_idm_column,7_global_place,45.6,0.0,,1,,2256,registers squeezed into the middle band (48 um) and the north end after a first placement; floorplan check 64 of 64; placed flat setup +20.0 ps; worst class frame control; 30 um band had 25 registers outside (59 of 61)
release30a-tree-padding,2026-12-27,nile_idm_column,9_clock_tree,,,,,,,stopped on the padding rule at clock_trunk_0 beside a spare group; spares now keep clear of every trunk and branch buffer
release30a-signoff-1,2026-12-27,nile_idm_column,signoff whole --record,12.4,0.0,12.2,0,0,2135,first full pass: SIGNOFF PASS (30 checks) after the partition was signed off again; first try failed levels and record with 59.0 mW; out_ready worst at SS; power 131.47 mW
release30a-checks-1,2026-12-27,nile_idm_column,make checks-column,-7.7,,12.2,,,,flat setup FAIL on out_ready to outstanding[0] behind two hold buffers; clock layer rule FAIL 0.625 um on u_chan2's branch; 631 hold buffers; insertion 509.7 and spread 76.5 ps
release30a-signoff-2,2026-12-27,nile_idm_column,signoff whole --record,18.2,0.0,14.1,0,0,2173,SIGNOFF PASS (30); flat setup -10.7 ps on scan_in[69]; 683 hold buffers (253 at bank pins with the banks 24.5 ps late); clock layer rule passed
release30a-signoff,2026-12-27,nile_idm_column,signoff whole --record,46.3,0.0,13.5,0,0,2133,third pass: SIGNOFF PASS (30 checks); IR 1.340 / 1.233%; power 131.47 mW and own cells 4.435 mW; mutants 26 of 30 and 18 of 20; faults 3 of 3
release30a-checks,2026-12-27,nile_idm_column,make checks-column,18.9,,12.3,,,,every own check passes but the pin tables not yet written; insertion 493.7 ps and spread 76.4 ps at SS; partition pins 243.1 ps; 654 hold buffers; SLVT 6.93%; IR sum 1.678 / 1.603%; clock layer rule longest stub 0.310 um; idle 6.203 mW; hold agreement 0.04 ps over 40 ends
release30-lock21,2026-12-27,both,signoff lock,,,,,,,fresh clone of 2e6558d (release 2.1) beside the present lock: LOCK FAIL on signoff/nile_idm_column.limits.toml alone (1 of 6 locked files missing); the 2.1 configurations do not read it
release30a-port-timing,2026-12-27,nile_idm_column,make port-timing PORT_TOP=nile_idm_column,,,,,,,development build at cba554a: mean arrival over the top's 1729 registers 401.0 ps at SS and 245.5 ps at FF; partition pins 225.1 to 226.3 ps at SS; smp_data port registers 402.6 ps at SS
release30-clean-port-timing,2026-12-27,nile_idm_column,make port-timing PORT_TOP=nile_idm_column,,,,,,,release build of cfc1334: mean over the top's 1729 registers 401.0 ps at SS and 245.5 ps at FF; smp_data 402.6 / 251.0 ps; out_data 397.7 / 245.7 ps; partition pins 225.1 to 226.3 ps at SS; equal to release30a-port-timing
release30a-ci,2026-12-27,all,.ci/run,,,,,,,fresh clone of c6e2a3c with an empty HOME: ci: passed in 612 s; the derivative's lock and design checks, its early sign-off and its floorplan check (64 of 64) with the taller copy caught
release30-clean-chan,2026-12-27,nile_chan,signoff whole --record,25.5,0.0,8.6,0,0,3281,fresh clone of cfc1334 beside the lock with an empty HOME; SIGNOFF PASS (29 checks); figures equal to release21c-clean-chan
release30-clean-top,2026-12-27,nile_idm,signoff whole --record,35.2,0.0,12.7,0,0,2084,SIGNOFF PASS (30 checks); ECO padded 3 ends; figures equal to release21c-clean-top; power 131.59 mW
release30-clean-column,2026-12-27,nile_idm_column,signoff whole --record,46.3,0.0,13.5,0,0,2133,SIGNOFF PASS (30 checks); ECO padded 0 ends; final DEF equal to release30a-signoff's; IR 1.340 / 1.233%; power 131.47 and own 4.435 mW; mutants 26 of 30 and 18 of 20; faults 3 of 3
release30-clean-def-compare,2026-12-27,both,def_compare.py,,,,,,,release build's final DEFs of nile_chan and nile_idm against release21c-clean's: PASS, 12 sections equal at both levels; the derivative's 12_final DEF equal to the development build's
release30-clean-checks,2026-12-27,all,make -k checks and make checks-column,18.9,,12.3,,,,checks: PASS with 2.1's figures (flat +12.3 / +12.3 ps, 576 hold buffers); checks-column: PASS (flat +18.9 / +12.3 ps, insertion 493.7 and spread 76.4 ps, 654 hold buffers, clock stub 0.310 um, 567 pins and 50 straps equal to its tables)
release30-clean-handoff,2026-12-27,nile_idm,make handoff,,,,,,,43 files; manifest names release 3.0 and commit cfc1334 clean; 13404 arcs, 0.7 ps data and 0.5 ps clock path
release30-clean-handoff-column,2026-12-27,nile_idm_column,make handoff-column,,,,,,,44 files; manifest names release 3.0 and commit cfc1334 clean; 13404 arcs at SS TT FF both modes, 0.9 ps data and 0.5 ps clock path optimism; SDC read back within 1 ps
release30-clean-release,2026-12-27,all,make release,,,,,,,SIGNOFF PASS nile_chan (30 checks; mutants 27 of 30 and 15 of 20), nile_idm (31; 26 of 30 and 17 of 20) and nile_idm_column (31; 26 of 30 and 17 of 20) by the locked bench; release exit 0 after 5636 s from the start of make signoff
release30-ci,2026-12-27,all,.ci/run,,,,,,,fresh clone of 8070bc2 with an empty HOME: ci: passed in 604 s; lock not applicable without a lock beside the clone
release30b-stale-before,2026-12-28,both,make check-rules,,,,,,,export of a21d3ae without build/ and with five seeded PASS results: every rule script stopped on a missing input and make ignored it; rules_report PASS; make exit 0
release30b-stale-after,2026-12-28,both,make check-rules,,,,,,,the same on the tree of 9fbce6c: each rule script FAIL; rules_report FAIL with five no-result rows; make exit 2; the same with the column derivative's variables
release30b-base,2026-12-28,all,make signoff,,,,,,,fresh clone of a21d3ae (release 3.0 documents) in 6097 s: SIGNOFF PASS 29 / 30 / 30; checks and checks-column PASS; figures equal release30-clean-*; the mended check-rules check-vt and check-ir passed on this build
release30b-clean-chan,2026-12-28,nile_chan,signoff whole --record,25.5,0.0,8.6,0,0,3281,fresh clone of 61eebb5 beside the lock with an empty HOME; make signoff 5836 s; SIGNOFF PASS (29 checks); record unchanged
release30b-clean-top,2026-12-28,nile_idm,signoff whole --record,35.2,0.0,12.7,0,0,2084,SIGNOFF PASS (30 checks); ECO padded 3 ends; record unchanged
release30b-clean-column,2026-12-28,nile_idm_column,signoff whole --record,46.3,0.0,13.5,0,0,2133,SIGNOFF PASS (30 checks); ECO padded 0 ends; record unchanged
release30b-clean-def-compare,2026-12-28,all,def_compare.py,,,,,,,final DEFs of nile_chan nile_idm and nile_idm_column against release30b-base's: PASS with 12 sections equal at each; synthesized netlists byte-equal; GDS differ in header dates only
release30b-clean-checks,2026-12-28,all,make -k checks and make checks-column,18.9,,12.3,,,,checks: PASS and checks-column: PASS from emptied folders; every report equal to release30b-base's but for run times; rules 0 / 0 / 0 at both tops (longest stub 0.347 and 0.310 um)
release30b-clean-handoff,2026-12-28,nile_idm,make handoff,,,,,,,43 files; manifest names release 3.0 and commit 61eebb5 clean; rules report from the mended check; 13404 arcs 0.7 ps data and 0.5 ps clock path
release30b-clean-handoff-column,2026-12-28,nile_idm_column,make handoff-column,,,,,,,44 files; manifest names release 3.0 and commit 61eebb5 clean; rules report from the mended check; 13404 arcs 0.9 ps data and 0.5 ps clock path
release30b-ci,2026-12-28,all,.ci/run,,,,,,,fresh clone of 311044d with an empty HOME: ci: passed in 918 s; lock not applicable without a lock beside the clone
release30c-ci,2026-12-28,all,.ci/run,,,,,,,fresh clone of d130492 (interface specification only) with an empty HOME: ci: passed in 967 s; lock not applicable without a lock beside the clone
