run,commit_or_state,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
bank_synth_1,9aa8fe2 + working tree (rtl 86186bf6ca63),hme_bank,synth,0.000,0.000,,,,22452,3779.9,WAYS=16; estimate of synthesis; 7016 registers; 167 clock gates; SLVT 3.4%
bank_synth_w8,9aa8fe2 + working tree (rtl 86186bf6ca63),hme_bank,synth,0.003,0.000,,,,14945,2626.2,WAYS=8 for comparison; estimate of synthesis; 5364 registers; SLVT 1.3%
top_synth_1,9aa8fe2 + working tree (rtl 86186bf6ca63),hme_top,synth,-0.070,,,,,44421,7751.3,hme_bank as black box; estimate of synthesis; 15503 registers; SLVT 4.0%; misses in the crossbar and at result_valid
bank_place_0,9aa8fe2 + working tree (rtl 86186bf6ca63),hme_bank,pdn,,,,,,,,failed: PDN-0179 channel on M2 in strip 2; pins 83 mm long from a unit error in the pin length
bank_place_1,9aa8fe2 + working tree (rtl 86186bf6ca63),hme_bank,dplace,0.017,0.000,0.009,0,,24375,4459.6,ideal clocks; core 117.72 x 90.18 um; utilization 63.8%; 4.6% of gcells over detailed-route capacity
bank_place_strips,9aa8fe2 + working tree (rtl 86186bf6ca63),hme_bank,gplace,,,,,,,,failed: GPL-0301 (134% outside the way strips); inclusive regions act as fences; not kept
bank_synth_2,9aa8fe2 + working tree (rtl fd8497c4591a),hme_bank,synth,0.004,0.000,,,,22531,3885.1,WAYS=16; estimate of synthesis; 7498 registers; 166 clock gates; SLVT 2.1%
bank_place_2,9aa8fe2 + working tree (rtl fd8497c4591a),hme_bank,dplace,0.005,0.000,0.009,0,,24580,4609.7,ideal clocks; core 117.72 x 92.07 um; utilization 63.9%; worst path way age to sorter key (16 cells)
