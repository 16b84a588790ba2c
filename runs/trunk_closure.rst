Clock trunk closure
===================

The clock-trunk rule asks for trunk wires on M6 and M7 only, apart from the vias at their pins, at 64 nm from every other shape, with each reserved M7 track counted as a chip route. Run 15 missed it on 1,703 trunk shapes, nearly all of them vertical M7 trunk wires on a free track 32 nm from a reserved one, and on 79 pieces off M6 and M7. The first attempt, drawing the M7 trunk wires off the grid (run 8, runs/trunk_rule.rst), broke the kit's RIGHTWAYONGRIDONLY rule on M7 and was not kept. The runs below are on the widened die (319.680 x 199.800 um) with the pins at their fixed positions. Figures are from ``make check-manufacturability`` on the routed DEF, the router's checker and the flow's own timing at the stage named.

============  =====================================================  =========  ==========  ============  ==========  =======================
run           change                                                 spacing    off layers  off the       router      flow setup / hold (ps)
                                                                     misses     (nets)      trunk tracks  DRC
============  =====================================================  =========  ==========  ============  ==========  =======================
16            stock grid, as in run 15                               1,804      84          111 nets      0           +19.5 / +0.1 (ECO)
17            M7 grid made the trunk pattern before routing          0          86          0             0           +19.7 / +1.4 (route)
18            grid from the floorplan on, tree cells moved off       2          0           0             0           +6.0 / +8.6 (ECO)
              the M6 straps, trunk nets held on M6 and M7
19            keep-outs beside the grid's M7 via stacks, touching    n/a        n/a         n/a           9,144       not judged
              the stacks
20            keep-outs above and below the stacks, 48 nm clear      1          1           0             0           +20.0 / +8.7 (ECO)
21            every tree cell held during legalization, clearance    0          2           0             0           +17.6 / +8.7 (ECO)
              stage for spacing
22            clearance stage also moves tree cells                  0          0           0             0           +17.6 / +7.5 (final)
============  =====================================================  =========  ==========  ============  ==========  =======================

Attempt 2: the trunk track pattern
----------------------------------

The kit binds right-way M7 wires to the block's own routing grid, which the DEF defines. Run 17 replaced the M7 grid, which had held the two free stock tracks of every three, with one pattern midway between each two reserved tracks (0.112 + 0.192 j um from the die's west edge), for trunks and signals alike. A wire there keeps 64 nm to both reserved neighbours and covers the two stock tracks between them. The spacing misses fell from 1,804 to 0 and the M7 wires off the trunk tracks from 111 nets to 0, with no router violation and no loss of timing. Signals keep a third of the stock M7 tracks, which their low use of M7 allows. The router still wrote 3,827.5 um of the trunk near pins without its double spacing, as its log says (tools/README.rst gives the line).

Run 18 makes the trunk pattern the platform copy's M7 grid from the floorplan on, so placement and global routing see it too.

The 79 pieces off M6 and M7
---------------------------

Run 17 still had 86 trunk nets with pieces off their layers. Two causes accounted for all of them:

* M5 stubs of 0.3 to 0.5 um at the pins of tree cells that stood under an M6 supply strap (0.288 um wide, every 2.7 um). The via stack could not land on M6 above the pin and stepped along M5 to the first free track past the strap. The clock ports on M6 added none.
* Trunk nets that feed clock gates were routed on the signal layers, with M2 to M4 pieces up to 2.5 um long, because the clock layer range of the router leaves out nets that reach a clock gate's clock pin.

Run 18 moves every cell on a trunk net to the nearest row that keeps its outline 0.1 um from the straps, after the tree is built (132 of 651 cells moved), and holds the trunk nets on M6 and M7 by name. The pieces off the layers fell to none.

The last misses
---------------

Run 18 left two trunk wire ends 63 nm from the M7 pads of the grid's M6 to M8 via stacks, which stand on the stock track beside the trunk track. Keep-outs on that trunk track beside each stack shorted the stacks in the router's checker when they touched them (run 19, 9,144 markers, not kept). Run 20 puts them above and below each stack, 48 nm clear, and the misses on the stacks ended. It left one signal line end 59 nm from a trunk wire by the diagonal, which the router's double spacing does not cover, and one M5 stub of 0.37 um at a cell whose M6 tracks were all held by other trunk spines. Twelve tree cells had also been pushed back under a strap by the legalization that followed their move, though only one of them then missed. A routing trial with the trunk nets routed first did not change the two misses it was run on, and was not kept.

Run 21 holds every tree cell in place while the others are legalized, which left none under a strap, and adds a clearance stage after the ECO. The stage reads the manufacturability report's list of trunk shapes that miss. A signal net too close to a trunk is routed again around a keep-out, which is the trunk shape grown by 32 nm so that the router's minimum spacing to it gives 64 nm. Two trunk nets were left with M5 pieces beyond the reach of their pins, the stub under the trunk spines and two via pads just past 0.2 um. Run 22 lets the stage move such a cell to the nearest empty spot two or more rows away, clear of the straps, and route its nets again. Two cells moved, and the report is clean:

::

    pass  reserved tracks
    pass  clock trunks
    pass  clock leaves
    pass  padding
    PASS: manufacturability of build/pnr/final/6_final.def

Attempt 3, a trunk designed by script from the floorplan, was not built, because attempt 2 with these fixes met the rule. The tree is the tree builder's, with 162 trunk nets, and the clearance stage mends what the router leaves, so a later layout may again need the stage to move cells or reroute nets. The report's probes (``make check-manufacturability-probes``) move one trunk wire onto the stock track beside a reserved one and one signal wire onto a reserved track of the clean layout, and the report fails on each.

Outline and pins
----------------

Run 16 widened the die by 3.456 um on the east and west to 319.680 x 199.800 um (1.600:1, 63,872 um2) around the frozen core, and placed the pins by interface at the fixed positions of flow/pins.tcl. ``make check-floorplan`` passes all 13 items on the placed design, the two new ones included. On a copy of the placed DEF with the old die width (314.928 um) and ``video_rgb[0]`` moved 0.48 um north, it failed as it must::

    MISS  outline      die 314.928 x 199.800 um, 1.5762:1, 62,923 um2 (at most 63,873 um2, 1.599 to 1.601:1)
    MISS  pin order    190 pins by interface, 0.96 um apart, clocks on M6 and the rest on M4; video_rgb[0] at y 173.820, not 173.328, video_rgb[0] moved since the floorplan, ...
    FAIL: 3 of 13 items missed
