Speed grade 1,188 MHz
=====================

The grade implements release 1.4's source (the patched copy of ``make eco14-source``) at 841.75 ps, from synthesis to GDS, in build/grade. Runs 55 to 72 built it from release 1.3's source, and runs 76 to 82 from release 1.4's (section "Release 1.4's source"). The runs below are rows of the run table. Setup figures are at SS and hold figures at FF. Unless a row says sign-off, they come from the flow's own constraints, which time the scan ports against all three clocks, and from the flow's parasitics at the stage named (placement estimates, global routes, or extracted wires from the ECO on).

=====  ==========================================================  ==========  ==========  ================  ==========
run    change                                                      setup (ps)  hold (ps)   core latency SS   cells and
                                                                                           (ps, spread)      taps (um2)
=====  ==========================================================  ==========  ==========  ================  ==========
56     synthesis and placement, flow scan budget 40% of the        +3.3 (1)    not run     ideal             8,872.8 (2)
       period
57     clock tree: taps in the north and south halves of each      not judged  not judged  253 to 392 (140)  n/a
       column, clock gates and the other clocks as separate
       roots of the tree builder
58     taps at the columns with the clock gates under them, the    not judged  not judged  197 to 400 (203)  n/a
       other clocks built first
59     feeds at the columns, taps and gates below, branches        -119.7      +6.1        364 to 404 (40)   n/a
       balanced by delay cells
60     flow scan budget 20%, gates of the largest branches on      +2.3        +6.3        334 to 368 (33)   9,612.4
       the half drivers, fixed balance target; synthesis and
       placement again
61     route, ECO with the released 5 ps hold target, one          +58.9       +7.6        310 to 355 (45)   9,879.3
       clearance pass
62     ECO hold target 1 ps, second clearance pass, final          +59.1       +7.6        310 to 355 (45)   9,850.8
67     repairs at the clock tree stage keep every port buffer;      +67.8       +6.8        311 to 355 (44)   9,786.2
       rebuilt from synthesis on a new machine
68     tree cells off the spine but the spine's own; final          +48.2       +8.3        309 to 354 (45)   9,804.1
76     release 1.4's source, rebuilt from synthesis; two            +54.6       +8.2        320 to 353 (33)   9,697.5
       clearance passes
77     the tree builder's cells kept off the spine too              +56.4       +7.6        317 to 354 (37)   9,748.9
78     third clearance pass; final                                  +56.4       +7.6        317 to 354 (37)   9,748.9
=====  ==========================================================  ==========  ==========  ================  ==========

(1) Functional paths with the functional constraints and ideal clocks; the flow's own worst path, from ``scan_en``, was at -26.2 ps. (2) Movable cells after legalization, taps not counted.

Synthesis and placement
-----------------------

Synthesis at 841.75 ps with LVT and SLVT, from the grade's flow constraints (run 60), gave 50,325 cells and 7,512.2 um2 of standard cells, 4.7% of them SLVT, against 50,067 cells and 7,457.3 um2 for release 1.0 at 962 ps. Its layout estimate missed the clock by 17 ps on the panel outputs alone, which it times from the clock pin. The placed design of run 60 took 8,998.9 um2 of cells and taps, under the cap of 9,856 um2, and with the functional constraints, OCV, uncertainty, scan flops and clock gates, and ideal clocks, its worst path had +63.8 ps at SS. The worst path of each class, with the number of ends under 120 ps:

==================  =========  ====  ====================================================================================
class               worst      ends  path
==================  =========  ====  ====================================================================================
gather crossbar     +63.8 ps   73    ``u_gather.g_view[1].u_select.disparity[4]`` to ``u_gather.g_tap[0].u_tap.right_q[3]``
lane products       +77.1 ps   49    ``g_lane[3].u_lane.depth0[1]`` to ``g_lane[3].u_lane.product1[15]``
view map            +82.3 ps   11    ``u_view_map.line_step[0]`` to ``u_view_map.line_acc[2][15]``
SRAM inputs         +86.3 ps   16    ``g_lane[7].u_lane.busy`` to ``u_depth_ram_0.u_macro/addr_in[3]``
other               +111.5 ps  12    ``g_lane[5].u_lane.first3`` to ``g_lane[5].u_lane.last_written[3]``
==================  =========  ====  ====================================================================================

No SRAM read, panel port or clock gate enable came within 120 ps. No RTL change was needed, so the grade's source is release 1.3's and no port cycle count moves.

The core clock trunk
--------------------

The trunk is derived in the *View renderer specification*, section "Core clock trunk". Three attempts came before it.

* Run 57 put taps in the north and south halves of every column and listed every tap net and every clock gate's output as a root of its own for the tree builder, video_clk and reg_clk included. The tree builder does not balance separate roots against each other, so the core registers spread from 253 to 392 ps and video_clk's from 215 to 363 ps, where release 1.0 has 6 ps. A gate placed far from its registers (``g_lane[3]``'s, 90 um off) gave the deepest branch.
* Run 58 built video_clk and reg_clk first, with core_clk's loads off the port, which gave them the tree builder's own balanced trees (17 ps and 4 ps of spread), and hung the core's clock gates under the column taps. The gated branches were still built as roots of their own and came up to 200 ps later than the ungated registers of the same tap. A leaf net that the tree builder gave both registers and tree cells stopped the stage, which now gives the registers a twin of the net's driver.
* Run 59 fed the clock gates from the column feeds beside the taps, moved each gate to the middle of its registers, and balanced the branches with delay cells. The tree was balanced (40 ps), but repair at the clock tree stage gave up: the flow's scan budget of 40% of the period, counted from a mean arrival of 373 ps, left the ``scan_en`` paths into video_clk's registers 395 ps short of the 841.75 ps bound, and the repair took the clock for out of reach. The worst functional path lost 123 ps against placement, 48 ps of it in the clock:

::

    Startpoint: u_row_sequencer.gather_start$_DFF_P_   launch clock 407.6 ps (tap c10, six delay cells)
    Endpoint: u_view_map.line_acc[1][15]$_DFFE_PP_     capture clock 346.4 ps early (tap c1, five delay cells)
                       13.1  clock reconvergence pessimism
                     -119.7  slack (VIOLATED)

Run 60 set the flow's scan budget to 20% of the period and hung the gates of the eight lanes, the gather window and the gather words, 836 to 1,920 registers each, on the half drivers, one level ahead, so that the other branches need less delay. The balance target is the latest branch of the first pass and stays fixed, because a moving target grew by 10 ps a pass in run 59. The clock tree stage then met setup with +2.3 ps and hold with +6.3 ps, with 121 delay cells.

On the 1,000 worst core paths of the clock tree stage, the designed tree gave 30.1 ps of reconvergence credit on average and cost 25.1 ps of clock, against 27.2 ps and 23.2 ps for release 1.0's tree at its own clock tree stage. The trunk did not lower the cost of on-chip variation, because the shallow branches are delayed to the depth of the lanes' gated trees, which makes the mean insertion about 45 ps longer.

.. image:: grade_1188/clock_trunk.png
   :width: 640
   :alt: M6 and M7 wires of the grade's clock trunk nets over the macro outlines

Routing, ECO and clearance
--------------------------

Run 61 routed with no overflow and no router violations, with +58.9 ps of setup and -12.4 ps of hold at 35 ends. The ECO's hold repair, aiming at the released 5 ps on extracted wires, padded every end under that target with 1,330 hold buffers, which took cells and taps to 9,879.3 um2, over the cap, and utilization to 50.54%, over the check's 50.5%. One clearance pass moved 13 tree cells and left two trunk nets with pieces on M5 and below at cells beside the spine, where the spine's own M6 wires hold the tracks above their pins.

Run 62 aimed the ECO at 1 ps, which added 843 cells, and ran the clearance stage a second time on the first pass's result. The second pass moved two cells and routed four nets again, and the report is clean. Cells and taps take 9,850.8 um2 (50.49%).

Run 63, the first whole sign-off run of the grade (``signoff run signoff/view_renderer_1188.toml --record -j 8`` on run 62's layout), failed the electrical check on three input ports, ``reg_wdata[1]`` to ``reg_wdata[3]``, which drove logic straight from the pin: setup repair at the clock tree stage had taken out their port buffers. The lock, size, structure, crossings, equivalence, design, LVS, coverage, bench, RTL, placement, grid, parasitics, slack and corners checks had passed when the failure was read, and the run's record was not kept. Runs 64 and 65 ran the own checks and the views on run 62's layout, and passed (figures in the run table).

Run 67 rebuilt the grade from synthesis on a new machine with the clock tree stage's repairs told to keep port buffers (commit 5114643). Every input then drives one buffer, or one hold delay cell that the hold repair put in front of it. The clock tree stage's repair moved other cells as well, and after two clearance passes three trunk nets of column 8 still had pieces on M2 to M5: ``clktrunk_feed_c8_net`` (12 shapes), ``clkdelay_clktap_c8_0_net`` (one) and the net under a clock gate's first buffer, ``clknet_0__014990_`` (two). Column 8's tap had been placed at the middle of its three registers, on the spine, and its three delay cells beside it, so the spine's own wide M6 wires covered the tracks above their pins. A third pass, tried by hand, only moved the pieces to the next delay cell's net, so it is not part of the flow.

Run 68 keeps every tree cell but the spine's own (the centre, the half drivers and the feeds) out of the rows within 0.6 um of the spine (commit 867fdf3). The first clearance pass then moved 12 tree cells and routed 25 nets again, and left the report clean; the second pass found nothing. Setup came to +48.2 ps and hold to +8.3 ps on the flow's extracted wires, and cells and taps to 9,804.1 um2 (50.41%), under the cap. The flow's worst setup path at SS in run 68 runs from the panel's ready input into the output register, and the worst that ends at a macro comes from a scan port, which the flow times against every clock and sign-off holds constant in ``func``:

::

    +48.2 ps   panel_ready (input port, core_clk) to u_panel_output.panel_data[0]$_DFFE_PP_
    +54.8 ps   scan_mode (input port, video_clk) to u_color_ram_0.u_macro

Run 67's report was overwritten by run 68, so only its summary figures (+67.8 ps, +6.8 ps) remain.

.. image:: grade_1188/route.png
   :width: 640
   :alt: routed layout of the grade

Sign-off and own checks
-----------------------

Run 69 is the grade's whole sign-off run, ``signoff run signoff/view_renderer_1188.toml --record -j 10`` on run 68's layout, from 17:30 to 18:21 UTC, beside run 70. It gave SIGNOFF PASS with 28 checks passed and wrote the grade's 15 figures to runs/signoff.csv, which the release bars hold later runs to; ``--record`` cannot be given with ``--release``, and the release bars were applied in run 71. Its console output, less one survivor note, is in runs/grade_1188/signoff_run69.txt. The main figures:

=================================  ==========================================================================
item                               run 69
=================================  ==========================================================================
setup slack, ``func``, SS          +40.5 ps, ``panel_ready`` to ``u_panel_output.panel_data[0]``
hold slack, ``func``, FF           +8.1 ps, ``g_lane[4].u_lane.u_assembler.current[37]`` to ``current[60]``
                                   (scan input)
output setup at SS, hold at FF     +181.4 ps and +48.1 ps
shift mode                         setup +5.265 ns at SS, hold +8.1 ps at FF
clock slew at TT                   49.9 ps (60 ps)
port register skew, ``core_clk``   11.7 ps at SS against 42.1 ps
mean ``core_clk`` arrival          335 ps SS, 255 ps TT, 210 ps FF (sign-off's extraction)
cells                              50,312 synthesized; 63,481 placed, 9,574.5 um2
bench                              12 of 12 runs and five clock and reset items at 841.75 ps
gate-level                         24 of 24, synthesized and routed netlists, from three random starts and all
                                   ones
coverage                           99.53% lines, 98.43% branches
mutants                            30 of 30 caught, 19 of 20 in control logic (one of each proved equivalent)
RTL check                          7 of 7, with 72 of 41,309 compare points on 20,000 random cycles
IR drop                            0.516% on VDD, 0.495% on VSS, static, estimate
power at TT                        81.6 mW, of which 74.2 mW the SRAMs' (30.9 mW assumed), estimate
=================================  ==========================================================================

The surviving control mutant inverts the row start in the load condition of lane 5's ``shift`` register (``view_lane.sv``, line 59 of the patched copy), so that the register loads the row's settings in the lane's busy cycles of a first row instead of at its start. The sequencer sets ``first_row`` and the row's settings one cycle before a row's start and holds them until the next row's, which it begins only once the lanes are done, and the lane reads ``shift`` only in its second product stage, several cycles after the start, so by reading of the RTL the mutant gives the same value before it is read. This was not proved. The bench is release 1.3's, which the grade is judged by unchanged, and no test was added for this mutant.

Run 70 ran the project's own checks, the views, the pictures and the trunk arrival report on run 68's layout, beside run 69 (``make grade-views grade-checks grade-pictures grade-trunk-report``). All passed:

==============================================  ====================================================
check                                           run 70
==============================================  ====================================================
utilization                                     50.41% (the check's 50%, core 1.600:1)
core clock skew                                 37.2 ps at SS, 26.2 ps at FF (80 ps)
SLVT share                                      5.20%, 3,298 of 63,481 cells (35%)
gather latency                                  7 cycles (12)
manufacturability report                        clean: reserved tracks, trunks, leaves, padding
report's probes                                 fails on 2 of 2 bad layouts, as it must
scan chains                                     16 of 16 shift at 10 ns (879 to 880 flops on
                                                ``core_clk``, 397 and 355)
four-state power-up, RTL                        no unknown control output after reset
four-state power-up, routed netlist             24 runs under the power-up rule clean; each of 4
                                                runs with the short core reset shows an unknown
                                                output, as it must
register port bench, grade's source             20 of 20 runs
hand-off views                                  13 files, check passed
==============================================  ====================================================

The 13 SRAM clock pins arrive at 336 to 361 ps at SS and 205 to 216 ps at FF, within the registers' range or up to 13 ps after it, which the skew check reports and does not count.

Release 1.4's source
--------------------

Release 1.4 changes the frame count crossing alone (*Release 1.4 ECO*), and the grade is built from its copy, so the grade carries the fix. Runs 76 to 78 rebuilt the grade from synthesis with the flow of commit b1da2cb or the files before it. Cells and taps in the table above are the flow's standard-cell area with the 7,874 taps (229.6 um2).

Run 76 kept the clock tree script as it was. The tree builder placed ``clkbuf_0_clktap_c3_net``, the buffer under column 3's tap, in the row whose top lies 0.27 um below the spine, where the spine's M6 wires leave no track above its pin. After two clearance passes its input net kept an M4 piece 0.26 um from the pins, and the manufacturability report missed one trunk net off its layers. The rule that kept the trunk's own cells 0.6 um from the spine did not reach the tree builder's cells.

Run 77 applies the rule to every cell on a trunk net but those planned on the spine, in the clock tree stage's step that moves tree cells off the supply straps. Two clearance passes then moved tree cells for seven and three trunk nets off M6 and M7, and one net, under a delay cell of a map-settings gate that the second pass had moved, kept an M4 piece.

Run 78 adds a third pass, which moved three more tree cells and routed six nets again, and the manufacturability report on its layout is clean. The three passes together moved 13 tree cells, among them the feeds of columns 5, 6 and 7 by 0.54 um north, and no tap. The third pass is in the flow, so ``make grade-final`` repeats it; a pass with nothing to mend changes nothing. On the flow's extracted wires setup is +56.4 ps and hold +7.6 ps, and cells and taps take 9,748.9 um2 (50.3%), under the cap.

Run 79 is the grade's whole sign-off run on the layout of run 78, ``signoff run signoff/view_renderer_1188.toml --record -j 6``, from 05:42 to 07:30 UTC, beside release 1.4's run 80. It gave SIGNOFF PASS with 28 checks passed and wrote the grade's 15 figures to runs/signoff.csv in place of run 69's.

=================================  ==============================  ==============================
figure                             run 69 (release 1.3's source)   run 79 (release 1.4's source)
=================================  ==============================  ==============================
setup slack, func, SS              +40.5 ps                        +59.0 ps
hold slack, FF                     +8.1 ps                         +7.4 ps
setup slack, shift                 +5.265 ns                       +5.341 ns
clock slew at TT                   49.9 ps                         43.6 ps
cells, synthesized                 50,312                          50,174
cell area                          9,574.5 um2                     9,519.3 um2
RTL check, points on random        72 of 41,309                    64 of 41,405
cycles
coverage                           99.5% lines, 98.4% branches     99.5% lines, 98.4% branches
mutants caught                     30 of 30, 19 of 20              29 of 30, 19 of 20
power at TT                        81.6 mW                         81.5 mW
IR drop                            0.516%                          0.506%
=================================  ==============================  ==============================

The surviving control mutant is run 69's, in ``view_lane.sv``, line 59. The other survivor inverts bit 3 of the held count in release 1.4's frame count crossing, which the frame count bench catches and the sign-off benches do not sample (*Release 1.4 ECO*).

Run 82 ran the project's own checks, the views, the pictures and the trunk arrival report on run 78's layout (``make grade-views grade-checks grade-pictures grade-trunk-report``). All passed, the register port bench with release 1.4's count check open as listed:

==============================================  ====================================================
check                                           run 82
==============================================  ====================================================
utilization                                     50.32% (the check's 50%, core 1.600:1)
core clock skew                                 28.0 ps at SS, 15.6 ps at FF (80 ps)
SLVT share                                      4.79%, 2,984 of 62,338 cells (35%)
gather latency                                  7 cycles (12)
manufacturability report                        clean: reserved tracks, trunks, leaves, padding
report's probes                                 fails on 2 of 2 bad layouts, as it must
scan chains                                     16 of 16 shift at 10 ns (879 to 880 flops on
                                                ``core_clk``, 397 and 387)
four-state power-up, RTL                        no unknown control output after reset
four-state power-up, routed netlist             24 runs under the power-up rule clean; each of 4
                                                runs with the short core reset shows an unknown
                                                output, as it must
register port bench                             32 of 40 runs, 8 open: release 1.4's count check
hand-off views                                  13 files, check passed
==============================================  ====================================================

The mean arrival at the registers is 335 ps at SS and 208 ps at FF with the final layout's extracted wires (``make grade-trunk-report``). The pictures in runs/grade_1188/ are those of run 78's layout.

Run 83 built the layout again from the RTL on a new machine (``make eco14-final grade-final``), and its DEFs equal those of runs 75 and 78 line for line (SHA-256 a81b3d03... and 2d69baa3...).

Run 86 ran the grade's whole sign-off with ``--release`` on the layout of run 83 (``signoff run signoff/view_renderer_1188.toml --release``) and gave SIGNOFF PASS with 29 checks passed. Its figures equal those of run 79: 50,174 cells, 9,519.3 um2, 7,705 cycles a row and 81.5 mW.

Run 87 ran the register port bench as updated on release 1.4's source, which the grade's own checks take as well: 20 of 20 runs of release 1.4's port passed, and release 1.3's port failed the count check as listed (runs/eco_1_4.rst).

Run 89 is ``make grade-signoff GRADE_SIGNOFF_FLAGS=--release`` on run 88's layout, whose DEF equals run 78's (commit d85d362): SIGNOFF PASS with 29 checks passed, with the figures of run 79 (setup +59.0 ps, hold +7.4 ps, 50,174 cells, 9,519.3 um2, 81.5 mW), and the grade's views and own checks passed beside it, the register port bench with release 1.4's 20 runs passed and release 1.3's four random-case runs open as listed. runs/grade_1188_release_signoff.txt holds the run's summary lines.

