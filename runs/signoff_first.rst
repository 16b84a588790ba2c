First whole sign-off run
========================

Run 10 is the first whole ``signoff run`` of the routed design, on the RTL and scripts of commit 633c37b with the outline fixed at RTL freeze. It took 53 minutes at eight cores and ended in SIGNOFF FAIL: 26 checks passed, and clocks and electrical failed.

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst hold14423/Y 0.3265 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst hold14423/Y 0.3265 ns (at most 0.32)
    FAIL  clocks       20 of 22 items passed
            fail slew/func/TT: 64.109 ps (at most 60), u_gather.g_view[6].u_select.word[118]$_DFF_P_/CLK; 7 of 13034 pins over
    figures: synth_cells=48932 die_area_um2=62923 core_area_um2=61140 cell_area_um2=9464.4 power_mw=70.752
             setup_slack_ns=0.021913 hold_slack_ns=0.007395

Both misses are slews. The ECO stage ran only when setup or hold were negative, and the flow's own slew repair worked on estimated wires, so one hold buffer's output stayed 2% over Liberty's limit once the wires were extracted. The tree builder aimed at 60 ps, the very limit that sign-off applies at the typical corner, and the seven leaf pins over it sit on the disparity word registers behind their clock gate. The fix builds the tree to 45 ps and lets the ECO stage also repair slew on the extracted wires whenever it comes within 5% of the limit (commit 13a8125). Run 11 judged the rebuilt layout in the groups clocks, electrical, slack and routing, and all four passed (30 minutes at six cores).

================================ ====================== ======================
figure                           run 10                 run 11
================================ ====================== ======================
setup slack, worst mode, corner  +21.9 ps (func, SS)    +25.5 ps (func, SS)
hold slack, worst mode, corner   +7.4 ps (FF)           +6.4 ps (FF)
clock slew at typical            64.1 ps                50.8 ps
slew misses at SS                1 pin                  0
core skew (sign-off)             46.2 ps                53.5 ps
power at the workload            70.8 mW                not run
static IR drop                   0.52% (3.6 mV)         not run
================================ ====================== ======================

Everything else passed in run 10: bench, gate simulation (24 runs from random and all-ones starts on both netlists), coverage (99.8% of lines, 99.2% of branches), mutants, equivalence and the RTL comparison (369 of 41,231 compare points in the lane multipliers rest on 20,000 random cycles), structure, crossings (608 crossings under eight entries), size, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics, constraints and goals. The IR drop was fed over every top strap, the sign-off command's default, and the SRAMs' power is the specification's assumed figure, so both power and drop are estimates. DRC ran on 128 of the die's 640 windows and LVS traced metal to the cells' pins only, with the SRAMs as black boxes, because the kit has no LVS deck and no SRAM layout. Mode shift's crossings were not searched. The 64 nm trunk spacing is not judged by the routing check and is reported by the project's own manufacturability check, which fails (see trunk_rule.rst).
