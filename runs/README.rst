Runs
====

Each run that reached a stage is a row. Slacks are at the slow corner in ps, from the flow's own reports unless
the record says otherwise. Hold is the worst hold slack of either corner after the stage's repair. Overflow is
the global router's. A record (``.rst``) exists for every run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, flow
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - 0cd7b67
     - synthesis
     -
     -
     -
     -
     -
     - 72,585 cells, 14,139 um2 with macros
     - ``r01_trial_synthesis.rst``
   * - r02
     - 0cd7b67, cd96426
     - placement
     - +25
     - 0
     - not repaired before the tree
     - 0.12% of tiles (placer's estimate)
     -
     - utilization 51.3%
     - ``r02_trial_placement.rst``
   * - r03
     - 435f303, 9703b70 and 8bfd004's pin rule
     - GDS
     - 0 (worst +38.2 at the final report)
     - 0
     - +7.8 at the fast corner; 9,857 hold buffers
     - 0
     - 0 router markers
     - 15,955 um2, 55% utilization; SLVT 4.16% after the tree
     - ``r03_main.rst``
   * - r04
     - 435f303, 8bfd004
     - placement (CI flow from a clean build)
     -
     -
     -
     -
     -
     - utilization 51.94% at the start of placement, 51.42% placed
     - ``r04_ci_rebuild.rst``
   * - r05
     - 435f303, 6efbacd
     - clock tree (stopped in global routing for r06)
     - 
     - 
     - -47.0 after the tree's repair (placement estimate); 12,841 hold buffers
     - 
     - 
     - 83,922 cells after the tree
     - ``r05_clean_rebuild.rst``
   * - r06
     - 435f303, dacc164 (fill and GDS at ea69f11 without its hold ECO)
     - GDS and sign-off
     - +17.0 (sign-off, SS); +17.0 in the flow's report
     - 0
     - +10.6 (sign-off, FF); +5.7 in the flow's report; 15,864 hold buffers
     - 0
     - 0 router markers; sign-off drc passed
     - 16,404 um2, 57% of the core; SLVT 1.17%
     - ``r06_gate_regions.rst``
   * - r07
     - 435f303, d9d30f4
     - GDS and sign-off
     - +19.1 (sign-off, SS); +19.1 in the flow's report
     - 0
     - +12.0 (sign-off, FF); +10.3 in the flow's report; 15,677 hold buffers
     - 0
     - 0 router markers; sign-off drc passed
     - 16,389 um2, 57% of the core; SLVT 1.18%
     - ``r07_channel_straps.rst``
   * - r08
     - 435f303, 134044b (clean clone)
     - GDS and sign-off (SIGNOFF FAIL)
     - +14.4 (sign-off, SS); +13.5 in the flow's report
     - 0
     - -1.1 (sign-off, FF, one scan hop); 4,830 hold buffers
     - 0
     - 0 router markers; sign-off drc passed
     - cell area 11,162 um2; SLVT 3.72%; 2,013 clock delay buffers
     - ``r08_closure.rst``
   * - r07e
     - 435f303, 31742d5 (ECO on r07's 6_final.odb)
     - detailed routing, second pass (session stopped, no database)
     - -1.3 (estimate after repair, scaled RC); +6.3 extracted before the ECO
     -
     - +23.3 at the fast corner (estimate); no hold buffer at 18 ps
     -
     - 773 markers after the first pass, 657 at 60% of the second
     - 6 buffers added, 12 re-mastered, 6 moved; 65 nets routed
     - ``r07e_eco_kit_update.rst``
   * - r09
     - 435f303, ea7c64a to cfd7c5f (clean clone; final stage without the routed hold repair)
     - GDS and sign-off (SIGNOFF FAIL on record only)
     - +19.3 (sign-off, SS)
     - 0
     - +1.0 (sign-off, FF); -1.1 on the flow's extraction; 7,414 hold buffers
     - 0
     - 0 router markers; sign-off drc passed
     - cell area 10,899 um2; SLVT 1.54%
     - ``r09_clean_signoff.rst``
   * - r09e, r09e0
     - 435f303, 6b656dd and c1f69ed (ECO on r09's 6_final.odb)
     - r09e: detailed routing (stopped at its start); r09e0: GDS and the ECO level's sign-off (SIGNOFF FAIL on
       record only)
     - +12.0 (updated kit's extraction, SS); -12.7 to +0.5 on the estimate in r09e's repair
     -
     - +2.2 at the fast corner on the updated kit's extraction; +3.7 (sign-off, r09e0)
     -
     - r09e0: sign-off drc passed, no net rerouted
     - r09e: 13 cells added, 15 re-mastered, 126 nets touched
     - ``r09e_eco_trials.rst``
   * - r10
     - 435f303, 6b656dd to 6940e67 (clean clone)
     - GDS and sign-off (SIGNOFF FAIL on electrical; stopped in its rtl group)
     - +19.2 (hand-off timing, SS); +22.8 in the flow's report
     - 0
     - +3.7 at the fast corner (hand-off timing and the flow's report); 7,354 hold buffers
     - 0
     - 0 router markers, twice; sign-off drc passed
     - one scan input at 327 ps of slew against 320 at SS
     - ``r10_clean_signoff.rst``
   * - r11
     - 435f303, r10's stages to routing, final stage at 3f03c9f (same clone)
     - GDS and sign-off (SIGNOFF PASS); the ECO stopped in window 2
     - +19.2 (sign-off, SS); +19.2 in the flow's report
     - 0
     - +3.7 (sign-off, FF); 7,354 hold buffers
     - 0
     - 0 router markers; sign-off drc passed
     - cell area 10,873 um2; SLVT 1.29%; 75.9 mW
     - ``r11_final_stage.rst``
   * - r11e
     - 435f303, ECO at 002ec3d on r11's 6_final.odb (same clone)
     - GDS and the ECO level's sign-off (SIGNOFF PASS); banned-cell script FAIL
     - +16.0 (sign-off, SS); +5.0 on the frozen database with the updated kit's extraction
     - 0
     - +6.8 (sign-off, FF)
     -
     - 0 router markers after routing all 78,947 nets from their guides; sign-off drc passed
     - 19 cells added, 16 resized, 1 re-mastered, 67 moved; the final report's mend made one flop SLVT again
     - ``r11e_eco.rst``
   * - r12
     - 435f303, 74f0a39 (fresh clone, one ``make signoff``)
     - GDS and sign-off (SIGNOFF PASS), then the ECO
     - +16.0 (sign-off, SS); +15.8 in the flow's report
     - 0
     - +4.6 (sign-off, FF); 7,441 hold buffers, none on the routed block
     - 0
     - 0 router markers, routed once; sign-off drc passed
     - cell area 10,884 um2; SLVT 1.27%; 76.0 mW
     - ``r12_clean_signoff.rst``
   * - r12e
     - 435f303, 74f0a39 (ECO of r12 in the same make signoff)
     - GDS and the ECO level's sign-off (SIGNOFF PASS); every own check passed
     - +1.5 (sign-off, SS); +1.1 in the flow's report on the updated kit's extraction
     - 0
     - +4.8 (sign-off, FF)
     -
     - no net rerouted; sign-off drc passed
     - no cell replaced, added, re-mastered or moved
     - ``r12e_eco.rst``
   * - r13
     - 435f303, final stage of e5f0161 and 698b1de on a copy of r12's ``6_1_fill.odb``
     - routed-block hold repair at a 10 ps margin, routing only the touched nets (three trials, stopped)
     - +15.8 before the repair (flow's extraction, SS)
     -
     - +4.6 before the repair (FF); 5 hold buffers, 17 nets touched
     -
     - 465 and 283 markers in kept clock wiring (r13a, r13b); 13 on three net pairs after three attempts (r13c)
     - each attempt 8 to 12 minutes a pass at 26 to 28 GB
     - ``r13_incremental_routing.rst``
   * - r13e
     - 435f303, ECO of e5f0161 on r12's ``6_final.odb``
     - ECO stage and its final report (r13e3); r13e1 and r13e2 stopped at routing
     - +13.3 (flow's report on the updated kit's extraction, SS) after 6 Vt swaps; +1.1 before
     -
     - +4.8 (FF)
     -
     - no net touched or rerouted in r13e3; 220 nets touched by the estimate-based repair of r13e1
     - 6 cells LVT to SLVT
     - ``r13e_eco_trials.rst``
   * - r14
     - 435f303, e5f0161 (fresh clone, one ``make signoff``, release 1.1)
     - GDS and sign-off (SIGNOFF PASS), then the ECO
     - +15.3 (sign-off, SS); +14.9 in the flow's report
     - 0
     - +4.6 (sign-off, FF), one endpoint under 8 ps; 8,391 hold buffers (1,244 after global routing at 26 ps), none on the routed block
     - 0
     - 0 router markers, routed once; sign-off drc passed
     - cell area 11,303 um2; SLVT 1.19%; 76.3 mW
     - ``r14_clean_signoff.rst``
   * - r14e
     - 435f303, e5f0161 (ECO of r14 in the same make signoff, release 1.1)
     - GDS and the ECO level's sign-off (SIGNOFF PASS); every own check passed
     - +13.4 (sign-off, SS); +0.2 on the frozen database with the updated kit's extraction, +13.0 after the swaps
     - 0
     - +6.6 (sign-off, FF), the frozen level's endpoint
     -
     - no net touched or rerouted; sign-off drc passed
     - 11 cells LVT to SLVT, nothing added, resized or moved
     - ``r14e_eco.rst``
   * - r15t
     - bb0b001, flows from dc1db6a to 7b6d90e (working build, tree stage four times)
     - tree, judged on the placement estimate (r15t1 to r15t4)
     - +0.06 after the tree's repair (flow, SS)
     -
     - 18.0 on the estimate in r15t2 to r15t4 (7,201 hold buffers in r15t4); r15t1 stopped at -8.1 ps with 870
     -
     -
     - 275 lockup latches; tree spread 40.3 ps as built (r15t4)
     - ``r15t_tree_trials.rst``
   * - r15
     - bb0b001, 7b6d90e (fresh clone, one ``make signoff``, release 1.2 candidate)
     - GDS and sign-off (SIGNOFF FAIL on the die area goal alone: 244.08 x 122.04 um), then the ECO
     - +19.4 (sign-off, SS); +19.4 in the flow's report
     - 0
     - +8.3 (sign-off, FF); 13,276 hold buffers in the final database, none on the routed block
     - 0
     - 0 router markers, routed once; sign-off drc passed
     - cell area 11,380 um2; SLVT 1.19%; 57.2 mW
     - ``r15_clean_signoff.rst``
   * - r15e
     - bb0b001, 7b6d90e (ECO of r15 in the same make signoff, release 1.2 candidate)
     - GDS and the ECO level's sign-off (SIGNOFF FAIL on the die area goal alone); every own check passed
     - +12.3 (sign-off, SS); +12.3 on the updated kit's extraction, so no cell was swapped
     - 0
     - +10.8 (sign-off, FF)
     -
     - no net touched or rerouted; sign-off drc passed
     - nothing added, resized, swapped or moved; 57.4 mW
     - ``r15e_eco.rst``
   * - r16p
     - bb0b001, 07d7f97 (working build from r15's netlist)
     - global routing, stopped before detailed routing
     - +0.09 after global routing's repair (flow, SS)
     -
     - 26.0 on the estimate; 6,786 hold buffers after the tree and 6,358 after global routing
     - 0
     -
     - die, pins and macros equal r14's; 316 lockup latches
     - ``r15_clean_signoff.rst``
   * - r16
     - bb0b001, 3cceeae (fresh clone, one ``make signoff``, release 1.2 candidate on the frozen outline)
     - GDS and sign-off (SIGNOFF FAIL on one setup endpoint at SS), stopped before the ECO
     - -2.3 (sign-off, SS); -2.3 in the flow's report
     - -2.3
     - +3.6 (sign-off, FF), at the template banks' data pins; 6,786 and 6,358 hold buffers as in r16p
     - 0
     - 0 router markers, routed once; sign-off drc passed
     - cell area 11,397.9 um2; SLVT 1.26%; 57.8 mW
     - ``r16_clean_signoff.rst``
   * - r17
     - bb0b001, cc83532 (one clone: ``make route`` at 564614d, then ``make signoff`` at cc83532, whose flow
       differs only in the final stage)
     - GDS and sign-off (SIGNOFF PASS); every own check passed
     - +19.6 (sign-off, SS); -2.3 on the routed extraction, +19.3 after 6 SLVT swaps in the final stage
     - 0
     - +3.6 (sign-off, FF), at the template banks' data pins; 6,786 and 6,358 hold buffers as in r16
     - 0
     - 0 router markers, routed once; sign-off drc passed
     - cell area 11,397.9 um2; SLVT 1.27%; 57.8 mW
     - ``r17_clean_signoff.rst``
   * - r17e
     - bb0b001, cc83532 (ECO of r17 in the same make signoff, release 1.2 candidate)
     - GDS and the ECO level's sign-off (SIGNOFF PASS); every own check passed
     - +14.2 (sign-off, SS); +6.0 on the updated kit's extraction, then 12 cells swapped
     - 0
     - +6.5 (sign-off, FF)
     -
     - no net touched or rerouted; sign-off drc passed
     - 12 cells swapped to SLVT, nothing added or moved; 58.0 mW
     - ``r17e_eco.rst``
