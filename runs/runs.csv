run,commit_or_state,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
bank_synth_1,9aa8fe2 + working tree (rtl 86186bf6ca63),hme_bank,synth,0.000,0.000,,,,22452,3779.9,WAYS=16; estimate of synthesis; 7016 registers; 167 clock gates; SLVT 3.4%
bank_synth_w8,9aa8fe2 + working tree (rtl 86186bf6ca63),hme_bank,synth,0.003,0.000,,,,14945,2626.2,WAYS=8 for comparison; estimate of synthesis; 5364 registers; SLVT 1.3%
top_synth_1,9aa8fe2 + working tree (rtl 86186bf6ca63),hme_top,synth,-0.070,,,,,44421,7751.3,hme_bank as black box; estimate of synthesis; 15503 registers; SLVT 4.0%; misses in the crossbar and at result_valid
bank_place_0,9aa8fe2 + working tree (rtl 86186bf6ca63),hme_bank,pdn,,,,,,,,failed: PDN-0179 channel on M2 in strip 2; pins 83 mm long from a unit error in the pin length
bank_place_1,9aa8fe2 + working tree (rtl 86186bf6ca63),hme_bank,dplace,0.017,0.000,0.009,0,,24375,4459.6,ideal clocks; core 117.72 x 90.18 um; utilization 63.8%; 4.6% of gcells over detailed-route capacity
bank_place_strips,9aa8fe2 + working tree (rtl 86186bf6ca63),hme_bank,gplace,,,,,,,,failed: GPL-0301 (134% outside the way strips); inclusive regions act as fences; not kept
bank_synth_2,9aa8fe2 + working tree (rtl fd8497c4591a),hme_bank,synth,0.004,0.000,,,,22531,3885.1,WAYS=16; estimate of synthesis; 7498 registers; 166 clock gates; SLVT 2.1%
bank_place_2,9aa8fe2 + working tree (rtl fd8497c4591a),hme_bank,dplace,0.005,0.000,0.009,0,,24580,4609.7,ideal clocks; core 117.72 x 92.07 um; utilization 63.9%; worst path way age to sorter key (16 cells)
bank_cts_1,d306d69 + working tree (bank flow to GDS),hme_bank,cts,0.022,0.000,0.010,,,26341,4783.7,after the tree and repair at SS and FF; flop skew 23.8 ps SS; macro clock lead 47 to 49 ps SS and 21 to 23 ps FF; 1435 hold cells (12 at macro inputs); worst macro-input hold +9.4 ps FF before repair
bank_route_0,d306d69 + working tree (bank flow to GDS),hme_bank,droute,0.020,0.000,0.011,0,1384,27063,4842.7,failed: router did not close; markers all at the macro pin faces (M4 spacing and end-of-line keep-out); pins reached by vias from M5
bank_route_1,d306d69 + working tree (bank flow to GDS),hme_bank,final,0.029,0.000,0.009,0,0,27074,4847.6,M5 closed over the macro pin strips; filler and decap placed; views and GDS written; signoff --only timing and layout groups passed (setup 0.032 hold 0.008); skew 24.7 ps
bank_hold_6,d306d69 + working tree (bank flow to GDS),hme_bank,final,,0.000,0.006,0,0,26634,,hold margin 6 ps for comparison; 1748 hold cells against 2160 at 10 ps; not kept
top_place_1,a2018bf + working tree (top netlist dc75cf141fbb),hme_top,dplace,-0.270,-17.102,0.064,0,,64202,10833.3,placed-bank views; reference stages fixed; probe queues drawn to the spine centre; queue-to-bank paths -262 ps
top_place_2,a2018bf + working tree (top netlist dc75cf141fbb),hme_top,dplace,-0.178,-11.234,0.065,,,,,queue entries fixed beside their banks; broadcast trees of electrical repair too slow
top_place_3,a2018bf + working tree (top netlist dc75cf141fbb),hme_top,dplace,-0.085,-0.766,0.067,0,,64097,10816.1,setup repair at placement; worst path core_rst_n to result_valid
top_place_4,d306d69 (top netlist 74cd19a5b4d4),hme_top,dplace,-0.076,-0.675,0.063,0,,64329,10933.4,routed-bank views; repair closes reachable ends; worst core_rst_n to ref_out_valid; 1.3% of die above detailed-route fill
bank_ir_1,116dfcc + working tree (bank power grid),hme_bank,final,0.020,0.000,0.010,0,0,27100,4846.6,failed: IR 1.42% VDD and 1.32% VSS (limit 0.6); row-end M5 pairs cleared columns 0 and 2; two straps left out by the grid builder beside regular straps; signoff setup 0.025 hold 0.009
bank_ir_snap,116dfcc + working tree (bank power grid),hme_bank,droute,0.027,0.000,0.004,,0,,,trial not kept: 272 tree buffers moved onto strap pairs; skew at SS 23.8 to 30.8 ps; hold 4.3 ps at FF
bank_ir_2,116dfcc + working tree (bank power grid),hme_bank,final,0.022,0.000,0.008,0,0,27043,4842.8,M5 pitch 2.7 per net and row-end pairs with 0.192 um clearance; IR 0.31% VDD and 0.31% VSS; signoff --only ir power grid routing slack passed (setup 0.027 hold 0.007)
top_route_1,116dfcc + working tree (top netlist 58ddab58ed70),hme_top,final,-0.043,-1.041,-0.004,0,0,68715,11355.6,first route to GDS; spine trunk and taps; signoff timing: scan_out -43 ps in func (latency counted); ICG test enables 0.45 ns slew; port hold -3.7 ps at FF; clocks passed
top_route_2,116dfcc + working tree (top netlist 58ddab58ed70),hme_top,final,-0.045,-1.167,-0.002,0,0,75263,12035.8,scan_out bound kept in the flow; test_mode net repaired; ECO reads constraints on extracted wires; signoff layout passed; timing open on result_ready and reset ports; flat skew 65 ps SS
top_route_rtl,0e9c20a RTL (top netlist 4e0c6e671edd),hme_top,final,-0.017,-0.303,0.010,0,0,77488,12530.2,flow rerun unchanged on the new top RTL in a separate build folder; flow figures only; flat figures invalid (bank netlist newer than its parasitics)
flat_views,f0afa9f + working tree (top netlist ea91b4d075f6; bank netlist 0e93a1120432),hme_top,flat,,,,,,,,failed: bank views' SPEF (ea93ea905a7a) is from an earlier bank layout; 740 of its nets not in the bank netlist; refused before timing
flat_figures,f0afa9f + working tree (top netlist ea91b4d075f6; bank netlist 0e93a1120432),hme_top,flat,0.004,0.000,0.005,,,300508,,flat with the bank's final SPEF; func and shift at SS and FF; register WNS +24.0 ps SS; hold FF +4.8 ps on a bank-to-top path; skew 67.4 ps SS (limit 120); 38.0 ps in a bank (limit 60)
layout_figures,f0afa9f + working tree (top netlist ea91b4d075f6; bank netlist 0e93a1120432),all,final,,,,,,300508,,SLVT 8.3% bank and 15.8% top and 10.3% overall; placed bank 64.0%; six channels of 10.80 um; 300572 cells and macros with 64 macros; 21676 taps and 385411 fill counted apart
hme_bank-full,f0afa9f + bank views rebuilt (bank netlist 0e93a1120432),hme_bank,signoff,0.029,0.000,0.006,,0,22695,4915.9,whole sign-off run; every layout and timing group passed (IR 0.31% per rail; DRC and LVS pass); bench coverage mutants gatesim failed on a testbench then being edited; rerun as hme_bank-function
hme_bank-function,c782fdb,hme_bank,signoff,,,,,,22695,,lock design bench coverage mutants gatesim on the committed testbench
top_route_3,9c234c1 (RTL 4dd7f2c; top netlist of build t2),hme_top,final,0.020,0.000,0.009,5,0,75783,12374.9,first reference stage at 28% of the die; ECO sizes for setup on extracted wires; scan_out bound from the launching register; port buffer restored on ring_in_valid; placed WNS +11.1 ps
hme_top-full,479dc96,hme_top,signoff,,,,,,75783,,whole run stopped in DRC after the rest reported; slack passed every item; failed port_buffers (ring_in_valid); structure and crossings unlisted; gatesim power ir on the scan_out check of the testbench
hme_top-xing,2547408 working tree,hme_top,signoff,,,,,,,,structure and crossings pass with the crossing entries and unread hash bits listed
gate_checks_1,4c1915d,all,final,,,,,,,,scan flush of 2 + 17 chains pass; four-state reset pass; BIST on the final netlist pass; virus power ratio 1.173 (limit 1.4)
hme_bank-full2,25bb07d,hme_bank,signoff,0.029,0.000,0.006,,0,22695,4915.9,SIGNOFF PASS hme_bank: 28 passed; IR 0.31% per rail; mutants 30/30 and 16/20; record within 2%
hme_top-full2,9c234c1,hme_top,signoff,0.0085,0.000,0.0043,,,75783,12374.9,setup +8.5 ps SS and hold +4.3 ps FF; IR 5.46% VDD and 5.43% VSS (limit 1.8); constrained failed on the reset ports of the shift SDC (mended in 2e747c3); mutants tool fault; see hme_top_signoff_1
hme_top-bench,c782fdb working tree,hme_top,signoff,,,,,,,,lock design bench pass on the ordering RTL and the new testbench; probe_rate 8.0000 insert_rate 1.0000 idle_latency 15 random_probe_rate 6.3378
hme_top-mutants2,f0afa9f,hme_top,signoff,,,,,,,,mutants open with signoff 1.6d: mutated.v does not build in the simulator (BLKANDNBLK); tool fault kept as a pending row
chk-top-early2,2e747c3 working tree,hme_top,early,,,,,,,,early check on the placed top with reset ports bounded by max delay in shift; constrained passes (19 of 19)
top-ir5,c702a45,hme_top,signoff,,,,,,,,power and ir only: dense M8 and M9 with bumps alternating both ways; IR 2.40% VDD and 2.37% VSS at 367.9 mW; worst at the centre of bank 5 where the analysis fed the bank
top-ir6,ccde113 (layout of the two-stage port ECO),hme_top,signoff,-0.0051,,-0.0014,,,,,power ir slack: bank supply pins cut to the landing points; IR 1.10% VDD and 1.16% VSS (limit 1.8); setup -5.1 ps (recon_data) and hold -1.4 ps (ref_in_data)
top-slack7,b9ded09 working tree (three-stage port ECO),hme_top,signoff,-0.0313,,-0.0035,,,,,slack only: a second fast-corner hold repair undid the slow-corner sizing; stage dropped
top_route_4,b9ded09,hme_top,final,0.0020,0.000,0.0016,0,0,77954,12596.9,port ECO at each corner alone and threshold swaps across both (12 cells); slow corner alone +1.4 ps and fast corner hold +2.4 ps; final report reads constraints on extracted wires
hme_bank-full3,5a66c1e,hme_bank,signoff,0.0290,0.000,0.0062,,,22695,,whole run of the rebuilt bank: SIGNOFF PASS; same figures as hme_bank-full2 (38.37 mW)
hme_top-full3,5a66c1e (layout of top_route_4),hme_top,signoff,,,-0.0064,,,,,stopped in DRC after 71 of 287 windows; every other check passed but slack (hold at FF -6.4 ps on 7 reference-bus input ends) and mutants (tool); IR passed
top_route_5,c05e400,hme_top,final,0.0039,0.000,0.0093,0,0,77962,,"balance stage with drive changes and hold buffers (38 changes, 5 swaps after the route); figures of each corner alone; flat registers +25.6/+7.8 ps, flat port setup -7.4 ps (recon_ready)"
gate_checks_2,c05e400 (layout of top_route_5),all,gatesim,,,,,,,,scan flush of 2 + 17 chains passes; four-state reset passes at both levels; BIST on the final netlist passes; virus to workload cell power 1.177 at TT (194.9 against 165.6 mW)
top-mutants3,df3f8fe,hme_top,signoff,,,,,,,,mutants only with signoff 1.6d: mutated.v does not build in the simulator again (BLKANDNBLK); tool row kept
mutants-top-1,52e23eb,hme_top,own,,,,,,,,own mutant check of the top's modules: 13 of 16 killed in 40 s; seq_probe_bist and ref_group_order cannot show at the ports; seq_front_priority a bench gap
mutants-top-2,1fb4e4d,hme_top,own,,,,,,,,own mutant check after the late-bundle case of core_reset: 14 of 16 killed; seq_front_priority killed in core_reset
top-drc1,69de1c0 (layout of top_route_5),hme_top,signoff,,,,,0,,,drc only: PASS in 1386 s; 287 of 1431 windows; 0 markers beyond the stock rules; 332971 stock markers not judged
top-mutants4,69de1c0,hme_top,signoff,,,,,,,,mutants only with signoff 1.6d: mutated.v does not build in the simulator (BLKANDNBLK); tool row kept
so1,f54d12b,hme_bank,signoff,,,,,,,,bench coverage and mutants with the bank bench as extra bench: PASS; mutants 30/30 and 20/20 (BIST mutants 96 100 106 109 caught by hme_bank_tb test=bist); lines 98.5% branches 96.9%; 511 s
gate_checks_3,79444a7 (layout of top_route_5),all,gatesim,,,,,,,,"virus with alternating complementary phases: cell power 336.7 against 165.6 mW at TT, ratio 2.033 (was 1.177); scan flush, four-state reset and BIST pass; negative runs fail"
bank-ir3,79444a7 (layout of hme_bank-full3),hme_bank,signoff,,,,,,,,power and ir only with the alternating virus: 44.90 mW at TT; drop 0.347% VDD 0.324% VSS (limit 0.6)
top-ir7,79444a7 with macro_mw.hme_bank 44.90 (layout of top_route_5),hme_top,signoff,,,,,,,,power and ir only with the alternating virus: 435.8 mW at TT; drop 1.324% VDD 1.181% VSS (limit 1.8)
hme_bank-full4,83a9b73 (layout of hme_bank-full3),hme_bank,signoff,0.0290,0,0.0062,,0,,,whole run with the bank bench and the old virus: SIGNOFF PASS 28 passed
hme_top-full5,83a9b73 (layout of top_route_5),hme_top,signoff,0.0042,0,0.0002,,0,,,whole run with the old virus: SIGNOFF OPEN 29 passed; mutants open (tool); drc 101 min beside the other checks
hme_bank-full5,d625316,hme_bank,signoff,,,,,,,,stopped while compiling the bench (380 MB C++ file from the unrolled virus block loop)
hme_top-full6,d625316,hme_top,signoff,,,,,,,,not started; queued behind hme_bank-full5 and stopped with it
hme_bank-full6,61f044a (layout of hme_bank-full3),hme_bank,signoff,0.0290,0,0.0062,,0,,,whole run with the new virus: SIGNOFF FAIL on record alone (bench_cycles 1214 and power_mw 44.904 against the old record)
hme_top-full7,61f044a,hme_top,signoff,,,,,,,,stopped after ir; would have failed record as hme_bank-full6 did; replaced by hme_top-full8 with --record
hme_bank-full7,61f044a (layout of hme_bank-full3),hme_bank,signoff,0.0290,0,0.0062,,0,,,whole run with --record: SIGNOFF PASS 27 passed (record N/A: figures written); mutants 30/30 20/20; IR 0.347%/0.324%; 44.9 mW
hme_top-full8,61f044a (layout of top_route_5),hme_top,signoff,0.0042,0,0.0002,,0,,,whole run with --record: SIGNOFF FAIL 27 passed; levels failed on the stale bank folder hme_bank-full6; mutants open (tool); IR 1.324%/1.181% at 435.8 mW; coverage 99.6%/98.6%
top-levels1,61f044a,hme_top,signoff,,,,,,,,levels only with hme_bank-full6 moved out of the output tree: PASS (hme_bank-full7 says PASS)
hme_bank-full8,dac3070 (layout of top_route_5),hme_bank,signoff,0.0290,0,0.0062,,0,,,whole run without --record: SIGNOFF PASS 28 passed (record compared and passed)
hme_release_1/hme_bank,0aec485 (clean rebuild),hme_bank,signoff,0.0290,0,0.0062,,0,22695,,make signoff in a fresh clone: SIGNOFF PASS 27 passed (record N/A; runs/signoff.csv unchanged); layout byte-identical to top_route_5
hme_release_1/hme_top,0aec485 (clean rebuild),hme_top,signoff,0.0042,0,0.0002,,0,50994,,make signoff: SIGNOFF OPEN 28 passed incl. levels and drc; open: mutants (tool); own checks: gate PASS; mutants_top and flat_timing OPEN (listed); RELEASE OPEN
mutant-equiv-1,0aec485 (scratch copy of rtl/ and the synthesized top),hme_top,equivalence,,,,,,,,ref_group_order mutant RTL against the top's synthesized netlist (banks as boxes) in mode replace: no answer after 662 s; not scripted; led to make prove-ref-order
mutant-equiv-2,0aec485 (scratch copy of rtl/ and the synthesized top),hme_top,equivalence,,,,,,,,ref_group_order as mutant-equiv-1 in mode reset with 8 reset cycles: no answer after 668 s
mutant-equiv-3,0aec485 (scratch copy of rtl/ and the synthesized top),hme_top,equivalence,,,,,,,,seq_probe_bist mutant RTL against the top's synthesized netlist in mode replace: no answer after 657 s; led to make prove-bist-enable
mutant-equiv-4,0aec485 (scratch copy of rtl/ and the synthesized top),hme_top,equivalence,,,,,,,,seq_probe_bist as mutant-equiv-3 in mode reset with 8 reset cycles: no answer after 663 s
top-mutants5,ad2d632,hme_top,signoff,,,,,,,,mutants only with signoff 1.6d: mutated.v does not build in the simulator again (BLKANDNBLK on a split register of the sequencer's input bundle); tool row kept
hold-depth-sweep,29e1f3d (scratch copies of rtl/ and tb/),hme_top,bench,,,,,,,,"workload with blocks after bundles: shift queue of depth 1 (before) 4.0/0.5; 4: 7.11/0.889; 5, 6, 8, 16: 8.0/1.0; depth 8 with 8 bundles a CU 7.53/0.94, 16 bundles 5.12/0.64"
top_route_6a,29e1f3d (8-entry moving queue),hme_top,layout,,,,35,,59649,,"synthesis +8,655 cells and +2,856 registers; global route overflow on 35 gcell edges (77 with routability-driven placement); worst after the tree -76.9 ps probe_valid to the entry clock gates"
top_route_6b,12f150c (6-entry queue written in place),hme_top,layout,-0.0189,,,0,69,54371,,global route without overflow; detailed route stopped at 69 markers (M2/M4 shorts at x 340 to 360 um beside the second reference stage); also seen with 5 entries
top_route_6c,12f150c + hold-queue anchors,hme_top,layout,,,,18,,54371,,hold queue fixed in bit columns in the middle rows (x 214 to 306 um): overflow on 18 gcell edges at x 345 um; detailed route did not converge; dropped
top_route_6d,12f150c + second reference stage at 70%,hme_top,layout,-0.0089,,0.0077,0,0,54371,,"7 threads; no router marker; final -8.9 ps on probe_valid to the input clock gate, then ref_out and result ports"
top_route_6e,0b412ac + stage at 70% (8 threads),hme_top,layout,-0.0011,,0.0091,0,0,,,"input register gate without probe_valid; each corner alone: setup -1.1 ps at SS (ref_in_data[270]), hold +9.1 ps at FF; reproduced exactly by a second build"
top_route_6f,0b412ac + first stage at 27%,hme_top,layout,-0.0157,,0.0109,0,0,,,first reference stage at 27% of the width: setup -15.7 ps (result_ready[2] to a result slice gate); reverted to 28%
top_route_6,dd34476,hme_top,layout,0.0008,0,0.0095,0,0,54383,,"balance margin 5 ps: 59 moves and 9 swaps; each corner alone setup +0.8 ps at SS, hold +9.5 ps at FF; no router marker"
hme_top-bench3,0b412ac,hme_top,signoff,,,,,,,,"lock design bench coverage pass: workload 8.0/1.0 under the interface order; coverage 99.6% lines, 98.6% branches; 3.5 s of simulation"
mutants-top-3,602b85b,hme_top,own,,,,,,,,own mutant check: 16 of 18 killed in 46 s; survivors seq_probe_bist and ref_group_order; the two hold-queue mutants die in frame and workload
hme_release_2/hme_bank,dd34476 (bank layout current),hme_bank,signoff,0.0290,0,0.0062,,0,22695,,make signoff: SIGNOFF PASS 27 passed (record N/A); bank rows of runs/signoff.csv unchanged
hme_release_2/hme_top,dd34476 (top rebuilt),hme_top,signoff,0.0005,0,0.0077,,0,54383,,"make signoff: SIGNOFF OPEN 28 passed incl. levels and drc; open: mutants (tool); IR 1.30%/1.28%; 446.0 mW; own checks: gate PASS (ratio 2.033); mutants_top 16/18 and flat_timing (-6.6 ps port) OPEN (listed); RELEASE OPEN"
ci-trial-dd34476,dd34476 (fresh clone),both,ci,,,,,,,,.ci/run with an empty HOME: 24 of 24 steps passed in 31.6 min
top_route_7a,3d93cfd + balance setup margin 15 (8 threads),hme_top,layout,0.0014,,0.0070,0,0,54383,,"attempt 1: each corner alone setup +1.4 ps at SS (core reset gate to result_valid[2]), reference bus input +10.5 ps, hold +7.0 ps at FF; 292 balance moves, 61 swaps"
top_route_7,2ae107d (8 threads),hme_top,layout,0.0085,0,0.0114,0,0,54444,,"attempt 2, core reset copies and balance margin 15: each corner alone setup +8.5 ps at SS (result_ready[5] to a result slice's output clock gate), reference bus input +15.0 ps, hold +11.4 ps at FF; 86,781 cells, 19.2% SLVT; no router marker"
flat_7,2ae107d,hme_top,flat,0.0157,0,0.0036,,,,,"make flat-top: 16 of 16 pass; setup at SS +15.7 ps with ports (registers +25.6 ps), hold at FF +3.6 ps; skew 59.2 ps, 38.0 ps in a bank"
mutants-top-4,ff88df5,hme_top,own,,,,,,,,own mutant check: 17 of 19 killed in 45 s; reset_gate_open dies in workload; survivors seq_probe_bist and ref_group_order
ci-trial-9d7e073,9d7e073 (fresh clone),both,ci,,,,,,,,".ci/run with an empty HOME and steps side by side: 24 of 24 steps passed in 18.7 min (machine shared, load 13 to 17)"
top-pre7,2ae107d (layout top_route_7),hme_top,signoff,0.0085,,0.0106,,,54444,,"partial sign-off run (design bench gatesim size equiv structure crossings corners parasitics slack electrical): all passed; setup +8.5 ps SS (result_ready[5] to a result slice's output clock gate), reference bus input +11.0 ps, hold +10.6 ps FF; clocks sdc constrained exceptions stopped unfinished to free memory for the release run"
top-mutants6,089a858 (layout top_route_7),hme_top,signoff,,,,,,,,"mutants only with signoff 1.6d: the mutated Verilog builds with popcount8 automatic; main draw 23 of 30 (76.7%, bar 85%), control passed; seven survivors"
top-mutants7,224505a (layout top_route_7),hme_top,signoff,,,,,,,,"mutants only with the queues run and the wider forward and ring_reset runs: PASS, main draw 27 of 30 (90%), control 17 of 20 (85%); survivors 4 (sequencer pointer rotation), 18 and 24 (equivalent at the ports)"
hme_release_4,95ffab3 (fresh clone),both,signoff,,,,,,,,"make signoff stopped after the bank: hme_bank SIGNOFF FAIL on design (bench/runs: 13 runs, at most 12) once the queue test had a run of its own; layouts identical to top_route_7 and hme_release_3; own checks passed or open as listed; top sign-off stopped"
hme_release_3,062d2b0 (fresh clone),both,signoff,,,,,,,,"make signoff with the twelve-run bench before the queue test: hme_bank SIGNOFF PASS 28; own checks pass or open as listed (gate ratio 2.032, flat 16 of 16); top sign-off passed 25 checks (slack, clocks, ir, lvs, routing, gatesim among them) and was stopped before mutants and drc once the new bench was merged; layouts identical to top_route_7"
hme_release_5/hme_bank,3e60b41 (fresh clone),hme_bank,signoff,0.0290,0,0.0062,,0,22695,,"make signoff: SIGNOFF PASS 28 passed incl. goals (die area 11,130 um2); own checks: gate PASS (ratio 2.032), flat 16 of 16 PASS, mutants_top 17/19 OPEN (listed), proofs, figures and bank equivalence PASS"
hme_release_5/hme_top,3e60b41 (fresh clone),hme_top,signoff,0.0085,0,0.0106,,0,54444,,"SIGNOFF PASS 29 passed incl. mutants (27/30, 17/20), drc, levels and goals; IR 1.39%/1.19%; 447.8 mW; the top's sign-off ran a second time in the clone after the first ended on a full disk (7,688 s); make views-top, handoff (30 read-back checks), activity and reports ran in the same clone"
ci-trial-2e2af4b,2e2af4b (fresh clone),both,ci,,,,,,,,".ci/run with an empty HOME: 24 of 24 steps passed in 20.0 min"
ci-trial-0c9fca0,0c9fca0 (fresh clone),both,ci,,,,,,,,".ci/run with an empty HOME, beside the release run's top sign-off: 24 of 24 steps passed in 16.9 min"
timing_audit_1,3e60b41 (layout of hme_release_5),hme_top,signoff,,,,,,,,"the timing audit of func/SS rerun from its session script with time stamps: 41.8 min on one thread, 85% in 3,210 searches from the 1,605 inputs (0.66 s each); input delays given as numbers were no faster; patience 4 set in the top configuration"
pre-top-bench,81360c7,hme_top,signoff,,,,,,,,"lock design bench only: 16 of 16 bench items pass in two states with the new queue and bucket tests (probe 8, insert 1, latency 15, random 6.3378)"
pre-bank-bench,81360c7,hme_bank,signoff,,,,,,,,"lock design bench only: 15 of 15 bench items pass, tested through the top bench"
bench-seeds-1,81360c7,hme_top,own,,,,,,,,"make bench-seeds: the twelve runs at seeds 2 to 6 on the RTL in the four-state simulator, 60 of 60 passed"
hme_release_6/hme_bank,59f8b65 (fresh clone),hme_bank,signoff,0.0290,0,0.0062,,0,22695,,"make signoff in one run: SIGNOFF PASS 28 passed; mutants 30/30 and 20/20; own checks all PASS: gate (ratio 2.032), own mutants 17 killed and 2 proved equivalent, BIST enable proof, flat 16 of 16, figures, bank equivalence; RELEASE PASS exit 0 after 9,618 s"
hme_release_6/hme_top,59f8b65 (fresh clone),hme_top,signoff,0.0085,0,0.0106,,0,54444,,"SIGNOFF PASS 29 passed in 7,224 s incl. mutants (28/30, 19/20; survivors 18, 24, 105), drc, levels and goals; timing audit 33.3 min (func) and 31.1 min (shift) with patience 4; figures equal to hme_release_5; make handoff (190 read-back checks, clean manifest), activity and reports in the same clone"
ci-trial-f6d42d9,f6d42d9 (fresh clone),both,ci,,,,,,,,".ci/run with an empty HOME: 28 of 28 steps passed in 26.4 min, with bench seeds, the survivor proofs and the release stop on a full disk"
ci-trial-0270133,0270133 (fresh clone),both,ci,,,,,,,,".ci/run with an empty HOME after the equivalence scripts and the mutant check's sub-make calls were folded into one each: 28 of 28 steps passed in 27.7 min"
core_reset_cases_1,6fd3756 (RTL fbb5654; old RTL 0e9c5e4),hme_top,bench,,,,,,,,"five exact core-reset cases: the three of stream continued, frame change and end of stream fail on the RTL of 0e9c5e4 and pass on fbb5654; twelve bundles of one CU and a disable behind the unknown front pass; core_reset at seed 1 12,209 cycles with 39 resets"
top_route_8a,a514fc8 (RTL fbb5654),hme_top,eco,,,,,1,,,"stopped in 5_3_eco: one M4 short left by the incremental route, extraction refused the layout (RCX-0577)"
top_route_8b,22e9ff0,hme_top,final,-0.0049,-0.0049,0.0111,,0,,,"ECO marker routed again in one round; setup -4.9 ps at SS from result_ready[3] to slice 3 entry 0 gate enable"
top_route_8c,22e9ff0 + working tree (move margin 0 ps),hme_top,final,0.0013,0,0.0111,,0,,,"one gate moved beside its port end; worst setup +1.3 ps at SS"
top_route_8,b846629,hme_top,final,0.0016,0,0.0111,,0,93347,14640.5,"three gates moved beside port ends (margin 5 ps); 17.3% SLVT, 82.7% utilization; flat-top 16 of 16 (setup +4.2 ps SS, hold +7.8 ps FF)"
bank-power-window,d058eeb (bank layout unchanged since release 1.0),hme_bank,signoff,,,,,,,,"--only power,ir over the virus's steady section (353.787 to 641.529 ns): 63.59 mW; drop 0.42% VDD and 0.46% VSS against 0.6%"
top-power-window,d058eeb + bank at 63.59 mW (layout top_route_8),hme_top,signoff,,,,,,,,"--only power,ir over the steady section: 646.67 mW (cells 137.95 mW); drop 2.13% VDD and 1.98% VSS against 1.8%: FAIL, listed in signoff/pending"
mutants-top-8,c09256d (build of top_route_8),hme_top,own,,,,,,,,"own mutant check on the mended sequencer: 14 of 19 killed, 2 proved equivalent, 3 survived (hash_skid_full, seq_barrier_results, seq_front_priority); the same with the bench of 0e9c5e4"
mutants-top-9,85f6871 (bench worktree at the same content),hme_top,own,,,,,,,,"own mutant check with the queued-probes and clear-meets-blocks cases: 16 of 19 killed, 2 proved equivalent, seq_front_priority survives (listed)"
ci-trial-85f6871,85f6871 (fresh clone),both,ci,,,,,,,,".ci/run with an empty HOME beside the release run hme_release_7: 34 of 34 steps passed in 2,126 s, with the routing checks, the early sign-off on the stitched DEF and the top's equivalence and their negative runs"
top_route_9a,85f6871 + port balance walking back one more single-load gate (not kept),hme_top,final,0.0041,0,0.0111,,0,,,"trial: entry 0 gate end +5.7 ps in the flow; fix-slack: command's setup at SS -0.46 ps on slice 3's output gate enable, so the change was not kept"
hme_release_7/hme_bank,85f6871 (fresh clone),hme_bank,signoff,0.0290,0,0.0062,,0,22695,,"make signoff in one run: SIGNOFF PASS 28 passed; power over the virus's steady section 63.59 mW, drop 0.42% and 0.46%; mutants 30/30 and 20/20"
hme_release_7/hme_top,85f6871 (fresh clone),hme_top,signoff,-0.0036,-0.0036,0.0103,,0,54551,,"SIGNOFF FAIL 27 passed, slack failed (setup -3.6 ps at SS, one end), ir open (2.13% and 1.98% against 1.8%) in 7,413 s; mutants 28/30 and 19/20; RELEASE FAIL: 1 failed, 1 open of 10 steps after 10,187 s; handoff, activity (ratio 2.03 top, 2.17 bank) and reports in the same clone"
top_route_10,d3b78cc,hme_top,final,-0.0502,-0.1459,0.0106,,0,,,"sequencer with the first-CU release rule, router's extraction: slice 2's entry gates -17 ps after the setup stage, -50 ps after the balance moved each end's driving buffer beside its gate and left an OAI21x1 on the long wire"
top_route_11,682bbc5 + chain moves (working tree),hme_top,final,-0.0223,-0.0657,0.0101,,0,,,"routed stages on sign-off's extraction; moving the OAI21 and its buffer beside slice 2's entry gates gave -22.2 ps against -17.6 ps, kept by a slack read after the move"
top_route_12,269d95f,hme_top,final,0.0113,0,0.0113,,0,,,"two BUFx2 ahead of every result slice entry gate's clock pin (48 cells); no port move needed; flat 16/16 (setup SS +23.9 ps, hold FF +7.8 ps, skew 108.6 ps)"
mutants-top-10,faf8303 (bench worktree at the same content),hme_top,own,,,,,,,,"own mutant check with the two first-CU cases: 16 of 19 killed, 2 proved equivalent, seq_front_priority survives (listed)"
core-reset-first-cu-1,bfb96f5 and faf8303,hme_top,bench,,,,,,,,"the two first-CU cases fail on bfb96f5 (bundles of CU 100 and the second bundle of CU 2 not answered in 5,000 cycles) and pass with d3b78cc; bench-seeds 12 of 12 at seed 2 and 48 of 48 at seeds 3 to 6"
model-first-cu-1,399b9bf,model,model,,,,,,,,"make model: 5,750,472 states, no deadlock, data property holds (155 s, 2 threads); FAULT_FIRST_CU_WAITS deadlocks in 8 steps with HOLD_SLOTS=2; FAULT_CUT_OWN_CU_ONLY fails the data property in 17 steps"
ci-trial-6143e77,6143e77 (fresh clone),both,ci,,,,,,,,".ci/run with an empty HOME beside the release run hme_release_8: 34 of 34 steps passed in about 35 minutes (08:06 to 08:41), with the layouts from an empty build folder"
hme_release_8/hme_bank,6143e77 (fresh clone),hme_bank,signoff,0.0290,0,0.0062,,0,22695,,"make signoff in one run: SIGNOFF PASS 28 passed in 3,175 s; power over the virus's steady section 63.59 mW, drop 0.42% and 0.46%; mutants 30/30 and 20/20"
hme_release_8/hme_top,6143e77 (fresh clone),hme_top,signoff,0.0115,0,0.0113,,0,54572,,"SIGNOFF OPEN 28 passed, ir open (2.45% and 2.33% against 1.8%, worst at lane 6's result port buffers) in 9,547 s; setup at SS met; mutants 28/30 and 18/20 (survivors 18, 24, 94, 106); RELEASE OPEN: 2 of 10 steps open after 12,819 s; handoff (190 read-back checks), activity (ratio 2.04 top, 2.17 bank) and reports in the same clone"
prove-survivor-94,9d4f347,hme_top,proof,,,,,,,,"equivalence proof of sign-off survivor 94 (result slice pointer step in state_idle), read and write steps each in both directions: equivalent; negative run (read step mutated in state_taken) differs at result_beat in frame 14"
ci-trial-da58239,da58239 (fresh clone),both,ci,,,,,,,,".ci/run with an empty HOME, alone: 34 of 34 steps passed in 2,413 s, with the proof of survivor 94 and its negative run in the survivor steps"
top_ir_2a,85f6871 (rebuilt),hme_top,final,0.0014,0,0.0111,,0,93347,14640.5,"release 1.0.1's top rebuilt on release 1.0.2's bank for comparison; figures of top_route_8; lane 6 ports driven by 31 BUFx6f, 19 BUFx3 and 74 BUFx2 (scripts/port_rows.py); WNS from the final stage with both corners"
top_ir_2b,6143e77 + no entry-gate delay cells,hme_top,cts_repair,-0.0625,-0.9559,0.0100,,,,,"without the entry-gate delay cells the post-tree repair ends 62.5 ps short at the entry gates and drives lane 6's ports with LVT BUFx6f; not routed"
top_ir_2c,6143e77 + low M6 pair in the grid stage,hme_top,final,0.0110,0,0.0091,,0,95224,14694.3,"side pins and placement moved; core_clk skew at SS 115.8 ps in the flow (94.2 before); set aside"
top_ir_2d,c76d723,hme_top,final,0.0024,0,0.0103,,0,93273,14538.0,"low M6 pair after the post-tree repair (stage 4_3_straps); 4_2_repair.def identical to release 1.0.2's; skew SS 94.3 ps, port offset 32.8 ps; 13.4% SLVT; no router marker or wiring fault"
ci-trial-c76d723,c76d723 (fresh clone),both,ci,,,,,,,,".ci/run with an empty HOME beside the release run hme_release_9: 34 of 34 steps passed in 2,596 s, with the layouts from an empty build folder"
hme_release_9/hme_bank,c76d723 (fresh clone),hme_bank,signoff,0.0290,0,0.0062,,0,22695,,"make signoff in one run: SIGNOFF PASS 28 passed in 3,531 s; figures of hme_release_8 unchanged (63.59 mW, drop 0.42% and 0.46%; mutants 30/30 and 20/20)"
hme_release_9/hme_top,c76d723 (fresh clone),hme_top,signoff,0.0034,0,0.0103,,0,54572,,"SIGNOFF OPEN 28 passed, ir open on VDD (2.08% at inverters that the global-route repair moved to x = 366 um; VSS 1.68% within 1.8%) in 9,503 s; lane 6 port drivers 12.3 mV (17.2 before); setup SS +3.4 ps, hold FF +10.3 ps, port skew 32.8 ps; flat 16/16 (setup +9.3 ps, skew 106.1 ps); RELEASE OPEN: 2 of 10 steps open after 13,125 s; handoff (190 read-back checks, arcs 4.4 and 3.6 ps), activity (ratio 2.03 top, 2.17 bank) and reports in the same clone"
ci-trial-7f842a2,7f842a2 (fresh clone),both,ci,,,,,,,,".ci/run with an empty HOME, alone, on the release records: 34 of 34 steps passed in 2,593 s"
