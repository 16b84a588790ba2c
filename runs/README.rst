Runs
====

Every run that decided something is listed here, failed ones too. Setup slack is at the slow corner (SS) with the flow's constraints unless the row says sign-off, hold is at the fast corner (FF), and area counts standard cells without taps or fill. Overflow is the global router's, DRC the router's own checker. The commit is the one whose RTL and scripts made the run.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - commit
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - synthesis, LANES 2, 4 and 8
     - see record
     - 0 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,323
     - synthesis_lanes.rst
   * - 2
     - placement, LANES 4
     - 19ff20b
     - +42.1
     - 0
     - not run
     - 0 (trial)
     - n/a
     - n/a
     - placement.rst
   * - 3
     - placement, LANES 8
     - 9c41dd2
     - +19.3
     - 0
     - not run
     - 0 (trial)
     - n/a
     - n/a
     - placement.rst
   * - 4
     - clock tree, LANES 8
     - 9c41dd2
     - -45.9
     - -64,780
     - +5.6
     - n/a
     - n/a
     - 9,015
     - first_route.rst
   * - 5
     - detailed route
     - 9c41dd2
     - -2.4
     - -5.7
     - -2.1
     - 0
     - 0
     - 9,219
     - first_route.rst
   * - 6
     - ECO on the routed database
     - 9c41dd2
     - +4.3
     - 0
     - +10.1
     - 0
     - 0
     - 9,265
     - first_route.rst
   * - 7
     - sign-off, layout and timing groups
     - 9c41dd2
     - +10.0 (sign-off)
     - n/a
     - +9.1 (sign-off)
     - n/a
     - 0
     - 9,265
     - first_route.rst
   * - 8
     - trunk trial, off-grid M7, LANES 4
     - 19ff20b
     - n/a
     - n/a
     - n/a
     - n/a
     - 381
     - n/a
     - trunk_rule.rst
   * - 9
     - bench, coverage, mutants
     - 9a37043
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants.rst
   * - 10
     - whole sign-off
     - 633c37b
     - +21.9 (sign-off)
     - n/a
     - +7.4 (sign-off)
     - 0
     - 0
     - 9,464
     - signoff_first.rst
   * - 11
     - ECO with slew repair; sign-off clocks, electrical, slack, routing
     - 13a8125
     - +25.5 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 0
     - 0
     - 9,292
     - signoff_first.rst
   * - 12
     - global route, stopped below -20 ps
     - 794ab9e
     - -32.6
     - -344
     - +6.3
     - 0
     - n/a
     - 9,042
     - timing_adders.rst
   * - 13
     - global route, stopped; RTL variant not kept
     - see record
     - -31.9
     - n/a
     - n/a
     - 0
     - n/a
     - 9,228
     - timing_adders.rst
   * - 14
     - ECO on the routed database, FAx1 barred
     - 079373e
     - +1.9
     - 0
     - +9.1
     - 0
     - 0
     - 9,621
     - timing_adders.rst
   * - 15
     - whole sign-off, SIGNOFF PASS
     - 29fcc49
     - +7.5 (sign-off)
     - n/a
     - +6.9 (sign-off)
     - 0
     - 0
     - 9,621
     - signoff_second.rst
   * - 16
     - final stage, die 319.680 x 199.800 um, pins by interface, stock M7 grid
     - 1b59b4c
     - +19.5
     - 0
     - +0.1
     - 0
     - 0
     - 9,305
     - trunk_closure.rst
   * - 17
     - detailed route, M7 grid made the trunk pattern (trial)
     - see record
     - +19.7
     - 0
     - +1.4
     - 0
     - 0
     - 9,391
     - trunk_closure.rst
   * - 18
     - ECO, trunk pattern from the floorplan, tree cells off the straps
     - see record
     - +6.0
     - 0
     - +8.6
     - 0
     - 0
     - 9,417
     - trunk_closure.rst
   * - 19
     - ECO, keep-outs touching the grid's via stacks; not kept
     - see record
     - not judged
     - n/a
     - not judged
     - 0
     - 9,144
     - n/a
     - trunk_closure.rst
   * - 20
     - ECO, keep-outs clear of the via stacks
     - see record
     - +20.0
     - 0
     - +8.7
     - 0
     - 0
     - n/a
     - trunk_closure.rst
   * - 21
     - clearance stage for spacing, tree cells held in legalization
     - see record
     - +17.6
     - 0
     - +8.7
     - 0
     - 0
     - n/a
     - trunk_closure.rst
   * - 22
     - final stage, clearance stage moves tree cells; report clean
     - 7b8cfc7
     - +17.6
     - 0
     - +7.5
     - 0
     - 0
     - 9,350
     - trunk_closure.rst
   * - 23
     - whole sign-off with --record, SIGNOFF PASS
     - 7b8cfc7
     - +24.0 (sign-off)
     - n/a
     - +5.9 (sign-off)
     - 0
     - 0
     - 9,349
     - release.rst
   * - 24
     - release: make signoff --release on a clean clone, SIGNOFF PASS
     - f59e4c9
     - +24.0 (sign-off)
     - n/a
     - +5.9 (sign-off)
     - 0
     - 0
     - 9,349
     - release.rst
   * - 25
     - release 1.1 ECO, whole cones copied (110 cells added)
     - see record
     - +17.5
     - 0
     - +7.5
     - 0
     - 0
     - 9,361
     - eco.rst
   * - 26
     - release 1.1 ECO, released cone nets reused (45 cells added)
     - 71cbc8e
     - +23.9 (sign-off)
     - n/a
     - +5.9 (sign-off)
     - 0
     - 0
     - 9,355
     - eco.rst
   * - 27
     - release 1.1 configuration, whole sign-off with --record; mutants failed on a bench without overflow tests
     - 5a90246
     - +23.9 (sign-off)
     - n/a
     - +5.9 (sign-off)
     - 0
     - 0
     - 9,355
     - release.rst
   * - 28
     - release 1.1: make signoff --release on a clean clone, both configurations
     - c00732c, 3d168a5
     - +23.9 (sign-off)
     - n/a
     - +5.9 (sign-off)
     - 0
     - 0
     - 9,355
     - release.rst
   * - 29
     - release 1.1: make signoff --release on a clean clone, equivalence reference built
     - ec7fe9d
     - +23.9 (sign-off)
     - n/a
     - +5.9 (sign-off)
     - 0
     - 0
     - 9,355
     - release.rst
   * - 30
     - release 1.1 configuration, lock, design, bench, coverage and mutants with the final bench
     - 26272dc
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco.rst
   * - 31
     - equivalence runs of the nine surviving mutants against the unmutated RTL, from the reset
     - 8c8e7df (its scripts)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants.rst, eco.rst
   * - 32
     - CI on a clean clone: lock, design, bench, coverage and mutants of both configurations
     - 3caaa9c
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants.rst, eco.rst
   * - 33
     - release 1.0 and 1.1: make signoff --release on a clean clone, new benches
     - 3caaa9c
     - +23.9 (sign-off)
     - n/a
     - +5.9 (sign-off)
     - 0
     - 0
     - 9,355
     - release.rst
   * - 34
     - lock, design, bench, coverage and mutants of both configurations, with core cycles counted as edges and with the full-rate flush-end sweep
     - e6c0698, 64d396e
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_grade.rst, eco.rst
   * - 35
     - CI on a clean clone, with the flush-handshake miss open
     - 4ad547e
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release.rst
   * - 36
     - release 1.0 and 1.1: make signoff on a clean clone, open for the flush-handshake miss
     - 551a80a
     - +23.9 (sign-off)
     - n/a
     - +5.9 (sign-off)
     - 0
     - 0
     - 9,355
     - release.rst
   * - 37
     - release 1.1's routed database: the flush request's lag behind the cleared write pointer at the core side (``make flush-crossing``)
     - cb2337b
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco_1_2.rst
   * - 38
     - FIFO bench on release 1.1's and release 1.2's FIFO at 962 and 841.75 ps, seeds 1 to 13 on release 1.2, and copies with one fault each
     - 236a260
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco_1_2.rst
   * - 39
     - the benches of the three releases at both core periods, with the stopped-clock sweeps around each reset, copies with shifted first accepted edges, and the sign-off bench check of the three configurations
     - 236a260
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco_1_2.rst
   * - 40
     - release 1.2 ECO on release 1.1's routed database, to GDS
     - 236a260
     - +17.6
     - 0.0
     - +7.4
     - n/a
     - 0
     - 9,359.3
     - eco_1_2.rst
   * - 41
     - release 1.2: whole sign-off run, failed on the missing record, with the settings-crossing misses open
     - 236a260
     - +23.9 (sign-off)
     - n/a
     - +5.8 (sign-off)
     - n/a
     - 0
     - 9,359.3
     - eco_1_2.rst
   * - 42
     - release 1.2: the project's own checks (``make checks-eco12``) and its views
     - 236a260
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,359.3
     - eco_1_2.rst
   * - 43
     - release 1.2: whole sign-off run with --record, open only for the settings-crossing misses
     - d939835
     - +23.9 (sign-off)
     - n/a
     - +5.8 (sign-off)
     - n/a
     - 0
     - 9,359.3
     - eco_1_2.rst
   * - 44
     - release 1.0, 1.1 and 1.2: make signoff on a clean clone, open for the listed misses
     - 8fa2d28
     - +23.9 (sign-off)
     - n/a
     - +5.8 (sign-off)
     - n/a
     - 0
     - 9,359.3
     - release.rst
   * - 45
     - CI on a clean clone, four lanes, with the listed misses open
     - 96f6801
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release.rst
   * - 46
     - register port bench: releases 1.2 and 1.3 at both core periods, seeds 1 and 2, and twelve fault copies of release 1.3
     - 21b47bd
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco_1_3.rst
   * - 47
     - the benches of releases 1.0 to 1.3 at both core periods with the take-based window of a core reset after a COMMIT
     - cc94b34
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco_1_3.rst
   * - 48
     - four-state power-up runs on the routed netlists of releases 1.0 to 1.3
     - 0370a70
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco_1_3.rst
   * - 49
     - release 1.3: the ECO on release 1.2's database, and the own checks on it
     - 4c3159a
     - +17.6
     - 0
     - +6.8
     - n/a
     - 0
     - 9,364.7
     - eco_1_3.rst
   * - 50
     - release 1.3: whole sign-off run with --record, SIGNOFF PASS
     - 4c3159a
     - +23.9 (sign-off)
     - n/a
     - +5.8 (sign-off)
     - n/a
     - 0
     - 9,364.7
     - eco_1_3.rst
   * - 51
     - release 1.3: whole sign-off run with --release, failed on the gate-level runs' time-out
     - d76d03e
     - +23.9 (sign-off)
     - n/a
     - +5.8 (sign-off)
     - n/a
     - 0
     - 9,364.7
     - release.rst
   * - 52
     - releases 1.0 to 1.3: make signoff on a clean clone, release 1.3 failed on the gate-level runs' time-out, releases 1.1 and 1.2 open for their listed misses, release 1.0 not finished
     - d76d03e, 08d756e
     - +23.9 (sign-off)
     - n/a
     - +5.8 (sign-off)
     - n/a
     - 0
     - 9,364.7
     - release.rst
   * - 53
     - release 1.3: whole sign-off run with --release, SIGNOFF PASS
     - 08d756e
     - +23.9 (sign-off)
     - n/a
     - +5.8 (sign-off)
     - n/a
     - 0
     - 9,364.7
     - release.rst
   * - 54
     - CI on a clean clone, five lanes, with the listed misses of releases 1.0 to 1.2 open
     - d5ada41
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release.rst
   * - 55
     - releases 1.0 to 1.3 rebuilt on a new machine; the four DEFs equal the released ones
     - 4ba56e6
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - grade_1188.rst
   * - 56
     - speed grade: synthesis, placement and the bench at 841.75 ps, flow scan budget 40%
     - not committed
     - +3.3 (functional, ideal clocks)
     - n/a
     - not run
     - 0 (trial)
     - n/a
     - 8,872.8
     - grade_1188.rst
   * - 57
     - speed grade: clock tree, taps and gates as separate roots
     - not committed
     - not judged
     - n/a
     - not judged
     - n/a
     - n/a
     - n/a
     - grade_1188.rst
   * - 58
     - speed grade: clock tree, gates under the column taps
     - not committed
     - not judged
     - n/a
     - not judged
     - n/a
     - n/a
     - n/a
     - grade_1188.rst
   * - 59
     - speed grade: clock tree, feeds, taps, gates on the feeds, delay cells
     - not committed
     - -119.7
     - n/a
     - +6.1
     - n/a
     - n/a
     - n/a
     - grade_1188.rst
   * - 60
     - speed grade: scan budget 20%, large gates on the half drivers; synthesis to clock tree
     - dc9625f
     - +2.3
     - 0
     - +6.3
     - n/a
     - n/a
     - 9,382.5
     - grade_1188.rst
   * - 61
     - speed grade: route, ECO at the released hold target, one clearance pass
     - dc9625f
     - +58.9
     - 0
     - +7.6
     - 0
     - 0
     - 9,649.4
     - grade_1188.rst
   * - 62
     - speed grade: ECO hold target 1 ps, second clearance pass, final
     - 45d5280
     - +59.1
     - 0
     - +7.6
     - 0
     - 0
     - 9,620.9
     - grade_1188.rst
   * - 63
     - speed grade: whole sign-off with --record on run 62's layout; SIGNOFF FAIL, electrical (three reg_wdata ports without a buffer)
     - 45d5280
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade_1188.rst
   * - 64
     - speed grade: own checks on run 62's layout, all passed
     - 45d5280
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade_1188.rst
   * - 65
     - speed grade: hand-off views of run 62's layout, 13 files, passed
     - 45d5280
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade_1188.rst
   * - 66
     - CI with make signoff in three streams; CI PASS in 677 s
     - e119de2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade_1188.rst
   * - 67
     - speed grade: port buffers kept at the clock tree stage; three trunk nets off M6 and M7 after two clearance passes
     - 5114643
     - +67.8
     - 0
     - +6.8
     - 0
     - 0
     - 9,556.5
     - grade_1188.rst
   * - 68
     - speed grade: tree cells off the spine; final, manufacturability clean
     - 867fdf3
     - +48.2
     - 0
     - +8.3
     - 0
     - 0
     - 9,574.5
     - grade_1188.rst
   * - 69
     - speed grade: whole sign-off with --record on run 68's layout; SIGNOFF PASS, 28 checks
     - e3633e8 (record)
     - +40.5
     - 0
     - +8.1
     - 0
     - 0
     - 9,574.5
     - grade_1188.rst
   * - 70
     - speed grade: own checks, views, pictures and trunk arrivals on run 68's layout, all passed
     - 867fdf3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade_1188.rst
   * - 71
     - make signoff --release on a clean clone, three sign-off runs side by side; five DEFs equal; out of memory, no verdict
     - e3633e8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release.rst
   * - 72
     - make signoff --release on a clean clone, two sign-off runs at most side by side, exit 0 in 3 h 34 min; grade and release 1.3 SIGNOFF PASS, releases 1.0 to 1.2 SIGNOFF OPEN for their listed misses; five DEFs equal
     - 6239787
     - +40.5 (grade), +23.9 (1.3)
     - 0
     - +8.1 (grade), +5.8 (1.3)
     - 0
     - 0
     - n/a
     - release.rst
   * - 73
     - CI, six lanes; CI PASS in 537 s
     - f665d15
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release.rst
   * - 74
     - make eco13-final from the RTL on a new machine, releases 1.0 to 1.3; four DEFs equal those of run 72
     - f5b8bc8
     - +17.6 (1.3)
     - 0
     - +6.8 (1.3)
     - 0
     - 0
     - 9,364.7 (1.3)
     - release.rst
   * - 75
     - release 1.4 ECO on release 1.3's database: 198 cells added, 89 removed, none moved; final
     - dfe3bdf
     - +17.6
     - 0
     - +3.9
     - 0
     - 0
     - 9,383.1
     - eco_1_4.rst
   * - 76
     - grade from release 1.4's source, from synthesis; two clearance passes leave one trunk net off M6 and M7
     - see record
     - +54.6
     - 0
     - +8.2
     - 0
     - 0
     - 9,467.9
     - grade_1188.rst
   * - 77
     - grade: the tree builder's cells kept off the spine; two passes leave one trunk net off M6 and M7
     - see record
     - +56.4
     - 0
     - +7.6
     - 0
     - 0
     - 9,519.3
     - grade_1188.rst
   * - 78
     - grade: third clearance pass; final, manufacturability report clean
     - b1da2cb
     - +56.4
     - 0
     - +7.6
     - 0
     - 0
     - 9,519.3
     - grade_1188.rst
   * - 79
     - grade sign-off with --record: SIGNOFF PASS, 28 checks
     - b1da2cb
     - +59.0 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 9,519.3
     - grade_1188.rst
   * - 80
     - release 1.4 sign-off with --record: SIGNOFF FAIL, 28 checks passed; the mutation check failed its keep entry for clock_gate, which matched no instance
     - dfe3bdf
     - +23.9 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0
     - 9,383.1
     - eco_1_4.rst
   * - 81
     - release 1.4 own checks, views and pictures; register port bench OPEN for release 1.4's listed count check
     - dfe3bdf
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco_1_4.rst
   * - 82
     - grade own checks, views, pictures and trunk arrival report; register port bench OPEN as in run 81
     - b1da2cb
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade_1188.rst
   * - 83
     - make eco14-final grade-final from the RTL on a new machine; DEFs equal those of runs 75 and 78
     - 2ffaec3
     - +17.6 (1.4)
     - 0
     - +3.9 (1.4)
     - 0
     - 0
     - 9,383.1 (1.4)
     - eco_1_4.rst
   * - 84
     - CI of a clean clone: pass
     - 5d939ae
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release.rst
   * - 85
     - release 1.4 sign-off with --release on run 83's layout: SIGNOFF PASS, 30 checks
     - 5d939ae
     - +23.9 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0
     - 9,383.1
     - eco_1_4.rst
   * - 86
     - grade sign-off with --release on run 83's layout: SIGNOFF PASS, 29 checks
     - 5d939ae
     - +59.0 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 9,519.3
     - grade_1188.rst
   * - 87
     - register port bench as updated: release 1.4 20 of 20 runs; release 1.3's count check open as listed; 12 of 12 fault copies caught
     - d259287
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco_1_4.rst
   * - 88
     - make eco14-final grade-final from the RTL on a new machine; DEFs equal those of runs 75 and 78
     - d85d362
     - +17.6 (1.4)
     - 0
     - +3.9 (1.4)
     - 0
     - 0
     - 9,383.1 (1.4)
     - eco_1_4.rst
   * - 89
     - grade sign-off with --release, views and own checks on run 88's layout: SIGNOFF PASS, 29 checks
     - d85d362
     - +59.0 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 9,519.3
     - grade_1188.rst
   * - 90
     - release 1.4 sign-off with --release, own checks and views on run 88's layout: SIGNOFF PASS, 30 checks
     - d85d362
     - +23.9 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0
     - 9,383.1
     - eco_1_4.rst
   * - 91
     - CI of a clean clone: pass in 515 s
     - d930211
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release.rst
   * - 92
     - frame abort bench: releases 1.0 to 1.4 pass 4 of 4 runs each; the fault copy of release 1.4 fails 4 of 4, and the probe passes
     - 17ba8fe
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants.rst
   * - 93
     - release 1.4's patched bench on the fault copy of run 92 at 962 ps: 13 of 13 runs pass
     - 17ba8fe
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants.rst
   * - 94
     - CI of a clean clone: pass in 886 s
     - ffbde0b
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release.rst

Run 1 counts synthesized cells at 8 lanes. Runs 4 to 7 were made before the outline was fixed at RTL freeze, on the same outline that the freeze kept. Runs 12 to 15 rebuilt the layout from synthesis on the fixed outline, after the core-reset fix of the second review; run 15 judged the layout of run 14. Runs 16 to 22 moved to the widened die and closed the clock-trunk rule (trunk_closure.rst); their setup slack counts the scan ports too, which the flow's constraints leave free.

Release 1.0 is the layout and the views of run 24, made on commit f59e4c9 from a clean clone with an empty build folder. Run 23 judged the same layout, rebuilt identically, and wrote the record that run 24 was held to.

Runs 25 and 26 are the release 1.1 ECO on the routed database of release 1.0 (runs/eco.rst). Their area is the flow's standard-cell area after the ECO. Run 27 judged the ECO database of run 26 with the release 1.1 configuration and wrote its record. Run 28, a release run of commit c00732c, failed the release 1.1 configuration for want of the equivalence reference. Release 1.1 is the layout and the views of run 29, made on commit ec7fe9d from a clean clone with an empty build folder. Run 30 judged the final bench of commit 26272dc.

Runs 31 to 33 settle the surviving mutants, the frame-end case of finding E5 and the bench time. Run 31 is a series of equivalence runs, listed with their commands in mutants.rst and eco.rst. Run 33 rebuilt both layouts, whose DEFs equal those of run 29, and judged them with the new benches. Runs 34 to 36 judged the benches that count core cycles in clock edges, with exact counts for the 1,188 MHz grade's core period, and that sweep video resets over the end of a joint flush. That sweep found the flush-handshake miss of both releases, which tb/pending lists, so run 36 left both configurations open.

Runs 37 to 43 are release 1.2 (runs/eco_1_2.rst). Run 37 measured the order of the flush crossings in release 1.1's routed database, run 38 judged the FIFO alone, and run 39 the benches of the three releases with the new sweeps, which found the settings-crossing misses. Runs 40 to 43 built the ECO on release 1.1's database and judged it. Runs 38 to 42 ran on the files of commit 236a260 before it was made, and run 43 on commit d939835, which changed only the mutant draw. Run 44 rebuilt and judged the three releases from a clean clone, and its figures are those of release 1.2.

Runs 46 to 54 are release 1.3 (runs/eco_1_3.rst). Run 46 judged the register port alone, run 47 the benches of all four releases with the take-based window, and run 48 the four-state power-up on the routed netlists, release 1.3's from run 49. Runs 47 and 48 ran before commit 39e40a3, which added the benches' check of ``reg_rdata`` in a write's acknowledge cycle, and the own checks of run 49 repeated the register port bench, the grade's bench run and the four-state runs on release 1.3's netlist with the same results. Run 49 built the ECO on release 1.2's database and ran the own checks on it, and run 50 judged it and wrote the record that runs 51 and 53 were held to. Run 51, the first release run, and the release 1.3 configuration of run 52 ran out of time in the gate-level runs of test=reset_reg and test=reset_core while they shared the machine, and run 53 passed with every tool's time-out doubled.

Runs 55 to 73 are the 1,188 MHz speed grade and its release (runs/grade_1188.rst and runs/release.rst). Run 55 rebuilt the four releases from synthesis on a new machine, and their DEFs equal those of run 52 line for line. Runs 56 to 59 ran on earlier versions of the grade's constraints and clock tree script, which were not committed and are described in the record, and runs 60 and 61 on the files of commit dc9625f. Run 62 was the grade's first complete layout, which failed sign-off's electrical check in run 63. Runs 67 and 68 ran on another new machine, on which the grade was built again from synthesis; run 68 is the grade's layout, and run 69 its sign-off record. Run 69 is listed with the commit that holds its record, e3633e8, which differs from the layout's commit 867fdf3 only in the trunk arrival report, the tool table and the record.

Runs 74 to 82 are release 1.4 and the grade built from its source (runs/eco_1_4.rst and runs/grade_1188.rst). Run 74 rebuilt releases 1.0 to 1.3 from the RTL on a new machine, with the ECO scripts that release 1.4 takes over already given their name prefix and anchors, and their DEFs equal those of run 72 line for line; its figures are release 1.3's flow figures. Runs 75 and 76 to 78 ran on the files of the commits named, before those were made, and runs 76 and 77 on earlier states of the grade's clock tree script and clearance passes, which the record describes. Runs 79 to 82 ran side by side on those layouts. Run 83 built both layouts again from the RTL on a new machine, and runs 85 and 86 are the release runs of release 1.4 and the grade on them, beside CI of commit 5d939ae (run 84). Run 87 ran the register port bench after its judge of FRAME_COUNT changed: release 1.4's port passes it, and release 1.3's fails its count check on the frame count erratum. Run 88 built both layouts again on another new machine, and runs 89 and 90 are the release runs of the grade and release 1.4 on them with the updated bench in the tree, each with its views and own checks. Run 91 is CI of commit d930211 on a clean clone.

Runs 92 and 93 judged a fault of the row sequencer that release 1.4's patched bench passes (mutants.rst). Run 92 ran the frame abort bench on the RTL of releases 1.0 to 1.4 and on a copy of release 1.4 with the fault, and run 93 ran release 1.4's patched bench on that copy. No layout changed. Run 94 is CI of commit ffbde0b on a clean clone.

