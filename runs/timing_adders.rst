Full adders in the lanes' multipliers
=====================================

After the core-reset fix of the second review (R20), the layout was rebuilt from synthesis. The route stage stopped at global route, because setup slack without the scan ports was below its limit of -20 ps (run 12). The worst paths ran through stage 1 of the lanes, the product of a gain and the depth offset, which is built as a chain of FAx1 cells::

    Startpoint: g_lane[4].u_lane.depth_zero[0]$_DFFE_PP_
    Endpoint: g_lane[4].u_lane.product1[14]$_DFFE_PP_
         1    1.8   72.3   38.1  467.2 ^ _061684_/CON (FAx1_ASAP7_75t_L)
         1    1.8   53.0   36.3  503.5 v _061686_/CON (FAx1_ASAP7_75t_L)
         1    1.8   73.8   45.3  548.9 ^ _061688_/CON (FAx1_ASAP7_75t_L)
         ...
                                 -32.6   slack (VIOLATED)

Seventeen of the path's 25 cells were FAx1, each 36 to 98 ps with output slews of 50 to 90 ps. The kit has FAx1 in one size only, so repair could only swap its threshold voltage. Its repair at global route reached -20.6 ps and was taken back because it cost hold slack. Synthesis had met the period with 3 ps to spare by its layout estimate, so the chains lost about 35 ps between that estimate and the global route.

A trial moved the subtraction out of stage 1. Each lane formed its gain times DEPTH_ZERO in the cycle after taking the settings and subtracted that constant after the multiply (run 13, an RTL variant that was not kept). Synthesis then built a smaller multiplier for the same 0 ps aim, and global route stopped at -31.9 ps on the path from a gain register to ``product1``. The depth of logic was not the cause, so the variant was dropped.

The fix bars FAx1 in synthesis, so that adders are built from gates that repair can size (run 14). The netlist grew from 48,821 to 50,067 cells and from 9,041.8 to 9,620.7 um2 of routed standard cells, and utilization from 49.5% to 50.5%.

======  =====================================  ================  =============  ==============  ==========
run     netlist                                clock tree (ps)   global route   detailed route  ECO
======  =====================================  ================  =============  ==============  ==========
12      FAx1 allowed                           -35.9             -32.6          not run         not run
13      FAx1 allowed, constant subtracted      -34.6             -31.9          not run         not run
14      FAx1 barred                            -8.0              -17.4          -7.0            +1.9
======  =====================================  ================  =============  ==============  ==========

Slacks are setup at SS with the flow's constraints, scan ports aside. Hold after the ECO stage of run 14 is +9.1 ps at FF. Run 15 is the whole sign-off run of this layout.
