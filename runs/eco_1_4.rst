Release 1.4 ECO
===============

Release 1.4 makes the frame count crossing safe across core resets, as a functional ECO on the routed database of release 1.3. The RTL change is eco/release_1_4.patch, which make applies to the copy after the patches of releases 1.1 to 1.3, and it changes ``gray_count_sync`` alone. Releases 1.0 to 1.3 stay as they were built, and ``make final`` to ``make eco13-final`` still build their databases.

The fault
---------

FRAME_COUNT is kept in the core domain as a binary count and its Gray copy, ``count_gray``, and every Gray bit crosses into ``reg_clk`` through its own ``sync_bit``. An increment changes one bit, so a read returns the old or the new count. A core reset clears the copy on one core edge, and every set bit changes at once. The constraints allow each ``core_clk`` to ``reg_clk`` path up to one core period, so the bits can reach their synchronizers on either side of a register edge, and a first stage that resolves an edge late does the same. The register side decoded whatever the synchronizers held, so a read at that edge could return neither the count before the reset nor 0. The STATUS bit ``core_in_reset`` reads 1 only from edge r + 4, after the mixed value has gone, so software could not tell.

The project's benches did not show it. The testbench and the four-state runs move every bit on one edge, and the register port bench's judge of FRAME_COUNT accepts, across a core reset, any value whose Gray bits each match the old or the new count.

The fix
-------

The register side keeps the synchronized value of the edge before, ``gray_last``, and the value that it last took, ``gray_held``. It takes the synchronized value where the two successive edges agree and holds ``gray_held`` otherwise, and FRAME_COUNT is decoded from the value taken. The bits of one change reach the register side within one edge of each other, so a mixture is never seen on two successive edges. The count reaches a read one register edge later than before. The other crossings of more than one bit were read for the same fault. The FIFO's Gray pointers are cleared only while the other side is held in its flush by the flushing level, and the settings crossing sends data held steady under a toggle and acts on its four flags only where two edges agree, so neither changes.

Failing cases, before and after
-------------------------------

The frame count bench (tests/frame_count_tb.sv, ``make check-frame-count``) drives ``gray_count_sync`` alone. Each Gray bit reaches its synchronizer after its own delay, drawn within one core period, and a change that lands within 30 ps before a register edge is moved past it at random, as a late first stage would take it. In each of 400 phase steps of 50 ps across the 20 ns register period, it makes core resets from counts whose Gray codes have many bits set (5 and 0xaaaa, and in turn 0x5555, 0x7fff and a random count), increments, the wrap from 0xffff and a reset followed at once by an increment. Every sample of ``dest_count`` at a register edge must be the old or the new count, must never go back, and must show the new count within five edges of the core edge that changed it. ``make check-frame-count-probe`` runs the same bench on release 1.3's crossing and passes only where the bench ran to its end and failed on a mixed value.

==========================================================  =====================  =====================
frame count bench, seed 1 (run 81)                          release 1.3            release 1.4
==========================================================  =====================  =====================
steps failing at 962 ps, of 2,800                           50                     0
steps failing at 841.75 ps, of 2,800                        45                     0
register edges from the core edge to the new count          4                      5
the same with a late first stage                            4                      5
==========================================================  =====================  =====================

On release 1.3 every failure is a mixed value, and all lie in the last core period before a register edge. The first at 841.75 ps, in excerpt::

    ERROR mixed value 0x0007: reset from 0x0005, step 383 phase 19150 ps, core period 841750 fs, ...
      late bits 0x0004, samples 0x0005 0x0005 0x0005 0x0007 0x0000 0x0000 0x0000
    ERROR mixed value 0x0c01: reset from 0x5555, step 384 phase 19200 ps, ...
      late bits 0x0001, samples 0x5555 0x5555 0x5555 0x0c01 0x0000 0x0000 0x0000

The register port bench (locked) fails release 1.4 in its count check only, because it holds a read at edge n to the count at the synchronizer inputs at edge n - 2, the latency of releases 1.0 to 1.3. In run 81 the check failed in 29 and 20 of 4,215 cases with seeds 1 and 2 at 962 ps, 30 and 25 at 841.75 ps, and in 4 of the 16 power-ups from random start values. Every failing read returned the count before the latest increment, or a count where the bench expected the 0 of a core reset. tb/pending listed that check for release 1.4 until run 87, and release 1.3's port passed the whole bench in the same run.

The ECO
-------

``make eco14-final`` runs release 1.3's edit, reference and patch scripts on release 1.4's copy, with the new cells named eco14 and the new flops placed beside a synchronizer flop of the frame count (run 75). The read data bits ``reg_rdata[0]`` to ``reg_rdata[15]`` change only at the FRAME_COUNT address, which the edit's random values miss. The exact comparison finds them, but no move of a released net mends them, so the edit copies their read cones whole.

::

    eco cones: 32 new registers, 0 replaced, 16 changed as listed, 0 renamed, 16 copied whole, 0 released nets moved,
      166 cells to copy of 222 in the cones, 354 nets, leaves: 116 register outputs, 4 ports, 36 released gates' outputs
    eco: 198 cells added, 89 removed
    eco: chain 15 (reg_clk): 32 flops after u_register_port.u_settings_transfer.core_release$_DFF_P_, length 387
    eco: leaf net clknet_leaf_4_reg_clk 21 to 53 sinks
    eco: 0 paths into the new and changed registers miss, of 128 endpoints
    eco: 0 released cells moved, 0 gone without being removed, 0 trunk nets changed

===============================  =====================  =====================
stage figures (run 75)           before the patch       after the patch
===============================  =====================  =====================
setup at SS                      +17.6 ps               +17.6 ps
hold at FF                       +6.8 ps                +3.9 ps
standard cell area               9,364.7 um2            9,383.1 um2
nets routed again                n/a                    406 (393 changed or new, 13 beside them)
router DRC, antenna              n/a                    0, 0
rule check                       clean                  clean
===============================  =====================  =====================

The stage's worst hold slack at FF falls from +6.8 to +3.9 ps; the path that sets it was not traced. No path misses, and the stage repaired nothing. The trunk clearance and final stages changed nothing: the final DEF equals the patch stage's.

Sign-off
--------

Run 80 is release 1.4's whole sign-off run, ``signoff run signoff/view_renderer_1_4.toml --record -j 6`` on the layout of run 75, from 05:42 to 07:28 UTC, beside the grade's run 79. It wrote release 1.4's 15 figures to runs/signoff.csv and gave SIGNOFF FAIL with 28 checks passed, on one item of the mutation check:

::

    FAIL  mutants      17 of 18 items passed, 6353 s
            fail keep/clock_gate: the design has 0 instances of this module
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF FAIL view_renderer_1_4 (not signed off): 28 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults, record

Every clock gate lies inside a module that the configuration already keeps out of the draw, so the entry matched nothing; commit 984ac61 drops it. The draw itself caught 27 of 30 mutants and 16 of 20 in control logic. Six survivors hold a memory's enable or read select high, which by reading of the RTL adds reads in cycles whose data no output uses, like release 1.3's four (*Release 1.3 ECO*). The seventh inverts bit 3 of ``gray_held`` where the crossing holds its value, which the register side shows only in the edge after a change of the synchronized count; the sign-off benches sample FRAME_COUNT too rarely to meet it. The frame count bench fails that mutant in 2,795 of its 2,800 steps at 962 ps, run on a copy of release 1.4's module with the bit inverted in the same place::

    poppy sim --timescale 1ns/1ps --threads 1 --seed 1 COPY/sync_bit.sv COPY/gray_count_sync.sv tests/frame_count_tb.sv \
      --top frame_count_tb +core_period_ns=0.962 +step_ps=50 +aperture_ps=30 +late_percent=50 +max_edges=5

===================================  ====================================================
figure (run 80)                      release 1.4
===================================  ====================================================
setup slack, func, SS                +23.9 ps
hold slack, FF                       +4.2 ps
setup and hold slack, shift          +5.014 ns, +4.2 ps
clock slew at TT                     52.1 ps
cells, synthesized                   50,265
cell area                            9,383.1 um2
ECO cells added, removed, moved      198, 89, 0 (bounds 198, 89 exactly, 0)
nets rerouted                        495 (bound 792)
RTL check                            7 of 7, with 60 of 41,405 compare points on
                                     20,000 random cycles
power at TT                          71.0 mW, estimate
IR drop                              0.535%, estimate
coverage                             99.8% lines, 99.2% branches
mutants caught                       27 of 30, 16 of 20 in control logic
===================================  ====================================================

Run 81 ran the project's own checks and the views on the layout of run 75 (``make checks-eco14 views``). All passed, the register port bench with release 1.4's count check open as listed: utilization 50.10%, core skew 33.7 ps at SS and 24.0 ps at FF, SLVT 2.84%, gather latency 7 cycles, the manufacturability report clean and its probes failing on 2 of 2 bad layouts, 16 of 16 chains shifting, the whole frame of finding E5, the bench at 841.75 ps in 12 of 12 runs, the four-state power-up on the RTL and in 24 runs on the routed netlist, and 13 view files.

Run 83 built the layout again from the RTL on a new machine (``make eco14-final grade-final``), and its DEFs equal those of runs 75 and 78 line for line (SHA-256 a81b3d03... and 2d69baa3...).

Run 85 ran the whole sign-off with ``--release`` on the layout of run 83 (``signoff run signoff/view_renderer_1_4.toml --release``), with the keep entry for ``clock_gate`` gone from the configuration, and gave SIGNOFF PASS with 30 checks passed. Its figures equal those of run 80: 50,265 cells, 9,383.1 um2, 7,704 cycles a row and 71.0 mW.

Run 87 ran the register port bench as updated (``make check-regport check-regport-faults`` on commit d259287). The bench now judges release 1.4's FRAME_COUNT by the agreement of two register edges: an edge e agrees for certain when the count did not change between edges e - 3 and e - 1, and a read at edge n must return a count that stood between edge a - 3, a being the last such edge at or before n - 1, and edge n - 3. Every release must return a whole count, also across a core reset, and release 1.3's port is judged with ``+release=1.3``, the latency of releases 1.0 to 1.3. Release 1.4's port passed all 20 runs: seeds 1 and 2 at 962 and 841.75 ps (4,215 cases each) and 16 power-ups from random start values. Release 1.3's port failed the count check alone, in 3 and 1 cases with seeds 1 and 2 at 962 ps and in 4 and 2 at 841.75 ps, each a mixed count across a core reset with the crossings late at random (case 2927 with seed 1 at 962 ps: FRAME_COUNT read 3, expected 2 or 0), and passed its 16 power-ups; tb/pending lists that check as release 1.3's erratum. Release 1.2's port, run for figures, failed 935 and 911 cases at 962 ps and 937 and 917 at 841.75 ps, its count check among them on the same erratum. The fault copies are now made from release 1.4's port, whose settings crossing and port file equal release 1.3's; the copy without a fault passed and 12 of 12 faults were caught.

Run 88 built both layouts again from the RTL on a new machine (``make eco14-final grade-final``, commit d85d362), and their DEFs equal those of runs 75 and 78 line for line. Run 90 ran the whole sign-off with ``--release`` on release 1.4's layout (``signoff run signoff/view_renderer_1_4.toml --release -j 6``), with the register port bench as updated in the tree, and gave SIGNOFF PASS with 30 checks passed, the lock check among them; its figures equal those of run 80 (setup +23.9 ps, hold +4.2 ps, 50,265 cells, 9,383.1 um2, 7,704 cycles a row, 71.0 mW). Beside it, ``make checks-eco14 views`` passed: every own check as in run 81, the register port bench with 36 of 40 runs passed and release 1.3's four random-case runs open as listed, and 13 view files. runs/release_1_4_signoff.txt holds the run's summary lines.

What was not covered
--------------------

* The frame count bench models the skew and a late first stage, not an unknown value out of a synchronizer, and its phase step of 50 ps is fine enough for the one core period in which release 1.3 fails.
* The edit's cones are copied whole, so the ECO is larger than the change itself; its size goals hold it to the edit stage's count.
* The register port bench sees release 1.3's frame count erratum in 1 to 4 of 4,215 cases a run (run 87); the frame count bench, which sweeps the reset across the register period in 50 ps steps, finds it in 50 and 45 of 2,800 steps (run 81).
