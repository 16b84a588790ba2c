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

The bench is being extended for these survivors. The mutation check takes about 12 minutes in CI.
