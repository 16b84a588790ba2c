=========================
View renderer integration
=========================

The view renderer is integrated as a hard block, ``view_renderer``, laid out flat on ASAP7 with eight view lanes and its 13 SRAM macros inside. Its die is 319.680 x 199.800 um around a core of 312.768 x 195.480 um. It has three clock domains, one supply and 16 scan chains. Chip routes may cross it on every third M7 track, which the block keeps free. The function is specified in *View renderer specification* and the ports and their protocols in *View renderer interface*.


Views
=====

Release 1.4 is the release 1.3 layout with the ECO that makes the frame count crossing safe across core resets. Release 1.3 is the release 1.2 layout with the ECO that makes the settings crossing safe across register and core resets. Release 1.2 is the release 1.1 layout with the ECO that replaces the input FIFO's flush handshake, and release 1.1 is the release 1.0 layout with the ECO that adds the STATUS bit ``input_overflow``. ``make eco14-final`` writes release 1.4's routed database, ``build/eco14/final/6_final.odb``, together with its DEF, netlist and GDS, from release 1.3's database, which ``make eco13-final`` writes into ``build/eco13/final`` from release 1.2's, which ``make eco12-final`` writes into ``build/eco12/final`` from release 1.1's, which ``make eco-final`` writes into ``build/eco/final`` from the release 1.0 database of ``make final``. ``make views`` takes every view of release 1.4 from its database and writes the hand-off set to ``build/views/``, and ``make views-1.3``, ``make views-1.2``, ``make views-1.1`` and ``make views-1.0`` write the same sets of the earlier releases to ``build/views_1_3/``, ``build/views_1_2/``, ``build/views_1_1/`` and ``build/views_1_0/``. None of them rebuilds a layout, and a new database makes them write every view again. The pins, the outline, the clock trees and every released cell's place are the same in the five releases, so a chip can take release 1.4 in the place of any earlier one.

===================  ========================================  ============================================================
View                 File                                      Content
===================  ========================================  ============================================================
layout               ``view_renderer.gds``                     the routed block merged with the standard-cell layouts
abstract             ``view_renderer.lef``                     outline, pins, supply pins, every layer covered, M7 open
                                                               on the reserved tracks
timing, ``func``     ``view_renderer_func_ss.lib``,            timing models at SS (0.63 V, 100 C), FF (0.77 V, 0 C)
                     ``view_renderer_func_ff.lib``,            and TT (0.70 V, 25 C)
                     ``view_renderer_func_tt.lib``
timing, ``shift``    ``view_renderer_shift_ss.lib``,           timing models at SS and FF
                     ``view_renderer_shift_ff.lib``
netlist              ``view_renderer.v``                       Verilog of the routed block without fill and tap cells
parasitics           ``view_renderer_max.spef``,               parasitics for the max and the min RC corner
                     ``view_renderer_min.spef``
constraints          ``view_renderer_func.sdc``,               constraints of each mode, standing alone, with the port
                     ``view_renderer_shift.sdc``               budgets resolved for this layout
manufacturability    ``view_renderer_manufacturability.rpt``   the product's three rules measured on the routed DEF
view check           ``check.log``                             the check of every view above against the netlist's ports
===================  ========================================  ============================================================

The GDS is merged from the database's DEF, and the kit has no layout of the SRAMs, so it holds their LEF abstracts as black boxes. The DEF (``build/eco14/final/6_final.def``) and the scan chain list (``build/eco14/scan_chains.txt``) are not copied but can be handed over as they are. The SDC that the final stage writes holds the layout flow's constraints and is not meant for the chip.

The view check fails on a missing or empty file. It compares the pins of the abstract, of every timing view and of both SPEF files with the ports of the netlist. It also requires the abstract's SIZE to equal the DEF's DIEAREA, each Liberty library to be named after its file, and each SDC to stand alone.

Timing views
------------

Each timing view is written in a session of its own with only that corner's libraries loaded, so the fast views keep the fast clock-to-output. A view is written from the sign-off constraints of its mode without ``set_driving_cell``, because the model would otherwise count the driver into every arc. Clocks are propagated, and the parasitics are the view's SPEF. The views hold the on-chip-variation derates of the sign-off constraints (5%, and 10% on the SRAMs), which the chip must not apply again. The library name inside each file is the file name without ``.lib``, for example ``view_renderer_func_ss``.

In mode ``func`` the pins ``scan_en``, ``scan_mode`` and ``scan_in`` have no arcs, because the mode holds them. In both modes ``reg_wdata[31:16]`` have none, because the block does not read them. Each reset pin has a setup arc against its own clock and no hold arc. Exceptions with ``-to`` or ``-through`` are not kept in a timing view, so the chip applies those listed under Exceptions.

Parasitics
----------

The kit has one set of extraction rules. Sign-off times the slow corner with the max RC corner and the fast corner with the min RC corner, and takes both from that one set. The two SPEF files are therefore the same extraction of the routed database with the kit's rules, written twice, and they are identical. The slow and typical views are written with the max file and the fast views with the min file.

Constraints
-----------

The sign-off constraints set each port budget against the mean arrival of its clock at the block's registers, through a procedure of the sign-off command. ``make views`` reads each mode file with that procedure on the routed database and its SPEF at SS, and writes every port budget as a plain number against its clock. An input budget is raised by the mean arrival and an output budget lowered by it, so the 3.0 ns video budget is written as ``set_input_delay -clock video_clk -max`` with 3000 ps plus the mean arrival of ``video_clk``. The first line of each file names the database and the mode.

The mean arrival is taken at SS. The numbers therefore hold for this layout only, at SS and with propagated clocks. The insertion delay is shorter at FF, so hold at the chip's pins is judged with the fast timing views and not with these files. Every other command of the mode file is kept as it is, including the clocks, uncertainty, derates, case analysis, drive and load, false paths and maximum delays. ``make views`` reads each written file again in a session of its own and requires the worst setup and hold slack of every port path at SS to lie within 40 ps of the slack under the sign-off file. The plain numbers are the less pessimistic, because sign-off counts from the early or late arrival at one register near the mean.

Manufacturability report
------------------------

The report is written by the project's manufacturability check from the routed DEF. A rule that the layout misses is reported and does not stop the other views, while a crash of the check or a report without its summary stops ``make views``.


Port timing
===========

An input budget is the time after the clock edge at which the chip presents the input at the latest, and an output budget is the time the chip needs before the next edge. Both count from the mean arrival of the clock at the block's registers. Every minimum budget is 0. The hand-off SDC holds these budgets shifted by the mean arrival of the layout it was resolved from.

.. list-table::
   :header-rows: 1
   :widths: 44 16 20 20

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``video_valid``, ``video_frame_start``, ``video_line_start``, ``video_rgb``, ``video_depth``
     - ``video_clk``
     - input 3.0 ns
     - input 4 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input 10 ns
     - input 4 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output 10 ns
     - output 4 ns
   * - ``panel_ready``
     - ``core_clk``
     - input 385 ps
     - input 4 ns
   * - ``panel_valid``, ``panel_data``, ``panel_frame_start``, ``panel_line_start``
     - ``core_clk``
     - output 480 ps
     - output 4 ns
   * - ``scan_in``
     - chain's clock
     - held at 0
     - input 4 ns
   * - ``scan_out``
     - chain's clock
     - false path
     - output 4 ns

The sign-off constraints drive every input with BUFx4_ASAP7_75t_L and load every output with 5 fF. The clock uncertainty is 30 ps for setup and 8 ps for hold on every clock. ``panel_ready`` drives the hold enable of the panel output registers within the same cycle, which leaves it 962 - 385 - 30 = 547 ps inside the block.


Exceptions
==========

Liberty carries no exception with ``-to`` or ``-through``. The table lists every exception and case analysis of the two mode files, what the timing views keep of it, and what the chip must apply.

.. list-table::
   :header-rows: 1
   :widths: 24 9 20 23 24

   * - Constraint
     - Mode
     - In the timing views
     - The chip applies
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``, ``scan_mode`` and ``scan_in[*]``
     - ``func``
     - kept, the pins have no arcs
     - the same values on the nets that drive these pins
     - the test inputs are tied low in use
   * - ``set_case_analysis 1`` on ``scan_en`` and ``scan_mode``
     - ``shift``
     - kept
     - the same values in its shift mode
     - the tester holds both high for the whole shift
   * - ``set_false_path -to`` on ``scan_out[*]``
     - ``func``
     - not kept, ``scan_out`` has clock-to-output arcs
     - ``set_false_path -through`` the block's ``scan_out`` pins
     - the tester reads a chain's last flop only while shifting
   * - ``set_max_delay -ignore_clock_latency`` from each reset port, with an input delay of 0 on its clock
     - both
     - a setup arc against the reset's own clock
     - a maximum delay of its own on the path to each reset pin, or a false path from an unclocked reset source
     - the reset is asynchronous and reaches only the first flop of a two-flop synchronizer in the block, within one period of its clock (10 ns in ``shift``)
   * - ``set_false_path -hold`` from each reset port
     - both
     - kept, the reset pins have no hold arc
     - nothing
     - the synchronizer makes hold meaningless
   * - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` between two clocks, 962 ps between ``core_clk`` and either other clock in ``func``, 6,734 ps between ``video_clk`` and ``reg_clk`` in ``func`` from release 1.1, and 10 ns between every pair in ``shift``
     - both
     - not kept, and no arc relates a pin to a second clock
     - nothing for the block's inside, which sign-off covers. A chip path that starts on one clock and reaches a pin whose arc names another is a crossing of the chip's own.
     - every path between the clocks ends in a synchronizer, carries a Gray count, or carries data held still until a synchronized signal qualifies them

The reset arcs of the views treat each reset as synchronous to its clock. The chip's reset sources are asynchronous to the block's clocks, so the chip sets its own bound on each reset path and no hold check. Only the two modes above are constrained, and no capture mode is timed.


Pins
====

The pins stand on the west and east edges in a fixed order by interface, and their positions follow from the die alone. Each interface starts with its clock and its reset, and each bus follows in bit order with bit 0 northmost. Consecutive pins are 0.960 um apart, and two interfaces on one edge 4.800 um apart. The column of each edge is centred on the die's height, so its first pin lies half the column's span above the middle of the die (99.900 um). Clock pins are on M6 and all other pins on M4, each centred on a track of its layer (M4 at 0.012 + 0.048 k um, M6 at 0.016 + 0.064 k um from the die's south edge).

==========  ====  =====  ==================================================================================
Interface   Edge  Pins   Order from north to south
==========  ====  =====  ==================================================================================
video       west  43     ``video_clk``, ``video_rst_n``, ``video_valid``, ``video_frame_start``,
                         ``video_line_start``, ``video_rgb[0:29]``, ``video_depth[0:7]``
register    west  77     ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[0:7]``,
                         ``reg_wdata[0:31]``, ``reg_ack``, ``reg_rdata[0:31]``
scan        west  34     ``scan_en``, ``scan_mode``, ``scan_in[0:15]``, ``scan_out[0:15]``
panel       east  36     ``core_clk``, ``core_rst_n``, ``panel_ready``, ``panel_valid``, ``panel_frame_start``,
                         ``panel_line_start``, ``panel_data[0:29]``
==========  ====  =====  ==================================================================================

The floorplan places the pins as follows, with y measured from the die's south edge.

==========  ==================  =========  =====  ==================  =========  =====
Interface   First pin           y (um)     Layer  Last pin            y (um)     Layer
==========  ==================  =========  =====  ==================  =========  =====
video       ``video_clk``       178.128    M6     ``video_depth[7]``  137.820    M4
register    ``reg_clk``         133.008    M6     ``reg_rdata[31]``   60.060     M4
scan        ``scan_en``         55.260     M4     ``scan_out[15]``    23.580     M4
panel       ``core_clk``        116.688    M6     ``panel_data[29]``  83.100     M4
==========  ==================  =========  =====  ==================  =========  =====

Data flows from west to east, so the video source and the register master connect on the west and the panel formatter on the east.


Clocks
======

=============  =====  =======================================  ===========  ================================================
Clock          Edge   Source and rate in ``func``              ``shift``    Drives
=============  =====  =======================================  ===========  ================================================
``core_clk``   east   seven times the video reference,         10 ns        core units, FIFO read side, the clock pins of
                      148.5 MHz x 7 = 1,039.5 MHz (962 ps)                  all 13 SRAMs
``video_clk``  west   the video reference, 148.5 MHz           10 ns        video capture, FIFO write side
                      (6.734 ns)
``reg_clk``    west   the register bus clock, 50 MHz (20 ns)   10 ns        register port, transfer register, status bits
=============  =====  =======================================  ===========  ================================================

The block treats the three clocks as asynchronous to each other, even though ``core_clk`` is derived from the video reference. Every path between them ends in a synchronizer, carries a Gray count, or carries data held still under a synchronized request, and the block bounds these paths itself, so the chip needs no phase relation between the clocks. Their rates do matter. The row budgets count 15,400 core cycles for each 2,200-clock source line, so ``core_clk`` must run at its full rate whenever video arrives (*View renderer specification*, section "Row timing and budgets").

The block builds its own tree for each clock from its pin, and the SRAM clock pins hang on the core tree as leaves. The skew of the core tree at the registers is limited to 80 ps. The insertion delay from each clock pin to the mean of its registers, at SS in the layout of release 1.0 (run 24), which the ECO of release 1.1 keeps within 1 ps, is 284 ps for ``core_clk``, 218 ps for ``video_clk`` and 74 ps for ``reg_clk``, and the timing views carry it as their clock tree path. The chip's launch and capture must allow for it, because the port budgets count from that mean.


Resets
======

Each domain has an active-low reset, asserted and released asynchronously and synchronized in the block by two flops of its own clock. A reset must be held low for at least four edges of its clock while that clock runs. The resets may be asserted in any order and together.

At power-up all three resets must be asserted together with their clocks running. ``reg_rst_n`` must stay low for at least four ``reg_clk`` edges after ``core_rst_n`` has gone low, and ``core_rst_n`` must stay low until at least the fourth ``reg_clk`` edge after ``reg_rst_n`` has gone low. Both rules hold for every release. The register side then finds the core not yet released from its reset and returns the transfer register, which a register reset alone keeps, to its reset value. With a shorter core reset at power-up the core can leave its reset on power-up values of its synchronizers and use the transfer register's power-up contents. A core or video reset flushes the video FIFO through a handshake between the two domains, which completes only while both clocks run.

If edge k is the first edge of a reset's clock that samples the reset high again, each port first accepts a transfer as follows. *View renderer interface*, section "Resets at the ports", gives the behaviour of every port during and after each reset.

===============  =============  ================  ================================================================
Reset            Clock          Minimum low time  First accepting edge
===============  =============  ================  ================================================================
``reg_rst_n``    ``reg_clk``    4 edges, 80 ns    k + 2, a request sampled high there is performed
``core_rst_n``   ``core_clk``   4 edges, 3.85 ns  k + 2, where ``panel_ready`` is first used, and the first pixel
                                                  is pixel 0 of line 0 of a frame after the flush and a frame start
``video_rst_n``  ``video_clk``  4 edges, 26.9 ns  k + 9 from release 1.2 and k + 5 in releases 1.0 and 1.1, while
                                                  ``core_clk`` runs and the core is out of reset
===============  =============  ================  ================================================================

From release 1.2 the chip's reset sequencing may rely on the following. The core and video resets may be asserted alone, together or overlapping in either order, again during the flush of an earlier one, and with either clock stopped during or after them. No pixel captured before the flush ends on either side reaches the panel. Once both clocks run and neither reset is asserted, each side of the FIFO leaves its flush within 12 edges of its own clock and 9 of the other's (*View renderer specification*, section "Input FIFO flush"). After a core reset the video port accepts pixels again from the ninth ``video_clk`` edge after core edge k + 2.

From release 1.3 the chip's reset sequencing may also rely on the following for the register and core resets. They may be asserted alone, together or overlapping in either order, again in any phase of a COMMIT, and with either clock stopped during or after them. A register reset keeps a COMMIT that the core has not yet taken, and the core takes it when its clock runs. A register reset that is in force before the register side has released the core from a core reset is a joint reset and returns the settings to their reset values. Once both clocks run and no reset is asserted, the core's settings equal the last committed set, or the reset values after a joint reset, within 16 ``reg_clk`` edges and 4 ``core_clk`` edges (*View renderer specification*, section "Settings crossing"). A COMMIT's ``reg_ack`` comes at edge n + 4 with the core running out of reset, one register cycle later than in releases 1.0 to 1.2. A COMMIT that meets a core reset is acknowledged before or after the reset, and the committed set is used after the reset in either order.

**Errata of releases 1.0 to 1.2.** Four faults of the settings crossing are fixed in release 1.3. A chip that keeps one of the earlier releases must avoid or allow for them as follows.

* A register reset while ``core_clk`` is stopped and a COMMIT is open withdraws the COMMIT. Do not assert ``reg_rst_n`` while a COMMIT is waiting for its ``reg_ack`` with ``core_clk`` stopped, or write the COMMIT again after the register reset.
* A register reset in the two register cycles after the core has left a core reset can leave the core with the old set while the transfer register holds the reset values, or with ``core_clk`` stopped at that moment, a mixture of the two. Do not release a core reset alone within about ten ``reg_clk`` cycles before asserting ``reg_rst_n``, or follow such a register reset with a COMMIT of the full set.
* A core reset that takes hold at the core edge of a COMMIT's take can let ``reg_ack`` come for a set that the core never took. The core still receives the set after the reset, so only the software's view of the acknowledge is early. Software that must know that the core has the set should read ``core_in_reset`` after the ``reg_ack`` and wait for it to read 0.
* After a core reset the register side can send the settings twice, and ``commit_pending`` then reads 1 with no COMMIT until the next frame start. The set is the committed one, so software must not take ``commit_pending`` after a core reset as a sign of a COMMIT of its own.

**Erratum of releases 1.0 and 1.1.** After a joint reset of the core and video domains, a video reset that falls within about eight ``video_clk`` edges of the joint release can end the FIFO's flush on the core's acknowledge of the joint flush, if ``core_clk`` is stopped and restarted around it. Words of earlier rows, with their frame starts, can then reach the panel and set overrun. A chip that uses release 1.0 or 1.1 must keep ``core_clk`` running from a joint reset until at least eight ``video_clk`` edges after ``video_rst_n`` is released, or not assert ``video_rst_n`` again in that time. Release 1.2 fixes the handshake, and its ``video_rst_n`` row above gives the edge that moves.

**Erratum of releases 1.0 to 1.3.** A core reset clears the frame count's Gray bits on one core edge, and they can reach the register side on different ``reg_clk`` edges. A FRAME_COUNT read in the first few register cycles after a core reset can therefore return a value that is neither the count before the reset nor 0. Release 1.4 fixes this. Software that reads FRAME_COUNT across a core reset should read it again after STATUS has shown ``core_in_reset`` at 1 and then at 0, or take the count as 0 after the reset. Every Gray bit reaches the register side within two ``reg_clk`` edges of the core's reset indication, and the next access after a STATUS read is sampled at least three edges after it, so a FRAME_COUNT read made after ``core_in_reset`` has been seen at 1 returns 0 or a later count. The bit must be seen at 1 first, because a STATUS read sampled before the register side has seen the reset still returns 0.


Reserved M7 tracks
==================

M7 is vertical with a pitch of 64 nm on the kit's grid, track i lying at 0.016 + 0.064 i um from the die's west edge. Every third track from track 0 is reserved for chip routes that cross the block::

    x_n = 0.016 + 0.192 n  um      n = 0, 1, ..., 1664

The die of 319.680 um holds 1,665 reserved tracks. The abstract leaves a strip open around each of them and covers the rest of M7.

=========================================  ================================================
Item                                       Value
=========================================  ================================================
offset of track 0 from the west edge       0.016 um
pitch of the reserved tracks               0.192 um (three M7 tracks)
open strip                                 0.096 um wide, centred on x_n
obstruction between two strips             0.096 um wide, centred on 0.112 + 0.192 n um
chip route on a reserved track             0.032 um wide (minimum), centred on x_n
=========================================  ================================================

A minimum-width chip wire on a reserved track keeps the kit's 32 nm spacing to the obstruction on either side. The obstructions carry ``DESIGNRULEWIDTH 0.032``, because every M7 shape of the block is a minimum-width wire, and a router would otherwise space them as wide shapes (72 nm) and close the strips. The block routes M7 only on its own grid midway between two reserved tracks, at 0.112 + 0.192 n um, so every M7 wire of the block keeps 64 nm to a chip route on a reserved track, and the abstract's check requires every such track to lie wholly under the obstruction.

The block draws nothing on a reserved track. The via stacks of its power grid between M6 and M8 stand on free tracks at 0.080 + 2.304 k um, 32 nm from the nearest reserved track, which is the kit's minimum spacing. The reserved tracks line up with the chip's M7 tracks only under three conditions:

* The chip uses the kit's M7 grid, with tracks at 0.016 + 0.064 i um from its origin.
* The block's west edge lies a multiple of 64 nm from the chip's origin.
* The block is not mirrored east to west (R0 or MX only), because the tracks are counted from its west edge.

M8 and M9 carry the block's power grid, so chip signals cross the block only on the reserved M7 tracks.


Power
=====

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M9 straps of its grid, 1.6 um wide at a pitch of 21.6 um for each net, ``VDD`` and ``VSS`` alternating 10.8 um apart and running north to south over the full height of the core. In the release layout there are 15 ``VSS`` straps centred at 8.856 + 21.6 k um and 14 ``VDD`` straps at 19.656 + 21.6 k um from the west edge. The chip's grid connects to these straps.

Below the pins, M8 straps of 0.544 um at a pitch of 5.4 um for each net lie over the M6 straps of 0.288 um and join them through the M7 via stacks. M5 straps of 0.12 um at the same pitch feed the followpin rails on M1 and M2, and further M5 straps cross the SRAMs' M4 supply pins.

The block's own static IR drop, from its supply pins to its cells, is limited to 3% of the supply on each rail in its sign-off. The block's measured drop is 0.535% on ``VDD`` in the layouts of releases 1.0 and 1.1 (runs 24 and 28), an estimate that feeds the grid over every M9 strap and adds the assumed SRAM powers. The drop of the chip's grid up to the block's pins adds to the block's own, so the chip's grid may take at most the chip's limit less the block's drop.


Scan
====

The block is full scan with 16 chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and lies within one clock domain, which shifts it. In the layout of release 1.4 chains 0 to 13 are on ``core_clk`` with 878 or 879 flops each, but chain 7 with 884, chain 14 is on ``video_clk`` with 397 flops and chain 15 on ``reg_clk`` with 387. Release 1.3 had 355 flops in chain 15, release 1.2 had 878 flops in chain 0 and 347 in chain 15, release 1.1 had 879 flops in chains 6 and 7 and 393 in chain 14, and release 1.0 had 389 in chain 14 and 343 in chain 15. Each ECO added its flops in mid-chain, release 1.2's took the two flops that it replaces out of chains 6 and 14, and release 1.3's took its replaced flop out of chain 15. Chain 15 grows by the 32 new flops of release 1.4 (``gray_last`` and ``gray_held`` of the frame count's synchronizer), which follow ``u_register_port.u_settings_transfer.core_release``. Each link runs from a flop's QN output to the next flop's SI input, so a bit is inverted at every flop, and the test patterns must follow the chain list. No chain ends on the first stage of a synchronizer. The SRAMs are not scanned.

==========  ===========  =============  ====================  ========================================
Mode        ``scan_en``  ``scan_mode``  ``scan_in``           Clocks
==========  ===========  =============  ====================  ========================================
``func``    0            0              held at 0             functional periods
``shift``   1            1              driven by the tester  all three at 10 ns (100 MHz)
==========  ===========  =============  ====================  ========================================

``scan_en`` is the shift enable of every scan flop and the test enable of all 34 clock gates, so it opens every gate while it is high. ``scan_mode`` holds the enable of every SRAM low, so shifting leaves the memories untouched. Both are held constant in each mode, so neither mode times a change of them.


Speed grade 1,188 MHz
=====================

The speed grade is a second implementation of release 1.4, with its function, ports, protocols, die, core and pin positions, laid out anew for ``core_clk`` at 1,188 MHz (841.75 ps), eight times the video reference. It drops into the same place on the chip as release 1.4. ``make grade-final`` writes its routed database to ``build/grade/pnr/final/6_final.odb`` with the DEF, netlist and GDS, and ``make grade-views`` writes its hand-off set, with the same file names and the same check as release 1.4's, to ``build/grade/views/``. Its scan chain list is ``build/grade/pnr/scan_chains.txt``.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 1.4
     - Speed grade
   * - ``core_clk``
     - 1,039.5 MHz (962 ps), seven times the video reference
     - 1,188 MHz (841.75 ps), eight times the video reference
   * - bounds on paths between ``core_clk`` and the other clocks, and on ``core_rst_n``
     - 962 ps
     - 841.75 ps
   * - core clock tree
     - the tree builder's
     - a trunk designed from the floorplan, with the tree builder's leaf trees under its taps (*View renderer specification*, section "Core clock trunk")
   * - ``core_clk`` insertion delay to the mean of its registers
     - 284 ps at SS (release 1.0, run 24)
     - 335 ps at SS and 208 ps at FF, with extracted wires (run 78)
   * - scan chains
     - chains 0 to 13 on ``core_clk`` with 878 to 884 flops
     - chains 0 to 13 on ``core_clk`` with 879 flops, but chains 6 and 13 with 880, and chains 14 (397 flops) and 15 (387 flops) as in release 1.4
   * - assumed SRAM power
     - 27 mW
     - 30.9 mW (3.43, 2.29 and 1.15 mW a macro)

The port budgets are the same in picoseconds: 3.0 ns on the video inputs, 10 ns each way on the register port, 480 ps on the panel outputs and 385 ps on ``panel_ready``, each counted from the mean clock arrival at the block's registers, so the chip's launch and capture must allow for the grade's own insertion delay. ``video_clk`` and ``reg_clk`` keep their periods and their trees. The reset rules of release 1.4 hold unchanged, counted in edges of each clock, and the row budget of 15,400 core cycles for each 2,200-clock source line leaves more room at eight core cycles a video clock. The grade's figures and open items are given in the README's results table for the grade.


Estimates
=========

The kit's SRAMs have typical timing views only. Every timing view, the block's sign-off timing and the insertion delay therefore take the typical SRAM arcs at every corner, derated by 10%. Power and the IR drop add assumed SRAM powers of 3 mW for each 256x256, 2 mW for each 256x128 and 1 mW for each 256x64 macro, 27 mW in all (*View renderer specification*, section "Power grid"). The power, the IR drop and every figure that depends on an SRAM arc are estimates.


Open items
==========

The results table of the README gives the state of every sign-off check and own check of the release. Releases 1.0 to 1.2 keep the settings-crossing errata above, which their benches show, and release 1.3 fixes them. Releases 1.0 to 1.3 keep the frame count erratum, which release 1.4 fixes. The manufacturability report in the views gives the state of the product's three rules for the database that the views come from, and it is clean for the layouts of releases 1.0 to 1.3 (runs 24, 28, 42 and 49).
