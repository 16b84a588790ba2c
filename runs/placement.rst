Placement at four and eight lanes
=================================

The first placement (run 2) took the four-lane netlist, 33,279 cells, through the floorplan, the power grid, the scan swap and stitch and timing-driven placement. A trial global route showed the hottest spot at 119% over the depth buffers, which stood stacked in the west mouth of the central band and blocked M1 to M4 there. They were moved clear of the band, and slack and congestion both improved. The placed design then met the clock with the flow's constraints.

After the trial synthesis set LANES to 8, the same flow placed the eight-lane netlist (run 3). Placement grew the cells by a factor of about 1.19 (scan flops and repair buffers), and the outline sized with a growth factor of 1.30 held 48.8% utilization.

====================== ========================= =========================
figure                 run 2, LANES 4            run 3, LANES 8
====================== ========================= =========================
setup WNS at SS        +42.1 ps                  +19.3 ps
setup TNS              0                         0
hottest global cell    114% (color macro 2 pins) trial route, 109 tracks short on 105 edges
region density         band 45.1%, others < 40%  within 60% (floorplan check)
SLVT share             5.8%                      3.6%
====================== ========================= =========================

The worst placed paths at eight lanes, from build/pnr/place/worst_paths.txt::

    slack  stages  startpoint                                  endpoint
    19.3   22      u_gather.g_tap[2].u_tap.c_q[0]              u_gather.g_tap[2].u_tap.slope_q[10]
    49.2   26      u_row_sequencer.gather_start                u_view_map.line_acc[1][14]
    70.0   23      g_lane[0].u_lane.gain[0][3]                 g_lane[0].u_lane.product1[14]
    72.6   29      g_lane[6].u_lane.depth_zero[0]              g_lane[6].u_lane.product1[15]

The lane's disparity product, a nine-bit subtraction ahead of an eight-by-nine multiply in one stage, is the longest logic in the design. It met the clock at every stage but has the least margin after routing.
