Releases
========

Release 1.0
-----------

Run 23 is the whole sign-off run of the closed layout, ``signoff run signoff/view_renderer.toml --record -j 8`` on the layout of run 22 (the flow of commit 7b8cfc7). It gave SIGNOFF PASS with 28 checks passed and wrote runs/signoff.csv, to which a release run holds its main figures within 2%. Run 24 is the release run: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit f59e4c9 with an empty build folder, which rebuilt the layout from the RTL, ran the whole sign-off with nothing allowed open, built the views and ran the project's own checks. It took 59 minutes, from 09:42 to 10:41 UTC, and its DEF equals that of run 23 line for line. The sign-off command passed 29 checks, the record among them, with nothing open, all 13 views passed their check, and every own check passed.

::

    PASS  slack        36 of 36 items passed, 1508 s
    PASS  drc          3 of 3 items passed, 1788 s
    PASS  clocks       22 of 22 items passed, 1969 s
    PASS  routing      6 of 6 items passed, 2400 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS view_renderer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    views: pass, 13 files
    PASS: utilization 50.05% against 50%, core 1.600:1 against 1.6:1
    PASS: core clock skew within 80 ps at SS and FF
    PASS: SLVT share 2.83% against at most 35%
    PASS: manufacturability of build/pnr/final/6_final.def, report in build/checks/manufacturability.rpt
    PASS: the manufacturability report fails on 2 of 2 bad layouts
    PASS: 16 of 16 chains shift at 10 ns
    checks passed: check-utilization check-skew check-slvt check-latency check-manufacturability check-manufacturability-probes check-scan check-xprop

Timing margins before and after the trunk work, from the sign-off slack check:

=============================  =====================  =====================  =====================
item                           run 15 (29fcc49)       run 23 (7b8cfc7)       run 24 (f59e4c9)
=============================  =====================  =====================  =====================
setup, func, SS                +7.5 ps                +24.0 ps               +24.0 ps
hold, FF                       +6.9 ps                +5.9 ps                +5.9 ps
setup, shift, SS               +5.15 ns               +5.07 ns               +5.07 ns
clock slew, TT                 40.4 ps                51.8 ps                51.8 ps
core skew, SS (own check)      49.0 ps                33.4 ps                33.4 ps
static IR drop, VDD            0.46%                  0.535%                 0.535%
power, workload, TT            71.1 mW                70.9 mW                70.9 mW
routed cell area               9,621 um2              9,349 um2              9,349 um2
die                            314.928 x 199.800 um   319.680 x 199.800 um   319.680 x 199.800 um
clock trunk rule (own report)  missed                 clean                  clean
verdict                        PASS                   PASS                   PASS, release
=============================  =====================  =====================  =====================

The trunk work cost no setup slack. The layout of run 22 gives 24 ps at SS against 7.5 ps before, with fewer cells after repair (9,349 against 9,621 um2), and the hold margin at FF stays positive at 5.9 ps, with the tree as built and no margin given away. Clock slew at TT rose from 40.4 to 51.8 ps, within the 60 ps limit, because the trunk nets now keep to M6 and M7 and some tree cells stand farther from their loads. The SRAM paths rest on typical-only views, and power and IR drop on the specification's assumed SRAM powers, so those figures are estimates.

What the runs did not cover in full: DRC ran on 128 of the die's 640 windows and left 51,145 markers in 12 rules that stock blocks break too, LVS traced metal and vias to the cell pins with the SRAMs as black boxes, and the RTL check proved 40,860 of 41,234 compare points and left 374 in the lanes' products to 20,000 random cycles. The three control mutants that survive are the ones listed in runs/mutants.rst.

Manufacturability report, release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The report that ``make views`` wrote into the hand-off set of run 24 (commit f59e4c9), build/views/view_renderer_manufacturability.rpt, in excerpt::

    Layout: build/pnr/final/6_final.def (view_renderer, die 319.680 x 199.800 um)
    Result: pass, 0 shapes on reserved tracks
      core_clk: 139 trunk nets, 415 leaf nets, 12316 sinks
      video_clk: 21 trunk nets, 61 leaf nets, 389 sinks
      reg_clk: 2 trunk nets, 16 leaf nets, 343 sinks
    Result: pass, 162 trunk nets: 0 not routed, 0 off their layers, 0 with M7 wires off the trunk tracks, 0 too close to other shapes (0 shapes)
    Result: pass, 492 leaf nets: 0 not routed, 0 off M2-M5
    Result: pass, 0 pairs of cells closer than 1 site where one is padded
    Summary
      reserved tracks  pass
      clock trunks     pass
      clock leaves     pass
      padding          pass
    The layout meets the manufacturability rules.

The pictures in runs/ (placement.png, clock_trunk.png and route.png) were drawn from the layout of run 22, whose DEF run 24 rebuilt line for line.

Release 1.1
-----------

Release 1.1 adds the ``input_overflow`` status bit as a functional ECO on the layout of release 1.0 (runs/eco.rst). Run 27 is the whole sign-off run of the ECO's configuration, ``signoff run signoff/view_renderer_eco.toml --record -j 8``, on the ECO database of run 26 (commit 5a90246). It wrote the ECO's main figures into runs/signoff.csv beside those of release 1.0. 28 checks passed, and the mutation check failed: the patch then held the RTL alone, so the bench had no overflow test and caught 24 of the 30 mutants drawn from the changed modules, and three modules that were to be kept free of mutants were named without their parameters. The patch gained the model and the bench's tests in commit c00732c, and the three entries match with a wildcard since commit 6130ff2. The ECO database does not depend on the bench, and the recorded figures come from the layout, timing, power and size checks.

Run 28 is the release run: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit c00732c with an empty build folder, started at 15:54 UTC. It rebuilt the release 1.0 layout from the RTL, whose DEF equals that of run 24, applied the ECO, whose patch DEF equals that of run 26, ran the whole sign-off of both configurations with nothing allowed open, built the views of both releases and ran the project's own checks on both. While the release 1.0 configuration was being judged, a CI run of the same commit failed the ECO's mutation check on three entries of its keep list that match no module. Commit 3d168a5 dropped them, and the clone was moved to that commit at 17:02, before the ECO configuration's run began at 17:06. The two commits differ only in that list and in the design review's text, so no built file changed, and the ECO's sign-off ran on the configuration of 3d168a5.

The release 1.0 configuration gave SIGNOFF PASS again, and the release 1.1 configuration SIGNOFF FAIL. Its size, equiv and gatesim checks found no ``files.synth``, the equivalence reference, because ``make eco-final`` built the layout but not the reference, which only ``make eco-reference`` wrote, and the record check then missed the reference's cell count. The views of both releases passed their check, and every own check passed on both layouts. The run took 136 minutes, with a CI run beside it for 42 of them.

::

    SIGNOFF PASS view_renderer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/eco/reference/view_renderer.v
    PASS  frozen       6 of 6 items passed, 710 s
    PASS  rtl          7 of 7 items passed, 1807 s
    PASS  slack        36 of 36 items passed, 2383 s
    PASS  mutants      17 of 17 items passed, 3214 s
    FAIL  record       15 of 16 items passed, 0 s
            fail measured: 1 recorded figures were not measured: synth_cells
    SIGNOFF FAIL view_renderer_eco (not signed off): 26 passed; failed: gatesim, size, equiv, record
    views: pass, 13 files
    views: pass, 13 files
    checks passed: check-utilization check-skew check-slvt check-latency check-manufacturability check-manufacturability-probes check-scan check-xprop
    checks passed: check-utilization check-skew check-slvt check-latency check-manufacturability check-manufacturability-probes check-scan check-xprop

Commit ec7fe9d makes ``make eco-final`` build the reference too, and makes ``make signoff`` judge the release 1.1 configuration first.

Run 29 is the release run of commit ec7fe9d, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone with an empty build folder, started at 18:03 UTC. The release 1.0 layout came out equal to that of run 24 and the ECO's patch stage equal to that of run 26. The release 1.1 configuration gave SIGNOFF PASS with 30 checks passed, the record among them, and nothing open, at 19:20. The views of both releases passed their check and every own check passed on both layouts. Its last step, the release 1.0 configuration's whole sign-off again, was still running when these records were written; run 28 gave it SIGNOFF PASS on the same layout.

::

    PASS  equiv        6 of 6 items passed, 324 s
    PASS  frozen       6 of 6 items passed, 535 s
    PASS  rtl          7 of 7 items passed, 1584 s
    PASS  slack        36 of 36 items passed, 1837 s
    PASS  drc          3 of 3 items passed, 3170 s
    PASS  mutants      17 of 17 items passed, 3312 s
    PASS  routing      6 of 6 items passed, 3692 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS view_renderer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    views: pass, 13 files
    views: pass, 13 files
    checks passed: check-utilization check-skew check-slvt check-latency check-manufacturability check-manufacturability-probes check-scan check-xprop
    checks passed: check-utilization check-skew check-slvt check-latency check-manufacturability check-manufacturability-probes check-scan check-xprop

=============================  =====================  =====================
item                           release 1.0 (run 24)   release 1.1 (run 29)
=============================  =====================  =====================
setup, func, SS                +24.0 ps               +23.9 ps
hold, FF                       +5.9 ps                +5.9 ps
hold, SS                       +24.8 ps               +22.8 ps
setup, shift, SS               +5.07 ns               +5.07 ns
clock slew, TT                 51.8 ps                51.8 ps
core skew, SS (own check)      33.4 ps                33.4 ps
static IR drop, VDD            0.535%                 0.535%
power, workload, TT            70.9 mW                70.9 mW
routed cell area               9,349 um2              9,355 um2
cells added, removed, moved    n/a                    45, 7, 0
nets rerouted (sign-off)       n/a                    125
verdict                        PASS, release          PASS, release
=============================  =====================  =====================

Run 30 judged the patch of commit 26272dc, whose bench builds in minutes, with the ECO's configuration: ``signoff run signoff/view_renderer_eco.toml --only lock,design,bench,coverage,mutants -j 6``. The bench passed 17 of 17 items, coverage passed, and the mutation check caught 26 of 30 and 18 of 20, in 8 minutes. The RTL of the patch did not change, so the layout of run 29 stands for that commit too.

What run 29 did not cover in full is what run 24 did not: DRC on 128 of the die's 640 windows, LVS of metal and vias only, and 374 of the RTL check's 41,258 compare points left to random cycles.


Run 33 is the release run of commit 3caaa9c, which brought the benches that settle the surviving mutants, the whole-frame test of finding E5 and the faster bench runs (runs/mutants.rst and runs/eco.rst). It was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone with an empty build folder, from 23:23 to 01:32 UTC, with CI of the same commit (run 32) and equivalence runs beside it. Both layouts came out unchanged: the DEF of release 1.0 and that of the ECO equal those of run 29 line for line. The release 1.1 configuration gave SIGNOFF PASS with 30 checks passed and nothing open, the release 1.0 configuration SIGNOFF PASS with 29, both with their record checks passed. The views of both releases passed their check, every own check passed on both layouts, and the whole-frame test of finding E5 passed among the own checks of release 1.1. The make output held no override warning.

::

    PASS  bench        17 of 17 items passed, 323 s
    PASS  mutants      17 of 17 items passed, 872 s
    PASS  gatesim      24 of 24 items passed, 2027 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS view_renderer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 1051 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS view_renderer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    views: pass, 13 files
    views: pass, 13 files
    checks passed: check-utilization check-skew check-slvt check-latency check-manufacturability check-manufacturability-probes check-scan check-xprop
    checks passed: check-utilization check-skew check-slvt check-latency check-manufacturability check-manufacturability-probes check-scan check-xprop
    frame end: 1080 rows, 8294400 panel pixels checked, input_overflow 1

===============================  =====================  =====================
item (run 33)                    release 1.0            release 1.1
===============================  =====================  =====================
setup, func, SS                  +24.0 ps               +23.9 ps
hold, FF                         +5.9 ps                +5.9 ps
power, workload, TT              70.9 mW                70.9 mW
cell area                        9,349.5 um2            9,354.5 um2
bench runs, in all               22.7 s                 26.0 s
mutants caught, all              30 of 30               27 of 30
mutants caught, control logic    19 of 20               18 of 20
===============================  =====================  =====================

The gate-level check passed every bench run on both netlists of each release, from three random starts and from all ones, the exact first-pixel counts included. The commits after 3caaa9c change the interface and the design review's text, add the equivalence runs' scripts, patches and make targets, and write these records. None of them changes a file that the sign-off command or the layout reads.

Run 36 judged the benches that count core cycles in clock edges, hold exact counts for the 841.75 ps core period of the 1,188 MHz grade (runs/bench_grade.rst) and sweep video resets over the end of a joint flush (runs/eco.rst). It was ``make signoff`` without the release flag, on a clean clone of commit 551a80a with an empty build folder, from 03:25 to 04:33 UTC, with CI of commit 4ad547e (run 35) beside it. The release bars were not applied, because tb/pending now lists the flush-handshake miss of both releases, which a release run allows no room for. Both configurations gave SIGNOFF OPEN, with only the four checks of that miss open: the bench, gate-level, coverage and mutation checks. Every other check passed, the record checks among them, the views of both releases passed their check, every own check passed on both layouts, the whole-frame test of finding E5 passed, and release 1.1's bench at 841.75 ps passed eleven runs with test=reset_video open. The SHA-256 of release 1.0's DEF is ``15f2a5aaa97a1bb19cc8e656848e07c5416dcb55835aff06161d2920346d648e`` and that of the ECO's ``595b4eea9fee2b83f55dab53ba56ee8ef9eaee03a2d1e76160398c0d002273f2``. The DEFs of run 29 are not on this machine, so they were not compared line for line, but the layouts' recorded figures came out exactly as in runs/signoff.csv.

::

    OPEN  gatesim      22 of 24 items passed, 1269 s
            fail synth/test=reset_video: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at
            246966.291 ns: video reset at edge k + 1 of a joint reset, core_clk stopped twice and restarted 5/8
            into a video period: panel pixel offered, FRAME_COUNT 0, STATUS 0000000b; expected none, 0 and
            frame_aborted [open: the same flush-handshake miss in test=reset_video, on the netlists]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN view_renderer_eco (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN view_renderer (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    views: pass, 13 files
    views: pass, 13 files
    checks passed: check-utilization check-skew check-slvt check-latency check-manufacturability check-manufacturability-probes check-scan check-xprop
    checks passed: check-utilization check-skew check-slvt check-latency check-manufacturability check-manufacturability-probes check-scan check-xprop
    frame end: 1080 rows, 8294400 panel pixels checked, input_overflow 1
    bench at 0.84175 ns: 11 of 12 runs passed, 1 open, OPEN

===============================  =====================  =====================
item (run 36)                    release 1.0            release 1.1
===============================  =====================  =====================
setup, func, SS                  +24.0 ps               +23.9 ps
hold, FF                         +5.9 ps                +5.9 ps
power, workload, TT              70.9 mW                70.9 mW
cell area                        9,349.5 um2            9,354.5 um2
bench runs passed                11 of 12               11 of 12
gate-level runs passed           22 of 24               22 of 24
mutants caught                   not judged             not judged
===============================  =====================  =====================

The gate-level check passed the eleven other bench runs on both netlists of each release, from three random starts and from all ones, with the exact counts of 962 ps, and failed test=reset_video on every start at the same step as the RTL. With test=reset_video failing on the unmutated RTL, the coverage and mutation checks judged nothing. Their last counts are those of run 34. The run took 67 minutes and at most 14 GB.

Run 44 is ``make signoff`` without the release flag, on a clean clone of commit 8fa2d28 with an empty build folder, from 07:05 to 08:45 UTC, with CI of commit 96f6801 (run 45) beside it. It builds and judges the three releases, with the benches that sweep stopped clocks around every reset. The release bars were not applied, because tb/pending lists the settings-crossing misses of all three releases (runs/eco_1_2.rst) and, for releases 1.0 and 1.1, the flush-handshake erratum. Each configuration gave SIGNOFF OPEN, with only the bench, gate-level, coverage and mutation checks open, and every other check passed, the record checks among them. The views of the three releases passed their check, every own check passed on the three layouts, the whole-frame test of finding E5 passed on releases 1.1 and 1.2, release 1.2's bench at 841.75 ps passed ten runs with test=reset_reg and test=reset_core open, and the FIFO bench passed on release 1.2's FIFO at both periods with release 1.1's runs open. ``make final`` and the release 1.1 ECO built DEFs equal to those of run 36, and the release 1.2 ECO one equal to run 40's:

==========  ====================================================================
release     SHA-256 of the final DEF
==========  ====================================================================
1.0         ``15f2a5aaa97a1bb19cc8e656848e07c5416dcb55835aff06161d2920346d648e``
1.1         ``595b4eea9fee2b83f55dab53ba56ee8ef9eaee03a2d1e76160398c0d002273f2``
1.2         ``a65015dd6cbf40fddd1e01c2f170aaa967e509deaa908a220ea5cbee9195a2f9``
==========  ====================================================================

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN view_renderer_1_2 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN view_renderer_eco (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN view_renderer (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    views: pass, 13 files
    views: pass, 13 files
    views: pass, 13 files
    bench at 0.84175 ns: 10 of 12 runs passed, 2 open, OPEN
    fifo bench: 2 of 4 runs passed, 2 open, OPEN

===============================  =====================  =====================  =====================
item (run 44)                    release 1.0            release 1.1            release 1.2
===============================  =====================  =====================  =====================
setup, func, SS                  +24.0 ps               +23.9 ps               +23.9 ps
hold, FF                         +5.9 ps                +5.9 ps                +5.8 ps
power, workload, TT              70.9 mW                70.9 mW                70.9 mW
cell area                        9,349.5 um2            9,354.5 um2            9,359.3 um2
bench runs passed                9 of 12                9 of 12                10 of 12
gate-level runs passed           18 of 24               18 of 24               20 of 24
mutants caught                   not judged             not judged             not judged
===============================  =====================  =====================  =====================

The gate-level check failed on every start exactly the runs that fail on the RTL, and passed the others on both netlists of each release. With those runs failing on the unmutated RTL, the coverage and mutation checks judged nothing. The run took 100 minutes and at most 14 GB.

Release 1.3
-----------

Run 51 is the first release run of release 1.3's configuration, ``signoff run signoff/view_renderer_1_3.toml --release`` in the build folder of runs 49 and 50 on commit d76d03e, from 12:02 to 12:51 UTC, beside the clean build of run 52. It passed 29 checks, the record among them, and failed the gate-level check: the runs of test=reset_core on the routed netlist gave no verdict within their 20 minutes, and two runs behind them were not started. In run 50 the same runs had taken about 940 s each, with the machine to themselves. The four configurations of commit 08d756e double every tool's time-out (``patience = 2``).

Run 53 is the release run of commit 08d756e, the same command from 13:05 to 14:08 UTC, beside run 52. It gave SIGNOFF PASS with 30 checks passed and nothing open, the record among them, and the gate-level runs of test=reset_core ended after 32 to 36 minutes::

    PASS  bench        17 of 17 items passed, 342 s
    PASS  coverage     3 of 3 items passed, 452 s
    PASS  gatesim      24 of 24 items passed, 3270 s
    PASS  mutants      18 of 18 items passed, 3285 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS view_renderer_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 52 is ``make signoff`` without the release flag, on a clean clone of commit d76d03e with an empty build folder, started at 12:02 UTC. It rebuilt the four layouts, and their DEFs equal those of runs 44 and 49:

==========  ====================================================================
release     SHA-256 of the final DEF
==========  ====================================================================
1.0         ``15f2a5aaa97a1bb19cc8e656848e07c5416dcb55835aff06161d2920346d648e``
1.1         ``595b4eea9fee2b83f55dab53ba56ee8ef9eaee03a2d1e76160398c0d002273f2``
1.2         ``a65015dd6cbf40fddd1e01c2f170aaa967e509deaa908a220ea5cbee9195a2f9``
1.3         ``18b3f12fa36da5e2fef3e097c370d72cacae1b7e530dbb63f5c99220c47d104b``
==========  ====================================================================

Its release 1.3 configuration ran from 12:35 to 13:26 with the views and own checks beside it and run 53 from 13:05, and gave SIGNOFF FAIL on the gate-level check alone: the runs of test=reset_core and test=reset_reg on the routed netlist gave no verdict within 20 minutes, and the runs of test=sign_change and test=flat_ends behind them were not started. Its other 29 checks passed, the record among them::

    FAIL  gatesim      18 of 24 items passed, 2709 s
            fail final/test=reset_core: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
            fail final/test=reset_reg: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL view_renderer_1_3 (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults

The clone was moved to commit 08d756e at 13:05, before the release 1.2 configuration's run began, so that the runs of releases 1.0 to 1.2 had the doubled time-outs. The two commits differ only in the configurations' time-outs and in run records, so no built file changed. The release 1.2 configuration gave SIGNOFF OPEN from 13:26 to 14:30, with 26 checks passed, the record among them, and only the bench, gate-level, coverage and mutation checks open, for the listed miss of test=reset_reg; test=reset_core passed on the RTL and on both netlists. The release 1.1 configuration gave the same from 14:30 to 15:05, SIGNOFF OPEN with 26 checks passed, the record among them, and only the checks of its listed misses of test=reset_reg and test=reset_video open. The release 1.0 configuration's run, which began at 15:05, was still running when these records were written and ended with the session, so it has no verdict in this run. Its layout is the released one, and its last verdict is run 44's.

Beside it, the views of the four releases passed their check with 13 files each, every own check passed on the four layouts, the whole-frame test of finding E5 passed on releases 1.1 to 1.3, release 1.3's bench at 841.75 ps passed 12 of 12 runs, the FIFO bench passed on release 1.2's FIFO with release 1.1's runs open, the register port bench passed on release 1.3's port, and the four-state power-up runs on release 1.3's ECO netlist passed.

Run 54 is CI of commit d5ada41 on a clean clone with an empty HOME, ``.ci/run`` with its five lanes side by side: CI PASS in 491 s, with the listed misses of releases 1.0 to 1.2 open and release 1.3's bench, coverage and mutation checks passed.

Speed grade 1,188 MHz beside the releases
-----------------------------------------

Run 55 rebuilt the four releases from synthesis on a new machine, and their DEFs equal those of run 52 line for line. Run 66 is CI of commit e119de2, which first ran ``make signoff`` in three streams: CI PASS in 677 s. The grade's own runs are in runs/grade_1188.rst.

Run 71 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit e3633e8 with an empty build folder, started at 18:24 UTC, with the grade's layout and sign-off in one stream and the release chain in two, so that three sign-off runs went side by side. It rebuilt the five layouts, and their DEFs equal the released ones and run 68's line for line:

==========  ====================================================================
layout      SHA-256 of the final DEF
==========  ====================================================================
1.0         ``15f2a5aaa97a1bb19cc8e656848e07c5416dcb55835aff06161d2920346d648e``
1.1         ``595b4eea9fee2b83f55dab53ba56ee8ef9eaee03a2d1e76160398c0d002273f2``
1.2         ``a65015dd6cbf40fddd1e01c2f170aaa967e509deaa908a220ea5cbee9195a2f9``
1.3         ``18b3f12fa36da5e2fef3e097c370d72cacae1b7e530dbb63f5c99220c47d104b``
grade       ``8abb7008703487ae99f47e619713cacd18fb0add43fea3e01988dd022fa3f43e``
==========  ====================================================================

Each sign-off run's own process held up to 12.4 GB, and with three of them, the views and the own checks the machine's 48 GB ran out: the kernel stopped release 1.3's run at 18:53 and release 1.1's, which followed it in its stream, at 19:01, with memory in use at 47.7 GB at its peak. The run was stopped at 19:12 with no verdict for any configuration. Commit 6239787 keeps two sign-off runs at most side by side: the grade and then release 1.2 in one stream, releases 1.3, 1.1 and 1.0 in the other.

Run 72 is the release run of commit 6239787: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone with an empty build folder, started at 19:12:46 UTC, with at most two sign-off runs side by side (six cores each). It rebuilt the five layouts, and their DEFs equal those of run 71 line for line, so ``make final`` and the three ECOs still build the released DEFs and the grade's flow builds run 68's. The configurations ended:

==================  ==========================================================================  =============
configuration       verdict                                                                     ended (UTC)
==================  ==========================================================================  =============
view_renderer_1188  SIGNOFF PASS, 29 checks passed with the release bars, the record among      20:42
                    them (17 of 17 figures within 2% of run 69's)
view_renderer_1_3   SIGNOFF PASS, 30 checks passed with the release bars, the record among      20:52
                    them
view_renderer_1_2   SIGNOFF OPEN, 26 passed; open: bench, coverage, mutants and gate-level,     21:39
                    for the listed miss of test=reset_reg
view_renderer_eco   SIGNOFF OPEN, 26 passed; open: bench, coverage, mutants and gate-level,     21:48
                    for the listed misses of test=reset_reg and test=reset_video
view_renderer       SIGNOFF OPEN, 25 passed; open: bench, coverage, mutants and gate-level,     22:46
                    for the listed misses of test=reset_reg and test=reset_video
==================  ==========================================================================  =============

Beside them, the views of the four releases and of the grade passed their check with 13 files each, and every own check passed on the five layouts: utilization, skew, SLVT share, gather latency, the manufacturability report and its probes, the scan chains and the four-state runs, with the whole-frame test of finding E5 on releases 1.1 to 1.3, release 1.3's bench at 841.75 ps (12 of 12 runs), the FIFO bench on release 1.2's FIFO (2 of 4 runs, with release 1.1's two runs open as listed), the register port bench on release 1.3's port and on the grade's source (20 of 20 runs each), and the four-state power-up runs on release 1.3's and the grade's routed netlists. The grade's sign-off gave the figures of run 69 again: setup +40.5 ps, hold +8.1 ps, 50,312 synthesized cells and 81.6 mW; release 1.3's gave those of run 50: setup +23.9 ps, hold +5.8 ps and 70.95 mW.

The whole run took 3 hours 34 minutes, from 19:12:46 to 22:46:41 UTC, and ``make signoff`` ended with exit status 0. Its longest stream was the release chain's: the four layouts, then the runs of releases 1.3, 1.1 and 1.0, the last from 21:48 to 22:46. The grade's stream, with its layout, sign-off, views and own checks, ended at 20:42, and release 1.2's run after it at 21:39, so the grade added no wall time to the release chain. Memory in use peaked at 38.9 GB of 48, and the largest single process held 13.7 GB. CI of commit f665d15 (run 73) ran beside release 1.0's run: CI PASS in 537 s. runs/release_run72.txt holds each configuration's verdict and record lines and the summaries of the views and own checks.

Compared with the README: the grade's and release 1.3's verdicts and figures are those of its results tables, release 1.3's sign-off again gave setup +23.9 ps, hold +5.8 ps and 70.95 mW as in run 50, and releases 1.0 to 1.2 keep exactly the misses that the README lists as open.

Run 84 is CI of commit 5d939ae on a clean clone with an empty home folder: CI PASS. Runs 85 and 86, the release runs of release 1.4 and the grade on the layouts of run 83, are recorded in runs/eco_1_4.rst and runs/grade_1188.rst.

Run 91 is CI of commit d930211 on a clean clone with an empty home folder: CI PASS in 515 s. Its register port bench gave 36 of 40 runs passed, with release 1.3's four random-case runs open as listed.

Run 94 is CI of commit ffbde0b on a clean clone with an empty home folder: CI PASS in 886 s. Its frame abort bench passed 20 of 20 runs on releases 1.0 to 1.4, and the probe saw the fault copy fail its four runs.
