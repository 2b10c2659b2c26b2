run,stage,density,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,area_um2,note
synth-1,synthesis,,0.03,,,,,4238179,estimate of the synthesis tool; 90027 cells
place-1,placement,0.55,-2.328,-904.0,-0.041,,,4661039,ideal clocks; window bank address adders worst
place-1,global route,0.55,-19.221,-3830.0,-0.041,99218,,4661039,row gaps and spine overflow
place-1-light,global route,0.55,-12.768,-4144.6,-0.041,27036,,4661039,trial: adjustments 0.3 0.2 0.1 0.05
trial-45,placement,0.45,-3.453,-3613.0,-0.061,,,4631598,
trial-45,global route,0.45,-27.250,-8856.2,-0.061,53892,,4631598,
trial-40,placement,0.40,-2.723,-39.6,-0.028,,,4628191,scan_in timed at 10 ns in func
trial-40,global route,0.40,-25.488,-1638.2,-0.028,15508,,4628191,0.35 gave the same layout
trial-gaps,placement,0.40,-2.757,-16.0,0.012,,,4615679,row N gaps reweighted 1.3 1.5 1.2 1.1 0.7 0.7
trial-gaps,global route,0.40,-6.140,-805.2,-0.144,37026,,4615679,overflow moved to the narrowed vector gaps
synth-2,synthesis,,0.02,,,,,4220551,estimate of the synthesis tool; 84962 cells on the later RTL
place-2,placement,0.40,-0.158,-1.3,-0.029,,,4566664,ideal clocks; core feed reference registers worst
place-2,global route,0.40,-4.680,-765.5,-0.029,35550,,4566664,row N gaps and south strip overflow
trial-south1600,global route,0.40,-32.337,-1099.0,,27392,,,south pins over 1600 um; placement -2.759 ns
trial-wide,global route,0.40,-29.814,-3647.3,,31808,,,die 4600 x 1521 um; placement -0.716 ns
slew-05,placement,0.40,0.090,0.0,-0.131,,,4814764,max_transition 0.5 ns on the design; utilization 71.1%
slew-05,global route,0.40,-3.515,-151.5,-0.134,24039,,4814764,
synth-3,synthesis,,0.04,,,,,4238854,estimate of the synthesis tool; 87520 cells; IHP reference 124476 cells at +0.06
place-3,placement,0.40,-0.261,-3.4,-0.119,,,4588032,max_transition 1.5 ns; 87520 cells; core_rst_n recovery worst
place-3,global route,0.40,-5.925,-160.3,-0.129,20018,,4588032,utilization 67.7%
place-4,placement,0.40,-1.258,-95.8,-0.024,,,4586059,87665 cells; a lane GST chain of seven full adders and core_rst_n recovery worst
place-4,global route,0.40,-6.045,-480.3,-0.024,21898,,4586059,utilization 67.7%
place-5,placement,0.40,0.133,0.0,0.039,,,4589814,commit 7acc5bb RTL (lane filter split); ideal clocks; 68% utilization
place-5,global route,0.40,-35.616,-1335.4,0.022,32333,,4589814,detours around overflowing row N gaps and strips
place-5-shift,placement,0.40,15.99,0.0,0.24,,,4589814,"mode scan_shift at 40 ns, ideal clocks, same database as place-5"
place-6,placement,0.40,-0.216,-0.4,0.042,,,4577631,strips held to 50% during global placement; row N gaps reweighted; core_rst_n recovery to axi_awvalid worst
place-6,global route,0.40,-16.332,-178.5,-0.338,8032,,4577631,remaining overflow inside the output pair
gr-low,global route,0.40,-4.178,-96.4,0.055,501,,4577631,placement of place-6; cuts 0.3 0.2 0.15 0.1
gr-stock,global route,0.40,-4.800,-132.2,0.054,380,,4577631,placement of place-6; cut 0.2 on every layer
cts-1,clock tree,0.40,-2.657,-3033.7,0.008,,,,buffer tree 21 to 26 levels and 7.1 ns latency; core_rst_n repaired as a chain of 23 buffers
route-1,global route,0.40,-6.624,,-0.200,364,,4853869,layer adjustment 0.2 on met1 to met4
route-1,final,0.40,-6.289,-5676.4,-0.010,,0,4853869,both corners extracted; 4754 hold buffers
route-2,placement,0.40,0.001,0.0,0.120,,,4689087,reset and scan_en trees; core_rst_n on the north edge
route-2,clock tree,0.40,-3.459,-3470.7,-0.011,,,,inverter tree
route-2,final,0.40,-7.747,-7511.6,-0.038,1510,0,4994726,read by sign-off run signoff-1
route-3,placement,0.40,-0.665,-2.4,0.120,,,4628146,trees on met3 and met4 at double spacing; scan_en leaves of 64
route-3,clock tree,0.40,-3.834,-2563.8,0.003,,,4789486,latency 4.15 to 4.41 ns at ss; 12088 hold buffers
route-3,final,0.40,-4.940,-7567.0,-0.006,1902,0,4830340,repair on extracted wires; core-domain skew 0.619 ns at ss on route-2
trial-gap0,global route,0.40,-2.569,-104.5,0.078,17563,,4608774,output-pair gap 110 um and a 30 um west channel; vector gaps 36 um overflowed
signoff-1,sign-off,0.40,-0.896,,-2.682,,14,,whole run on route-2; final netlist unreadable (cell named like its net); SIGNOFF FAIL
signoff-2,sign-off,0.40,-1.027,,-0.186,,3,,whole run of make signoff on route-3; recovery of core_rst_n worst; scan_shift hold at scan_in[4]; SIGNOFF OPEN with 25 checks passed
route-4,sign-off slack,0.40,-2.913,,,1802,,,trial not kept: scan inputs timed in layout and and2_0 padded; reset trunk open to repair lost recovery; func setup -1.162 ns
route-5,placement,0.40,0.028,0.0,0.267,,,4569930,repairs aimed at table-based sign-off timing without crosstalk; scan inputs timed in layout
route-5,clock tree,0.40,0.081,0.0,0.071,,,,960 hold buffers (12088 on route-3)
route-5,final,0.40,-0.254,-0.254,0.056,1136,0,4652586,3623 hold buffers in all; core-domain skew 0.694 ns at ss and 0.229 ns at ff
signoff-r5,sign-off slack,0.40,-0.210,,0.047,,,,slack electrical and clocks only on route-5; core_rst_n recovery on 6 of 2530 pins; port skew 0.58 ns; scan_shift hold met
tree-8,clock tree,0.40,0.112,0.0,0.064,,,,trial: reset tree nodes of 8 children; core_rst_n recovery +0.665 ns (route-5 +0.247)
tree-10,clock tree,0.40,0.137,0.0,0.065,,,,trial: nodes of 10 with full leaves; leaves spread 570 um took slew buffers in series
tree-10-spread,clock tree,0.40,0.063,0.0,0.065,,,,trial: nodes of 10 with leaves within 200 um; recovery +0.181 ns through eleven stages
route-6,placement,0.40,0.239,0.0,0.265,,,4559043,reset trees with nodes of 8; scan outputs buffered after the clock tree
route-6,clock tree,0.40,0.071,0.0,0.064,,,,
route-6,final,0.40,0.061,0.0,0.041,178,0,4638676,clock tree evened out on extracted wires; core-domain skew 0.584 ns at ss and 0.223 ns at ff
route-7,clock tree,0.40,-1.172,-2.342,0.063,,,,trial not kept: top node's children one band each; a north strip leaf took eight slew buffers in series
route-7b,final,0.40,-0.485,-2.238,0.062,294,0,,trial not kept: bands and leaves cut into 200 um pieces; 99 pins over slew or load limits
route-8,final,0.40,-0.575,-0.575,0.088,,0,,trial not kept: route-6 with a 10% slew and load margin in the global route repair
reach-200,final,0.40,0.006,0.0,0.016,,,,trial not kept: leaves cut into 200 um pieces
route-9,placement,0.40,0.286,0.0,0.266,,,4558746,
route-9,clock tree,0.40,0.088,0.0,0.068,,,,reset pins over 200 um from their leaf moved to the nearest leaf (14 of 1843)
route-9,final,0.40,0.145,0.0,0.103,844,0,4655662,worst recovery +1.049 ns in the layout's timing
signoff-3,sign-off,0.40,0.236,,0.091,,0,,whole run of make signoff on route-9; every timing check and DRC pass; SIGNOFF FAIL only on pending rows for slack and drc that nothing failed under
signoff-4,sign-off,0.40,0.236,,0.091,,0,,repeat of signoff-3 with the stale pending rows removed; SIGNOFF OPEN with 27 checks passed; mutants and electrical open
vlt-1,gate-level bench,,,,,,,,Verilator 5.046 with the sky130 cell models: every case fails because edge entries of the flop primitives become blocking assignments; passes with those four primitives written with nonblocking assignments
probes-2,sign-off partial,,,,,,,,"design, bench, coverage and mutants: design passes, bench 12 of 12 at 252.2 Mpixel/s, coverage 98.9/98.0%, mutants 26 of 30 and 19 of 20 in control; the block start latency at the AXI ports catches mutant 3; the throughput figures were measured from field 0 by the former workload case, which counted intra and first video fields, and are replaced by latency-2 and latency-3"
handoff-1,hand-off views,0.40,,,,,,,"route-9 views: view check passes; the models read up to 0.27 ns better than flat timing at ss setup and 0.11 ns at ff hold, and hold no crossing or reset bounds"
route-10,final,0.40,-1.149,-2.475,0.054,1497,0,,kit cut resistances in every stage: 133 pins over their slew limit after detailed routing; not kept
eco-1,ECO trial,0.40,-0.685,,0.102,,0,,"on route-9's routed database: repair_design with a 30% slew margin, one round, 233 buffers; 5 pins over in the layout's reading"
eco-3,ECO trial,0.40,-0.578,,0.102,,0,,as eco-1 with a second round; 1 pin over in the layout's reading
eco-4,ECO trial,0.40,0.213,,0.102,,0,,"20% slew margin, two rounds, 108 cells; none over in the layout's reading"
route-11,final,0.40,0.172,0.0,0.102,844,0,,ECO of eco-4 in the whole flow
partial-11,sign-off partial,0.40,0.010,,,,,,"slack, electrical, clocks on route-11: 3 pins over the slew limit on net48 (worst 1.626 ns); the margin repair's buffers cost the window bank 3 address path 0.23 ns"
route-12,final,0.40,0.175,0.0,0.102,844,0,,route-11 and a repeater on each net that OpenSTA reads over 1.35 ns (2 nets)
partial-12,sign-off partial,0.40,0.035,,0.091,,,,"slack, electrical, clocks on route-12: no pin over its slew or load limit"
route-13,final,0.40,-0.060,-0.060,0.102,844,0,,repeaters alone on the nets that OpenSTA reads within 15% of a limit (38); one on the write data path cost 0.23 ns
partial-13,sign-off partial,0.40,0.057,,0.091,,,,"slack, electrical, clocks on route-13: 3 repeater inputs over the slew limit (worst 1.562 ns), driven by buf_4 cells"
eco-8,ECO trial,0.40,0.227,,0.102,,0,,"on route-13's routed database: 35 drivers made stronger, 37 repeaters, none where setup slack is under 0.5 ns"
route-14,final,0.40,0.207,0.0,0.102,844,0,,"ECO of eco-8 in the whole flow: 35 drivers made stronger, 37 repeaters; pin shapes drawn as metal in the GDS"
partial-14,sign-off partial,0.40,0.260,,0.091,,,,"slack, electrical, clocks on route-14: every pin within its slew and load limits, worst slew 1.424 ns"
ci-route14,CI,,,,,,,,"make ci on a clean clone of bdc5093 with an empty HOME: exit 0 in 41 min 29 s, beside the whole sign-off run signoff-5"
handoff-2,hand-off views,0.40,,,,,,,"route-14 views in the release clone of bdc5093: view check passes; models up to 0.27 ns better than flat timing at ss setup and 0.12 ns at ff hold"
signoff-5,sign-off,0.40,0.260,,0.091,,0,,"make signoff on a clean clone of bdc5093 (route-14): own checks pass; whole run SIGNOFF PASS with 29 checks passed, 152 minutes from synthesis on"
ci-release,CI,,,,,,,,"make ci on a clean clone of b6cccd0 with an empty HOME: exit 0 in 44 min 34 s, beside the release run of signoff"
handoff-3,hand-off views,0.40,,,,,,,"make model-timing on the route-14 views: per pin with one clock reference, raw models up to 0.451 ns optimistic at ss setup and 0.160 ns at ff hold (outputs); padded models none, largest pessimism left 0.002 ns at ss and 0.011 ns at ff"
endfeed-10,sign-off partial,0.40,,,,,,,"power and ir on route-14 with each supply net fed only at its 50 strap ends (signoff/mcdi_endfeed.toml): 408.7 mW; drop 1.966% on VDD (35.4 mV), 1.861% on VSS"
straps-6,strap ECO,0.40,0.196,,0.101,,,,"met5 straps widened to 6 um on route-14 (layout's own reading): 12,342 via4 cuts"
straps-8,strap ECO,0.40,0.188,,0.101,,,,"met5 straps widened to 8 um on route-14 (layout's own reading): 20,378 via4 cuts; core skew 0.457 ns at ss, 0.201 ns at ff"
straps-12,strap ECO,0.40,0.169,,0.100,,,,"met5 straps widened to 12 um on route-14 (layout's own reading): 28,532 via4 cuts"
partial-straps8,sign-off partial,0.40,0.243,,0.090,,,,"slack and electrical on straps-8: worst slew 1.425 ns; hold at ss +0.465 ns; recovery +0.888 ns"
partial-straps12,sign-off partial,0.40,0.232,,0.089,,,,"slack, electrical and frozen on straps-12: worst slew 1.427 ns; hold at ss +0.462 ns; recovery +0.853 ns; frozen with met5 and via4 held and VDD and VSS excepted passes but holds nothing below met5"
ir-straps8,sign-off partial,0.40,,,,,,,"power and ir on straps-8 fed at the strap ends: 408.8 mW; drop 0.990% on VDD (17.8 mV), 0.940% on VSS"
frozen-straps8,sign-off partial,0.40,,,,,,,"frozen on straps-8 with li1 to met4 held and no exception: fails on layer/met4 for VDD and VSS, whose via4 arrays count as met4 changes"
handoff-4,hand-off views,0.40,,,,,,,"make handoff on straps-8 (uncommitted worktree): view check passes; raw models up to 0.453 ns optimistic at ss setup and 0.161 ns at ff hold, padded none; LEF supply pins 8 um"
pinfeed-straps8,sign-off partial,0.40,,,,,,,"power and ir on straps-8 fed over its pins: drop 0.109% on VDD (1.96 mV), 0.075% on VSS"
release-10,sign-off release,0.40,0.260,,0.091,,0,,"signoff run --release on the clean clone of bdc5093 with its make signoff build (route-14): SIGNOFF PASS, 30 checks passed, frozen, rebuilt, levels and faults not applicable; DRC notes that density was not checked"
signoff-6,sign-off,0.40,0.243,,0.090,,,,"whole run of signoff/mcdi_straps.toml on straps-8 in the development build: 28 checks passed (frozen 16 items, ir with strap-end feed 0.990%, lvs, routing, slack, electrical); ended by the out-of-memory killer during drc, with goals and record not reached"
ci-straps,CI,,,,,,,,"make ci on a clean clone of 3550fb5 with an empty HOME: exit 0 in 66 min 16 s, beside the release run release-10, the whole run signoff-6 and the flow of a second clone"
signoff-8,sign-off,0.40,,,,,,,"whole run of signoff/mcdi_straps.toml from make signoff on a clean clone of 79051a0, side by side with signoff-7: ended by the out-of-memory killer about 35 minutes in (sign-off process at 15.8 GB); every own check of both releases had passed before it"
handoff-5,hand-off views,0.40,,,,,,,"make handoff on the clean clone of 79051a0 (strap ECO): padded models pass, none of 456 pins better than flat timing; view check passes; manifest commit 79051a0 with no local change; models equal those of handoff-4"
signoff-7,sign-off,0.40,0.260,,0.091,,0,,"whole run of signoff/mcdi.toml from make signoff on a clean clone of 79051a0 (release 1.0 rebuilt), side by side with signoff-8 at first: SIGNOFF PASS, 29 checks passed, figures as signoff-5"
current-straps8,supply current,0.40,,,,,,,"make strap-current on the solver currents of ir-straps8 (8 um, strap-end feed): FAIL, one via4 array over the kit's DC limit, 12.72 mA on 5 cuts of 12.45 mA at (12.35 1230.88), where the top VSS strap meets an SRAM ring bar"
current-endfeed10,supply current,0.40,,,,,,,"make strap-current on the solver currents of endfeed-10 (release 1.0, 3.2 um, strap-end feed): FAIL, 19 via4 arrays over the limit, worst 14.49 mA on 2 cuts of 4.98 mA (291%)"
signoff-9,sign-off,0.40,,,,,,,"whole run of signoff/mcdi_straps.toml on the 8 um layout in a clean clone of 5e9f21b: stopped after 7 minutes without a verdict, when current-straps8 had found the over-limit array"
straps-10,strap ECO,0.40,0.177,,0.100,,,,"met5 straps widened to 10 um on route-14 (layout's own reading): 24,498 via4 cuts; core skew 0.456 ns at ss, 0.201 ns at ff; flow gate, views, supply wiring and configuration checks pass"
record-straps10,sign-off partial,0.40,0.239,,0.089,,,,"signoff/mcdi_straps.toml with --record on straps-10 in a clean clone of bbbb81e, every check but drc, mutants, coverage and gatesim: SIGNOFF PARTIAL, 26 passed; drop 0.811% VDD (14.6 mV), 0.767% VSS with the strap-end feed; hold at ss +0.463 ns; recovery +0.871 ns; slew 1.426 ns; load 23.4 fF; 408.9 mW; frozen 16 items and goals 3 pass; 60 minutes"
current-straps10,supply current,0.40,,,,,,,"make strap-current on the solver currents of record-straps10: PASS, worst via4 array 14.06 mA on 6 cuts of 14.94 mA (94%), every other segment at most 61%; SRAM ring bars up to 14.66 mA, not judged"
handoff-6,hand-off views,0.40,,,,,,,"make handoff on the clean clone of bbbb81e (10 um): raw models up to 0.454 ns optimistic at ss setup and 0.161 ns at ff hold, padded none, largest pessimism left 0.002 ns and 0.011 ns; view check passes; slow model minimum period of core_clk 9.989 ns"
release-11,sign-off release,0.40,,,,,,,"signoff run --release of signoff/mcdi_straps.toml on straps-10 in a clean clone of 0440238: cut off when the machine was shut down, before any verdict"
handoff-7,hand-off views,0.40,,,,,,,"make handoff on a clean clone of 281b4e3 after make final views straps straps-views from an empty build (10 um ECO): raw models up to 0.454 ns optimistic at ss setup and 0.161 ns at ff hold, padded none, pessimism left 0.002 ns and 0.011 ns; view check passes; manifest commit 281b4e3 with no local change; slow model minimum period of core_clk 9.989 ns"
release-12,sign-off release,0.40,,,,,,,"signoff run --release of signoff/mcdi_straps.toml on straps-10 in a clean clone of 281b4e3 after make final views straps straps-views from an empty build: lock, design, size, bench, structure, coverage, grid, placement, macros and corners had passed when the machine was shut down, 23 minutes in, before any verdict; a first start a minute earlier in a clone with no locked limits beside it was stopped at once"
ci-straps10,CI,,,,,,,,"make ci on a clean clone of 07334f0 (10 um ECO) with an empty HOME: exit 0 in 53 min 50 s, beside the release run release-13"
pinfeed-straps10,sign-off partial,0.40,,,,,,,"power and ir of signoff/mcdi_straps_pinfeed.toml on straps-10 in the clean clone of 07334f0: drop 0.104% on VDD (1.88 mV), 0.062% on VSS (1.11 mV), 408.9 mW"
handoff-8,hand-off views,0.40,,,,,,,"make handoff on the clean clone of 07334f0 after make final views straps straps-views from an empty build, beside the release run release-13: 9 min 4 s; raw models up to 0.454 ns optimistic at ss setup (axi_awlen[3]) and 0.161 ns at ff hold (axi_awaddr[18]), padded none of 456 pins, pessimism left 0.002 ns and 0.011 ns; view check passes; manifest names 07334f0"
release-13,sign-off release,0.40,0.239,,0.089,,0,,"signoff run --release of signoff/mcdi_straps.toml on straps-10 in a clean clone of 07334f0 after make final views straps straps-views from an empty build (17 min): SIGNOFF PASS, 31 passed, rebuilt, levels and faults not applicable, in 2 h 15 min; frozen 16 items, ir with the strap-end feed 0.811% on VDD (14.6 mV) and 0.767% on VSS, goals 3 (drop 0.811 of 1.5%), record 16 (figures equal runs/signoff.csv), lvs clean, drc 0 markers of 236 KLayout rules with density not checked"
current-release13,supply current,0.40,,,,,,,"make strap-current on the solver currents of release-13: PASS, worst via4 array 14.06 mA on 6 cuts of 14.94 mA (94%), as current-straps10"
own-straps10,own checks,0.40,0.177,,0.100,,,,"the 13 own checks of make signoff, each by its own make target, on the clean clone of 07334f0 beside release-13: every one passes in 13 min; flow gate +0.207/+0.102 ns on release 1.0 and +0.177/+0.100 ns on the ECO, core skew 0.458/0.201 ns and 0.456/0.201 ns, IHP frame comparison equal in all 12 cases, both view checks, configuration and supply wiring checks"
handoff-9,hand-off views,0.40,,,,,,,"make final views straps straps-views (17 min) and make handoff (7 min 30 s) on a clean clone of ccd71fe with an empty build: manifest names release 1.1, build/straps and commit ccd71fe; padded models pass with the figures of handoff-8; models and LEF equal those of handoff-8 byte for byte, the GDS equal but for its date fields and the SDC but for its date line"
ci-handoff9,CI,,,,,,,,"make ci on a clean clone of 956f027 with an empty HOME: exit 0 in 47 min 20 s, beside the whole run signoff-10"
signoff-10,sign-off,0.40,0.260,,0.091,,0,,"whole run of signoff/mcdi.toml with --record, as make signoff runs it, on the clean clone of 07334f0 after release-13 (release 1.0 rebuilt): SIGNOFF PASS, 29 passed, in 2 h 3 min; runs/signoff.csv unchanged, figures as signoff-5"
sramslew-measure,SRAM input slews,0.40,0.239,,0.089,,,,"scripts/sram_slew.tcl on release 1.1 (build/straps) with sign-off's own SPEF of signoff run --only parasitics,electrical (12 min, both pass): 538 of 833 SRAM data and control inputs over 0.5 ns at ss in func and scan_shift (worst u_temporal0 addr0[3] 1.314 ns), 22 at ff (0.590 ns); 190 of 308 address and mask pins, 348 of 525 data and control pins; scripts/extract.tcl gave the same ss SPEF but for its date line"
sramslew-1,slew ECO trial,0.40,-0.242,,,,0,,"one round by hand on release 1.1, a buf_8 every 350 um on the bend from driver to pins: 765 buffers, 56 drivers upsized, detailed route clean in 12 s; 2 inputs over 0.5 ns (0.590 ns), but setup at SRAM pins -0.242 ns (u_bank1 addr0[4], 4 repeaters) and -0.241 ns, each repeater about 0.24 ns at ss"
sramslew-2,slew ECO trial,0.40,0.188,,,,,,"make sramslew rounds, last repeater 375 um short of the pins and one every 900 um before, on the bend: round 1 530 buffers, 38 inputs over, worst 4.961 ns on u_outbuf.u_chroma addr0[7], a west face against the die edge routed round the macro; least setup at SRAM pins +0.188 ns; stopped in round 2"
sramslew-3,slew ECO trial,0.40,-0.008,,,,,,"as sramslew-2 with every repeater on the old route: round 1 557 buffers, 19 inputs over (worst 0.741 ns), u_bank2 addr0[0] -0.008 ns through three repeaters on its 2177 um detour; stopped in round 2"
sramslew-4,slew ECO trial,0.40,0.159,,,,,,"the bend on runs over 750 um, the old route for faces against the die edge, buf_8 splits: round 1 552 buffers, 11 inputs over (worst 0.654 ns), least setup at SRAM pins +0.159 ns; round 2 planned a repeater on that 0.159 ns path, so the setup guard was added and the run stopped"
sramslew-5,slew ECO,0.40,0.177,,0.100,,0,,"make sramslew as committed (9205b2d), from release 1.1: round 1 552 buffers and 56 drivers upsized on 576 nets, 2 inputs over (0.545 ns); round 2 9 buffers and 2 upsized, 0 over, worst 0.400 ns at ss and 0.173 ns at ff; round 3 not needed; flow gate +0.177/+0.100 ns, core skew 0.455/0.200 ns, scan shift pass; 14 min 47 s"
record-sramslew,sign-off partial,0.40,0.161,,0.089,,0,,"signoff/mcdi_sramslew.toml with --record on the layout of sramslew-5, every check but drc, mutants, coverage and gatesim: SIGNOFF PARTIAL, 26 passed; frozen 8 of 8 (582 cells added, 58 resized, none moved or removed); drop 0.812% VDD (14.6 mV), 0.769% VSS with the strap-end feed; hold at ss +0.464 ns; recovery +0.864 ns; slew 1.427 ns; load 23.4 fF; 409.8 mW; LVS clean; rtl with 454 of 80,500 points on random cycles; 53 min"
sramslew-check,SRAM input slews,0.40,0.161,,,,,,"scripts/sram_slew_measure.sh and scripts/sram_slew.py check, as make sram-slew runs them, on the layout of sramslew-5 with record-sramslew's SPEF: PASS, 833 inputs, worst 0.400 ns at ss (u_bank6 din0[6]) and 0.173 ns at ff; least setup at an SRAM input +0.161 ns, least hold +0.153 ns"
current-sramslew,supply current,0.40,,,,,,,"make strap-current's script on the layout of sramslew-5 with record-sramslew's solver currents: PASS, worst via4 array 14.07 mA on 6 cuts of 14.94 mA (94%); SRAM ring bars up to 14.67 mA, not judged"
handoff-10,hand-off views,0.40,,,,,,,"make final views straps straps-views sramslew sramslew-views on a clean clone of 9205b2d with an empty build and HOME (30 min 43 s, the 1.2 DEF and netlist equal to sramslew-5's, make release-checksums passing), then make handoff (7 min 8 s): manifest names release 1.2, build/sramslew and commit 9205b2d; raw models +0.454 ns ss setup and +0.161 ns ff hold optimistic, padded 0 of 456, pessimism 0.002 and 0.011 ns; view check PASS"
own-sramslew,own checks,0.40,0.177,,0.100,,,,"the 20 own checks that make signoff runs for the three releases, each by its own make target, on the clone of handoff-10 beside release-14 and a CI run: every one passes in 21 min 13 s; flow gate +0.207/+0.102 ns on release 1.0 and +0.177/+0.100 ns on both ECOs; core skew 0.458/0.201, 0.456/0.201 and 0.455/0.200 ns; make equiv-sramslew EQUIVALENT in both links (80 s); scan shift through the 1.2 netlist; IHP frame comparison equal in all 12 cases; release checksums of 1.0 and 1.1 equal"
ci-sramslew,CI,,,,,,,,"make ci on a clean clone of d1ad78f with an empty HOME: exit 0 in 72 min 21 s, beside the release run release-14 and the own checks of own-sramslew; it now builds the slew ECO and runs its checks and make sram-slew-bad, which rejects release 1.1 with 538 inputs over 0.5 ns and a cut table"
pinfeed-sramslew,IR drop,0.40,,,,,,,"signoff/mcdi_straps_pinfeed.toml with -D layout=sramslew_t5 (the layout of sramslew-5), --only power,ir: drop 0.104% VDD (1.88 mV), 0.062% VSS fed over the pin shapes, at 409.8 mW; 17 min"
sramslew-release14,SRAM input slews,0.40,,,,,,,"make sram-slew and make strap-current-sramslew on the clone of handoff-10, reading release-14's own extraction and solver currents: PASS, 833 inputs, worst 0.400 ns at ss (u_bank6 din0[6]) and 0.173 ns at ff in both modes; worst via4 array 14.07 mA on 6 cuts of 14.94 mA (94%), PASS; 2 min 27 s"
release-14,release run,0.40,0.161,,0.089,,0,,"signoff run signoff/mcdi_sramslew.toml --release on the clone of handoff-10 (clean clone of 9205b2d, fast-forwarded to d1ad78f, which adds only the recorded figures): SIGNOFF PASS, 31 passed, rebuilt, levels and faults N/A; frozen 8 of 8; drop 0.812% VDD with the strap-end feed, goals 3 of 3; DRC 0 markers of 236 KLayout rules, density not checked; LVS clean; record 16 of 16; 2 h 4 min, beside ci-sramslew and own-sramslew"
latency-1,throughput,,,,,,,,"scripts/latency_curve.py on the RTL of releases 1.0 to 1.2 (the grade's RTL) at 10 and 9.0 ns, read latency 10 to 60 cycles and a 40-cycle write response at 20: 253.9/252.2/251.5/246.3/239.2/223.8/181.9 and 251.7 Mpixel/s at 10 ns, 282.1/280.3/279.4/273.7/265.8/248.6/202.1 and 279.7 at 9.0 ns; 249 Mpixel/s up to 25.9 cycles (259 ns) and 39.8 cycles (358 ns); block start misses from 24 cycles on (1, 10, 5, 10 and 19 groups), frames correct; 16 runs in about 28 s, 4 side by side; the throughput figures were measured from field 0 by the former workload case, which counted intra and first video fields, and are replaced by latency-2 and latency-3"
grade-measure,measurement,0.40,-0.534,,0.080,4851,,,"flow of release 1.0 with core_clk at 9.0 ns: synthesis 88,875 cells; placement 5 core reset recovery ends below 0 (-0.338); global route 144 ends, mostly detours round the overflow; routed and read by signoff --only parasitics,slack: recovery -0.534 ns over 73 of 2,530 ends, setup -0.195 ns over 5 ends of u_fetch.u_write, hold +0.080 ns; window bank address +0.062, half-cycle read +0.167, candidate address sum over +0.3"
grade-capture-1,placement trial,0.40,-0.866,,,7754,,,"capture registers moved to their dout pins after global placement (784 registers, 1,291 buffers on the way), tree of release 1.0: routed with the layout tool's timer 139 ends miss, worst -0.866 ns"
grade-tree-1,placement trial,0.40,-2.051,,0.096,7233,,,"as grade-capture-1 with the reset trees split by capacity and full leaves: recovery met after the clock tree (+0.081), routed 37 ends miss at the layout tool's extraction, window bank address -2.051, a core reset pin behind nine repair buffers -0.713"
grade-capture-2,placement trial,0.40,-2.002,,0.069,,,,"capture registers held at their pins through global placement, trees with leaves at three quarters of the fanout: routed 24 ends miss, core reset -1.950, AXI4 output -1.715, candidate address sum -1.333"
grade-tree-2,placement trial,0.40,0.059,0.000,0.048,,,,"trees with leaves at three quarters of the fanout (core reset 135 cells), capture registers left where the placer puts them: placement +0.005, clock tree +0.231, routed no end below 0 at the layout tool's extraction"
grade-capture-3,placement trial,0.40,-1.573,,0.040,,,,"as grade-tree-2 with the capture registers pulled within 100 um of their pins after global placement (694 cells pulled, 1,227 buffers removed): routed 57 ends miss, window bank address -1.573, core reset -1.266"
grade-1,layout,0.40,-0.499,,0.064,3341,,,"make grade-sramslew with the settings of grade-tree-2 at 8 threads: final +0.038 (layout tool), 12 um straps 13,950 and 14,582 via4 cuts, slew rounds 624 inputs over 0.5 ns to none in three rounds (622, 19, 1 buffers) but the layout tool's worst setup -0.529; signoff --only parasitics,slack,electrical,clocks: setup -0.499 over 7 ends into SRAM inputs, recovery -0.124 over 13 ends, a rounds' repeater driving 536 fF (slew 3.8 ns)"
grade-timing-1,timing repair trial,0.40,-0.018,-0.028,0.086,,,,"flow/timing_eco.tcl, setup repair only with 0.05 ns in hand, on the layout of grade-1: 722 cells added or resized, layout tool's worst setup -0.529 to -0.018 ns, 833 SRAM inputs within 0.5 ns (worst 0.476 ns at ss)"
grade-timing-2,timing repair trial,0.40,-0.755,-0.907,0.086,,,,"flow/timing_eco.tcl with limit repair and setup repair with 0.2 ns in hand on the layout of grade-1: limit repair fixed 7 slew and 5 capacitance violations (8 resized, 4 buffers), setup repair inserted 789 buffers and resized 895 cells, and after rerouting the layout tool's worst setup was -0.755 ns; the margin went back to the flow's 0.05 ns"
ci-grade-1,CI,0.40,0.038,,0.066,,0,,"make ci on a clean clone of 19da372 with an empty HOME: exit 0 in 38 min 27 s, beside other runs; the grade built through detailed routing (flow gate setup +0.038, hold +0.066 ns, as in grade-1), early check, lock, design, bench, coverage and mutants of signoff/mcdi_111.toml, core skew 0.585/0.228 ns, equivalence of the routed netlist, and every bad case of that layout rejected"
grade-timing-3,timing repair trial,0.40,-0.130,,,,,,"flow/timing_eco.tcl with limit repair and the flow's 0.05 ns setup margin on the layout of grade-1 (730 cells added or resized, layout tool -0.030 ns), read by signoff --only parasitics,slack,electrical,clocks: setup -0.085 ns on one window bank address, recovery -0.130 ns over 29 ends, limits met but ahb_hwdata[16] meeting logic without a port buffer, as on grade-1"
grade-timing-4,timing repair trial,0.40,-0.110,,,,,,"as grade-timing-3 with core reset recovery repaired against a budget 0.15 ns later (722 cells): setup -0.045 ns over 2 ends into bank 0, recovery -0.110 ns over 11 ends, the same port without a buffer; the dont_touch tree nets leave the repair little to change on recovery"
grade-timing-5,timing repair trial,0.40,-0.081,,,,,,"as grade-timing-4 with a buffer put at every input that meets logic directly (a first version also counted delay cells and diodes as logic and added 104): signoff --only parasitics,slack,electrical,clocks: setup -0.081 ns on one window bank address, recovery -0.056 ns over 3 ends, port buffers met, slew 1.643 ns at two pins in scan_shift at ss (rebuffer23199/A, antload384/A, over 1.5 since the final stage)"
grade-timing-6,timing repair trial,0.40,-0.038,,,,,,"as grade-timing-5 with setup repaired with 0.1 ns in hand (865 cells): setup -0.038 ns on the same window bank address, recovery -0.056 ns over 3 ends, the same two slew pins at 1.641 ns"
grade-2,layout,0.40,-0.874,-23.860,0.053,,,,"make -j 2 signoff on a clean clone of 23d75fd (fast-forwarded to ca88cba before the slew stage), with the tree cells kept from resizing: routed 82 ends miss at the layout tool's timer, final -0.874 ns on AXI4 recovery and setup in u_fetch.u_axi; stopped during the slew stage, and the change was taken back"
grade-timing-7,timing repair trial,0.40,-0.904,-1.753,0.086,,,,"flow/timing_eco.tcl with the supply nets left out of the nets held during the repairs: 2,625 cells added or resized and the layout tool's worst setup -0.904 ns, against 764 cells and -0.091 ns with them held (the repair of grade-3, after which the supply nets are released before the rows are connected)"
ci-grade-2,CI,0.40,0.038,,0.066,,0,,"make ci on a clean clone of 062dbc9 with an empty HOME: exit 0 in 36 min 48 s, beside the timing repair trials and the whole run of grade-3; later commits change the grade's timing repair after the slew rounds, which CI does not reach, and documents"
grade-timing-8,timing repair trial,0.40,-0.057,,,,,,"a second round of the timing repair on the layout of grade-3, with recovery judged 0.25 ns late and the limit repair aimed at 1.35 ns (102 cells): sign-off read recovery -0.057 ns over 2 ends and setup -0.039 ns on one window bank address as before, and one diode pin at 1.579 ns of slew in place of the two at 1.643 ns; not kept"
grade-3,layout,0.40,0.054,0.000,0.086,,0,,"the layout of grade-1 from its third slew round on with the timing repair of cd21224 (764 cells added or resized, a buffer at ahb_hwdata[16]), 8 threads: every SRAM input within 0.5 ns (worst 0.476 ns at ss), final setup +0.054 and hold +0.086 ns at the layout tool, 0 unconnected supply pins; slow model of flow/views.tcl states 9.103 ns for core_clk and 11.297 ns for fabric_clk"
own-grade-3,own checks,0.40,0.054,,0.086,,0,,"on the layout of grade-3 in the grade's tree: flow gate PASS (setup +0.054, hold +0.086 ns), core skew FAIL 0.607 ns at ss over 0.6 ns on u_fetch.u_axi.axi_araddr[2] (0.585 ns before the timing repair), routed netlist EQUIVALENT to the RTL in three links, scan shift PASS through all 8 chains"
sramslew-grade3,SRAM input slews,0.40,,,,,,,"scripts/sram_slew_measure.sh and scripts/sram_slew.py check (as make sram-slew does) on the layout of grade-3 with the extraction of signoff-grade-3: PASS, 833 inputs, worst 0.476 ns at ss and 0.201 ns at ff in both modes (u_temporal1 addr1[0])"
ci-grade-3,CI,0.40,0.038,,0.066,,0,,"make ci on a clean clone of 7991ec6 with an empty HOME: exit 0 in 27 min 11 s, beside the whole run signoff-grade-3; the grade's open items in signoff/pending left the CI's sign-off runs passing"
checksums-grade,release checksums,,,,,,,,"make release-checksums in the working build after the grade's changes: no 1.x stage was out of date with its sources, and the DEF and netlist of releases 1.0, 1.1 and 1.2 matched all six checksums of runs/release_checksums.txt"
power-grade3,power trial,0.40,,,,,,,"signoff --only bench,power,ir on the layout of grade-3 with a generated copy of the bench whose fabric period follows +fabric_period_ns, given as an extra bench and named as power.workload: refused (power.workload is plusargs or one of the main bench's runs), so the grade's power, drop and via4 currents stay unknown while the bench is locked; the copy and its generator were not kept"
signoff-grade-3,whole run,0.40,-0.057,,0.082,,0,,"signoff run signoff/mcdi_111.toml -D layout=sramslew2 -j 8 --record on the layout of grade-3, 1 h 40 min, beside CI: SIGNOFF FAIL, 23 passed; failed slack (recovery -0.057 ns over 2 ends, setup -0.038 ns on one window bank address), electrical (two pins at 1.643 ns), clocks (port skew 0.522 ns), power and ir (the locked bench's fabric clock at 18.03 ns), goals (no drop figure); DRC 0 markers, LVS clean, hold +0.419/+0.082 ns, 280.3 Mpixel/s; 13 figures recorded under mcdi_111; the throughput figures were measured from field 0 by the former workload case, which counted intra and first video fields, and are replaced by latency-2 and latency-3"
lowphase-1,timing models,0.40,,,,,,,"make sramslew sramslew-views check-views handoff-check-bad model-duty handoff on release 1.2 (DEF and netlist equal to runs/release_checksums.txt): core_clk low pulse width 4.832 to 4.998 ns at ss and 2.057 to 2.437 ns at ff in both models, view check PASS, bad views FAIL slow_pulse and fast_pulse, a 45/55 clock fails the slow model (-0.332 ns) and 50/50 passes (+0.168 ns sharp, +0.002 ns at 1.5 ns); runs/low_phase.rst"
shift-1,sign-off timing,0.40,0.161,,0.089,,,,"signoff run signoff/mcdi_sramslew.toml --only timing on release 1.2 with scan_en free in scan_shift: 8 of 8 timing checks passed; 51,607 endpoints timed from scan_en, worst scan_en to scan_out[0] +9.373 ns at ss, scan enables +17.114 ns, SRAM chip selects +19.715 ns; runs/low_phase.rst"
latency-2,throughput,,,,,,,,"scripts/latency_curve.py on the RTL of releases 1.0 to 1.2 (the grade's RTL) with the locked workload case that measures from PiP field 1's done event: 237.9/236.5/235.7/230.3/223.2/207.3/165.3 Mpixel/s at 10/20/24/28/32/40/60 cycles of read latency at 10 ns, 236.0 with a 40-cycle write response; 264.3/262.7/261.9/255.9/247.9/230.3/183.7 at 9.0 ns; below 249 at every point at 10 ns, and below the grade's 274 at 9.0 ns"
rate-1,throughput,,,,,,,,"spare fill beat in the tile buffer: workload 239.5 Mpixel/s at 20 cycles (from 236.5); the read data path was stalled behind tile beats"
rate-2,throughput,,,,,,,,"tile lines read in 2-beat bursts between the window's 4-beat bursts: 250.7 Mpixel/s with the window served alone within 96 columns of its free column, 277.4 within 72 (250.1 at 25 cycles, 222.5 at 30); 4-beat tile bursts failed the block start check at 20 cycles"
rate-3,throughput,,,,,,,,"16 read bursts outstanding in place of 8: 280.9 Mpixel/s at 20 cycles, 280.6 at 25 and 30; the bench's port-level block start check timed no group, and the mutant that waits for x + 36 window columns survived (25 of 30)"
rate-4,throughput,,,,,,,,"window strips started only within 128 columns of the window's free column: 272.1 Mpixel/s at 20 cycles, 272.5 at 25, 269.2 at 30; the workload times 160 groups with no miss, and the x + 36 mutant is caught; 89,653 cells in a trial synthesis, 10 ns met with 0.14 ns to spare"
quick-repairs,sign-off partial,,,,,,,,"signoff run signoff/mcdi.toml --only lock,design,bench,coverage on the RTL with every repair: lock, design (12 runs), bench 12 of 12 (272.1 Mpixel/s) and coverage (98.3% of lines and 97.6% of branches by the design's own bench, the repair cases of the second bench added) pass"
mutants-repairs,mutants,,,,,,,,"signoff run signoff/mcdi.toml --only mutants on the same RTL, 8 min: 26 of 30 (86.7%) and 18 of 20 in control; survivors 16, 24, 25 and 30, and 101 and 105 in control (105 holds the fetch read clock gate open, which only the probes see)"
latency-3,throughput,,,,,,,,"make latency-curve on the RTL with every repair: 274.3/272.1/271.3/269.4/269.0/268.4/235.1 Mpixel/s at 10/20/24/28/32/40/60 cycles at 10 ns (271.6 with a 40-cycle write response), 249 held up to 51.7 cycles (517 ns); 304.8/302.3/301.4/299.3/298.9/298.3/261.3 at 9.0 ns; no block start miss up to 32 cycles, 3 of 163 groups at 40 and 49 of 324 at 60, each one slot early"
repairs-1,layout,,,,,,,,"make final straps in the working build on the repaired RTL (89,132 cells, 10 ns met by 0.05 ns in synthesis): stopped in the wire repeater stage, whose repair refused a scan enable tree net under dont_touch (RSZ-3006)"
repairs-2,layout,,-0.107,-0.362,0.089,,,,"the same with tree nets left out of the wire repeater stage: final setup -0.107 ns, core reset recovery through chains of eight 1.x reset tree buffers and 0.078 ns short on the write data path (axi_wdata[27]); stopped before the slew stage, and the grade's tree split and timing repair taken into the flow"
repairs-3,layout,,,,,,,,"clean clone of adc5d05: stopped in the wire repeater stage on scan_out[1], an output port among the long wires"
repairs-4,layout,,-0.188,-0.369,0.102,,0,,"clean clone of 9443d1a, 12 min to the views of the slew stage: SRAM inputs 627 over 0.5 ns before the slew rounds, all 833 within after two rounds (worst 0.396 ns); the timing repair took setup from -0.444 to -0.411 ns in its own reading; final recovery -0.19 ns on two core reset pins behind twelve limit repeaters, and three scan enable tree inputs at 1.75 ns of slew"
repairs-5,layout,,,,,,,,"clean clone of 2c94a9f: the timing repair, now reading sign-off's extraction (-0.586 ns before it with the reset budget), changed 1,303 cells and stopped on a moved reset pin's net that the repair had removed"
repairs-6,layout,0.40,-0.179,-0.321,0.102,,0,,"clean clone of 1f4e777, the layout of release 1.3: 89,132 cells in synthesis, 67.5% utilization after placement; the slew stage repaired 627 SRAM inputs in two rounds (645 buffers, 41 drivers) and all 833 are within 0.5 ns (worst 0.396 ns); the timing repair moved four core reset pins to the nearest tree leaf, removed 27 repeaters and changed 1,303 cells, and the layout's own timer reads setup -0.179 ns at the end (axi_wdata[78])"
slack4,sign-off partial,0.40,-0.352,,,,,,"signoff run signoff/mcdi_sramslew.toml --only parasitics,slack,electrical,clocks on the layout of repairs-4: setup -0.352 ns on 3 of 53,751 ends (winner_index[1] to window bank 0 addr0[0]), which the layout's own extraction read 0.33 ns better; slew 1.856 ns at a scan enable tree repeater and 117.9 fF on one output (limit 115.4)"
signoff-13,whole run,0.40,-0.065,,0.084,,0,6902350,"signoff run signoff/mcdi_sramslew.toml -j 8 --record on the clean clone of 1f4e777 with the layout of repairs-6, 58 min: SIGNOFF FAIL, 27 passed; failed slack (setup -0.065 ns on 1 of 53,751 ends, axi_awready to axi_awvalid D) and electrical (antbuf45311/A at 1.574 ns of slew); recovery +0.159 ns, hold +0.445/+0.084 ns, DRC 0 markers, LVS clean, drop 0.841%/0.799% at 413.9 mW, 272.1 Mpixel/s, coverage 98.3/97.7%, mutants 26 of 30 and 18 of 20, 14 figures recorded"
own-13,own checks,0.40,,,,,,,"on the clean clone of repairs-6: check-floorplan, scan-sim-sramslew, clock-skew-sramslew (0.472/0.203 ns), equiv-sramslew, check-views, handoff-check-bad, model-timing-bad, straps-config, sramslew-config, supply-diff, model-duty, low-phase-need-bad, sram-slew-bad, netlist-bench (12 cases equal, 272.1 Mpixel/s on both), synth-ihp, reset-sim, gate-probes and repair-cases PASS; low-phase-need FAIL at ff by up to 0.014 ns with the settings of release 1.2, PASS after the settings were measured again; the flow gates FAIL on the layout timer's -0.179 ns until the open item was listed"
sramslew-13,SRAM input slews,0.40,,,,,,,"make sram-slew and make strap-current-sramslew on the extraction and supply currents of signoff-13: 833 inputs within 0.5 ns (worst 0.398 ns at ss, 0.170 ns at ff); via4 worst 14.188 of 14.940 mA (95%), SRAM ring bar 14.790 mA"
handoff-13,hand-off views,0.40,,,,,,,"make sramslew-views and make handoff on the clean clone (commit 460f84c) with the low phase measured on repairs-6: view check PASS, models padded so that no pin reads better than flat timing (raw +0.472 ns at ss setup on axi_awlen[0], +0.163 ns at ff hold), slow model minimum period 10.179 ns, model-duty and low-phase-need PASS"
ci13-1,CI,0.40,-0.301,,0.071,,0,,"make ci on a clean clone of a2318b5: flow gate FAIL on the routed stage (setup -0.301 ns), which the slew stage's timing repair was to mend; CI then gated the slew stage"
ci-13,CI,0.40,-0.179,,0.102,,0,,"make ci on a clean clone of f685ead with an empty HOME: exit 0 in 35 min 25 s, beside the whole run signoff-13; the layout through the slew stage equals repairs-6 (setup -0.179 ns in the layout's timer, listed), the repair cases, their bad patches and the probes' seven faults caught; later commits change documents, records and pictures only"
ci-13b,CI,0.40,-0.179,,0.102,,0,,"make ci on a clean clone of 1725c81 with an empty HOME: exit 0 in 36 min 1 s; later commits change the run table only"
refpin-1,timing reading,0.40,0.041,,0.095,,,,"the layout tool's session of the timing repair on release 1.3 (repairs-6) with sign-off's SPEF read after the constraints: the port budgets' register was chosen on estimated wires (u_core.u_feed.aligned_luma[51], 5.138 ns at ss on sign-off's extraction, against sign-off's u_fetch.u_main_history.stage[28] at 5.244 ns), so axi_awready to axi_awvalid read +0.041 ns where sign-off read -0.065 ns; with the SPEF read first the session read -0.067 ns"
skew13,clock skew,0.40,,,,,,,"scripts/clock_skew.tcl on release 1.3 (repairs-6) with the SPEF files of signoff-13: 0.609 ns at ss (limit 0.6), latest pins on clknet_leaf_495_core_clk, and 0.269 ns at ff; the layout's own extraction had read 0.472 and 0.203 ns"
closing-1,closing ECO,0.40,-0.074,,0.084,,,,"first closing round on release 1.3's routed layout with sign-off's SPEF: limit repair at a 10% slew margin buffered 30 nets and setup repair added 9 buffers; on sign-off's extraction after routing, a new repeater drove 0.503 pF of rerouted wire: setup -0.074 ns (u_fetch.u_write.data_chroma[6]), 3 pins over the slew limit"
closing-2,closing ECO,0.40,0.065,,0.084,,,,"closing round with the hold buffer hold39204 taken off axi_awready to axi_awvalid (0.391 ns of hold through it at ff) and load_slew44025 buf_6 to buf_8 for antbuf45311/A; 5 nets routed again; sign-off's extraction and timer in both modes at ss and ff: setup +0.065 ns, hold +0.084 ns, no slew or load miss"
sramslew-14a,slew stage,0.40,0.063,,0.095,,0,,"make sramslew on release 1.3's strap stage with the timing repair reading sign-off's SPEF before the constraints (1,467 cells changed, axi_awvalid left at -0.070 ns by its hold buffers) and the closing rounds: round 1 took off hold39204 and sized load_slew44025 up, round 2 found nothing; sign-off's extraction: setup +0.063 ns, hold +0.095 ns, 833 SRAM inputs within 0.5 ns (worst 0.398 ns)"
ci-14a,CI,0.40,0.062,,0.095,,0,,"make ci on a clean clone of f4f9a64 with an empty HOME: ran through its last target (the latency curve bad case) in 35 min 21 s, its exit status not kept; the slew stage's gate read setup +0.062 ns on sign-off's extraction"
signoff-14a,whole run,0.40,0.063,,0.095,,0,6902350,"make signoff on a clean clone of f4f9a64, whole run 50 min: SIGNOFF PASS, 29 passed (setup +0.063 ns, hold +0.095 ns, recovery +0.167 ns, 413.9 mW, drop 0.841%/0.799%); own checks failed: core skew 0.609 ns on the stage's SPEF, now sign-off's extraction (limit 0.6), the half-cycle paths' low phase need of 5.060 ns at 1.5 ns (settings 4.920), the flow gates of the routed and strap stages (their layouts' timer at -0.301 and -0.349 ns, repaired only in the slew stage) and the view bad case's pattern for release 1.2's 4.998 ns"
closing-3,closing ECO,0.40,0.062,,0.095,,,,"closing round on the layout of signoff-14a with the skew and half-cycle steps: clkbuf_leaf_495_core_clk clkinv_4 to clkinv_8, 11 cells on half-cycle paths one size up; on sign-off's extraction: core skew 0.571 ns at ss, low phase need 4.741 ns sharp and 4.906 ns at 1.5 ns at ss, 2.091 to 2.470 ns at ff, setup +0.062 ns, hold +0.095 ns, no slew or load miss"
closing-4,slew stage,0.40,0.061,,0.095,,0,,"make signoff's build of every stage on a clean clone of 442e3d0, 8 threads, 29 min with views: the routed and strap stages equal repairs-6; slew stage timing repair 1,467 cells, closing round 1 took off hold39204, sized load_slew44025 buf_6 to buf_8, clkbuf_leaf_495_core_clk clkinv_4 to clkinv_8 and 11 half-cycle cells (13 cells, 22 nets routed again), round 2 clean; the stage's own reading on sign-off's extraction: setup +0.061 ns, hold +0.095 ns"
own-14,own checks,0.40,,,,,,,"the own checks of make signoff on closing-4: flow-gate-sramslew (+0.061/+0.095 ns), check-floorplan, reset-sim, scan-sim-sramslew, clock-skew-sramslew (0.570/0.269 ns), equiv-sramslew, check-views, handoff-check-bad, model-timing-bad, straps-config, sramslew-config, supply-diff, sram-slew-bad, netlist-bench (12 cases equal), gate-probes, repair-cases, model-duty (50/50 +0.092 ns at 1.5 ns at ss, 45/55 -0.243 ns), low-phase-need (ss need 4.741 to 4.906 ns, ff 2.091 to 2.470 ns, within the settings by 0.002 to 0.006 ns) and low-phase-need-bad PASS"
signoff-14,whole run,0.40,0.062,,0.095,,0,6902350,"signoff run signoff/mcdi_sramslew.toml -j 8 --record from make signoff on closing-4 (commit 442e3d0), 61 min beside CI and the pin-feed run: SIGNOFF PASS, 29 passed; setup +0.062 ns (winner_index[0] to window bank 0 addr0[0]), recovery +0.166 ns, hold +0.506/+0.102 ns, removal +0.292/+0.095 ns, worst slew 1.456 ns, DRC 0 markers of 236 rules, LVS clean, drop 0.841%/0.799% at 413.9 mW, 272.1 Mpixel/s, coverage 98.3/97.7%, mutants 26 of 30 and 18 of 20, sign-off's clock skew figure 0.570 ns; 14 figures recorded"
sramslew-14,SRAM input slews,0.40,,,,,,,"make sram-slew and make strap-current-sramslew after signoff-14 on its extraction and currents: 833 inputs within 0.5 ns (worst 0.398 ns at ss, 0.170 ns at ff); via4 worst 14.189 of 14.940 mA (95%), SRAM ring bar 14.790 mA"
handoff-14,hand-off views,0.40,,,,,,,"make handoff image-sramslew on the clone of closing-4 (442e3d0): view check PASS, models padded so that no pin reads better than flat timing on sign-off's extraction (raw +0.490 ns at ss setup on axi_arlen[0], +0.172 ns at ff hold), slow model minimum period 9.939 ns for core_clk and 11.107 ns for fabric_clk"
pinfeed-14,sign-off partial,0.40,,,,,,,"signoff run signoff/mcdi_straps_pinfeed.toml -D layout=sramslew -j 4 --only power,ir on closing-4, 10 min: drop 0.104% on VDD (1.88 mV), 0.062% on VSS (1.11 mV), at 413.9 mW fed over the 75 pin shapes of each net"
ci-14,CI,0.40,0.061,,0.095,,0,,"make ci on a clean clone of 442e3d0 with an empty HOME: exit 0 in 47 min 50 s beside the build and whole run of release 1.4; the slew stage equals closing-4 (gate +0.061/+0.095 ns, skew 0.570 ns)"
lowphase13,low phase need,0.40,,,,,,,"scripts/low_phase_need.tcl on release 1.3 (repairs-6) with the ss SPEF of signoff-13: need 4.895 ns with a sharp edge, 4.972 ns at 0.75 ns and 5.060 ns at 1.5 ns of clock transition (u_fetch.u_write.data_luma[8]), against the models' 4.755 to 4.920 ns measured on the layout's own extraction"
release-15,release run,0.40,0.062,,0.095,,0,6902350,"signoff run signoff/mcdi_sramslew.toml -j 8 --release on the build of signoff-14 (closing-4, commit 442e3d0), 53 min beside CI: SIGNOFF PASS, 30 passed, frozen, rebuilt, levels and faults not applicable"
ci-14c,CI,0.40,0.061,,0.095,,0,,"make ci on a clean clone of 3fdd508 with an empty HOME: exit 0 in 45 min 46 s beside the release run; later commits change the run records only"
