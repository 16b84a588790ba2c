The speed grade's clock ratio in the bench
==========================================

The 1,188 MHz speed grade runs the core at eight times the video reference, 841.75 ps, and is judged by release 1.1's bench. The sign-off command runs that bench with ``+period_ns`` of the configuration's first clock. Before this change the bench toggled ``core_clk`` every half period rounded to the picosecond, so 841.75 ps ran as 842 ps against the fixed 6,734 ps video clock, and it derived core cycles by dividing elapsed time by the period (2,200 cycles of 842 ps read 2,200.65). Both benches now hold the grade's ratio as well as the released one.

Clocks and counts
-----------------

Each rising edge of ``core_clk`` is placed on the even picosecond nearest its exact time, so the mean period is the one asked for. At 962 ps every period is 962 ps and the core runs at exactly 7:1 to the video clock, as before. At 841.75 ps seven periods of 842 ps and one of 840 ps make a video period, so the core runs at exactly 8:1 with eight fixed phases. Rising edges of ``video_clk`` fall on even picoseconds and those of ``reg_clk`` on odd ones, and the core's offset keeps its rising edges off the video clock's at both ratios. At any other period a core edge that would meet a video edge is moved 2 ps later. The bench fails when two clocks rise at the same instant. With the core's first edge moved onto a video edge it failed at once with "core_clk rises together with another clock".

A stopped clock is now held low and starts again at its next rising edge. Before, a core clock that the bench stopped and restarted could rise on a falling-edge slot, half a period off, and then rose on odd picoseconds like ``reg_clk``.

Spans are counted in rising edges of ``core_clk``. The bench records the core count at each rising video edge, and a span from a video edge is the number of core edges since. The core reset runs of test=reset_core now cover every core phase of a video period, seven at 7:1 and eight at 8:1.

Comments that gave a figure of the 7:1 ratio now give both, or say that the figure is for 7:1: the stall margin of test=stall, the 9,680 cycles that a pair absorbs, a gather's length in video cycles, the padder's threshold of 35 video clocks at 7:1 and 30 at 8:1, and the frame-end test's nominal blanking, which was not tried at 8:1.

Exact counts by core period
---------------------------

The exact counts are release 1.1's own timing, measured on its RTL with the simulator at both periods, and not figures of the specification. The bench picks the set by the core period that it runs at, and fails those items plainly at a period with no measured set. At 0.9 ns both items failed with "no count was measured at a core period of 900000 fs" and the ten other runs passed. Release 1.0's bench holds the 962 ps set only.

==============================================  ===================  ===================  =========================
item                                            962 ps               841.75 ps            mutant 7 (962 / 841.75)
==============================================  ===================  ===================  =========================
test=short_frame, first pixel of three frames   2,200 2,200 2,196    2,200 2,200 2,197    2,199 2,199 2,195 /
                                                                                          2,199 2,199 2,196
test=line_lengths, first pixel after a row end  2,197                2,198                2,196 / 2,197
test=workload, ``FIGURE line_cycles``           7,704                7,705                n/a
==============================================  ===================  ===================  =========================

The row-end count at 962 ps was 2,198 before. That count counted falling edges of a core clock that an earlier test in the same run had stopped and restarted half a period late. With edges on their own slots the same RTL gives 2,197, and mutant 7 still gives one less. Mutant 101 of release 1.0's draw fails test=short_frame at both periods as well.

Runs
----

The mutation checks of both configurations ran on commit e6c0698 (``make mutants`` and ``make eco-mutants``, part of run 34) and caught as many as before. Release 1.0 caught 30 of 30 over all modules and 19 of 20 in control logic, and release 1.1 caught 27 of 30 and 18 of 20. The twelve runs of ``make bench`` and ``make eco-bench`` took 15.0 s and 16.7 s of simulation. ``make check-bench-grade`` runs release 1.1's twelve bench runs at 841.75 ps, and on commit b8211aa all of them passed. The same target is part of ``make checks-eco`` and of CI. Since test=reset_video gained the stopped-clock steps of the flush-end sweep (runs/eco.rst), that run fails at both periods on the released RTL, and the target reports it as open, from its row in tb/pending, while the other eleven must pass. The target failed, as it should, when run at 0.9 ns, on the two count items, and when a probe list of open items held a row for test=workload, which passes. The frame-end test of finding E5 passed at both periods when run in the simulator.

Not covered: the sign-off command's gate-level runs use the configuration's period only, so no netlist has run at 841.75 ps, and release 1.0's bench has no counts for 841.75 ps.

Release 1.2
-----------

From release 1.2 the grade is built from release 1.2's RTL, so ``make check-bench-grade`` runs release 1.2's bench at 841.75 ps and is part of ``make checks-eco12`` and of CI's release 1.2 lane. The exact counts were measured again on release 1.2's RTL at both periods and equal release 1.1's (2,200, 2,200 and 2,196 at 962 ps, 2,200, 2,200 and 2,197 at 841.75 ps, and 2,197 and 2,198 for the row end), so the bench keeps them. Its first accepted edges after a reset are taken from the specification, not measured. test=reset_video passes at 841.75 ps, and test=reset_reg and test=reset_core, whose stopped-clock sweeps find the settings-crossing misses of runs/eco_1_2.rst, are reported as open from their rows in tb/pending while the other ten must pass (run 42).

Release 1.3
-----------

From release 1.3 ``make check-bench-grade`` runs release 1.3's bench at 841.75 ps, as part of ``make checks-eco13`` and of CI's release 1.3 lane. Release 1.3 changes only the settings crossing, whose edges its bench takes from the specification, and its first-pixel counts are those of release 1.2, which its bench passes at both periods. All twelve runs passed at 841.75 ps (run 49), test=reset_reg and test=reset_core among them, so the target lists nothing as open.
