Orcas-EPC runs
==============

One row per flow run that decided something. Timing is setup and hold slack at
the slow corner in ``func`` (ideal clocks before the tree); cells are standard
cells without taps.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - first trial
     - before accadee, 20 entries
     - placement
     - -7.2
     - -55.3
     - +15.0
     - not routed
     - not routed
     - 71,163
     - 14,667
     - 01_trial_placements.rst
   * - second trial
     - before accadee, 20 entries
     - placement
     - 0 (+34.2)
     - 0
     - +15.1
     - not routed
     - not routed
     - 70,585
     - 14,626
     - 01_trial_placements.rst
   * - place_ad74dc4
     - ad74dc4, 16 entries
     - placement
     - 0 (+30.5)
     - 0
     - +16.5
     - not routed
     - not routed
     - 68,791
     - 14,503
     - 02_place_ad74dc4.rst
   * - tree_grt_ad74dc4
     - ad74dc4, flow of be6280f
     - global route (detailed route unfinished)
     - +13.2 (+0.43 in the flow)
     - 0
     - +7.2 (fast +4.9)
     - 0
     - not routed
     - 79,725
     - 56.3% of the core
     - 03_tree_and_global_route_ad74dc4.rst
   * - clock tree trials
     - ad74dc4
     - clock tree only
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 04_clock_tree_structure.rst
   * - route_906753e (stopped)
     - 227063d (freeze), flow of 906753e
     - detailed route, stopped at iteration 28
     - -13.9 at global route
     - -105 at global route
     - +9.4 after the tree
     - 0
     - 467 router markers
     - 75,223
     - 55% of the core
     - 05_route_wide_stacks.rst
   * - route_4308ea7
     - 227063d (freeze), flow of 4308ea7
     - detailed route
     - +2.3 at sign-off (-0.44 at global route)
     - 0
     - -10.6 (fast corner, at sign-off)
     - 0
     - 39 router markers after 64 iterations (42 in sign-off)
     - 75,166
     - 54.5% of the core
     - 06_route_narrow_stacks.rst, 07_signoff_route_4308ea7.rst
   * - power grid trials
     - 227063d, placed route_4308ea7
     - power grid only
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 08_power_grid_trials.rst
   * - route_c973b31
     - 227063d (freeze), flow of c973b31
     - detailed route, hold ECO in the router's session, setup ECO
     - +2.4 at sign-off (-2.9 before the ECOs)
     - 0
     - +0.7 (fast corner, at sign-off)
     - 0
     - 0 router markers; 34,498 in sign-off after the ECO's second router run
     - 76,033
     - 55.8% of the core
     - 09_route_c973b31.rst
   * - route_de831db
     - 227063d (freeze), flow of de831db
     - detailed route, threshold-voltage ECO, sign-off
     - +7.9 at sign-off (-1.78 before the ECO)
     - 0
     - +2.3 (fast corner, at sign-off)
     - 0
     - 0 router markers; 1 DRC marker (V1.S.2)
     - 78,754
     - 56.6% of the core
     - 10_signoff_route_de831db.rst
   * - power grid on M8 and M9
     - 227063d, placed route_de831db
     - power grid only
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 11_power_grid_m8_m9.rst
   * - route_0fade39
     - 227063d (freeze), flow of 0fade39, clean checkout
     - make signoff: detailed route, threshold-voltage ECO, sign-off
     - +8.4 at sign-off (-12.0 before the ECO)
     - 0
     - -4.4 (fast corner, at sign-off; one endpoint)
     - 0
     - 0 router markers; 121 DRC markers in 5 rules of the new grid
     - 75,266
     - 55.7% of the core
     - 12_route_0fade39.rst
   * - route_20f3902
     - 227063d (freeze), flow of 20f3902, clean checkout
     - make signoff: detailed route, threshold-voltage ECO, sign-off
     - +6.0 at sign-off (-18.2 before the ECO)
     - 0
     - +5.2 (fast corner, at sign-off)
     - 0
     - 0 router markers; no DRC marker judged
     - 75,752
     - 56.4% of the core
     - 13_route_20f3902.rst
   * - route_20f3902, rebuilt
     - 227063d (freeze), flow of 20f3902, clean checkout of 518b456
     - make signoff to GDS; sign-off with the release bars and make views at aebcc16
     - +6.0 at sign-off (-18.2 before the ECO)
     - 0
     - +5.2 (fast corner, at sign-off)
     - 0
     - 0 router markers; no DRC marker judged
     - 75,752
     - 56.4% of the core
     - 14_release_1_0.rst
   * - route_20f3902, views of 1.0.1
     - 227063d (freeze), flow of 20f3902, the build of runs/14
     - make views at 3afe5e0: stand-alone mode constraints, Liberty models from them
     - +6.0 at sign-off, equal in the stand-alone constraints
     - 0
     - +5.2 (fast corner), equal in the stand-alone constraints
     - 0
     - not rerun
     - 75,752
     - 56.4% of the core
     - 15_release_1_0_1.rst
   * - route_705183c (attempt 1 of release 1.1)
     - 227063d (freeze), flow of 705183c, clean checkout of de1e2ff
     - make signoff: clock gate copies sized to their load (ICGx4); sign-off fails slew at two nets' loads
     - +2.4 at sign-off (-12.2 before the ECO)
     - 0
     - +4.3 (fast corner, at sign-off)
     - 0
     - 0 router markers; no DRC marker judged
     - 75,497
     - 54.9% of the core
     - 16_clock_power.rst
   * - route_87c5439 (release 1.1)
     - 227063d (freeze), flow of 87c5439, clean checkout of aa34975
     - make release: slew repaired after the global-route timing repair; SIGNOFF PASS with the release bars and both power goals; make views
     - +5.5 at sign-off
     - 0
     - +5.4 (fast corner, at sign-off)
     - 0
     - 0 router markers; no DRC marker judged
     - 75,535
     - 54.9% of the core
     - 16_clock_power.rst
   * - route_80e58c1 (attempt 1 of release 1.2)
     - 227063d (freeze), flow of 80e58c1, clean checkout of 80e58c1
     - make release: 85 spare clusters (1,360 cells); sign-off fails slew at TT and FF on one 97-load net, and the record (cell area +2.2%); the own clock report reads 351.8 ps of insertion
     - +6.8 at sign-off
     - 0
     - +7.2 (fast corner, at sign-off)
     - 0
     - 0 router markers; no DRC marker judged
     - 77,325 (1,360 spares)
     - 55.8% of the core
     - 17_spare_cells.rst
   * - route_dfe5623 (attempt 2 of release 1.2)
     - 227063d (freeze), flow of dfe5623, clean checkout of dfe5623
     - make release: register tree clustered as in 1.1 with a buffer every 60 um, wide nets split after the tree; SIGNOFF PASS with the release bars and both power goals; make views fails its constraints check on the spare flops' tied clocks
     - +3.6 at sign-off
     - 0
     - +0.3 (fast corner, at sign-off)
     - 0
     - 0 router markers; no DRC marker judged
     - 77,287 (1,360 spares)
     - 55.7% of the core
     - 17_spare_cells.rst
   * - tree trials on the placement of the flow of dfe5623 (rebuilt at b35eb9d)
     - 227063d (freeze), flow of b35eb9d
     - tree stage: skew over every sink 80.7 ps (fails); SRAMs beside the nearest leaf of either tree 54.2 ps; with register clusters of 12 within 30 um 107.8 ps
     - -0.08 / +0.08 / not read
     - not read
     - +8.30 / +9.50 / not read
     - not routed
     - not routed
     - 75,045 / 74,364 / 74,794
     - 55.1% / 54.9% / 55.1% of the core
     - 18_back_end_rate_and_skew.rst
   * - route_4770c42
     - 4770c42 (the mends), flow of 4770c42
     - make signoff with --record: SIGNOFF FAIL on clock slew at TT (85.3 ps on a 72 um register leaf) and the die goal (30,177 um2)
     - +12.1 at sign-off
     - 0
     - +4.5 (fast corner, at sign-off)
     - 0
     - 0 router markers; no DRC marker judged
     - 77,407 (1,504 spares on the larger die)
     - 54.4% of the core
     - 18_back_end_rate_and_skew.rst
   * - route_a7cb0a3
     - 4770c42 (the mends), flow of a7cb0a3
     - make signoff with --record: frozen outline, wide register leaves split; SIGNOFF FAIL on port skew (52.9 ps at SS, 60.7 ps at FF, four result-output registers); own clock report 100.1 ps of skew over every sink
     - +3.2 at sign-off
     - 0
     - +7.3 (fast corner, at sign-off)
     - 0
     - 0 router markers; no DRC marker judged
     - 77,745 (1,360 spares)
     - 56.1% of the core
     - 18_back_end_rate_and_skew.rst
   * - tree trials on the placement of route_a7cb0a3
     - 4770c42 (the mends), flow of 1a50347
     - tree stage: register tree rebuilt; by count with wide leaves cut 63.8 ps of skew over every sink, leaves first 37.5 ps; global route of the second: no overflow
     - -0.53 at global route
     - -0.70 at global route
     - not read
     - 0
     - not routed
     - 75,164 at the tree stage
     - 55.5% of the core
     - 19_register_tree.rst
   * - route_1a50347
     - 4770c42 (the mends), flow of 1a50347
     - make release at 1a50347 from a clean checkout: SIGNOFF PASS with the release bars (29 passed), own checks and views pass; skew over every sink 45.2 ps, port skew 15.7 ps; release 1.2
     - +6.2 at sign-off
     - 0
     - +6.0 (fast corner, at sign-off)
     - 0
     - 0 router markers; no DRC marker judged
     - 77,321 (1,360 spares)
     - 56.1% of the core
     - 19_register_tree.rst
   * - route_598b7b1
     - 598b7b1 (closure mends V6 and V7), flow of 1a50347
     - make signoff with --record: SIGNOFF FAIL on one Corner_Spacing marker on M4 (routing); every other check and own check passed; skew over every sink 46.3 ps
     - +2.5 at sign-off (-16.6 before the Vt step)
     - 0
     - +8.7 (fast corner, at sign-off)
     - 0
     - 0 router markers; 1 sign-off routing marker; no DRC marker judged
     - 78,131 (1,360 spares)
     - 56.3% of the core
     - 20_closure_waits.rst
   * - trial_lane30
     - 33cf45b (lane mend alone), flow of 1a50347
     - tree stage and global route, then stopped in detailed routing: tree stage 51.9 ps of skew over every sink, 324.6 ps of insertion; global route no overflow, 2,207 hold buffers
     - +0.37 at global route
     - 0
     - not read
     - 0
     - not routed
     - 75,421 at the tree stage
     - 55.6% of the core
     - 21_lane_rate_and_cuts.rst
   * - route_2d3baa0
     - 2d3baa0 (mends V10, V11 and the cut mark of V7), flow of 1a50347
     - from a clean checkout: make release SIGNOFF PASS with the release bars (29 passed) after a record run of its own, own checks and views pass; skew over every sink 66.7 ps, port skew 37.3 ps; release 1.3
     - +5.2 at sign-off (-20.7 before the Vt step)
     - 0
     - +3.0 (fast corner, at sign-off)
     - 0
     - 0 router markers; no DRC marker judged
     - 77,769 (1,360 spares)
     - 56.1% of the core
     - 21_lane_rate_and_cuts.rst
   * - route_85f0263
     - 85f0263 (mend V12), flow of 1a50347
     - from a clean checkout: make signoff with its own record run (SIGNOFF PASS, 28 passed), then make release at 43aa659 with the same flow inputs, SIGNOFF PASS with the release bars (29 passed), own checks and views pass; skew over every sink 50.2 ps, port skew 27.1 ps; release 1.4
     - +10.4 at sign-off (no Vt swap needed)
     - 0
     - +4.9 (fast corner, at sign-off)
     - 0
     - 0 router markers; no DRC marker judged
     - 76,905 (1,360 spares)
     - 55.9% of the core
     - 22_lost_bands.rst
