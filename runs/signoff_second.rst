Whole sign-off of the rebuilt layout
====================================

Run 15 is the second whole sign-off run, started by ``signoff run signoff/view_renderer.toml -j 8 --record`` on commit 29fcc49. It judged the layout of run 14 (synthesis without FAx1, the flow of commit 079373e) with the bench of the second review folded into twelve runs, and took 67 minutes at eight cores. Its figures are in runs/signoff.csv. ::

    PASS  slack        36 of 36 items passed, 1934 s
    PASS  clocks       22 of 22 items passed, 2623 s
    PASS  electrical   13 of 13 items passed, 1927 s
    PASS  gatesim      24 of 24 items passed, 2532 s
    PASS  mutants      2 of 2 items passed, 3665 s
    SIGNOFF PASS view_renderer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier whole run on commit 079373e was stopped after its design check had failed on sixteen bench runs and on the bench reaching inside the design (runs/review_cases.rst). Its mutation, gate-level, power and IR checks could not build the bench.

=============================  =====================  =====================
item                           run 10 (633c37b)       run 15 (29fcc49)
=============================  =====================  =====================
setup, func, SS                +21.9 ps               +7.5 ps
hold, FF                       +7.4 ps                +6.9 ps
clock slew, TT                 64.1 ps (fail)         40.4 ps
worst data slew, SS            326.5 ps (fail)        304.1 ps
static IR drop, VDD            0.52%                  0.46%
power, workload, TT            70.8 mW                71.1 mW
synthesized cells              48,932                 50,054
routed cell area               9,464 um2              9,621 um2
line coverage                  99.8%                  99.8%
mutants                        pass                   pass, 30 of 30 and 17 of 20
verdict                        FAIL                   PASS
=============================  =====================  =====================

The worst setup path is again a lane's product, ``g_lane[0].u_lane.depth_zero[0]`` to ``g_lane[0].u_lane.product1[15]``, and the worst hold path a color-ring write input (``u_color_ram_1.u_macro/wd_in[17]``). Paths through the SRAMs rest on their typical-only views, and power and IR drop on the specification's assumed SRAM powers, so those figures are estimates.

The command's verdict does not cover the product's clock-trunk rule. The project's own report (``make check-manufacturability`` on the same layout) still finds 1,703 trunk shapes nearer than 64 nm and 79 trunk pieces off M6 and M7, so the block is not signed off (signoff/pending, finding R16). The other own checks pass on this layout: utilization 50.49%, core skew 49.0 ps at SS and 30.8 ps at FF, SLVT 4.99%, gather latency 7 cycles, 16 of 16 scan chains, and no unknown output in the four-state run.

What the run did not cover in full: DRC ran on 128 of the die's 640 windows, LVS traced metal and vias to the cell pins with the SRAMs as black boxes, and the RTL check proved 40,860 of 41,234 compare points and left 374 in the lanes' products to 64 random runs of 20,000 cycles.
