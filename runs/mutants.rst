Bench, coverage and mutants
===========================

The sign-off command's bench, coverage and mutation checks ran on the RTL of commit 9a37043 (run 9). All twelve bench runs passed, with bench_line_cycles at 7,704 core cycles against the specification's 15,400, and coverage passed its three items.

The first mutation run failed before drawing any mutant: with no mutant on, the workload run did not pass on the RTL as the mutation analysis reads it. Swapping one module at a time for that reading located the cause in the register port, where the gain registers were decoded as ``gain[8*reg_addr[2:0] +: 8]``. That front end took the base with the width of the three-bit address field, so every gain was written to view 0. The decode was rewritten as a loop over the eight views, which means the same in every tool, and the design read alike in all of them afterwards.

The second run passed both bars and left eight survivors:

====== ======== ========================================================================================
number kind     mutant
====== ======== ========================================================================================
7      all      depth arbiter: bit 0 of the granted lane inverted after ``if (depth_req[lane])``
13     all      FIFO: write pointer bit 2 stuck at 0 in the enable of word 0
93     control  settings transfer: ``!handshake_open`` inverted in the load of the transfer register
96     control  settings transfer: ``core_in_reset`` stuck at 0 in the re-send condition
101    control  row sequencer: the next disparity set inverted
104    control  row sequencer: the next disparity set's reset value stuck at 1
106    control  view lane: the assembler's hold stuck at 0 in the first pipeline stage
107    control  view lane: ``start`` inverted in the settings latch
====== ======== ========================================================================================

The bench was then extended, and a third run (on commit 282756b) caught 30 of the 30 mutants drawn over all modules and 17 of the 20 in control logic. Five of the eight survivors now fail a run:

====== ============= ==========================================================================================
number run           how the run shows it
====== ============= ==========================================================================================
7      extremes      two lanes fall behind after far-to-near jumps and read depth alone, so a wrong grant shows
13     line_lengths  the core clock stops while six pixels enter the FIFO, at every write position in turn
93     reset_reg     a register reset while the core is held in reset must leave the reset values in force
104    stall         a 9,000-cycle stall that the color ring absorbs must give no overrun
106    extremes      a pixel that writes two words holds the lane, and the pixel behind it must keep its place
====== ============= ==========================================================================================

The other three are judged impossible to show at the ports against the specification. Mutant 96 can only add a re-send while the register side sees the core in reset, and that toggle reaches the core together with the reset acknowledge, so it is taken as stale and changes nothing. Mutant 101 flips the disparity-set pointer in idle cycles, but a warp still takes a free set for its lanes and its gather alike and starts at most one cycle later. Mutant 107 makes one lane load SHIFT in every busy cycle instead of the start cycle, and the value it loads stays constant for the whole warp. The twelve runs take about 25 s together, and the mutation check about 12 minutes.

After the core-reset fix of commit 794ab9e and the second review's tests, the mutation check in a run of ``.ci/run`` on a clean clone of commit 66bd74b caught 30 of 30 mutants over all modules and 17 of 20 in control logic again, with one more mutant in each group proved equivalent. The survivors are the same three mutants, and the changed RTL numbers the first of them 95 in this draw.

Survivors of release 1.0's draw, settled
----------------------------------------

The three survivors were then worked through against *View renderer specification* and *View renderer interface*, and the reasoning above proved wrong for two of them. Both now fail a bench run, and the checks that catch them were seen to fail on their mutants before they were kept:

====== ============ =========================================================================================
number run          case, and what the mutant gives
====== ============ =========================================================================================
95     reset_reg    A register reset that holds from the last ``reg_clk`` edge that still sees the core in
                    reset must return the transfer register to the reset values, so the next frame renders
                    with them. The mutant's resend, made when the register side first sees the core in
                    reset, is stale, but it keeps the commit handshake open through the whole core reset,
                    and the open handshake blocks the load: "after a register reset as the core leaves
                    reset: STATUS 00000100, commit_pending should be 0", then "frame 13 line 0 x 0: expected
                    cbb404fd, seen cc2404e9". A second case, with the register reset one edge later, expects
                    the committed set and pins the boundary.
101    short_frame  Three frames of one 64-pixel row each, 1,200 video clocks apart, whose gathers wait for
                    their own warps, must show their first pixel 2,200, 2,200 and 2,196 core cycles after the
                    frame start that closes the row. The mutant starts every warp a cycle late: "timing frame
                    0: first pixel 2201 core cycles after the frame start that closes its row, release 1.0
                    gives 2200".
====== ============ =========================================================================================

The counts of mutant 101's check are release 1.0's own timing, measured on its RTL, and not figures of the specification. Since commit e6c0698 they count rising ``core_clk`` edges from the video edge that samples the frame start, and the bench holds them for a core period of 962 ps only (runs/bench_grade.rst). The mutant still fails the check, and with the new bench it also drops one of the cut frames before it. The section uses no random stimulus and gave the same counts from two random initial states, and the gate-level check repeats it on both netlists. An RTL change that moves the timing needs the counts measured again.

Mutant 107 survives. In lane 5 it skips the load of SHIFT in the start cycle and loads the value in every later cycle of a first-row warp instead. The lane's clock runs only while it is busy, starts or is in reset, and its first-row flag and SHIFT are row sequencer registers that change only when a warp starts, which needs every lane idle. So every later load writes the value that the release takes at the start, and the first pixel reaches stage 2, which reads SHIFT, about six cycles after the start. No case at the ports was found. The equivalence checker, run against the unmutated RTL from the reset with the macros as black boxes (run 31, ``make mutant-proof-M107``), gave no answer in 1,150 s on the whole design, and the lane alone, whose start, first-row flag and SHIFT are then free inputs, differs at its write data. The mutant therefore stays a survivor, and the reason rests on reading the RTL. The same runs on mutants 95 and 101 gave no answer on the whole design and a difference on the register port and the row sequencer alone, which their tests confirm.

The first case also showed a weakness of the released RTL. When the register reset takes hold at that last edge and the count of COMMITs and resends since the last joint reset is odd, the commit handshake is already open, so the transfer register keeps the committed set and ``commit_pending`` reads 1. The bench's case is the even one, and its comment says so. *View renderer interface* now lists the odd one among the conflicts, and the README among the weaknesses.

The bench was also made faster for the gate-level and mutation checks, which repeat it. Its waits now wake on the variables they test, which halves the simulator's wall time at the same simulated time, and frames whose case needs no full row send rows of 640 or 256 pixels. Simulated time fell from 2,271 to 2,001 us and the twelve runs' total from 37.3 s to 22.6 s (``make bench`` on commit f3d4578).

In run 32, CI of commit 3caaa9c, the mutation check of release 1.0's configuration caught 30 of 30 mutants over all modules and 19 of 20 in control logic, one more in each group proved equivalent, against 30 of 30 and 17 of 20 before. Run 34 gave the same counts on commits e6c0698 and 64d396e. From commit fcf54d6 bench run test=reset_video fails on the released RTL (runs/eco.rst), so the mutation and coverage checks stop before any mutant is judged and stay open in tb/pending.

Release 1.3's draw (settings crossing, register port and the top) caught 28 of 30 mutants over the draw and 18 of 20 in control logic in run 50, after survivor 13 of its first run, a write that returned read data, was answered by a check of ``reg_rdata`` in every bench. The four survivors add reads of a memory in cycles whose read data no output uses (runs/eco_1_3.rst).

Fault of the row sequencer outside the draws
--------------------------------------------

A copy of release 1.4 without the row sequencer's record of a frame's first color entry (tests/mutants/frame_first_entry.patch, the assignment to ``frame_first_entry`` at rtl/row_sequencer.sv, line 252, removed) rewinds the color ring to entry 0, not to the aborted frame's first entry, when the rows of an aborted frame are released. All 13 runs of release 1.4's patched bench pass on it at 962 ps (run 93, the bench built as ``make check-bench-grade`` builds it, one run per test). The frame abort bench (tests/frame_abort_tb.sv) fails it in each of its four runs (run 92):

============ ========== ===================================================================================
aborted      core       what the fault copy gives
frame on     period
============ ========== ===================================================================================
entry 1      962 ps,    the frame start 7,714 core cycles after edge j (7,712 at 841.75 ps) finds entry 0 held by
             841.75 ps  the row of the frame before and is dropped: 1 of 2 frames complete, STATUS 00000007,
                        FRAME_COUNT 1
entry 2      962 ps,    2 of 3 frames complete, FRAME_COUNT 2, no overrun; by reading of the RTL, the frame after
             841.75 ps  the reset takes entry 0 while the gather pointer moves on to entry 2, so it is never
                        gathered
============ ========== ===================================================================================

The released RTL passes the bench in all four runs on each of releases 1.0 to 1.4 (run 92). ``make check-frame-abort-probe`` repeats the fault copy's runs in CI, and fails when a run of the copy passes: with a patch that changes only a comment it failed, as did ``make check-frame-abort`` on the fault copy.

