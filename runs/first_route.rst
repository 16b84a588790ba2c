First routed run
================

The eight-lane placement (run 3) went through the clock trees, routing and a scripted ECO (runs 4 to 6), and the sign-off command then judged the layout and timing groups on the result (run 7).

=================== ============ ============ =========== ========= =========== ==================
stage               setup WNS    setup TNS    hold (FF)   overflow  router DRC  std-cell area
=================== ============ ============ =========== ========= =========== ==================
clock tree          -45.9 ps     -64,780 ps   +5.6 ps     n/a       n/a         9,015 um2
global route        -17.4 ps     -2,714 ps    +5.7 ps     0         n/a         9,219 um2
detailed route      -2.4 ps      -5.7 ps      -2.1 ps     0         0           9,219 um2
ECO                 +4.3 ps      0            +10.1 ps    0         0           9,265 um2
sign-off            +10.0 ps     n/a          +9.1 ps     n/a       0           9,265 um2
=================== ============ ============ =========== ========= =========== ==================

Before repair the clock tree left 45.9 ps of setup, mostly on paths that start at ``scan_en`` and reach scan-enable pins in other clock domains. The flow's constraints time ``scan_en`` against all three clocks and bound the crossings at one core period, and after the tree the reference pin's latency counts inside that bound, which leaves about 210 to 280 ps for the scan-enable net. A fan-out limit of 32 on that net before repair closed it. Sign-off never times those paths, because its modes hold ``scan_en`` by case analysis. Without the scan ports the clock tree left 22.2 ps.

Detailed routing left one hold miss of 2.1 ps and a few setup paths of a few picoseconds. The ECO stage repaired them on the routed database and rerouted 1,618 nets, with no router violation.

The core tree has 245 to 311 ps of insertion at SS and 156 to 188 ps at FF. The spread of register clock-pin latencies, the core skew, is 66.5 ps at SS and 32.0 ps at FF against the specification's 80 ps. Sign-off gave 55 ps of skew and 52.1 ps of clock slew at the typical corner, against a limit of 60 ps. Each SRAM is clocked by its own buffer on the register tree, inside the registers' latency range.

Run 7 ran the sign-off groups routing, placement, macros, grid, slack, clocks, electrical, drc and lvs, and all nine passed in 40 minutes::

    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    figures: die_area_um2=62923 core_area_um2=61140 cell_area_um2=9265.3 setup_slack_ns=0.010028 hold_slack_ns=0.009063

The DRC deck ran on 128 of the die's 640 windows, and the SRAMs are black boxes taken as their LEF pins. The routing check held nets with a non-default rule to the LEF's spacing, so the 64 nm trunk rule was judged only by the project's own report, which found the trunk pieces beside reserved M7 tracks (see trunk_rule.rst). Power, IR drop and the logic groups were not part of this run.
