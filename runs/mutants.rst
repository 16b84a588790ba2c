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
