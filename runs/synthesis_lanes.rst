Trial synthesis of the lane counts
==================================

LANES sets the size of the view renderer, and the specification asks for the value whose synthesis
comes nearest the planned 50,000 cells. The three legal values were synthesized from one state of
the RTL (digest ``73b1f0299fab``, the first 12 hex digits of the SHA-256 of the files of
``rtl/files.f`` joined in order) by ``make synth-lanes``, with the results in
``build/synth/lanes_N/``. Every build used the SS libraries in LVT and SLVT, the flow constraints
(``constraints/view_renderer_flow.sdc``, core clock 962 ps) and the settings of ``make synth``.

Results
-------

Cells and area count the standard cells alone. The 13 SRAM macros add 20,639.6 um2 at every lane
count. The estimated slack includes the layout estimate of wires, clock tree and buffers. The
unbuffered slack is timed with ideal clocks, wires by fan-out, and no buffers on high-fanout nets.

===== ====== ========= ========== ===== ============ =========== ==========
LANES cells  registers area (um2) SLVT  estimated    unbuffered  unbuffered
                                         slack (ps)   WNS (ps)    TNS (ps)
===== ====== ========= ========== ===== ============ =========== ==========
2     25,312 8,080     4,102.1    6.2%  +2           -37.8       -890
4     33,603 9,729     5,203.8    6.6%  0            -27.6       -632
8     48,777 13,034    7,323.3    7.1%  0            -42.9       -572
===== ====== ========= ========== ===== ============ =========== ==========

The synthesis estimate reports the clock met at all three counts (by 2, 0 and 0 ps). LANES = 8
comes nearest the planned size, 2.4% under 50,000 cells. The planned count was an estimate, and no
logic was added or removed to reach it. Each lane adds about 3,900 cells between 2 and 8 lanes.

Scan, the clock trees and timing repair will add to these counts (the layout plan allows 20 to
35% of area). The SLVT share stays far inside the specification's limit of 35%.

Worst paths
-----------

The same stage of the view lane is the latest path at every lane count: the disparity product,
``product1 <= gain[view0] * (depth0 - depth_zero)`` in ``view_lane``. The 9-bit difference is built
as a ripple of full adders ahead of the multiplier, 25 cells in all. Slacks marked est. come from
the layout estimate, the last row from the unbuffered timing.

===== ==================================== =================================== ==========
LANES start                                end                                 slack (ps)
===== ==================================== =================================== ==========
2     ``g_lane[1].u_lane.depth_zero[0]``   ``g_lane[1].u_lane.product1[15]``   +2.4 est.
4     ``g_lane[2].u_lane.depth_zero[0]``   ``g_lane[2].u_lane.product1[15]``   +0.4 est.
8     ``g_lane[6].u_lane.depth_zero[0]``   ``g_lane[6].u_lane.product1[15]``   +0.3 est.
8     ``g_lane[0].u_lane.depth_zero[0]``   ``g_lane[0].u_lane.product1[15]``   -42.9
===== ==================================== =================================== ==========

Other paths within a few ps of the clock in the estimate:

- LANES = 2: ``u_gather.odd[5]`` to ``u_gather.g_tap[2].u_tap.slope_q[10]``, +3.3 ps.
- LANES = 4: ``u_row_sequencer.warp_start`` to ``g_lane[1].u_lane.next_free[2]``, +2.0 ps.
- LANES = 8: ``u_gather.disp_rd`` to ``g_lane[0].u_lane.queued[1]``, +1.6 ps.

The worst unbuffered endpoints at LANES = 2 and 4 lie elsewhere in the lane. The first passes
through nets of 67 to 104 loads, the second through nets of 15 to 18 loads at slews up to 176 ps.
The layout buffers such nets, so these figures are pessimistic:

- LANES = 2: ``g_lane[1].u_lane.target4[1]`` to ``g_lane[1].u_lane.fill4[1..6]``, -37.8 ps.
- LANES = 4: ``g_lane[1].u_lane.reverse4`` to ``g_lane[1].u_lane.u_assembler.current[22]``, -27.6 ps.

Synthesis settings
------------------

The Vt bias and the effort were chosen on the same RTL at LANES = 4:

====== ========== ========== ========== ============== ===== ========
effort leak_price area (um2) estimated  unbuffered     SLVT  run time
                             slack (ps) WNS / TNS (ps)
====== ========== ========== ========== ============== ===== ========
medium 0.04       5,223.2    +3         -44.6 / -1000  1.3%  12 s
high   0.04       5,198.9    +4         -72.2 / -1823  2.9%  37 s
medium 0.01       5,220.6    +5         -40.4 / -440   2.1%  11 s
high   0.01       5,203.8    0          -27.6 / -632   6.6%  50 s
====== ========== ========== ========== ============== ===== ========

The last row, kept in ``tools/synth.tcl``, has the best unbuffered WNS and nearly the least area.
The differences lie within what one build moves from another, so no setting is decisive.

Not checked
-----------

- No slack here comes from a layout. Every figure is the synthesis estimate or a timing without
  buffering, and the near-zero estimates leave no margin for what placement loses.
- The equivalence check ran at LANES = 4 only (``make equiv-synth``, equivalent).
- Earlier builds of other states of the RTL moved by up to 1% in cells and 15 ps in slack.

Without the full adder
----------------------

Synthesis later barred FAx1, whose chains in the lane multipliers could not be sized in layout (runs/timing_adders.rst). The three counts were synthesized again by ``make synth-lanes`` from the RTL of commit 794ab9e (digest ``9276962855ba``):

===== ====== ========= ========== ===== ============
LANES cells  registers area (um2) SLVT  estimated
                                         slack (ps)
===== ====== ========= ========== ===== ============
2     26,068 8,081     4,191.2    6.4%  0
4     34,486 9,730     5,291.6    5.9%  +2
8     50,067 13,035    7,457.3    10.8% +4
===== ====== ========= ========== ===== ============

LANES = 8 still comes nearest the planned size, 0.1% over 50,000 cells. Each lane now adds about 4,000 cells.
