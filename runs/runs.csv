run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
L1,2026-12-19,uncommitted,dfe_lane,global placement,0.000,0.000,-0.008,0,,32671,4759.1,first synthesis at the full period; -47.4 ps before repair
C1,2026-12-19,uncommitted,dfe_cluster,global placement,-0.643,-6.820,0.018,57 tracks,,36192,147327.0,16 lanes; scan ports failed in func
L2,2026-12-19,192ae5d,dfe_lane,global placement,0.000,0.000,-0.008,0,,33575,4820.9,synthesis aims at 85% of the period
E1,2026-12-19,192ae5d,dfe_lane,early sign-off,,,,,,,,sdc failed in shift: budgets entered for func only
E2,2026-12-19,c41b802,dfe_lane,early sign-off,,,,,,,,PARTIAL: lock placement exceptions constrained sdc pass
E3,2026-12-19,39cfb20,dfe_cluster,early sign-off,,,,,,,,exceptions failed on the synthesized netlist (unstitched chains)
E4,2026-12-20,ci,dfe_cluster,early sign-off,,,,,,,,PARTIAL on the placed DEF: all five checks pass
F2,2026-12-20,uncommitted,dfe_cluster,mutants,,,,,,,,24 of 30 and 20 of 20 caught
C3,2026-12-19,39cfb20,dfe_cluster,global placement,0.000,0.000,0.017,,,30403,121347.2,13 lanes; 466878 placed cells with 13 tiles
L4,2026-12-20,bc436ad,dfe_lane,final (routed; extracted),0.046,0.000,0.013,0,0,35233,4983.1,hold at FF; 556 input buffers and 1278 hold cells
C4,2026-12-20,564b91d,dfe_cluster,final (routed; extracted),0.144,0.000,0.004,0,0,32984,121409.2,hold at FF; skew with tile latency 151.5 ps at SS
S1,2026-12-20,564b91d,dfe_lane,whole sign-off,0.055,0.000,0.013,,0,31251,4983.1,27 checks pass; record missing
S2,2026-12-20,67c0c07,dfe_lane,whole sign-off,0.055,0.000,0.013,,0,31251,4983.1,SIGNOFF PASS dfe_lane; recorded
S3a,2026-12-20,d3883a1,both,flat timing,0.046,0.000,-0.0014,,,,,skew 101.6 ps at SS; hold miss at FF on sample inputs
C5,2026-12-20,67c0c07,dfe_cluster,final (routed; extracted),,0.000,,0,0,40345,121846.1,hold margin 20 ps and no strip lag
S3b,2026-12-20,67c0c07,both,flat timing,0.046,0.000,0.0086,,,,,skew 100.9 ps at SS (limit 100); hold passes
S4,2026-12-20,67c0c07,both,idle power and SLVT share,,,,,,,,idle ratio 2.27% at TT; SLVT 1.23% of cells
F3,2026-12-20,uncommitted,dfe_cluster,mutants,,,,,,,,27 of 30 and 17 of 20 caught; coverage 99.75% lines 98.82% branches
C6,2026-12-20,84871fd,dfe_cluster,final (routed; extracted),,0.000,,0,0,40325,121848.1,scan chains enter their tile first
S3c,2026-12-20,4ca75ea,both,flat timing,0.046,0.000,0.0121,,,,,skew 90.4 ps at SS and 48.4 ps at FF; all sessions pass
S6,2026-12-20,4ca75ea,dfe_cluster,whole sign-off (not complete),,,,,,,,14 checks pass incl. lvs; crossings fixed after; DRC and later checks not judged in the session
E2,2026-12-20,uncommitted,dfe_lane,ECO stage trial (hold margin 20 ps; setup margin 50 ps),0.034,0.000,0.024,,0,38073,5149.0,1344 hold ends repaired by 2840 cells; 5832 nets rerouted; 0 router markers
S7,2026-12-20,0584c18,dfe_cluster,drc alone; layout and timing groups alone,,,,,,,,drc failed M6.W.2 (1547) and V7.M7.EN.1 (134) in the grid's via stacks; grid placement power slack parasitics electrical corners pass
S8,2026-12-20,2317126,dfe_lane,whole sign-off,0.055,0.000,0.013,,0,31251,4983.1,SIGNOFF PASS dfe_lane on the rebuilt tile; figures equal S2
C7,2026-12-20,0d24f7a,dfe_cluster,final (routed; extracted),0.074,0.000,0.018,0,0,39389,121854.7,M6 and M7 straps in the grid; ECO survey finds nothing to repair
S10,2026-12-20,0d24f7a,both,own scripts (fpcheck xcheck scan-sim flat-timing slvt-share idle-power),0.046,0.000,0.0091,,,,,all pass; skew 92.0 ps at SS and 51.6 ps at FF; SLVT 1.18%; idle 2.28%
C8,2026-12-20,8ea7229,dfe_cluster,ECO stage on C7 (port buffer),0.074,0.000,0.018,0,0,39390,121854.8,one buffer on ffe_valid[12]; 2 nets rerouted; 0 router markers; not yet signed off
S9,2026-12-20,0d24f7a,dfe_cluster,whole sign-off (not complete),,,,,,39389,121854.7,21 checks pass incl. drc lvs slack power; electrical fails on ffe_valid[12]; stopped in the shift audit with routing ir clocks sdc constrained exceptions levels goals record unreported
S11,2026-12-20,8ea7229,dfe_cluster,routing ir clocks levels goals alone (C7 layout),,,,,,,,reported nothing before the session's stop
S12,2026-12-20,76a77fb,both,rebuild on an empty build folder; tile whole sign-off,0.0555,0.000,0.0133,0,0,35233,4983.1,SIGNOFF PASS dfe_lane (27 checks); top rebuilt as C8 (ECO buffers ffe_valid[12]); figures equal S8
S13,2026-12-20,76a77fb,both,own scripts on C8,0.046,0.000,0.0091,,,,,all pass; figures equal S10; 497393 cells in both levels
S14,2026-12-20,76a77fb,dfe_cluster,whole sign-off of C8 (--record),0.0757,0.000,0.0158,,0,39390,121854.8,28 checks pass; FAIL ir 4.65% VDD and 3.76% VSS (limit 2%) at the tiles' middle rows; FAIL electrical on the stale pending row only
S15,2026-12-20,uncommitted (grid files of efc9701),dfe_lane,whole sign-off of the wide-strap tile (scratch checkout),0.0418,0.000,0.0133,,0,35420,4981.2,SIGNOFF PASS dfe_lane (lock had no locked copy to compare); ir 0.33%
S16,2026-12-20,uncommitted (grid files of efc9701),dfe_cluster,power and ir alone on the C9 top (scratch checkout),,,,,,40147,121803.0,PASS ir: 1.65% VDD and 1.46% VSS (limit 2%); power 305.0 mW
S17,2026-12-20,uncommitted (grid files of efc9701),both,own scripts on C9 (scratch checkout),0.0105,0.000,0.0083,,,,,all pass; flat setup +10.5 ps inside lane 7; skew 74.6 ps SS and 40.8 ps FF; SLVT 1.51%; idle 2.27%
C9,2026-12-20,efc9701,both,final (routed; extracted),0.1152,0.000,0.0119,0,0,40147,121803.0,tile M5 straps 0.504 um and top M6 straps every 5.4 um; tile setup +26.4 ps and hold +13.8 ps in its ECO survey; top figures in its own timing
S18,2026-12-20,efc9701,dfe_lane,whole sign-off of the C9 tile (--record),0.0418,0.000,0.0133,,0,35420,4981.2,SIGNOFF PASS dfe_lane (27 checks); power 18.20 mW
S19,2026-12-20,efc9701,dfe_cluster,whole sign-off of C9 (not complete),0.1156,0.000,0.0123,,,40147,121803.0,20 checks pass incl. ir 1.65% slack power electrical; lvs and drc FAIL on the stale GDS of C8; stopped in the shift audit before sdc constrained exceptions clocks routing levels goals record
S20,2026-12-20,2931a1f,dfe_cluster,lvs drc macros alone on the GDS of C9,,,,,,40147,121803.0,all three pass
S21,2026-12-20,1bd320a,both,timing of the tile's loop-resolution path alone and in the flat top (C9),0.0105,0.000,,,,,,flat +10.5 ps against +33.8 ps alone on the same path; +34.0 ps in both with the allowance for inputs switching together off
C10a,2026-12-20,uncommitted (061685b),both,final (trial: tile repairs at 45 ps; C9's top scripts),0.0539,0.000,0.0049,0,,,,flat setup +53.9 ps; skew 83.5 ps SS; flat hold FF +4.9 ps; 5724 delay cells at the sample pins
C10b,2026-12-20,uncommitted,dfe_cluster,final (trial: strips 15 ps behind their tiles at FF),0.0539,0.000,0.0024,0,,37217,121664.3,3828 delay cells at the sample pins; skew 92.6 ps SS; flat hold FF +2.4 ps; dropped
C10c,2026-12-20,uncommitted,dfe_cluster,final (trial: histogram gates aimed by their mean arrival),0.0539,0.000,0.0072,0,,38996,121752.1,register skew 71.1 ps and 79.8 ps with memories at SS; lanes 1 4 7 11 moved
C10,2026-12-20,b89a7b6,both,final (routed; extracted),0.1170,0.000,0.0090,0,0,38820,121738.8,tile +54.0 ps setup and +14.2 ps hold in its ECO survey (35505 cells; 4994.3 um2); top figures in its own timing; flat setup +53.9 ps; register skew 70.1 ps and 78.8 ps with memories at SS; flat hold FF +4.5 ps; 5883 delay cells at the sample pins
S22,2026-12-20,b89a7b6,dfe_lane,whole sign-off of the C10 tile (not recorded),0.0576,0.000,0.0137,,0,35505,4994.3,SIGNOFF PASS dfe_lane (28 checks; goals with die area 8673.1 um2); power 18.28 mW; ir 0.32%
C11,2026-12-20,f7cbd45,dfe_cluster,final (ECO stage: scan_en drivers),0.1158,0.000,0.0086,0,0,38820,121738.8,two BUFx2 drivers of the scan_en tree become BUFx3 (nets over the slew limit with the constant lifted 4 -> 0); top's own timing
S23,2026-12-20,ced2177,dfe_lane,make signoff on a fresh clone: the tile's whole run (--record),0.0576,0.000,0.0137,,0,35505,4994.3,SIGNOFF PASS dfe_lane (27 checks; lock compared); ir 0.32%; the layout is identical at f7cbd45
S23,2026-12-20,ced2177,dfe_cluster,make signoff on a fresh clone: the top's whole run on C10 (stopped),,,,,,38820,121738.8,FAIL electrical: 28 scan_en pins up to 331 ps against 319 ps; 21 other checks pass; stopped in the timing audits
S23,2026-12-20,f7cbd45,dfe_cluster,make signoff resumed in the same clone: the top's whole run on C11 (--record),0.1195,0.000,0.0073,,0,38820,121738.8,SIGNOFF PASS dfe_cluster (30 checks); ir 1.65% VDD and 1.46% VSS; power 306.14 mW
S23,2026-12-20,f7cbd45,both,make own-checks and make handoff in the same clone,0.0539,0.000,0.0045,,,500359,,all own scripts pass: flat setup +53.9 ps; flat hold FF +4.5 ps; skew 78.8 ps SS (70.1 registers) and 47.0 ps FF; SLVT 2.13%; idle 2.27%; every hand-off view built; read-back setup +179.3 ps SS and hold +24.2 ps FF
F4,2026-12-20,b1ff9f9,both,mutant proofs (make mutant-proofs),,,,,,,,survivors 4 91 98 106 proved equivalent by SAT; their four controls fail as they must; 70 s
S24,2026-12-20,6d8cc12,dfe_lane,make signoff on a fresh clone: the tile's whole run (--record),0.0576,0.000,0.0137,,0,35505,4994.3,SIGNOFF PASS dfe_lane (27 checks; lock compared); ir 0.32%; one uninterrupted make signoff (9428 s); release 1.0
S24,2026-12-20,6d8cc12,dfe_cluster,make signoff on a fresh clone: the top's whole run (--record),0.1195,0.000,0.0073,,0,38820,121738.8,SIGNOFF PASS dfe_cluster (30 checks); ir 1.65% VDD and 1.46% VSS; power 306.14 mW; layouts identical to S23's
S24,2026-12-20,6d8cc12,both,make own-checks (in make signoff) and make handoff in the same clone,0.0539,0.000,0.0045,,,500359,,all own scripts pass: flat setup +53.9 ps; flat hold FF +4.5 ps; skew 78.8 ps SS (70.1 registers) and 47.0 ps FF; SLVT 2.13%; idle 2.27%; every hand-off view built (133 s); read-back setup +179.3 ps SS and hold +24.2 ps FF
F5,2026-12-21,d04f498,dfe_lane,event counter long run (make counter-test),,,,,,,,1052672 beats of 64 events pass; the tile's mutant 27 as the bad input fails with 4097 mismatches
R1,2026-12-21,6d8cc12,both,layouts of release 1.0 rebuilt on a fresh clone (make final-lane; make final-cluster),,,,,,,,SHA-256 of both levels' DEF and GDS kept as the reference in runs/release_1_0_layouts.sha256; equal to S24's and to C10/C11's
C12a,2026-12-21,uncommitted,dfe_cluster16,final (first layout of the 16-lane derivative; repeaters 100 um apart),,,,,,,,tiles' clock pins 545-554 ps early at SS; 16780 delay cells at the sample pins
C12,2026-12-21,e5fe630,dfe_cluster16,final (repeaters 112 um apart),0.0969,0.000,0.0167,,,,,top's ECO survey in func; tiles' clock pins 521-535 ps early at SS; 16433 delay cells at the sample pins; flat setup +53.9 ps; flat hold FF +13.6 ps; skew 94.5 ps SS with memories (83.5 registers)
F6,2026-12-21,ca32c84,dfe_cluster16,function (make function-cluster TOP=dfe_cluster16; mutant proofs),,,,,,,,coverage 99.75% lines and 98.82% branches; mutants 26 of 30 and 17 of 20 (bars 26 and 14); survivor 27 (lane 14 LMS sum) killed by the extended coefficients runs (27 of 30 inferred; the mutant check was not repeated on ca32c84); 4 91 100 106 proved (make mutant-proofs); 12 and 18 as in F2/F3; 24 min 28 s and 23.8 GB; bench 7.72 s before and 11.53 s after
S25,2026-12-21,931d375,dfe_cluster16,make signoff16 on a fresh clone (--record; -j 10),0.0966,0.000,0.0153,,0,55585,6021.4,SIGNOFF FAIL dfe_cluster16: 26 passed; clocks sdc constrained exceptions stopped by the timing audit's 60-minute time-out; ir 1.34% VDD and 1.41% VSS; power 378.59 mW; tile SIGNOFF PASS as in S24; release 1.0's layouts rebuilt and matched R1
H2,2026-12-21,2e2ca7b,dfe_cluster16,hand-off views from S25's layouts (make handoff handoff-readback handoff-name-bad TOP=dfe_cluster16),,,,,,,,views named dfe_cluster16 (297 s); read-back setup +162.2 ps SS and hold +16.6 ps FF; every name check fails on a view under the old name
F7,2026-12-21,ee284e9,both,make ci from a clean worktree (derivative function after the 13-lane top's),,,,,,,,passed in 1558 s beside S25b's audit; CI processes peaked at 33.5 GB; 13-lane mutants 27 of 30 and 17 of 20 with the extended testbench
S25c,2026-12-21,ee284e9,dfe_cluster16,make own-checks TOP=dfe_cluster16 on S25's build,0.0539,0.000,0.0136,,,623665,,every own script passes at 16 lanes: flat setup +53.9 ps; flat hold FF +13.6 ps; skew 94.5 ps SS with memories; SLVT 2.17%; idle 2.27%; scan flush through 17 chains
S25b,2026-12-21,ee284e9,dfe_cluster16,sign-off --only clocks sdc constrained exceptions on S25's build (patience 6),,,,,,,,started 09:11; audit from 09:47; stopped at 10:04 at the end of the session; no verdict
F8,2026-12-21,a222743,dfe_cluster16,"sign-off mutant check on the extended testbench (make function-cluster TOP=dfe_cluster16 FUNCTION_CHECKS=lock,mutants)",,,,,,,,27 of 30 and 17 of 20 caught; survivors 4 12 18 91 100 106; 1471 s; machine peak 44.8 GB
C13a,2026-12-21,cb72ac7,dfe_cluster16,trial layout from C12's placement with CLOCK_STRIP_LAG=15 (make sample-cells flat-timing),0.0539,0.000,0.0294,,,,,4526 sample delay cells; flat skew 116.2 ps SS (fails); flat hold FF -6.4 ps on sample paths; lag rejected
C13b,2026-12-21,cb72ac7,dfe_cluster16,trial layout from C12's placement with CLOCK_GATE_LEVELS=1 (make sample-cells flat-timing),0.0539,0.000,0.0335,,,,,14982 sample delay cells; flat skew 69.5 ps SS and 38.4 ps FF; flat hold FF +9.8 ps; layout report setup 72.4 ps (C12 115.4); not adopted for release 1.1
C13c,2026-12-21,cb72ac7,dfe_cluster16,trial layout from C12's placement with both settings (make sample-cells flat-timing),0.0539,0.000,0.0280,,,,,5771 sample delay cells; flat skew 84.6 ps SS; flat hold FF -6.1 ps on sample paths
S26,2026-12-21,223de9d,dfe_lane,make signoff16 on a fresh clone: the tile's whole run (--record; -j 10),0.0576,0.000,0.0137,,0,35505,4994.3,SIGNOFF PASS dfe_lane (27 checks) as in S24
S26,2026-12-21,223de9d,dfe_cluster16,make signoff16 on a fresh clone: the derivative's whole run (--record; -j 10),0.0966,0.000,0.0153,,0,55585,6021.4,SIGNOFF PASS dfe_cluster16 (30 checks); ir 1.34% VDD and 1.41% VSS; power 378.59 mW; mutants 27 of 30 and 17 of 20; audits within the doubled time-outs; one uninterrupted make signoff16 (12102 s); release 1.1
S26,2026-12-21,223de9d,dfe_cluster16,make own-checks TOP=dfe_cluster16 (in make signoff16) and make handoff in the same clone,0.0539,0.000,0.0136,,,623665,,every own script passes at 16 lanes: flat setup +53.9 ps; flat hold FF +13.6 ps; skew 94.5 ps SS and 59.2 ps FF; SLVT 2.17%; idle 2.27%; read-back setup +162.2 ps SS and hold +16.6 ps FF
S26,2026-12-21,223de9d,both,make final-cluster and make layout-digests-check in the same clone,,,,,,,,release 1.0's DEF and GDS of both levels match R1's digests
F9,2026-12-21,223de9d,both,.ci/run (make ci) in a clean worktree with an empty HOME,,,,,,,,passes in 1278 s; the machine held at most 33.9 GB (sampled every 15 s from its sixth minute); the derivative's hand-off build ran beside its first 4 minutes
F10,2026-12-22,6a384cd,dfe_cluster,"signoff run --only lock,design,bench (-j 4)",,,,,,,,PARTIAL 3 of 3 passed; lock equal to the locked limits with bench_symbols_per_cycle at least 832; bench measured 832
F10,2026-12-22,6a384cd,dfe_cluster,"signoff run --only lock,design,bench,size,placement,goals (-j 4) on the rebuilt release 1.0 layouts",,,,,,14838,,PARTIAL 6 of 6 passed; goals 4 of 4 (832 symbols per cycle against at least 832; die 193120 um2); a run of goals without a layout failed on its die-area item for want of the figure
R2,2026-12-22,7e5b1e3,both,"both tops redone from their clock tree on the build of F10 run 3 (make final-cluster, final-cluster TOP=dfe_cluster16), make handoff handoff16 and both read-backs",,,,,,,,DEF and GDS of both levels and of the derivative equal release 1.0's and release 1.1's digests; no STA-3792 with the suppression dropped; read-back setup +179.3 ps SS and hold +24.2 ps FF at 13 lanes and +162.2 ps and +16.6 ps at 16 lanes
F11,2026-12-22,3e70e6d,both,.ci/run (make ci) in a clean worktree with an empty HOME,,,,,,,,passes in 1141 s; memory not sampled; nothing else ran beside it
S27,2026-12-22,fc8dbc3,dfe_lane,make signoff on a fresh clone: the tile's whole run (--record; -j 14),0.0576,0.000,0.0137,,0,35505,4994.3,SIGNOFF PASS dfe_lane (27 checks) as in S24
S27,2026-12-22,fc8dbc3,dfe_cluster,make signoff on a fresh clone: the top's whole run against the current limits (--record; -j 14),0.1195,0.000,0.0073,,0,38820,121738.8,SIGNOFF PASS dfe_cluster (30 checks); goals 832 symbols per cycle against at least 832; ir 1.65% VDD and 1.46% VSS; power 306.14 mW; one uninterrupted make signoff (6997 s); layouts equal release 1.0's digests
S27,2026-12-22,fc8dbc3,dfe_cluster,make own-checks (in make signoff) and make handoff handoff-readback in the same clone,0.0539,0.000,0.0045,,,500359,,every own script passes: flat setup +53.9 ps; flat hold FF +4.5 ps; skew 78.8 ps SS and 47.0 ps FF; SLVT 2.13%; idle 2.27%; read-back setup +179.3 ps SS and hold +24.2 ps FF
F12,2026-12-22,65f76b7,both,.ci/run (make ci) in a clean worktree with an empty HOME,,,,,,,,passes in 1135 s; memory not sampled; nothing else ran beside it
