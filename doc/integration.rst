=========================
View renderer integration
=========================

The view renderer is integrated as a hard block, ``view_renderer``, laid out flat on ASAP7 with eight view lanes and its 13 SRAM macros inside. It has three clock domains, one supply and 16 scan chains. Chip routes may cross it on every third M7 track, which the block keeps free. The function is specified in *View renderer specification* and the ports and their protocols in *View renderer interface*.


Views
=====

The views are built by the layout flow from the synthesized netlist. ``make final`` runs the layout stages through the final one, and ``make views`` then writes the hand-off set to ``build/views/`` and checks that every view is there and that the abstract and each timing view have a pin for every port of the netlist.

================  ===========================================================  ==========================================================
View              Content                                                      Built by
================  ===========================================================  ==========================================================
GDS               the routed block merged with the standard-cell layouts       ``make views`` (``view_renderer.gds``)
LEF abstract      outline, pins, supply pins, every layer covered, M7 open     ``make views`` (``view_renderer.lef``)
                  on the reserved tracks
Liberty           timing views at SS, FF and TT, mode ``func``                 ``make views`` (``view_renderer_slow.lib``, ``_fast``,
                                                                               ``_typical``)
netlist           Verilog of the routed block without fill and tap cells       ``make views`` (``view_renderer.v``)
DEF               the routed block                                             ``make final`` (``build/pnr/final/6_final.def``)
SPEF              parasitics of the routed block, one set for all corners      ``make views`` (``view_renderer.spef``)
SDC, mode func    functional constraints                                       ``make views`` (``view_renderer_func.sdc``)
SDC, mode shift   scan shift constraints                                       ``make views`` (``view_renderer_shift.sdc``)
scan chain list   clock, length and flop order of every chain                  ``make place`` (``build/pnr/scan_chains.txt``)
================  ===========================================================  ==========================================================

The kit has no layout of the SRAMs, so the GDS holds their LEF abstracts as black boxes. One SPEF serves every corner, because the kit has one set of extraction rules. The SDC that the final stage writes (``view_renderer.sdc``) holds the flow's constraints, in which ``scan_en`` and ``scan_mode`` are free, and is not meant for the chip. Both mode files take the mean clock arrival from a procedure of the sign-off command, so a chip-level SDC restates the port budgets given under Port timing against its own clocks.

The reserved tracks lie 192 nm apart. Between two of them the abstract covers 96 nm of M7 and leaves a strip of 96 nm open around each reserved track, so a 32 nm chip wire on that track keeps the 32 nm minimum spacing to the block. The obstructions carry ``DESIGNRULEWIDTH 0.032``, because every M7 shape of the block is a minimum-width wire, and a router would otherwise space them as wide shapes (72 nm) and close the strips.

Each timing view is written in a session of its own with only that corner's libraries loaded, so the fast view keeps the fast clock-to-output. They are written from the functional constraints without ``set_driving_cell``, with propagated clocks and the routed parasitics, and they hold the on-chip-variation derates of the sign-off constraints (5%, 10% on the SRAMs), which the chip must not apply again. Exceptions with ``-to`` or ``-through`` are not kept in the views, so the chip sets the false path to ``scan_out`` in mode ``func`` itself. ``scan_en``, ``scan_mode`` and ``scan_in`` have no arcs, because mode ``func`` holds them, and ``reg_wdata[31:16]`` have none, because they are not read. No view of mode ``shift`` is built.

The current floorplan (``make floorplan``) gives a die of 314.928 x 199.800 um. The outline is fixed at RTL freeze and is taken from the abstract.


Pins
====

Signal pins are on M4, at least two tracks apart, along the west and east edges. Their positions along each edge are set by the pin placer and given in the DEF and the abstract.

=====  ==========================================================================================================
Side   Ports
=====  ==========================================================================================================
west   ``video_clk``, ``video_rst_n``, ``video_valid``, ``video_frame_start``, ``video_line_start``,
       ``video_rgb[29:0]``, ``video_depth[7:0]``
west   ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
west   ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
east   ``core_clk``, ``core_rst_n``, ``panel_valid``, ``panel_ready``, ``panel_data[29:0]``,
       ``panel_frame_start``, ``panel_line_start``
=====  ==========================================================================================================

Data flows from west to east, so the video source and the register master connect on the west and the panel formatter on the east.


Clocks
======

=============  =====  ======================  =============  ============================================================
Clock          Side   Period in ``func``      In ``shift``   Drives
=============  =====  ======================  =============  ============================================================
``core_clk``   east   962 ps (1,039.5 MHz)    10 ns          core units, FIFO read side, the clock pins of all 13 SRAMs
``video_clk``  west   6.734 ns (148.5 MHz)    10 ns          video capture, FIFO write side
``reg_clk``    west   20 ns (50 MHz)          10 ns          register port, transfer register, status bits
=============  =====  ======================  =============  ============================================================

The three clocks are asynchronous to each other and may come from separate sources. Every path between them ends in a synchronizer, carries a Gray count, or carries data held still under a synchronized request, and the block bounds these paths itself, so the chip needs no phase relation between the clocks. Their rates do matter. The row budgets count 15,400 core cycles for each 2,200-clock source line, so ``core_clk`` must run at its full rate whenever video arrives (*View renderer specification*, section "Row timing and budgets").

The block builds its own tree for each clock from its pin. The SRAM clock pins hang on the core clock's register tree as leaves, like the registers, so the SRAMs take no clock of their own from the chip. The skew of the core tree at the registers is limited to 80 ps. The port budgets count from the mean arrival of each clock at the block's registers, so the chip's launch and capture must allow for the block's insertion delay, which the final stage's clock report gives.


Resets
======

Each domain has an active-low reset, asserted and released asynchronously and synchronized in the block by two flops of its own clock. A reset must be held low for at least four edges of its clock while that clock runs. Inside the block the path from each reset pin to its first synchronizer flop is bounded by one period of its clock, so the first edge that samples a release comes at most one cycle after the pin rises.

===============  =============  ======================  ================================
Reset            Clock          Minimum low time        Port to synchronizer, ``func``
===============  =============  ======================  ================================
``core_rst_n``   ``core_clk``   4 edges, 3.85 ns        962 ps
``video_rst_n``  ``video_clk``  4 edges, 26.9 ns        6.734 ns
``reg_rst_n``    ``reg_clk``    4 edges, 80 ns          20 ns
===============  =============  ======================  ================================

In mode ``shift`` the bound is 10 ns for all three. The resets may be asserted in any order and together. At power-up all three must be asserted together with their clocks running, and ``reg_rst_n`` must stay low for at least four ``reg_clk`` edges after ``core_rst_n`` has gone low. The register side then sees the core in reset and returns the transfer register, which a register reset alone keeps, to its reset value. A core or video reset flushes the video FIFO through a handshake between the two domains, which completes only while both clocks run. The first edges at which each port accepts a transfer after its reset are given in *View renderer interface*, section "Resets at the ports".


Reserved M7 tracks
==================

M7 is vertical with a pitch of 64 nm on the kit's grid, track i lying at 0.016 + 0.064 i um from the die's west edge. Every third track from track 0 is reserved for chip routes that cross the block. The reserved tracks therefore lie at::

    x_n = 0.016 + 0.192 n  um      n = 0, 1, 2, ...  while x_n is inside the die

The flow covers each reserved track with an M7 obstruction 32 nm wide, centred on x_n and running the full height of the die, and takes the reserved tracks out of the block's M7 routing grid, which keeps the tracks at 0.080 + 0.192 n and 0.144 + 0.192 n um. The current floorplan (``make floorplan``) has 1,641 reserved tracks.

The block draws nothing on a reserved track: no signal, clock, supply or via shape. The via stacks of its power grid between M6 and M8 stand on free tracks at 0.080 + 2.304 k um. A chip route on a reserved track must be of minimum width (32 nm) and centred on the track. The block keeps the kit's spacing to such a route. The block's clock trunks are meant to keep twice that spacing to a reserved track, which is not settled yet (*View renderer design review*, R16). The positions line up with the chip's M7 tracks only if the chip uses the same grid, the block's west edge lies a multiple of 64 nm from the chip's grid origin, and the block is not mirrored east to west (R0 or MX), because the tracks are counted from its west edge.

M8 and M9 carry the block's power grid, so chip signals cross the block only on the reserved M7 tracks. The manufacturability report (``make check-manufacturability``) and the rule check that the route, ECO and final stages append to their summaries count shapes on or near reserved tracks.


Power
=====

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M9 straps of its grid, 1.6 um wide at a pitch of 21.6 um for each net, ``VDD`` and ``VSS`` alternating 10.8 um apart and running north to south over the full height of the core. The chip's grid connects to these straps. Below them, M8 straps of 0.544 um at a pitch of 5.4 um lie over the M6 straps, M5 and M6 straps feed the followpin rails on M1 and M2, and M5 straps cross the SRAMs' M4 supply pins.

The block's own static IR drop, from its supply pins to its cells, is limited to 3% of the supply on each rail, with 27 mW for the macros added to the simulated power of the cells. This 3% is the block's share. The drop of the chip's grid up to the block's pins adds to it and must be budgeted by the chip.


Scan
====

The block is full scan with 16 chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and lies within one clock domain, which shifts it. The chains are divided among the domains by flop count at stitching, one chain for each domain first and each further chain to the domain with the longest chains. In the current placement (``make place``) chains 0 to 13 are on ``core_clk`` with 878 or 879 flops each, chain 14 is on ``video_clk`` with 389 flops and chain 15 on ``reg_clk`` with 343. Each link runs from a flop's QN output to the next flop's SI input, so a bit is inverted at every flop, and the test patterns must follow the chain list. No chain ends on the first stage of a synchronizer. The SRAMs are not scanned.

==========  ===========  =============  ========================================================
Mode        ``scan_en``  ``scan_mode``  Clocks
==========  ===========  =============  ========================================================
``func``    0            0              functional periods, ``scan_in`` held at 0
``shift``   1            1              all three at 10 ns (100 MHz)
==========  ===========  =============  ========================================================

``scan_en`` is the shift enable of every scan flop and the test enable of all 34 clock gates, so it opens every gate while it is high. ``scan_mode`` holds the enable of every SRAM low, so shifting leaves the memories untouched. Both are held constant in each mode, so neither mode times a change of them. Only these two modes are constrained, and no capture mode is timed. The layout flow leaves them free and times them, like ``scan_in`` and ``scan_out``, at 385 ps against every clock, the shift budget of 4 of 10 ns scaled to the core period.


Port timing
===========

An input delay is the time after the clock edge at which the chip presents the input at the latest, and an output delay is the time the chip needs before the next edge. Both count from the mean arrival of the clock at the block's registers. Every minimum delay is 0.

===========================================  ===============  ===================  ===================
Ports                                        Clock            ``func``             ``shift``
===========================================  ===============  ===================  ===================
``video_valid``, ``video_frame_start``,      ``video_clk``    input 3.0 ns         input 4 ns
``video_line_start``, ``video_rgb``,
``video_depth``
``reg_req``, ``reg_write``, ``reg_addr``,    ``reg_clk``      input 10 ns          input 4 ns
``reg_wdata``
``reg_ack``, ``reg_rdata``                   ``reg_clk``      output 10 ns         output 4 ns
``panel_ready``                              ``core_clk``     input 385 ps         input 4 ns
``panel_valid``, ``panel_data``,             ``core_clk``     output 480 ps        output 4 ns
``panel_frame_start``, ``panel_line_start``
``scan_in``                                  chain's clock    held at 0            input 4 ns
``scan_out``                                 chain's clock    false path           output 4 ns
===========================================  ===============  ===================  ===================

Every input is driven by BUFx4_ASAP7_75t_L and every output loaded with 5 fF. The clock uncertainty is 30 ps for setup and 8 ps for hold on every clock, with a derate of 5% on cells and wires and of 10% on the SRAMs, whose views are typical only. ``panel_ready`` drives the hold enable of the panel output registers within the same cycle, which leaves it 962 - 385 - 30 = 547 ps inside the block.


Open items
==========

The state of each sign-off check is given in the results table of the README. The LEF abstract and the Liberty views are planned and not yet built, the fix of finding R16 in *View renderer design review* is open, and sign-off hold in mode ``shift`` at the fast corner waits for the first whole sign-off run.
