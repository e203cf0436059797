run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
partition-synth-1,mee_partition,synthesis,,,,,,2414.8
partition-place-1,mee_partition,detailed placement,-605.1,-244170.3,-6.8,0.19,,2893.4
partition-place-2,mee_partition,detailed placement,-793.5,-518514.2,-5.4,0.19,,
partition-place-3,mee_partition,detailed placement,-199.6,-104634.4,-6.0,0.19,,2716.0
partition-place-4,mee_partition,detailed placement,-662.2,-395395.2,-8.1,0.19,,2652.0
partition-place-5,mee_partition,detailed placement,-12.1,-82.6,-7.9,0.19,,2746.2
partition-check-1,mee_partition,global placement,,,,0.19,,
partition-check-2,mee_partition,global placement,,,,0.19,,
partition-place-6,mee_partition,detailed placement,0.2,0.0,-4.8,0.19,,2706.9
partition-place-7,mee_partition,detailed placement,0.1,0.0,-7.4,0.19,,2683.9
top-synth-1,nutria_mee,synthesis,,,,,,5654.9
top-floorplan-1,nutria_mee,floorplan,,,,,,
top-floorplan-2,nutria_mee,floorplan,,,,,,
top-place-1,nutria_mee,detailed placement,-869.6,-5081522.9,-137.7,0.19,,6725.7
top-place-2,nutria_mee,detailed placement,-827.4,-3581265.5,-137.7,0.19,,7312.1
top-place-3,nutria_mee,detailed placement,-310.5,-437030.4,-137.3,0.19,,7092.5
top-check-1,nutria_mee,global placement,,,,0.19,,
partition-place-8,mee_partition,detailed placement,-0.8,,-5.1,,,2712.0
top-place-4,nutria_mee,detailed placement,-71.3,-11494.2,-140.8,,,5830.5
top-place-5,nutria_mee,detailed placement,-0.8,-1.3,-140.8,,,6058.5
partition-cts-1,mee_partition,clock tree,-29.7,-1784.8,4.3,,,2910.7
partition-cts-2,mee_partition,clock tree,-12.8,-337.3,4.3,,,2876.2
partition-cts-3,mee_partition,clock tree,-9.6,-21.2,4.3,,,2905.5
partition-cts-4,mee_partition,clock tree,-2.5,-7.9,5.6,,,2953.4
partition-cts-5,mee_partition,clock tree,-2.2,-5.2,3.6,,,2939.8
partition-global-route-1,mee_partition,global route,-64.1,-2047.5,-31.6,0,,
partition-cts-6,mee_partition,clock tree,-3.3,-15.1,6.7,,,2997.1
partition-global-route-2,mee_partition,global route,-0.1,-0.1,8.5,0,,3007.6
partition-route-1,mee_partition,detailed route,,,,0,0,3007.6
partition-final-1,mee_partition,final,-18.4,-45.8,3.1,0,0,3007.6
partition-signoff-1,mee_partition,sign-off,-18.3,-45.2,3.1,0,0,3008.7
top-place-6,nutria_mee,detailed placement,-0.5,-0.5,-140.8,,,5932.5
top-cts-1,nutria_mee,clock tree (before repair),-232.3,-102243.7,,,,
top-cts-1,nutria_mee,clock tree (after setup repair),-54.0,-54.0,-178.2,,,
partition-place-9,mee_partition,detailed placement,0.2,0.0,-4.9,,,2706.5
partition-cts-7,mee_partition,clock tree,7.8,0.0,7.0,,,2970.2
partition-global-route-3,mee_partition,global route,2.7,0.0,11.5,0,,3025.9
partition-route-2,mee_partition,detailed route,,,,,0,
partition-final-2,mee_partition,final,-3.1,-6.4,7.3,0,0,3025.9
partition-signoff-2,mee_partition,sign-off,-3.1,-6.2,7.3,0,0,3027.0
top-place-7,nutria_mee,detailed placement (stopped),-1235.8,-574016.8,,,,
top-place-8,nutria_mee,detailed placement,-0.0,-0.0,-140.8,,,5826.3
top-synth-2,nutria_mee,synthesis,,,,,,4558.9
top-synth-3,nutria_mee,synthesis,,,,,,5230.0
top-synth-4,nutria_mee,synthesis,,,,,,5281.9
top-cts-2,nutria_mee,clock tree (before repair),-325.3,-106021.2,-158.4,,,
top-cts-2,nutria_mee,clock tree (after setup repair),-68.1,-3094.8,-186.9,,,
partition-place-10,mee_partition,detailed placement,-1.4,-1.4,-4.2,,,2705.4
partition-cts-8,mee_partition,clock tree,-3.1,-12.2,5.4,,,2968.6
partition-global-route-4,mee_partition,global route,0.5,0.0,14.3,0,,3026.1
partition-route-3,mee_partition,detailed route,,,,,0,
partition-eco-1,mee_partition,ECO,-13.8,-23.9,5.9,,0,3026.3
partition-signoff-3,mee_partition,sign-off,-12.6,,5.9,,,3027.4
partition-eco-2,mee_partition,ECO,18.9,0.0,5.7,,0,3026.7
partition-signoff-4,mee_partition,sign-off,18.9,0.0,5.7,,0,3027.8
top-synth-5,nutria_mee,synthesis,,,,,,5280.0
top-place-9,nutria_mee,detailed placement,-0.0,-0.0,-140.8,,,6845.0
top-cts-3,nutria_mee,clock tree,-228.0,-45583.0,3.8,,,8437.2
top-synth-6,nutria_mee,synthesis,,,,,,5260.0
top-place-10,nutria_mee,detailed placement,0.1,0.0,-140.8,,,6811.6
top-cts-4,nutria_mee,clock tree,-335.3,-41206.4,-2.8,,,8280.0
top-synth-7,nutria_mee,synthesis,,,,,,5300.0
top-synth-8,nutria_mee,synthesis,,,,,,5286.1
top-place-11,nutria_mee,detailed placement,-0.0,-0.0,-140.8,,,6845.6
top-place-12,nutria_mee,detailed placement,0.5,0.0,-140.8,,,6858.7
top-cts-5,nutria_mee,clock tree,-95.8,-30598.4,4.0,,,8375.4
top-global-route-2,nutria_mee,global route,-182.8,-66268.9,14.2,0,,8588.2
top-route-1,nutria_mee,detailed routing,,,,,1,8588.2
top-eco-1,nutria_mee,ECO (skipped),-195.3,-68507.1,-21.2,,1,8588.2
top-final-1,nutria_mee,final,-195.3,-70171.1,-23.1,,1,8588.2
top-synth-9,nutria_mee,synthesis,,,,,,5539.7
top-place-13,nutria_mee,detailed placement,-7.5,-12.5,-140.7,,,7044.3
top-cts-6,nutria_mee,clock tree,-92.0,-17610.0,8.0,,,8523.6
top-synth-10,nutria_mee,synthesis,,,,,,5619.2
top-place-14,nutria_mee,detailed placement,0.7,0.0,-140.8,,,7125.4
top-cts-7,nutria_mee,clock tree,-15.7,-30.1,9.4,,,8575.9
top-global-route-3,nutria_mee,global route,-117.8,-218.8,-17.3,0,,8891.8
top-cts-8,nutria_mee,clock tree,-10.8,-15.5,-23.4,,,8619.9
top-global-route-4,nutria_mee,global route,-157.4,-331.9,4.6,0,,8844.3
top-cts-9,nutria_mee,clock tree,-33.9,-57.2,-23.4,,,8873.5
top-global-route-5,nutria_mee,global route,-19.1,-38.7,4.3,0,,8940.1
make-signoff-1,nutria_mee,global route,-249.9,-6485.1,-15.8,0,,8878.1
make-signoff-1,nutria_mee,detailed routing,,,,,1,8878.1
make-signoff-1,nutria_mee,ECO (skipped),-277.6,-17486.1,-41.6,,1,8878.1
make-signoff-1,nutria_mee,final,-253.9,-13405.7,-24.7,,1,8878.1
make-signoff-1,mee_partition,sign-off,18.9,0.0,5.7,,0,3027.8
make-signoff-1,nutria_mee,sign-off,-254.2,,-24.0,,1,8884.3
partition-synth-2,mee_partition,synthesis,,,,,,2419.2
partition-synth-3,mee_partition,synthesis,,,,,,2458.3
partition-synth-4,mee_partition,synthesis,,,,,,2476.6
partition-synth-a1-1,mee_partition,synthesis,,,,,,2465.8
partition-place-11,mee_partition,detailed placement,0.4,0.0,-6.4,,,2763.4
top-synth-11,nutria_mee,synthesis,,,,,,5645.6
top-synth-12,nutria_mee,synthesis,,,,,,5645.6
top-synth-13,nutria_mee,synthesis,,,,,,5615.3
a1-top-synth-1,nutria_mee,synthesis,,,,,,5629.6
top-synth-14,nutria_mee,synthesis,,,,,,5609.3
a1-top-synth-2,nutria_mee,synthesis,,,,,,5621.0
partition-place-12,mee_partition,detailed placement,-1.4,-1.4,-4.2,,,2705.4
top-ir-probe-1,nutria_mee,IR probe of the final database,,,,,,
top-ir-probe-2,nutria_mee,IR probe of the floorplan,,,,,,
top-place-15,nutria_mee,detailed placement,-2.1,-8.3,-140.8,,,7066.3
top-ir-probe-3,nutria_mee,IR probe of the placement,,,,,,
top-cts-10,nutria_mee,clock tree,-191.1,-1108.3,-49.6,,,8809.7
top-cts-11,nutria_mee,clock tree (balance only),,,,,,
top-cts-12,nutria_mee,clock tree,-90.2,-1033.4,-21.4,,,8837.2
top-cts-13,nutria_mee,clock tree (balance only),,,,,,
top-cts-14,nutria_mee,clock tree,-92.4,-160.1,-21.6,,,8837.4
top-cts-15,nutria_mee,clock tree (balance only),,,,,,
top-cts-16,nutria_mee,clock tree (balance only),,,,,,
make-signoff-2,mee_partition,synthesis,,,,,,2416.0
make-signoff-2,mee_partition,ECO (signal 11 in setup repair),-7.1,,10.0,,,
make-signoff-2,nutria_mee,synthesis,,,,,,5609.3
top-cts-17,nutria_mee,clock tree (balance only),,,,,,
top-cts-18,nutria_mee,clock tree (balance only),,,,,,
make-signoff-2,mee_partition,ECO,0.3,0.0,10.1,,,3093.9
make-signoff-2,mee_partition,sign-off (partition-signoff-5; die 11573 um2 over the goal),0.3,0.0,10.1,,0,3095.0
partition-a1-eco-1,mee_partition_a1,ECO route (stopped DRT-1231),,,,,,
partition-a1-route-10,mee_partition_a1,ECO route of changed nets,,,,0,0,
partition-a1-final-1,mee_partition_a1,final,18.9,0.0,5.7,,0,3026.7
partition-a1-final-2,mee_partition_a1,final,18.9,0.0,5.7,,0,3026.7
mee_partition_a1.layout,mee_partition_a1,sign-off (layout decks timing),18.9,,5.7,,0,3027.8
top-a1-route-1,nutria_mee_a1,ECO route of changed nets (stopped at 1 marker),,,,,1,
top-a1-route-4,nutria_mee_a1,ECO route of changed nets,,,,0,0,
top-a1-final-1,nutria_mee_a1,final,-366.2,-18823.3,-23.0,,0,8878.1
make-signoff-2,nutria_mee,detailed placement (first pass; partition outline 88.56 x 130.68 um),-0.3,-0.5,-140.8,,,7203.7
partition-eco-3,mee_partition,ECO in make-signoff-2 (eco.tcl of 9fcf2be),-16.0,-27.5,4.4,,0,3068.9
partition-eco-4,mee_partition,ECO in make-signoff-2 with load isolation (483dc23),3.3,0.0,5.5,,0,3069.4
make-signoff-2,mee_partition,final,1.2,0.0,5.5,,,3069.4
partition-signoff-6,mee_partition,sign-off of make-signoff-2's partition (SIGNOFF PASS),1.1,0.0,5.5,,0,3070.4
make-signoff-2,nutria_mee,detailed placement (second pass; partition outline 88.182 x 130.14 um),-0.5,-0.5,-140.8,,,7198.1
top-eco-inc-1,nutria_mee,ECO trial on make-signoff-1 (hold repair; signal 11 after repair),,,,,,
top-eco-inc-2,nutria_mee,ECO trial (router stopped at 20% of its first pass: 571182 violations),,,,,,
top-eco-inc-3,nutria_mee,ECO trial (router's first pass 67.5 min with 2845 violations; stopped in its second),,,,,,
top-eco-inc-4,nutria_mee,ECO trial with setup repair (stopped after 40 s),,,,,,
top-eco-inc-5,nutria_mee,ECO trial (router step by step; STA-0564 at its start),,,,,,
top-eco-inc-6,nutria_mee,ECO trial (incremental router pass 73.7 min; first repair pass stopped at 10%),,,5.0,,2845,
make-signoff-2,nutria_mee,clock tree (designed tree; hold repair on shared nets),-213.4,-39829.3,-23.0,,,9041.4
make-signoff-2,nutria_mee,global route,-27.9,-129.0,13.1,0,,9366.4
partition-a1-route-12,mee_partition_a1,ECO route of changed nets (stopped at 3 markers after 16 passes),,,,,3,
partition-a1-route-13,mee_partition_a1,ECO route with marker release (3 then 1 marker; time limit in attempt 3),,,,,1,
partition-a1-route-14,mee_partition_a1,ECO route with marker release (3 then 1 then 0 markers),,,,,0,
partition-a1-final-3,mee_partition_a1,final,0.8,0.0,5.3,,0,3069.4
partition-a1-signoff-1,mee_partition_a1,sign-off (OPEN on equiv only),0.6,,5.3,,0,3070.5
top-cts-19,nutria_mee,clock tree (lowest clock layer M5; stopped at GRT-0116 in the rebalance),,,,,,
top-cts-20,nutria_mee,clock tree (M6 and M7 at the platform's adjustment; stopped after its global route),,,,,,
top-cts-21,nutria_mee,clock tree in make-final-3 (M5 lowest clock layer; a tenth of M6 and M7 held back),10.1,0.0,-22.5,,,9019.8
top-global-route-8,nutria_mee,global route in make-final-3 (repaired to +22.0 ps; stopped at EST-0005),22.0,,12.1,4399,,
top-gr-probe-1,nutria_mee,global route of top-cts-21's tree with a quarter of M6 held back (probe),,,,0,,
top-cts-probe-2,nutria_mee,clock tree probe (trunks beside the keep-out; a quarter of M6 held back),,,,0,,
top-global-route-9,nutria_mee,global route in make-final-3 (routed again in full after repair),-44.9,-690.1,12.1,4399,,9126.7
top-route-9,nutria_mee,detailed route in make-final-3 (extracted at the ECO stage's start),-77.6,,-7.8,,3,
top-eco-10,nutria_mee,ECO in make-final-3 (repair to +20.1 ps on its estimate; full route with the top's layer adjustment),-46.9,-615.1,-3.0,0,2,9138.2
top-final-10,nutria_mee,final in make-final-3,-46.9,-615.1,-3.0,,2,9138.2
make-final-3-signoff,nutria_mee,sign-off (FAIL on slack clocks electrical routing drc),-46.9,,-4.5,,2,9144.4
make-final-3-signoff,mee_partition,sign-off (PASS),1.1,,5.5,,0,
top-global-route-10,nutria_mee,global route of top-cts-21 with the empty incremental route after antenna repair (trial on ab720ea),-10.1,,9.9,,,
top-cts-22,nutria_mee,clock tree in make-final-4 (RTL of 8368856; tree script of top-cts-21),10.1,0.0,-21.8,,,9045.9
top-global-route-11,nutria_mee,global route in make-final-4 (global routes kept after antenna repair),8.5,0.0,9.8,0,,9107.9
top-route-11,nutria_mee,detailed route in make-final-4 (extracted in a session of its own),-38.7,-440.8,-14.6,,2,
top-eco-keep-1,nutria_mee,ECO on make-final-3's routed top keeping untouched routes (figures on the estimate after repair; detailed route stopped in its second pass),20.5,,5.1,,,
top-a1-patch-2,nutria_mee_a1,A1 patch (cone cut; 111 spare cells; failed),,,,,,
top-a1-patch-6,nutria_mee_a1,A1 patch (rectification; 31 spare cells; failed over 29),,,,,,
partition-a1-patch-4,mee_partition_a1,A1 patch (5 spare cells; proved at 331 points),,,,,,
top-a1-patch-7,nutria_mee_a1,A1 patch (limit raised for the run; 31 spare cells; simulation check 6 differ),,,,,,
top-a1-patch-8,nutria_mee_a1,A1 patch (counterexamples retried; stopped in its second derivation after 65 min),,,,,,
top-a1-patch-10,nutria_mee_a1,A1 patch (39 points; 32 spare cells; proved at 179 points; over 29),,,,,,
top-a1-patch-11,nutria_mee_a1,A1 patch (seed 2; 39 points; 31 spare cells; proved at 179 points; over 29),,,,,,
top-a1-patch-12,nutria_mee_a1,A1 patch (seed 2; 39 points; 30 spare cells; proved at 179 points; over 29),,,,,,
top-a1-patch-13,nutria_mee_a1,A1 patch (39 points; 30 spare cells; proved at 179 points; over 29),,,,,,
top-cts-23,nutria_mee,clock tree in make-final-5 (leaf buffers at their flops; 106 leaves split),-7.6,-11.1,-24.5,,,8981.7
top-global-route-12,nutria_mee,global route in make-final-5 (tree of top-cts-23),2.6,0.0,14.1,0,,9145.2
partition-a1-signoff-2,mee_partition_a1,sign-off equivalence only on the A1 partition of make-final-3 (282 registers and 132 macro inputs undecided),,,,,,
a1-top-synth-3,nutria_mee,synthesis (A1 error flag at the head; not kept),,,,,,5647.7
top-a1-patch-14,nutria_mee_a1,A1 patch (error flag at the head; 85 points; stopped in its first derivation: out of pattern bits),,,,,,
top-route-12,nutria_mee,detailed route in make-final-5 (extracted),-35.7,-691.7,-13.4,,0,9145.2
top-eco-trial-1,nutria_mee,ECO on make-final-4's routed level with clock balance and electrical repair (estimate; detailed route not run),20.0,,3.4,,,
top-eco-12,nutria_mee,ECO in make-final-5 (estimate; its route stopped by DRT-1231 in three runs and left 3312 markers in the fourth; extracted -19.7 ps and hold -9.8 ps on 559 endpoints with shorts),20.4,,5.0,,3312,
partition-signoff-7,mee_partition,sign-off in make-final-5 of make-final-3's partition (SIGNOFF PASS),1.1,0.0,5.5,,0,3070.4
top-eco-full-1,nutria_mee,probe: top-eco-12's database with every signal wire destroyed and routed again on the kept global routes (extracted; SDC read before the parasitics),-38.2,-135.3,-9.9,,0,9241.3
top-eco-full-1-ref,nutria_mee,the same database timed with the SDC read after the parasitics (reference register as sign-off chooses it),-38.2,,-14.5,,,
top-route-12-ref,nutria_mee,make-final-5 routed timed with the SDC read after the parasitics,-36.0,,-37.0,,,
top-eco-13,nutria_mee,ECO round 1 in make-final-5 with the SDC read again (estimate; its route killed by out of memory at 80% of the first iteration),1.9,,10.0,,,
partition-a1-patch-5,mee_partition_a1,A1 patch in make-final-5 (5 spare cells; at most 29),,,,,,
partition-a1-route-15,mee_partition_a1,ECO route of changed nets (61 routed; 33 released),,,,,0,
partition-a1-final-4,mee_partition_a1,final,0.8,0.0,5.2,,0,3070.4
partition-a1-signoff-3,mee_partition_a1,sign-off (OPEN on equiv only; 282 registers and 132 macro inputs undecided),0.5,,5.2,,0,3070.4
top-eco-14,nutria_mee,ECO of one round in make-final-5 (TOP_ECO_ROUNDS=1; SDC read again; whole-level route; extracted),-33.8,-133.8,-2.3,,0,9337.9
top-final-14,nutria_mee,final in make-final-5 after top-eco-14,-33.8,-133.8,-2.3,,,9337.9
check-equiv-12,mee_partition_a1,make check-equiv on the A1 partition of make-final-5 (PASS; 2402 registers matched; 5507 of 5507 points proved; 329 s),,,,,,
top-signoff-14,nutria_mee,sign-off of top-final-14 (no verdict: drc and mutants not ended in the session; slack electrical clocks open; routing clean),-33.8,,-5.9,,,
bench-ring-reset-1,nutria_mee,signoff --only lock design bench on 3b3ff81 (16 of 16; ring_reset_flit passes),,,,,,
partition-cts-9,mee_partition,clock tree in make-final-6 (clean clone of add5ad8; SRAM checks derated),-2.5,-2.5,7.8,,,3025.1
partition-global-route-5,mee_partition,global route in make-final-6,-23.9,-533.7,14.3,0,,3087.8
partition-route-4,mee_partition,detailed route in make-final-6,,,,,0,
partition-eco-5,mee_partition,ECO in make-final-6 (one round; SDC read before the parasitics; extracted),-30.1,-665.6,5.4,,0,3089.2
partition-final-3,mee_partition,final in make-final-6 after partition-eco-5 (SDC after the parasitics; not kept),-34.0,-828.0,5.4,,0,3089.2
top-place-16,nutria_mee,placement in make-final-6 (ring master with its in-ring flag),-1.7,-3.7,-140.8,,,7210.1
partition-route-5,mee_partition,detailed route in make-final-7 (clean clone of 44e2165; stages up to here gave make-final-6's figures),,,,,0,
partition-eco-6,mee_partition,ECO in make-final-7 (eco.tcl of 44e2165; before -46.5 ps; round 1 of 69 instances -29.9 ps; round 2 of 23 instances; extracted),18.7,0.0,6.9,,0,3090.6
partition-final-4,mee_partition,final in make-final-7 after partition-eco-6,18.7,0.0,6.9,,0,3090.6
top-place-17,nutria_mee,placement in make-final-7 (the same figures as top-place-16),-1.7,-3.7,-140.8,,,7210.1
partition-signoff-8,mee_partition,sign-off of partition-final-4 in make-final-7 (SIGNOFF PASS; 28 checks; IR 0.69%; 34.2 mW; mutants 30 of 30 and 18 of 20),18.4,0.0,6.9,,0,3091.7
own-checks-partition-7,mee_partition,make own-checks and check_floorplan on make-final-7's final partition (pass; SLVT 19.9%; spares 3.38% in 24 groups; scan 4 chains; skew 27.0 ps at SS and 18.4 ps at FF; 53.3% placed),,,,,,
sram-spread-1,mee_partition,scripts/sram_spread.tcl on make-final-7's final partition (kit spread on the SRAMs in place of the 10% derate: setup at SS 18.0 to -23.6 ps on 17 endpoints at the tag RAMs' write data; FF unchanged),-23.6,,6.9,,,
partition-a1-final-4,mee_partition_a1,A1 partition derived from make-final-7's A0 partition (5 spare cells; 55 nets routed again; 0 markers; layout XOR below M1 passes),19.3,0.0,6.9,,0,
partition-a1-signoff-4,mee_partition_a1,sign-off of partition-a1-final-4 (SIGNOFF OPEN on equiv alone: 282 registers and 132 macro inputs undecided in 1151 s; 28 checks passed),18.6,0.0,6.9,,0,3091.7
top-cts-24,nutria_mee,clock tree in make-final-7 (tree against the routed partition of make-final-7; worst mc_rsp_valid into u_dispatch control registers),-78.4,-1163.4,-4.6,,,8993.6
check-equiv-13,mee_partition_a1,make check-equiv on the A1 partition of make-final-7 (PASS; 2402 registers matched; 5507 of 5507 points proved; 1211 s beside other runs),,,,,,
top-global-route-13,nutria_mee,global route in make-final-7 (tree of top-cts-24; worst mc_rsp_valid into u_dispatch control registers),-63.8,-1131.2,0.8,0,,9291.7
partition-final-5,mee_partition,final in make-final-8 (clean clone of 5c25a7f; every partition stage gave make-final-7's figures),18.7,0.0,6.9,,0,3090.6
partition-a1-signoff-5,mee_partition_a1,sign-off of the A1 partition derived from make-final-8's A0 partition (SIGNOFF OPEN on equiv alone: 282 registers and 132 macro inputs undecided in 1219 s; 28 checks passed),18.6,0.0,6.9,,0,3091.7
top-cts-25,nutria_mee,clock tree in make-final-8 (the same figures as top-cts-24),-78.4,-1163.4,-4.6,,,8993.6
top-global-route-14,nutria_mee,global route in make-final-8 (the same figures as top-global-route-13),-63.8,-1131.2,0.8,0,,9291.7
top-route-13,nutria_mee,detailed route in make-final-8 (no router marker; setup and hold as the ECO read them on its extraction before repair; 473 pins over the slew limit),-116.6,-3241.0,-3.3,,0,9291.7
top-eco-15,nutria_mee,ECO round 1 in make-final-8 (balance 36 buffers added and 12 removed; repair ended at -75.2 ps on its estimate and the stage stopped before routing; no routed result),-75.2,,10.1,,,
partition-final-6,mee_partition,final in make-final-9 (every partition stage gave make-final-8's figures; the same abstract),18.7,0.0,6.9,,0,3090.6
top-place-18,nutria_mee,placement in make-final-9 (5d01d92: the dispatch's late select of mc_rsp_valid),-2.3,-3.0,-140.8,,,7186.7
top-cts-26,nutria_mee,clock tree in make-final-9 (the mc_rsp_valid budget meets; -78.4 ps in top-cts-25 before the late select),9.1,0.0,-24.3,,,9035.5
top-global-route-15,nutria_mee,global route in make-final-9 (worst u_mc_issue.issue_pointer[0] to mc_req_addr[4]; no congested tile),-0.3,-0.3,14.2,0,,9143.5
partition-final-7,mee_partition,final in make-final-10 (every partition stage gave make-final-9's figures again; signed off as partition-signoff-9),18.7,0.0,6.9,,0,3090.6
top-place-19,nutria_mee,placement in make-final-10 (the same figures as top-place-18),-2.3,-3.0,-140.8,,,7186.7
top-cts-27,nutria_mee,clock tree in make-final-10 (the same figures as top-cts-26),9.1,0.0,-24.3,,,9035.5
top-global-route-16,nutria_mee,global route in make-final-10 (the same figures as top-global-route-15),-0.3,-0.3,14.2,0,,9143.5
partition-final-8,mee_partition,final in make-final-11 (every partition stage gave make-final-10's figures again; signed off as partition-signoff-10),18.7,0.0,6.9,,0,3090.6
top-place-20,nutria_mee,placement in make-final-11 (the same figures as top-place-19),-2.3,-3.0,-140.8,,,7186.7
top-cts-28,nutria_mee,clock tree in make-final-11 (the same figures as top-cts-27),9.1,0.0,-24.3,,,9035.5
top-global-route-17,nutria_mee,global route in make-final-11 (the same figures as top-global-route-16),-0.3,-0.3,14.2,0,,9143.5
top-route-16,nutria_mee,detailed route in make-final-11 (no violation after seven passes in 93.7 minutes at 12 threads; setup and hold as ECO round 1 read them on its extraction before repair; 425 pins over the slew limit),-40.5,-523.5,-18.8,,0,9143.5
top-eco-16,nutria_mee,ECO round 1 in make-final-11 (estimate +11.6/+10.0 ps; routed again with no marker; extracted at the start of round 2 whose repair then stopped on RSZ-0074 at more than 20 nets and failed the stage),-42.1,-82.1,6.9,,0,9236.6
top-eco-probe-1,nutria_mee,probe: ECO round 2 on top-eco-16 with every wire and guide removed and the level routed globally again as 6e6a128 does (estimate after repair; no RSZ-0074 stop),20.1,,10.0,0,,
