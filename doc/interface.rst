=======================
View renderer interface
=======================

The view renderer has three clock domains and an interface in each. Video enters on ``video_clk``, the panel stream leaves on ``core_clk``, and the settings are reached through a register port on ``reg_clk``. The function behind these ports is specified in *View renderer specification*. In the tables, a clock edge means a rising edge, and a signal is sampled at an edge with the value it had just before it.


Ports
=====

Clocks and resets
-----------------

============  =====  =====  ===========  ===========================================
Name          Dir    Width  Clock        Meaning
============  =====  =====  ===========  ===========================================
core_clk      in     1                   core clock, 1,039.5 MHz
core_rst_n    in     1      async        core reset, active low
video_clk     in     1                   video clock, 148.5 MHz
video_rst_n   in     1      async        video reset, active low
reg_clk       in     1                   register clock, 50 MHz
reg_rst_n     in     1      async        register reset, active low
============  =====  =====  ===========  ===========================================

Video input
-----------

==================  =====  =====  ===========  =================================================================
Name                Dir    Width  Clock        Meaning
==================  =====  =====  ===========  =================================================================
video_valid         in     1      video_clk    a pixel is present
video_frame_start   in     1      video_clk    with ``video_valid``, first pixel of a frame and of its first line
video_line_start    in     1      video_clk    with ``video_valid``, first pixel of a line
video_rgb           in     30     video_clk    red [29:20], green [19:10], blue [9:0]
video_depth         in     8      video_clk    depth, 0 far, 255 near
==================  =====  =====  ===========  =================================================================

Panel output
------------

==================  =====  =====  ===========  =================================================================
Name                Dir    Width  Clock        Meaning
==================  =====  =====  ===========  =================================================================
panel_valid         out    1      core_clk     a panel pixel is offered
panel_ready         in     1      core_clk     the panel takes the offered pixel
panel_data          out    30     core_clk     red [29:20], green [19:10], blue [9:0]
panel_frame_start   out    1      core_clk     with the pixel at x 0 of panel line 0 of a frame
panel_line_start    out    1      core_clk     with the pixel at x 0 of every panel line
==================  =====  =====  ===========  =================================================================

Register port
-------------

==================  =====  =====  ===========  =================================================================
Name                Dir    Width  Clock        Meaning
==================  =====  =====  ===========  =================================================================
reg_req             in     1      reg_clk      access request, held until ``reg_ack``
reg_write           in     1      reg_clk      1 for a write, 0 for a read
reg_addr            in     8      reg_clk      word address
reg_wdata           in     32     reg_clk      write data
reg_ack             out    1      reg_clk      acknowledge, high for one cycle
reg_rdata           out    32     reg_clk      read data in the acknowledge cycle of a read, 0 in every other cycle
==================  =====  =====  ===========  =================================================================

Scan
----

==================  =====  =====  ===========  =================================================================
Name                Dir    Width  Clock        Meaning
==================  =====  =====  ===========  =================================================================
scan_en             in     1      all          shift enable of the scan flops, test enable of the clock gates
scan_mode           in     1      all          holds the enable of every SRAM low
scan_in             in     16     per chain    chain inputs, unused until the chains are stitched
scan_out            out    16     per chain    chain outputs, low until the chains are stitched
==================  =====  =====  ===========  =================================================================

In functional operation ``scan_en`` and ``scan_mode`` must be 0. Each chain lies within one clock domain and is shifted by that domain's clock.


Video stream
============

A pixel is transferred at every ``video_clk`` edge at which ``video_valid`` is high. The input has no back-pressure. ``video_frame_start`` and ``video_line_start`` are ignored while ``video_valid`` is low, and a pixel with ``video_frame_start`` also starts a line, whatever ``video_line_start`` is. The nominal source is 1080p60 with 1,920 active pixels in lines of 2,200 clocks and 1,080 active rows in frames of 1,125 lines. Any horizontal or vertical blanking is accepted, including none.

The input stage forms rows as follows:

* A row closes at its 1,920th pixel or at the next pixel that carries a line start or a frame start.
* A short row is padded to 1,920 pixels with its last pixel, color and depth alike.
* Pixels after the 1,920th are dropped until the next line start.
* Rows are numbered from 0 at each frame start. Rows before the first frame start after a reset or a flush are dropped, and so are rows after row 1079, without status.
* A frame start ends the frame in progress. Its last complete row, including one closed by the frame start, is rendered as its own lower neighbour.

A frame of R rows gives 2R panel lines. A frame that ends with a frame start is a complete frame and is counted as done.

Short rows in direct succession are a limit of the input stage. A short row is padded to 1,920 pixels in core cycles that the following row leaves free. While every row with its blanking lasts at least 35 video clocks, no pixel is lost. If a short row is followed by a row that lasts fewer than 35 video clocks with its blanking, the input stage can stop reading the FIFO until the padding is done, and pixels that arrive while the FIFO is full are lost. Release 1.0 loses them without status. From release 1.1 such a loss sets the STATUS bit ``input_overflow``, given under Status and frame count. The bound is derived in *View renderer specification*, section "Input stage".

Rows of fewer than 1,920 pixels are not dropped as overruns while each row, blanking included, lasts at least 1,134 video clocks, or 1,135 in a block built with two lanes, and ``panel_ready`` stays high. A shorter row can make the row after next find its color entry still held, or with two lanes its depth buffer. This bound is derived in *View renderer specification*, section "Row timing and budgets".


Panel stream
============

A pixel is transferred at every ``core_clk`` edge at which ``panel_valid`` and ``panel_ready`` are both high. Once ``panel_valid`` is high it stays high, with ``panel_data`` and the markers unchanged, until the pixel is transferred. A core reset is the only exception. ``panel_ready`` may change in any cycle. All panel outputs come from registers, and no path runs from ``panel_ready`` to an output within one cycle.

Pixels leave in order of frame, line and x. Each line has 3,840 pixels. ``panel_frame_start`` marks pixel 0 of line 0 of a frame and ``panel_line_start`` pixel 0 of every line. Panel lines 2r and 2r + 1 follow once source row r + 1 has been received, or once row r has been received if it is the last row of its frame. Within such a pair of lines the renderer offers one pixel per cycle for as long as ``panel_ready`` is high, and ``panel_valid`` can be low between pairs.

Holding ``panel_ready`` low stalls the renderer without losing or repeating a pixel. The stall that one pair of lines can absorb is derived in *View renderer specification*, section "Row timing and budgets". A longer stall makes a later input row find its color entry held, which is an overrun. The overrun and frame-aborted status bits are then set, the panel line in progress is completed, and no further pixel of that frame is offered. The output of an aborted frame is therefore the beginning of its full output, ending at the end of a line. Output resumes with the first pixel of the frame that follows the next frame start, which carries ``panel_frame_start``.


Register access
===============

The port serves one access at a time. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, keeps them unchanged until it samples ``reg_ack`` high, and drops ``reg_req`` in the next cycle. ``reg_req`` must be sampled low at least once before the next request, and the port takes no new request until it has sampled ``reg_req`` low. For an ordinary access whose request is first sampled at edge n:

======  ===============================================================  ==========================================================
Edge    Requester                                                        Port
======  ===============================================================  ==========================================================
n       ``reg_req`` sampled high                                         performs the access, raises ``reg_ack`` and ``reg_rdata``
n + 1   samples ``reg_ack`` and ``reg_rdata``, then drops ``reg_req``    lowers ``reg_ack``, ignores ``reg_req``
n + 2   ``reg_req`` sampled low                                          idle
n + 3   earliest next request                                            a read returns the value written at edge n
======  ===============================================================  ==========================================================

A write to COMMIT differs. At edge n the working registers are copied into the transfer register, and ``reg_ack`` follows only after the core has copied the transfer register into its pending set. With ``core_clk`` running and the core out of reset, the port raises ``reg_ack`` at edge n + 4 from release 1.3 and at edge n + 3 in releases 1.0 to 1.2, and the requester samples it one edge later. From release 1.3 a frame start that applies the set between edges n + 1 and n + 2 delays that COMMIT's ``reg_ack`` to edge n + 5. The transfer register does not change while the core has not yet taken it. If it is still on its way to the core at edge n, as when the register side sends it again after a core reset, the copy waits until the core has taken it, and the same count starts from the edge that sends it.

An access to an address outside the map is acknowledged as an ordinary access. It reads 0, and a write is ignored.


Registers
=========

Addresses are word addresses and data are 32 bits. Bits not listed read 0, and writes to them and to read-only bits are ignored.

=======  ============  ======  ====================================================  ==============
Address  Name          Access  Bits                                                  Reset
=======  ============  ======  ====================================================  ==============
0x00     GAIN0         RW      [7:0] gain of view 0, signed                          0
0x01     GAIN1         RW      [7:0] gain of view 1, signed                          0
0x02     GAIN2         RW      [7:0] gain of view 2, signed                          0
0x03     GAIN3         RW      [7:0] gain of view 3, signed                          0
0x04     GAIN4         RW      [7:0] gain of view 4, signed                          0
0x05     GAIN5         RW      [7:0] gain of view 5, signed                          0
0x06     GAIN6         RW      [7:0] gain of view 6, signed                          0
0x07     GAIN7         RW      [7:0] gain of view 7, signed                          0
0x08     DEPTH_ZERO    RW      [7:0] depth of zero disparity                         128
0x09     SHIFT         RW      [3:0] right shift of the disparity product            4
0x0A     PHASE         RW      [15:0] view-map phase, unsigned 3.13                  0
0x0B     VIEW_STEP     RW      [15:0] view step per subpixel, unsigned 3.13          0x2000
0x0C     LINE_STEP     RW      [15:0] view step per panel line, unsigned 3.13        0x2000
0x10     COMMIT        WO      any write commits the settings, reads 0
0x11     STATUS        R/W1C   [0] overrun, [1] frame_aborted, [2] frame_done        0
                       R/W1C   [3] input_overflow, from release 1.1                  0
                       RO      [8] commit_pending, [9] core_in_reset                 0
0x12     FRAME_COUNT   RO      [15:0] frames done since the core reset               0
0x13     ID            RO      [31:0] 0x5652_0100                                    0x5652_0100
=======  ============  ======  ====================================================  ==============

GAIN0 to LINE_STEP are working registers. A read returns the working value, which reaches the core only through a COMMIT. With the reset values all gains and disparities are 0, and the panel shows the source scaled by two.

Settings
--------

A COMMIT places the settings in the core's pending set, and the pending set becomes the core's set at the next frame start that reaches the core, including one whose row is dropped as an overrun. The core copies its set one cycle after an accepted frame start and keeps the copy with the frame's row 0. Every unit takes the copy when it starts row 0, so the whole frame is rendered with it, including the last row rendered after the next frame start. ``commit_pending`` reads 1 from the COMMIT's ``reg_ack`` until the frame start that applies the set, and 0 again within five register cycles after it from release 1.3 and within three in releases 1.0 to 1.2. The core raises its pending flag no later than it acknowledges, so a STATUS read after the ``reg_ack`` shows the bit set unless that frame start has already passed.

After a core reset the core asks for the settings again, and the register side sends the transfer register once it has seen the core leave reset, a few register cycles later. The set that reaches the core this way goes straight into the core's set, with no pending set, and ``commit_pending`` stays 0. This also holds for a COMMIT written while the core is in reset. Frames can start before the set has arrived, since the flush ends first, but no row is warped or rendered until it is there, and every frame that started since the reset is rendered with it. The first frame after a core reset therefore always shows the last committed settings.

Status and frame count
----------------------

Three events of the core have sticky bits:

* overrun, when an input row is dropped because its color entry or depth buffer is held.
* frame_aborted, when a frame is aborted by an overrun or by a video reset, and for as long as ``core_in_reset`` reads 1. A core reset does not set the bit if ``core_in_reset`` already reads 1 at the last edge of a register reset (edge k + 1), because the register side clears its sticky bits as it leaves reset and takes the core's reset indication there as part of a joint reset, as at power-up when all resets are asserted together.
* frame_done, when the last pixel of a frame has entered the panel output, which can be before the last one or two pixels have left the port.

The core reports overrun and frame_aborted one core cycle after the event, and frame_done two core cycles after the frame's last pixel has entered the panel output. The register side sets the sticky bit at the fourth ``reg_clk`` edge after the report, so a STATUS read sampled at the fifth ``reg_clk`` edge after it, or later, returns 1 (the sixth if the synchronizer resolves one edge late).

From release 1.1 the video input reports a fourth event. ``input_overflow`` is set when a pixel with ``video_valid`` high is sampled outside a flush and is not written because the input FIFO is full, whatever row it belongs to. A STATUS read sampled at the fourth ``reg_clk`` edge after the ``video_clk`` edge that drops the pixel, or later, returns 1. Losses on adjacent video edges, and bursts of any length, set the bit like a single loss. A loss that arrives while the report of an earlier one is still crossing sets the bit again at most twelve register cycles later, so a clear written in between cannot hide it. Pixels dropped after the FIFO (before the first frame start, after row 1079 and after the 1,920th pixel of a line) and pixels lost in a flush do not set the bit. The write side decides at the edge after the pixel is sampled, so a pixel sampled in the last video cycle before a flush opens is lost in the flush and sets nothing. In release 1.0 bit 3 reads 0.

A sticky bit is cleared by writing 1 to it and is not affected by writing 0. ``core_in_reset`` rises once the register side has seen the core enter reset and falls once the core has been released from reset and the register side has seen it, so it reads 1 for at least one register cycle after any core reset, however short. If r is the first ``reg_clk`` edge after the core's reset has taken hold, a read sampled at edge r + 4 or later returns ``core_in_reset`` and one at r + 5 or later frame_aborted (r + 2 and r + 3 in releases 1.0 to 1.2). When a register reset meets the core reset, frame_aborted stays clear if the register reset's last edge (k + 1) is r + 4 or later (r + 2 or later in releases 1.0 to 1.2), and is set by the core reset otherwise, even where the settings treat the two resets as joint. From release 1.3, ``core_in_reset`` reads 0 again from edge r + 10 after a short core reset (*View renderer specification*, section "Settings crossing"). A core reset returns the core's event toggles to 0. The register side ignores them from about two register cycles after the core enters reset until the resent settings have arrived, so that return raises no event, and an overrun or frame_done that the core raised within about three register cycles before the reset can be lost. The reset itself sets frame_aborted.

FRAME_COUNT advances with every frame_done event, wraps from 0xFFFF to 0, and returns to 0 at a core reset. The core keeps it in Gray code, advances it with the frame_done report, and the register side reads it through a synchronizer, so a read returns either the count before an advance or the count after it. A read sampled at the fifth ``reg_clk`` edge after the frame_done report, or later, returns the new count. Across a core reset a read returns the count before the reset or 0 and never another value from release 1.4, whereas in releases 1.0 to 1.3 the bits that the reset clears can reach the register side on different edges and a read can return another value, an erratum of those releases.


Resets at the ports
===================

For a reset input, edge j is the first edge of its clock that samples it low and edge k the first that samples it high again. The reset must be low for at least four edges while the clock runs. The domain's logic is in reset at edges j + 2 to k + 1.

The transfer register has no reset value of its own, because a register reset alone must keep it. At power-up all three resets must therefore be asserted together, with every clock running. ``reg_rst_n`` must stay low for at least four ``reg_clk`` edges after ``core_rst_n`` has gone low, and ``core_rst_n`` must stay low until at least the fourth ``reg_clk`` edge after ``reg_rst_n`` has gone low. This holds for every release. The register side then finds the core not yet released from its reset during its own reset and loads the register reset values into the transfer register, so the core starts with them. A shorter core reset at power-up can let the core leave its reset on a power-up value of its synchronizers, before the transfer register has been loaded.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Port
     - During its domain's reset
     - First transfer after the reset
   * - register
     - A request first sampled at edge j + 1 or earlier is acknowledged as usual, apart from a COMMIT. A request at edges j + 2 to k + 1 is ignored, and ``reg_ack`` is sampled low at edges j + 3 to k + 2.
     - A request sampled high at edge k + 2 is performed and acknowledged in the following cycle.
   * - panel
     - A pixel offered at edge j + 2 or earlier is transferred if ``panel_ready`` is high. ``panel_valid`` is low at edges j + 3 to k + 2, and a pixel that was not transferred is lost.
     - ``panel_ready`` is used from edge k + 2. The first pixel after the reset is pixel 0 of line 0 of a frame, with ``panel_frame_start``, after the flush and a frame start.
   * - video
     - A pixel sampled at edge j or earlier can still reach the core and complete a row of the aborted frame, and a panel line that waits for that row can then still be emitted. Pixels from edge j + 1 on are ignored.
     - Edge k + 9 from release 1.2 while ``core_clk`` runs and the core is out of reset. The write side raises its flush request at edge k + 2, sees the core's acknowledge high at edge k + 4 and low again at edge k + 7, and ends its flush at edge k + 8. With the core in reset or its clock stopped, the first edge after the write side has seen the core's acknowledge rise and fall again and no longer sees the core's flushing level. In releases 1.0 and 1.1 the edge is k + 5, because the core acknowledges the request during the reset. Rendering starts with the first frame start that finds its color entry and depth buffer free. With ``panel_ready`` high every frame start sampled 7,711 core cycles or more after edge j does, or 7,955 in a block built with two lanes (later while ``panel_ready`` is low), and an earlier one that the port accepts can be dropped as an overrun. The bound is derived in *View renderer specification*, section "Frames and rows".

Each reset also reaches the other ports:

* A core reset flushes the video FIFO. Video pixels are lost from the core's entry into reset until the flush completes. From release 1.2 the ninth ``video_clk`` edge after core edge k + 2 is the first that accepts a pixel again, and in releases 1.0 and 1.1 the flush completes within eight ``video_clk`` edges after the core leaves reset. The core renders from the first frame start that it accepts after the flush. FRAME_COUNT returns to 0, and frame_aborted is set. A COMMIT that meets the reset is acknowledged before or after the reset, as given under "Requests that meet", and the core uses the committed set after the reset in either order.
* A video reset aborts the frame in progress. The panel completes that frame's line in progress, still renders whole a frame that the aborted frame's start had ended, and then waits for the next frame. A frame is in progress from its frame start until the next one, unless an overrun has aborted it, so the reset aborts it even when all 1,080 of its rows have been received. Its rows not yet rendered are lost, and frame_aborted is set even when the whole frame has already been sent and counted. A video reset with no frame in progress, as before the first frame start after power-up or a core reset, sets no status bit. The register port is not affected.
* A register reset returns the working registers and sticky bits to their reset values and leaves the video and panel streams and the core's settings unchanged. An event that reaches the register side while it is in reset is not recorded.

From release 1.1 each reset acts on ``input_overflow`` as follows:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - ``input_overflow``
     - First STATUS access after the reset
   * - register
     - Cleared at edge j + 2 and held at 0 to edge k + 1.
     - A read at edge k + 2 returns bit 3 = 0. If a loss report is still crossing when the reset ends, the bit is set at edge k + 2 and a read at edge k + 3 or later returns 1.
   * - video
     - Keeps its value. The reset sets nothing, and no pixel is lost during it, because the FIFO is flushed.
     - The register port is not reset, so the first read after the reset returns the bit as it was, with frame_aborted set if the reset aborted a frame.
   * - core
     - Keeps its value. Pixels lost in the flush do not set it.
     - As for the video reset, with ``core_in_reset`` and frame_aborted as given above.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A COMMIT reaches the core in the same cycle as a frame start.
     - The set is applied at the following frame start. The frame that starts is rendered with the previous set.
   * - A COMMIT reaches the core while another set is pending.
     - The new set replaces the pending one. Two COMMITs in one frame are both acknowledged, and the second set is applied.
   * - A COMMIT is written while the video is stopped.
     - It is acknowledged, and the set stays pending until a frame start arrives.
   * - A COMMIT is written while the core is in reset or ``core_clk`` is stopped.
     - ``reg_ack`` follows once the core runs out of reset and has taken the set. The set is applied at the first frame start after the flush.
   * - The register domain is reset while a COMMIT waits for the core, with the core released from any earlier reset.
     - The core still takes the transfer register, unchanged, as a pending set, ``commit_pending`` reads 1 from that take, and the set is applied at the next frame start. That COMMIT gets no ``reg_ack``. A request still high at edge k + 2 is a new access, and a COMMIT then waits in the port until the core has taken the kept set, and commits the working registers' reset values. This holds with ``core_clk`` stopped from before the COMMIT until after the register reset. Releases 1.0 to 1.2 instead withdraw the COMMIT when ``core_clk`` is stopped: the register side sets its commit toggle back to the acknowledge that it last saw, the core never takes the transfer register, and ``commit_pending`` reads 0. This is an erratum of all three releases, fixed in release 1.3.
   * - The core is reset after a COMMIT, before the port has raised ``reg_ack``.
     - The order is free and the outcome is one. If the core took the set early enough before its reset, ``reg_ack`` comes before the resend and can be sampled while ``core_in_reset`` reads 1 and ``commit_pending`` reads 0. Otherwise ``reg_ack`` comes after the core has left reset and taken the set again. *View renderer specification*, section "Settings crossing", gives the window in register edges between the take and the reset in which either order can be seen. In either order the core receives the committed set again, and every frame from the first one after the flush is rendered with it, including a frame that started before the set arrived.
   * - The register reset is in force while the register side has not yet released the core from its reset, as at power-up when all resets are asserted together.
     - This is a joint reset. The transfer register returns to the register reset values, and the core starts with them. From release 1.3 the register side releases the core only outside its own reset, so every register reset that is in force from the time the register side has seen the core's reset until it has released the core is joint, however short. In releases 1.0 to 1.2 the register side judges a joint reset by ``core_in_reset`` as it sees it.
   * - A register reset takes hold after the register side has released the core, while ``core_in_reset`` still reads 1.
     - From release 1.3 it acts as a register reset alone. The transfer register keeps the committed set, and the core receives it by the resend, straight into its set, with ``commit_pending`` at 0, unless a COMMIT written after the reset is sent first and carries its own set. With both clocks running and a short core reset, this is a register reset that starts at edge r + 6 or later, r being the first ``reg_clk`` edge after the core's reset took hold. In releases 1.0 to 1.2 a register reset in the two register edges after the core has left its hold reads ``core_in_reset`` and the acknowledge as they were before the release and judges the reset joint. The core then takes the old set again while the transfer register returns to the register reset values, so the core renders a set that the register side no longer holds, and with ``core_clk`` stopped at that moment it can take a mixture of the two. A register reset that holds for two or more edges while the register side sees the core in reset returns the reset values, and one that holds for a single such edge keeps the set when a commit handshake is open there. This is an erratum of all three releases, fixed in release 1.3.
   * - The settings request and the acknowledge that a core reset changes on one core edge reach the register side one register edge apart.
     - From release 1.3 the register side acts on them only once two register edges agree, and sends the transfer register once after the reset. In releases 1.0 to 1.2, if the request arrives one edge after the acknowledge, the register side sends the transfer register twice, and the core takes the second as a pending set, so ``commit_pending`` reads 1 with no COMMIT until the next frame start applies the same set. This is an erratum of all three releases, fixed in release 1.3.
   * - A core reset takes hold at the core edge at which the core would take a COMMIT.
     - From release 1.3 the port waits for the resend and acknowledges after the core has taken the set again. In releases 1.0 to 1.2 the cleared acknowledge can equal the new toggle, and if its synchronizer resolves one register edge before that of the settings request, which the reset raises on the same edge, the port acknowledges a set that the core never took. The core still receives the set by the resend, so the rendering is right, but ``reg_ack`` came too early. This is an erratum of all three releases, fixed in release 1.3.
   * - A video reset falls within eight video edges of the end of a joint reset of the core and the video domain, and ``core_clk`` stops and starts again around it while no pixel arrives.
     - From release 1.2 the flush stays open until the core has answered the video reset, and no pixel of the earlier rows reaches the panel. Releases 1.0 and 1.1 can instead end the write side's flush on the core's acknowledge of the joint flush. When the core clock then restarts late in a video period, the write pointer is cleared after the read side has left its flush, the read side reads past it, and words of earlier rows, with frame starts, reach the panel and set overrun. This is an erratum of both releases, fixed in release 1.2.
   * - A STATUS write clears a bit in the same register cycle as a new event for that bit.
     - The bit stays set.
   * - A STATUS write clears frame_aborted while ``core_in_reset`` reads 1.
     - The bit stays set.
   * - A STATUS write clears ``input_overflow`` in the same register cycle as a loss report sets it (from release 1.1).
     - The bit stays set.
   * - A video reset meets a loss whose report is crossing (from release 1.1).
     - A report that ``reg_clk`` has sampled before the video domain enters reset, at edge j + 2 of ``video_clk``, sets the bit. A later one, and a loss kept as pending behind it, is lost, and the reset reports frame_aborted if it aborts a frame. A loss at least one register cycle before edge j + 2 is therefore always reported.
   * - A register reset meets a loss whose report is crossing (from release 1.1).
     - A report still raised when the reset ends sets the bit at edge k + 2. A report that rises and falls within the reset is not recorded.
   * - A STATUS read meets an event in flight.
     - The bit reads 0 or 1, and a read sampled at the fifth ``reg_clk`` edge after the core's report, or later, reads 1 (the sixth if the synchronizer resolves one edge late).
   * - FRAME_COUNT is read while the count advances, at a frame done or across a frame start.
     - The read returns the old or the new count, never another value, and a read sampled at the fifth ``reg_clk`` edge after the frame_done report, or later, returns the new count.
   * - A lane writes a disparity macro in the cycle in which the gather reads it.
     - The gather's read is performed. The write waits in the lane's queue, and the lane holds its scan while the queue is full, so no word is lost and each lane's words are written in order.
   * - Several lanes request the depth buffer in one cycle.
     - One request is granted per cycle in round-robin order. The order does not affect the result.
   * - The input stage and the gather use the color ring in one cycle.
     - They cannot meet on one macro, because the row sequencer gives each entry to one writer at a time and never to a reader while it is written. For the last row of a frame one read serves both rows.
   * - A frame start arrives during a flush or before the port accepts pixels after a reset.
     - It is ignored with its frame, and rendering starts at the next frame start.
   * - A frame start arrives after an aborted frame while that frame's rows are still held, until no warp, gather or row write runs, or while a row of the frame before still holds the depth buffer that the new row needs.
     - Its row is dropped as an overrun, overrun and frame_aborted are set, and rendering starts at a later frame start that finds its color entry and depth buffer free.
