===========================
View renderer specification
===========================

The view renderer turns 1080p60 video with 10-bit RGB and 8-bit depth per pixel into the 3840 x 2160, 60 Hz panel stream of an eight-view lenticular display. Each source row is warped into eight disparity rows, one for each view. Each panel subpixel is then rendered by backward mapping. The lens's view map names the subpixel's view, that view's disparity gives a fractional source position, and a bilinear filter over two color rows gives the value. The block is implemented flat on ASAP7 as one level, ``view_renderer``, at 1,039.5 MHz with about 50,000 cells and 13 SRAM macros.

Backward mapping follows "VLSI Implementation of Barrel Distortion Correction in Endoscopic Images based on Least Squares Estimation" (section II.B). The split of the source position into integer and fraction and the parallel reads of neighbouring pixels from separate memories follow its section III.B, and the bilinear filter with three multiplies follows its section II.F. Here the mapping is a horizontal shift for each view instead of a radial polynomial, and the neighbours come from two row memories through a sliding window instead of four frame memories.

Ports, registers and protocols are specified in *View renderer interface*.


Arithmetic
==========

The reference model in ``model/`` and the RTL implement the arithmetic below bit for bit. The settings are the frame's copies of the registers GAIN0 to GAIN7 (``gain[v]``, signed 8 bits), DEPTH_ZERO (8 bits), SHIFT (4 bits), PHASE, VIEW_STEP and LINE_STEP (16 bits each, unsigned fixed point with 13 fraction bits). In the formulas, ``>>>`` is an arithmetic shift, which rounds toward minus infinity.

Disparity
---------

A source pixel at column x (0 to 1919) with depth d (0 is far, 255 is near) has, in view v, the disparity D in sixteenths of a pixel::

    diff = d - depth_zero                        signed, 9 bits
    prod = gain[v] * diff                        signed, 17 bits
    D    = clamp(prod >>> shift, -128, 127)      signed, 8 bits

D therefore covers -8 to +7 15/16 pixels. The pixel's target position is D rounded half up to whole pixels and added to its column::

    t = x + ((D + 8) >>> 4)                      x - 8 <= t <= x + 8

Warp
----

A view lane scans the row in occlusion-compatible order and keeps F, the furthest target position mapped so far. A view whose gain is zero or positive is scanned forward (x from 0 to 1919), and a view with a negative gain in reverse (x from 1919 to 0). With a positive gain a nearer surface has the larger disparity, so the smaller of two disparities is the farther one. In a reverse scan the larger one is. Dprev is the disparity of the last pixel that advanced F.

In a forward scan F starts at -1, and each pixel in turn is treated as follows:

1. If t <= F, the pixel is hidden by a nearer surface and writes nothing.
2. Otherwise positions F + 1 to t are written, as far as they lie within 0 to 1919. Position t takes D. The holes F + 1 to t - 1 take D if F is -1, and otherwise min(Dprev, D).
3. F becomes t, also when t is beyond 1919. The pixel's D becomes Dprev, also when the pixel wrote nothing inside the row.

At the end of the row, positions F + 1 to 1919 take Dprev if F is below 1919. A reverse scan mirrors this. F starts at 1920, a pixel is hidden if t >= F, positions t to F - 1 are written, the holes t + 1 to F - 1 take D if F is 1920 and otherwise max(Dprev, D), and at the end positions 0 to F - 1 take Dprev. A row in which no position was written takes 0 at every position. That cannot happen with 1,920 pixels but is defined for completeness.

Because F is at least the previous pixel's target, F >= x - 9 when pixel x arrives in a forward scan, and one pixel writes at most 17 positions. Seventeen positions complete at most two 16-position words, which sets the depth of each lane's write queue at two words.

View map
--------

Subpixel s (0 red, 1 green, 2 blue) of panel pixel x (0 to 3839) on panel line y (0 to 2159, counted from the first line of the frame) belongs to the view given by bits 15 to 13 of::

    acc = (phase + (3*x + s)*view_step + y*line_step) mod 2^16

The RTL computes ``acc`` incrementally. A line base advances by ``line_step`` per line and the subpixel value by ``view_step`` per subpixel, both modulo 2^16, which gives the same result.

Sampling
--------

Panel lines 2r and 2r + 1 are rendered from source rows r and r + 1 (the lower row). The last row of a frame is its own lower neighbour. Subpixel s of panel pixel (x, y) in view v takes its disparity D at the target position p = x >> 1 from the disparity row of source row r = y >> 1, and samples the source at::

    X16 = 8*x - D                 source position in sixteenths
    ix  = X16 >>> 4               integer part
    fx  = X16 & 15                fraction, 0 to 15
    a_x = clamp(ix,     0, 1919)
    b_x = clamp(ix + 1, 0, 1919)
    fy  = 0 for even y, 8 for odd y

The two neighbours are clamped separately, so the right neighbour of pixel 1919 is pixel 1919 and no tap reads beyond the row. The four neighbours are channel s of the color at (a_x, r), (b_x, r), (a_x, r + 1) and (b_x, r + 1), named a, b, c and d. The filter uses three multiplies and one rounding::

    top    = 16*a + fx*(b - a)              units of 1/16
    bottom = 16*c + fx*(d - c)              units of 1/16
    out256 = 16*top + fy*(bottom - top)     units of 1/256
    out    = (out256 + 128) >> 8            10 bits, rounded half up

``out256`` lies within 0 to 256 x 1023, so ``out`` never exceeds 1023 and needs no clamp. Because ``fy`` is 0 or 8, the third product reduces to a shift by three.

Since 8x lies within 16p to 16p + 8 and D within -128 to 127, X16 lies within 16p - 127 to 16p + 136, ix within p - 8 to p + 8, and the two horizontal neighbours within p - 8 to p + 9. The gather's window is sized from this range.


Units
=====

=============================  ===============================  =========================================================================================  =============
Unit                           Module                           Work per cycle                                                                             Planned cells
=============================  ===============================  =========================================================================================  =============
Input stage                    ``input_stage``                  crosses one pixel from ``video_clk``, packs color and depth words                           3,000
View lanes                     ``view_lane``, eight copies      warps one source pixel of one view                                                         4,500 each
View-map stage                 ``view_map``                     gives the views, target position and fractions of one panel pixel                           1,500
Gather stage                   ``gather``                       keeps a 32-pixel window of two color rows and forms three bilinear taps                    22,000
Register port                  ``register_port``                serves one register access on ``reg_clk`` and holds the settings                           3,000
Row sequencer, panel output    ``row_sequencer``,               hands row resources between units, holds the panel skid buffer                             1,500
                               ``panel_output``
=============================  ===============================  =========================================================================================  =============

The plan assumed four lanes and 49,000 cells before scan, clock trees and repair. Synthesis gives about 4,000 cells for each lane and 50,067 cells in all with eight lanes, as given under Lane count. The sign-off limit is 100,000 cells.

Input stage
-----------

An asynchronous FIFO with Gray-coded pointers carries 40-bit words (frame start, line start, 30 bits of RGB and 8 bits of depth) into the core clock. The FIFO is 8 words deep, and each word has a clock gate of its own on the video side. Each pointer crosses through three stages. The core reads one word per cycle whenever one is present, so a word written at a video edge is read within about five core cycles, less than one video cycle. The write side sees the read pointer up to four video cycles late, so it sees at most five words in use. A depth of eight words, a power of two that leaves three words of margin, keeps the write side from finding the FIFO full.

A short row is padded in the cycles that the packers leave free. The pixel stream is held only when a second short row closes while the padding of the first is still under way, which cannot happen while every row with its blanking lasts at least 35 video clocks (245 core cycles against at most 239 padded words). A hold longer than about eight video clocks fills the FIFO, and the write side then drops pixels. Release 1.0 drops them without status. From release 1.1 every pixel that the write side captures outside a flush and cannot write because the FIFO is full sets the STATUS bit ``input_overflow``, whatever row the pixel belongs to, because the write side counts no rows. Row 1080 of a frame is an example: its pixels are discarded after the FIFO, but a pixel of it that finds the FIFO full still sets the bit.

The loss reaches ``reg_clk`` through ``event_handshake``. A toggle for each lost pixel would not do, because two losses on adjacent video edges return the toggle within one video cycle, which the 20 ns register clock can miss, and a video reset that returns a toggle to 0 would look like an event. The write side therefore raises a flag at a lost pixel and holds it until the register side's synchronized copy of the flag has come back through two video flops. A loss while a handshake is under way is kept in a pending flop, which raises the flag again once the returned copy has fallen. The register side synchronizes the flag through two flops and sets ``input_overflow`` on its rising edge only.

=====================  ===========  ==========================================================================================
Register               Clock        Function
=====================  ===========  ==========================================================================================
``source_flag``        video        raised by a loss, or by a pending one, while the returned copy is low, and cleared when the copy returns
``source_pending``     video        a loss that could not raise the flag, kept until the flag rises again
``u_sync_return``      video        two flops, the register side's copy of the flag
``u_sync_flag``        register     two flops, the flag
``flag_seen``          register     the synchronized flag one cycle later, for the rising edge
``sticky[3]``          register     ``input_overflow``
=====================  ===========  ==========================================================================================

A lost pixel is dropped at video edge v, where the flag rises. The register side samples the flag at the first ``reg_clk`` edge after v, its second flop rises one edge later, and ``input_overflow`` is set at the third edge, so a STATUS read sampled at the fourth ``reg_clk`` edge after v or later returns 1. A loss that finds a handshake under way raises the flag again once that handshake has completed, at most twelve register cycles after the loss. The bit is then set again if it was cleared in between, and it stays set otherwise.

The color packer stands beside the color ring and the depth packer beside the depth buffers, so only the pixel stream crosses the block. Each packer writes one word for every eight pixels.

View lanes
----------

Lane l serves views l, l + LANES and so on, one view after the other. With eight lanes each lane serves one view, and each disparity macro has a single writer. A lane takes the gains, DEPTH_ZERO and SHIFT when it starts row 0 of a frame, from the copy of the frame's settings that travels with that row (see Register port).

A lane issues one pixel per cycle while a depth word is at hand. The disparity computation ahead of the furthest-position update and the word assembly after it are pipelined, and the compare and update of F itself takes one cycle, which is fixed by the architecture:

=====  =====================================================================================
Stage  Work
=====  =====================================================================================
0      the pixel's depth byte is selected from the buffered depth word
1      gain times the depth offset (17-bit product)
2      shift and clamp to the 8-bit disparity
3      target position
4      F compared and updated, the value for the holes chosen
5      word assembly, a completed word passed to the write queue
=====  =====================================================================================

From stage 3 on, a reverse view runs on mirrored positions (1919 - x), so stages 4 and 5 treat both directions alike, and only a completed word is mirrored back in address and byte order. A lane assembles sixteen positions into a 128-bit word and writes whole words, because the macros have no write mask. A pixel that completes two words passes the second one in the next cycle, and at the end of each view the lane writes the remaining words of the row with Dprev. Words wait in the lane's write queue of two words while the gather reads the disparity macros. All stages hold while a second word or a row end is being written and while the queue is full.

Each lane requests its depth words in scan order, up to three ahead of use, through ``depth_arbiter``, a round-robin arbiter with one grant per cycle, which returns the data two cycles after the grant. A row needs 8 x 240 = 1,920 depth reads whatever LANES is. With eight lanes the depth buffer's port is therefore busy in every cycle of the warp, and its rate of one word per cycle sets the warp time.

View-map stage
--------------

The view-map stage offers panel positions in order, with the panel x, the parity of the line, the line and frame markers and the three subpixels' views, and the gather takes one position per cycle. It latches ``phase``, ``view_step`` and ``line_step`` when it starts row 0 of a frame, from the copy that travels with that row. When the row sequencer cuts a frame, the view map marks x = 3839 of the line on offer as the last position, so the gather ends at the end of that line.

Gather stage
------------

The gather takes a position from the view map only while its output queue of eight entries has room for every pixel in flight, that is, while fewer than eight pixels have been taken and not yet passed to the panel output. Its pipeline therefore never stalls, and memory data always meet their pixel at a fixed stage. With the panel output ready, the gather sustains one pixel per cycle.

=====  =====================================================================================
Stage  Work
=====  =====================================================================================
1      position registered
2      16:1 select of each view's disparity beside its macro, color read when due
3      8:1 select of the view's disparity in each tap path, neighbour indices and fraction
4      32:1 selects of the four neighbours from the color window
5      sums and slope of the two rows
6      one multiply and the rounding, pixel written to the output queue
7      pixel offered to the panel output
=====  =====================================================================================

A pixel is offered 7 cycles after its position was taken, as the gather latency check (``make check-latency``) measured on every pixel of a row pair. The limit is 12 cycles, because the panel formatter's line timing assumes that latency.

Every disparity macro is read at the same address (set x 128 + p / 16) once per 32 panel pixels, because p advances by one every two pixels. The word for pixels x = 32w to 32w + 31 is read when the position of pixel 32w - 1 is taken, and it lands in the word registers beside the macros just after that pixel has used the old word. These 1,024 registers have a clock gate of their own, which opens only in the cycle after a read. The 16:1 select by p is made beside each macro, once for each view, because the three subpixels of a panel pixel share one target position. Only eight 8-bit disparities cross to the three tap paths, and each tap path takes its view's disparity through an 8:1 select.

The target position p lies in color word w = p / 8, and its neighbours within p - 8 to p + 9 lie in words w - 1 to w + 2. The color window holds exactly these four words (32 pixels) of each of the two rows, with no word read ahead. Three reads at the start of a row pair load words 0 to 2. Then the pixel at x = 16w + 15, the last one in color word w, reads word w + 3 in stage 2, and that word shifts into the window as the pixel leaves stage 4. Both rows are read in the same cycle from their separate macros. The word count wraps at 240, so the words read past the end of the first line are the first words of the second. Window slots outside words 0 to 239 hold no pixel of the row and are not selected, since the neighbours are clamped. Each tap path selects the four neighbours of its channel, which makes twelve 32:1 selectors of 10 bits in all.

Each tap path computes the filter of the Sampling section with one multiply. On an odd line (fy = 8) the result equals::

    out = (16*(a + c) + fx*((b + d) - (a + c)) + 16) >> 5

and an even line (fy = 0) uses the upper row in place of the lower one.

Register port
-------------

The register port serves accesses on ``reg_clk`` and keeps the working registers, the transfer register and the sticky status bits. A COMMIT copies the working registers into the transfer register, which stays unchanged until the core has copied it into its pending set. The pending set becomes the core's shadow set at the next frame start that reaches the core.

The settings of a frame travel with its row 0. One cycle after the frame start has reached the shadow set, the row sequencer copies the set into registers kept with that row, the lane settings beside its depth buffer and the view-map settings beside its color entry. The lanes and the view map take this copy when they start row 0. Row 0's warp or gather can start after the next frame start has already changed the shadow set, and the copy keeps one frame rendered with one set. The core reports overrun, frame aborted and frame done as toggles, and keeps the frame count in Gray code. From release 1.1 the video write side reports lost pixels through the handshake given under Input stage. The protocol and its outcomes are given in *View renderer interface*.

Row sequencer and panel output
------------------------------

The row sequencer hands three resources of each row from unit to unit, with a busy flag for each: a color ring entry, a depth buffer and a disparity set. The panel output holds a two-entry skid buffer whose registers drive the panel ports directly. ``panel_ready`` enables those registers in the same cycle, and only a registered copy of it goes back to the gather.

Lane count
----------

LANES is the sizing parameter and is set to 8. The architecture allows 2 to 8 lanes, and since the lanes must serve equal numbers of views, LANES divides 8, which leaves 2, 4 and 8. A warp takes 8 / LANES x 1,920 cycles plus the pipeline fill, which is 7,680 cycles at 2 lanes, 3,840 at 4 and about 1,940 at 8.

LANES takes the value whose cell count in synthesis comes nearest the planned 50,000. The run record "Trial synthesis of the lane counts" synthesized all three values from one state of the RTL, first with the kit's full adder and again without it (section Without the full adder), which the synthesis settings now bar:

=====  ======  ==========================
LANES  Cells   Standard-cell area (um2)
=====  ======  ==========================
2      26,068  4,191.2
4      34,486  5,291.6
8      50,067  7,457.3
=====  ======  ==========================

Eight lanes come nearest, 0.1% above 50,000, as they did with the full adder (48,777 cells). No logic was added or removed to reach the planned count.


Memories
========

All macros are single-port.

================  ==================  =====  ======================================================  ============================================
Instance          Macro               Count  Word                                                    Addressing
================  ==================  =====  ======================================================  ============================================
color ring        fakeram7_256x256    3      8 pixels of 30 bits at bits 30i + 29 to 30i,            x / 8, 240 words per row
                                             bits 255 to 240 zero
depth buffers     fakeram_256x64      2      8 depths of 8 bits at bits 8i + 7 to 8i                 x / 8, 240 words per row
disparity         fakeram_256x128     8      16 disparities of 8 bits at bits 8i + 7 to 8i,          set x 128 + p / 16, 120 words per set,
                                             position 16w + i                                        two sets, one macro per view
================  ==================  =====  ======================================================  ============================================

A row of 1,920 pixels fills 1,920 / 8 = 240 color and depth words, and a disparity row fills 1,920 / 16 = 120 words. The two disparity sets sit at addresses 0 to 119 and 128 to 247.

The macros measure 33.25 x 84 um (256x256), 16.72 x 84 um (256x128) and 16.72 x 42 um (256x64). Their area is 3 x 2,793 + 8 x 1,404.5 + 2 x 702.2 = 21,020 um2.

Each macro sits behind a wrapper (``sram_256x256``, ``sram_256x64``, ``sram_256x128``) that holds its only instance, ``u_macro``. The wrapper holds the macro's ``ce_in`` low while ``scan_mode`` is high, so shifting does not touch the memories. Each read is registered in the cycle after it, because the macro's output is undefined while it is not enabled.

The kit's simulation models merge a write into the old word with an OR. All simulations therefore use the project's own model of each macro, with the same module name and pins, a write that replaces the word and an unknown output whenever the macro was not enabled at the last edge. The sign-off configuration names these models as the macros' models.

The gather's reads of the disparity macros have priority over the lanes' writes, and a write that meets a read waits in its lane's queue. The row sequencer does not give a color entry or a depth buffer to a writer and a reader at the same time.


Row timing and budgets
======================

The video source delivers 1,920 active pixels in a line of 2,200 clocks at 148.5 MHz. The core clock is nominally seven times the video clock but comes from its own source, so one source line lasts 2,200 x 7 = 15,400 core cycles and the horizontal blanking of 280 video clocks lasts 1,960 core cycles. All budgets are counted against the line period.

Source row r passes through three slots:

=====================================================  =====================================  ===================================================  =====================================
Slot                                                   Work                                   Reads                                                Writes
=====================================================  =====================================  ===================================================  =====================================
line period of row r                                   input stage receives row r             video port                                           its color entry and depth buffer
after row r is complete                                lanes warp row r for all eight views   depth buffer of row r                                disparity set of row r
after row r + 1 is complete and warp r is done         gather renders panel lines 2r, 2r + 1  color rows r and r + 1, disparity set of row r       panel stream
=====================================================  =====================================  ===================================================  =====================================

With eight lanes the warp takes about 1,940 cycles and the gather 2 x 3,840 = 7,680 cycles plus its fill, both within the period. Taking A as the cycle in which the last pixel of row r is accepted, the resources of row r are held as follows in steady state:

* The gather of row r starts at A + 15,400 and ends at A + 23,080. The disparity set of row r is needed again by warp r + 2 at A + 30,800, which leaves 15,400 - 7,680 = 7,720 cycles of slack. A longer delay only postpones warp r + 2, which catches up within the period.
* The color entry of row r is needed again by the first pixel of row r + 3 at A + 30,800 + 1,960. A panel stall within the gather of row r can therefore total 15,400 + 1,960 - 7,680 = 9,680 cycles, less the gather's fill and the FIFO crossing, before the input stage finds that entry held.
* The depth buffer of row r is needed again by the first pixel of row r + 2 at A + 17,360, and warp r ends at about A + 1,940. A stall of the gather two rows earlier would have to exceed 7,720 + 15,420 = 23,140 cycles to reach it, so the color ring sets the limit.

The video input cannot be held back, so a row that finds its resources held is dropped, as given under Frames and rows. Each disparity macro is read 240 times per row pair (120 words on each of two panel lines), one cycle in 32 while the gather runs, and a lane writes one word per 16 pixels on average, so the write queues do not slow the warp. Any horizontal blanking, including none, keeps within these budgets, because a row cannot arrive in fewer than 1,920 x 7 = 13,440 core cycles.

Rows of fewer than 1,920 pixels can arrive faster, and a short row is complete only when its padding is done. A row of one pixel needs the most, 239 words written after the next row has started, and the pixels of that next row can take the write port for four more words in the meantime. The row is then complete 245 core cycles after that start, and the gather of the row before it and the row's own warp start one cycle later. With ``panel_ready`` high this gather releases its color entry 7,690 cycles after its start, 7,680 for the pixels and 10 for the start and the pipeline. The row after next needs that entry, and the row sequencer checks it one cycle after the release at the earliest, so each row must last at least 246 + 7,690 + 1 = 7,937 core cycles, blanking included, which is 1,134 video clocks at seven core cycles each. A frame's last row needs less, because its gather follows that of the row before it and its entry is needed only two rows later. The row after next also needs the padded row's depth buffer, which is free one cycle after its warp, and with four or eight lanes the warp needs less too.

With two lanes the warp sets the row period. It takes 7,692 cycles while no lane holds. A lane holds for one cycle when a pixel completes two disparity words, which depth edges can cause at most once in 32 pixels of a view, and when a view ends in an incomplete word. This happens at most 60 times in a view, so the warp of a full row, four views to a lane, can take up to 4 x 60 = 240 cycles more. Each further word that a short row's pixels fill shortens its padding by one cycle, which offsets most of these holds. The worst is a row of 25 pixels whose lanes hold twice in every view, which is padded for 3 cycles less and warped for 8 more than a row of one pixel. Each row must therefore last at least 246 + 7,692 + 5 + 1 = 7,944 core cycles, which is 1,135 video clocks. At 841.75 ps a video clock holds eight core cycles, and the same row periods leave a wide margin.

The testbench's workload run measures the largest number of core cycles that any row took in the warp or in the gather and prints it as ``FIGURE line_cycles``. It must not exceed 15,400. The sign-off command's bench check reports it as ``bench_line_cycles``, 7,704 cycles on the current RTL, which is the gather of a row pair.


Frames and rows
===============

The input stage closes a row at its 1,920th pixel or at the next pixel that carries a line start or a frame start, whichever comes first. Pixels after the 1,920th are dropped until the next line start, so a word address stays within 239. A short row is padded to 1,920 pixels with its last pixel, color and depth alike. A row has at least one pixel, since the pixel that carries the line start belongs to it. Rows are counted from 0 at each frame start. Rows received before the first frame start after a reset or a flush are dropped, and so are rows after row 1079 until the next frame start.

The row sequencer gives each accepted row the next color ring entry (a pointer that advances with each accepted row), the next depth buffer and the next disparity set, and checks the color entry and depth buffer when the row's first pixel is accepted. Warp r starts when row r is complete and its disparity set is free, and after a core reset not before the resent settings have arrived. Gather r starts when row r + 1 is complete, or row r is the last row of its frame, and warp r and gather r - 1 are done. The depth buffer is released when warp r is done, and the color entry and disparity set when gather r is done.

The three pointers run on across frame starts, and a frame start releases no busy flag. Row 0 of a new frame therefore takes the entry after the last row of the frame before, whatever that frame's row count, and the two frames are both rendered whole while the last rows of the first are still warped and gathered. The settings travel with row 0, as given under Register port, so those last rows keep the earlier frame's settings.

The last row of a frame is row 1079, or the last complete row when a frame start arrives. A frame start closes the row in progress, so that row is complete and becomes the last row. The last row is rendered with itself as its lower neighbour, and the frame's remaining busy flags are released once that render is done. A frame of a single row is therefore rendered as two panel lines.

When a row's first pixel finds its color entry or depth buffer still held, the whole row is dropped and the overrun and frame-aborted events are raised. The row sequencer then cuts the frame. A gather of that frame ends at the end of the panel line in progress, the frame's remaining rows are dropped, and no further line of that frame is emitted. The busy flags of the aborted frame's rows are released together once no warp, gather or input write is under way, and no warp or gather starts before that. The renderer resumes at the next frame start that finds its color entry and depth buffer free. A frame start that arrives before the release finds the rows still held and is dropped as an overrun, and so is one that finds the depth buffer still held by a row of the frame before, whose warp waited for the release.

A flush requested by the video side aborts the frame in progress in the same way, with no overrun event. A frame is in progress from its frame start until the next one, so a flush aborts it even when all 1,080 rows of that frame have been received. The rows not yet rendered are then lost, and the frame-aborted event is raised even when the whole frame has already been emitted and counted. A flush with no frame in progress, before the first frame start after a reset or after an overrun has aborted the frame, raises no event.

With ``core_clk`` running and ``panel_ready`` high, a frame start is accepted from 7,711 core cycles after edge j of a video reset with four or eight lanes, and from 7,955 with two. The write side raises its flushing level at video edge j + 2, and the row sequencer aborts the frame at the third core edge after it, at most 17 core cycles after edge j at 962 ps and 19 at 841.75 ps, or one more if the synchronizer resolves late. A gather of the aborted frame ends with its line, but a gather of an earlier frame runs whole. If it started in the cycle before the abort, the rows are released 7,691 cycles after its start, 7,680 for its pixels and 11 for its start, its pipeline and the release, and a frame start is accepted from the next cycle, 20 - 1 + 7,691 + 1 = 7,711 core cycles after edge j. A warp in progress also runs whole. With two lanes one that started in the cycle before the abort ends at most 7,692 + 240 = 7,932 cycles after its start, with the holds given under Row timing and budgets. The rows are released in the next cycle, and a frame start is accepted from 20 - 1 + 7,932 + 2 = 7,953 core cycles after edge j.

A row of the earlier frame whose padding ends after the abort is warped only after the release, and the next frame start can need its depth buffer. The frame start that closed the row reaches the row sequencer at most 12 core cycles after edge j at 962 ps and 13 at 841.75 ps, or one more if the synchronizer resolves late. A row of one pixel is then padded for 241 cycles, the release and the warp start take 2 more, and the depth buffer is free one cycle after the warp. With two lanes this gives 14 + 241 + 2 + 7,692 + 5 + 1 = 7,955 core cycles after edge j, where the 5 cycles are the worst short row's holds less its shorter padding, as given under Row timing and budgets. With four or eight lanes a warp takes at most 3,974 cycles, and both cases end well within that bound.

A frame is done, and the frame count advances, when its last pixel has entered the panel output. An aborted frame is not counted.


Clocks
======

=========  ==============  ========================  ================================================================================
Clock      Port            Period                    Domain
=========  ==============  ========================  ================================================================================
core       ``core_clk``    962 ps (1,039.5 MHz)      view lanes, view map, gather, row sequencer, panel output, FIFO read side, packers
video      ``video_clk``   6.734 ns (148.5 MHz)      video capture, FIFO write side, source side of the overflow handshake
register   ``reg_clk``     20 ns (50 MHz)            register port, working and transfer registers, sticky status bits
=========  ==============  ========================  ================================================================================

The three clocks are asynchronous to each other. The SRAM clock pins are leaves of the core clock tree, like the registers. Mode ``func`` times the clocks at these periods. Mode ``shift`` times all three at 10 ns (100 MHz). Single bits cross between domains only through ``sync_bit`` (two flops by default), and wider data crosses only as data held steady under a synchronized toggle or request, or as a Gray count. From release 1.4 the register side takes the Gray frame count only when two successive register edges see the same value, because the count's reset changes several bits at once.


Resets
======

Each domain has its own active-low reset input (``core_rst_n``, ``video_rst_n``, ``reg_rst_n``). A ``reset_sync`` of two flops in the domain's clock synchronizes it, and the domain applies the result synchronously, because ASAP7's scan flops have no asynchronous reset. A reset must be held low for at least four edges of its own clock while that clock runs. If edge j is the first to sample the input low and edge k the first to sample it high, the domain's logic sees the reset at edges j + 2 to k + 1 and can accept a transfer from edge k + 2. The per-port edges are given in *View renderer interface*. All state registers and pipeline valid bits are reset, and wide datapath registers are not.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Reset alone
     - Effect
   * - core
     - All core units return to idle and all busy flags are released. The panel output drops a pixel that has not been taken. The core requests a flush of the video FIFO. The shadow and pending settings return to the register reset values, and the core then asks the register side to send the transfer register again. The set that answers goes straight into the shadow set. Frames that start before it arrives have copied the reset values into their rows, so all row copies take the shadow again one cycle after it arrives, and no warp starts before that. The frame count returns to 0. The core holds its reset indication until the register side has seen it, so even a four-cycle reset sets the frame-aborted status bit. After the flush the core waits for a frame start. ``input_overflow`` keeps its value, and pixels lost in the flush do not set it.
   * - video
     - The write side of the FIFO requests a flush and ignores ``video_valid`` until the flush is complete. The core aborts the frame in progress, as given under Frames and rows, and waits for a frame start. Registers and settings are not affected. The overflow handshake's flag and pending flop are cleared, and the register side ignores the falling flag, so the reset sets no ``input_overflow``.
   * - register
     - The working registers and sticky status bits return to their reset values. The transfer register is kept, a commit that the core has not yet taken still reaches it, and the core's settings stay in force. The frame count, the pending-commit bit and the core-in-reset bit keep showing the core's state. The overflow handshake's edge detector is cleared with ``input_overflow``, while its synchronizers run on.

When the register domain is reset while the core has not been released from its own reset, as at power-up when all resets are asserted together, the transfer register also returns to the register reset values. The core then starts with the register reset values, and no unknown setting reaches it. Section "Settings crossing" gives the rule and the power-up sequence that it needs.

Input FIFO flush
----------------

A reset of the core or the video domain empties the input FIFO by a flush, which both sides of the FIFO take part in. While a side is in flush the write side ignores ``video_valid``, the read side treats the FIFO as empty, and each side holds its pointer at zero. The handshake below is that of release 1.2 and later. Releases 1.0 and 1.1 use a simpler one, given at the end of this section, which can end a flush too early.

Each side has a flushing level, a request and an acknowledge, and each crosses to the other side through a ``sync_bit`` of two flops. The Gray pointers cross through three.

* A side that sees its own reset raises its level, drops its request and its acknowledge, and returns to the first phase of its handshake. It stays in that phase while the reset lasts, so a reset during a handshake starts it again.
* After the reset the side raises its request once it sees the other side's acknowledge low. It drops the request when it sees the acknowledge high, and drops its level when it sees the acknowledge low again, which ends its own handshake.
* Each side acknowledges while it sees the other side's request, outside its own reset.
* A side is in flush while it sees its own reset, while its own level is high, while it sees the other side's level, and while its own acknowledge is high. Only the level holds the other side in flush, so a joint reset ends when both handshakes have ended.
* A side clears its pointer while it is in flush, apart from the first edge of a reset, where its level rises. A reset therefore clears the pointer one edge of its own clock after the level has risen.

An acknowledge that is still high from an earlier handshake is never taken as an answer, because a new request waits for it to fall. When a second reset cuts a handshake short, the acknowledge of the first request can still be on its way when the new request rises, and it is then taken as the answer. That is safe, because an acknowledge that has risen shows that the other side was in flush and had cleared its pointer, and the level holds it there until this side's handshake has ended. If the other side's clock is stopped or its domain is held in reset, the flush stays open until that side has answered and its level has fallen.

**Order of the crossings.** The other side must see the level no later than the cleared pointer, or it takes a pointer of zero for new words. A video reset raises the level one video period (6,734 ps) before the pointer is cleared. The constraints bound every crossing path to one core period, so the level arrives at the core side at least 6,734 - 962 - 80 = 5,692 ps ahead of the pointer, the 80 ps being the core skew limit, and the pointer's third stage adds one core period more. A core reset raises the level one core period before it clears the read pointer, and both paths to the video side are bounded to that period, so the level arrives no later than the pointer plus the core skew. The pointer's third stage then gives the level a whole video period of lead.

**Timing with both clocks running.** Counted in edges of the receiving clock, a change reaches the flop that reacts to it at the third edge after it: the two synchronizer stages and the reacting flop. A round trip through the core domain takes three core edges, less than one video period at 962 ps and at 841.75 ps, so the video side's edges are exact when the core runs and is out of reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Release 1.2's handshake
   * - video alone
     - The write side raises its request at edge k + 2, sees the core's acknowledge high at edge k + 4, drops the request at k + 5, sees the acknowledge low at k + 7 and drops its level at k + 8. Edge k + 9 is the first that accepts a pixel. The read side leaves its flush three core edges after the level falls.
   * - core alone
     - The read side raises its request at core edge k + 2. Counted from that edge, the write side acknowledges at the third video edge, drops the acknowledge at the sixth and sees the core's level low at the eighth. The ninth video edge after core edge k + 2 is the first that accepts a pixel.
   * - both
     - Each side runs its own handshake, and the flush ends when both levels have fallen.

With both clocks running and neither reset asserted from a time t0 on, a side waits at most one round trip for a stale acknowledge to fall and then makes two round trips. Its handshake therefore ends within 9 edges of each clock after t0, and it leaves its flush within 12 edges of its own clock and 9 of the other's after t0, once it has also seen the other side's level fall. A synchronizer that resolves one cycle late adds an edge to each crossing, which makes the bounds 12 edges of each clock for the handshake and 16 of its own and 12 of the other's for the flush. The FIFO testbench holds every flush to the second bound.

**Releases 1.0 and 1.1.** A side that is reset holds its request until it sees the other side's acknowledge, and is in flush while its own request or acknowledge is high or while it sees the other side's. The request falls at the acknowledge, and also when the other side requests a flush itself. Each side clears its pointer at every edge in flush, the reset's first edge included. The acknowledge is a level that answers any request that it sees. After a joint reset of the core and video domains, the core's acknowledge of the joint flush stays high until the core sees the video side's request fall. If ``core_clk`` stops before that and a video reset follows, the new request finds the old acknowledge high and the write side leaves its flush. When the core clock restarts late in a video period, the write pointer is cleared after the read side has left its flush, and the read side reads words of earlier rows, with their frame starts. This is an erratum of both releases, fixed in release 1.2. With the core running, the first accepted video edge after a video reset is k + 5, and after a core reset the flush ends within eight video edges.

Releases 1.0 and 1.1 also clear the write pointer at the edge that raises the request, so they keep the order of the crossings only if the request's path to the core side lags no pointer bit's by as much as one core period. The constraints allow more than that. In release 1.1's routed database the request lags the earliest pointer bit by at most 32.7 ps at the slow corner and 15.4 ps at the fast corner (run 37), which leaves 929 ps of the core period, so the released layouts do not show this case.


Settings crossing
-----------------

The settings reach the core through the transfer register, which the register side loads at a COMMIT and the core copies once it sees the commit toggle change. The crossing given here is that of release 1.3 and later. Releases 1.0 to 1.2 use the scheme given at the end of this section, which fails in the cases listed there.

=====================  ========  =======================================================================================
Signal                 Domain    Function
=====================  ========  =======================================================================================
``transfer``           register  the committed set, loaded at a COMMIT and, in a joint reset, with the register reset values
``commit_toggle``      register  changes when the register side sends the transfer register, at a COMMIT or a resend
``core_release``       register  released level, kept through a register reset
``commit_ack``         core      the toggle value of the last set that the core took
``settings_wanted``    core      raised by a core reset, cleared when the core takes a set
``reset_held``         core      raised by a core reset, cleared when the core is released
``pending_valid``      core      a set waits for the next frame start
``release_seen``       core      the core has seen ``core_release`` low since its reset began
=====================  ========  =======================================================================================

Every signal in the table except ``transfer`` crosses through a ``sync_bit`` of two flops, and ``transfer`` crosses as data held steady under the toggle. A change reaches the flop that reacts to it at the third edge of the receiving clock, as in the FIFO's flush.

**The register side's view of the core.** ``commit_ack``, ``settings_wanted``, ``reset_held`` and ``pending_valid`` can change on one core edge, at a take or at a core reset, and their synchronizers can resolve one register edge apart. The register side therefore acts on the four only at an edge where they read the same as at the edge before, and shows ``core_in_reset`` and ``commit_pending`` from the last pair that agreed. This costs one register cycle on every path that the four decide.

**COMMIT.** At edge n, with the handshake closed (toggle equal to the synchronized acknowledge), the port loads the transfer register and changes the toggle. With ``core_clk`` running and the core released, the core takes the set at the third core edge after edge n: its acknowledge follows the toggle, and the set goes into the pending set and raises ``pending_valid``, or straight into the core's set while the core still wants settings after a reset. The first register edge after the take is n + 1, so the port raises ``reg_ack`` at edge n + 4, and the requester samples it at n + 5. In releases 1.0 to 1.2 the port acts on the acknowledge alone and raises ``reg_ack`` at edge n + 3. A COMMIT that finds the handshake open waits, and is sent at the first edge n' at which the handshake reads closed, with the same count from n'. ``commit_pending`` reads 1 from the edge at which ``reg_ack`` rises, because ``pending_valid`` changes on the same core edge as the acknowledge and is shown from the same agreeing pair. Outside a joint reset the transfer register changes only while the handshake reads closed, and a joint reset changes it only while the core is held in its own reset. The core takes it only once released and while its acknowledge differs from the toggle, so it never changes while the core can take it. A frame start that applies the set between edges n + 1 and n + 2 clears ``pending_valid`` after edge n + 1 has sampled it high, so the synchronized bits change again one edge later and first agree at edge n + 5, where ``reg_ack`` rises with the synchronizers resolving on time. A frame start before edge n + 1 reaches the register side on the same edges as the take, and one after edge n + 2 changes the bits only after they have agreed, so neither delays ``reg_ack``.

**Core reset.** A core reset clears the acknowledge, ``pending_valid`` and ``release_seen`` and raises ``settings_wanted`` and ``reset_held``. The core takes nothing while ``reset_held`` is high. After its reset it raises ``release_seen`` once it sees ``core_release`` low, and it leaves its hold once it sees ``core_release`` high with ``release_seen`` set. It then copies the toggle into its acknowledge, since a difference left from before the reset is no COMMIT. The register side follows the synchronized ``release_seen`` with ``core_release``, but raises it only outside its own reset. Once the register side sees the core out of its hold, it sends the transfer register again, and the core puts that set straight into its set. With both clocks running and a core reset shorter than a register cycle, let r be the first register edge after core edge j + 2:

=====================  ========================================================================================
Edge                   Event
=====================  ========================================================================================
r                      the register side first samples the core's reset
r + 2                  ``core_release`` falls
r + 3                  ``core_in_reset`` reads 1 for a read sampled at r + 4 or later
r + 4                  frame_aborted is set, and a read sampled at r + 5 or later returns it
3rd core edge          ``release_seen`` rises, or at core edge k + 2 if the reset is still in force
after r + 2
r + 5                  ``core_release`` rises
3rd core edge          the core leaves its hold and copies the toggle
after r + 5
r + 9                  the register side sees the core out of its hold, ``core_in_reset`` reads 0 from a read
                       sampled at r + 10, and the transfer register is sent again
3rd core edge          the core takes the set into its set, and rows may start
after r + 9
=====================  ========================================================================================

A longer core reset delays ``release_seen`` to core edge k + 2, and the steps after it follow at the same intervals. In releases 1.0 to 1.2 the register side answers the reset indication with a reset acknowledge level instead, ``core_in_reset`` reads 1 from a read sampled at r + 2, and the core leaves its hold at the third core edge after r + 2.

**Register reset.** A register reset returns the working registers and the sticky bits to their reset values and leaves ``core_release`` as it is, apart from following a falling ``release_seen``. At each edge of the reset (j + 2 to k + 1) the register side judges whether it has released the core since the core's reset began, which is the case exactly when ``core_release`` and the synchronized ``release_seen`` are both high:

* Released. The register reset leaves the toggle and the transfer register alone. A COMMIT that the core has not yet taken stays open, and the core takes the kept set as a pending set when its clock runs, so ``commit_pending`` reads 1 from that take until a frame start applies it. The COMMIT itself gets no ``reg_ack``, and a COMMIT written after the reset waits in the port until the handshake has closed.
* Not released. This is a joint reset. The core is held and takes nothing, so the transfer register returns to the register reset values and the toggle to 0, and the core adopts the toggle when it is released and then receives the reset values by the resend.

Because ``core_release`` rises only outside a register reset, a register reset that is in force at any edge between the register side's first sight of the core's reset and the core's release is joint, whatever its length. With both clocks running and a short core reset, a register reset in force at any edge from r + 2 to r + 5 of the table above is joint. One in force only at edges up to r + 1 acts before the register side has seen the core's reset, and the transfer register keeps the committed set, which the core receives by the resend. One that starts at r + 6 or later acts as a register reset alone, although ``core_in_reset`` still reads 1 until r + 9.

**Power-up.** ``core_release`` and the transfer register have no reset value of their own. At power-up all three resets are asserted together with every clock running. ``core_rst_n`` must stay low until at least the fourth ``reg_clk`` edge after ``reg_rst_n`` has gone low, and ``reg_rst_n`` must stay low for at least four ``reg_clk`` edges after ``core_rst_n`` has gone low. The core's reset clears ``release_seen``, which clears ``core_release`` at the third register edge after the core's reset has taken hold, whatever its power-up value, and the core's release synchronizer carries that low value before the core leaves reset. The register reset then finds the core not released, and the toggle and the transfer register take known values at its edges. In a four-state run ``core_release`` is known from that third edge, because it is the AND of its own value and the synchronized ``release_seen``. A core reset of four core edges at power-up can end before the register side has sampled it, and the core can then leave its hold on a power-up value of its release synchronizer before the register side has loaded the transfer register. The rule holds for every release, and in releases 1.0 to 1.2 for the same reason with their reset acknowledge.

**Core reset after a COMMIT.** A core reset can reach the core after it has taken a COMMIT's set and before the port has raised ``reg_ack``, and the register side learns of the reset only through its synchronizers. The COMMIT is therefore judged by the core's take. Let c be the core edge of the take, the third core edge after the edge at which the port sent the set, and let m be the number of rising ``reg_clk`` edges after c and before core edge j + 2 of the reset. The port raises ``reg_ack`` before the resend when two successive register edges see the taken state, and no frame start has applied the set in between, so with the synchronizers resolving on time this happens exactly when m is 2 or more from release 1.3, and 1 or more in releases 1.0 to 1.2. A synchronizer that resolves one edge late can lose the first of those edges or add the one after the reset, so from release 1.3 m of 3 or more always gives the early acknowledge, m of 0 never does, and m of 1 or 2 can give either. An early ``reg_ack`` can be sampled while ``core_in_reset`` reads 1 and ``commit_pending`` reads 0. Otherwise ``reg_ack`` follows the resend, after ``core_in_reset`` has fallen. In either order the core receives the committed set again after the reset, and every frame from the first one after the flush is rendered with it.

**Invariant.** With both clocks running, no reset asserted and no COMMIT in progress, the core's set (its pending set while ``pending_valid`` is high) equals the transfer register within 16 register edges and 4 core edges after the later of the last reset's end and the last COMMIT's edge n, bounds that allow one late synchronizer cycle on each crossing. The transfer register holds the last committed set, or the register reset values if a register reset judged joint came after that COMMIT. Every ``reg_ack`` of a COMMIT follows a take of its set by the core.

**Releases 1.0 to 1.2.** The register side answers the core's reset indication with a reset acknowledge level, which the register reset clears, and the core leaves its hold when it sees the level high. A register reset closes an open handshake by copying the synchronized acknowledge into the toggle, and loads the reset values into the transfer register when it sees the core in reset with the handshake closed. The port raises ``reg_ack`` on the first edge that sees the acknowledge equal to the toggle without a settings request. These releases fail in four cases, which are errata of all three and fixed in release 1.3:

* A register reset while ``core_clk`` is stopped with a COMMIT open copies the old acknowledge into the toggle, so the core never takes the set, and ``commit_pending`` reads 0.
* A register reset in the two register edges after the core has left its hold reads ``core_in_reset`` and the acknowledge as they were before the release. It copies the stale acknowledge into the toggle, the core takes the old set, and the register side then loads the reset values into the transfer register with the handshake closed. The core renders the old set while the transfer register holds the reset values, and with ``core_clk`` stopped at the wrong moment it can take a mixture of the two.
* A core reset at the core edge of a take clears the acknowledge, which can then equal the new toggle, and raises the settings request on the same edge. If the acknowledge's synchronizer resolves one register edge before the request's, the port raises ``reg_ack`` for a set that the core never took.
* After a core reset, if the settings request's synchronizer resolves one register edge after the acknowledge's, the register side sends the transfer register twice. The core takes the second as a pending set, so ``commit_pending`` reads 1 with no COMMIT until the next frame start applies the same set again.


Clock gating
============

Clock gates are placed in the RTL through the wrapper ``clock_gate`` (ports ``clk``, ``enable``, ``test_enable``, ``gated_clk``), which holds one ICGx1_ASAP7_75t_L. The test enable is ``scan_en``. The domain's synchronized reset is ORed into every gate's enable, so that a synchronous reset reaches the gated flops. From release 1.2 the FIFO's words are the exception. They hold data only, and loading them at a video reset overwrote words that the read side could still pop before it saw the flush. The RTL holds LANES + 26 = 34 gates, and the netlist of ``make synth`` holds 34 ICGx1 cells:

=====================  ==========================================================================  =====
Unit                   Gated registers                                                             Gates
=====================  ==========================================================================  =====
view lanes             each lane, which is idle for most of the line period                        8
gather                 each tap path, the color window, the disparity word registers               5
input stage            the color packer, the depth packer, the write register                      3
video FIFO             each of the eight words, on ``video_clk``                                   8
depth arbiter          the read data register                                                      1
row sequencer          the frame settings kept with rows (two for lanes, three for the view map)   7
                       and the two registers that hand them to the units
settings transfer      the pending and shadow sets                                                 2
=====================  ==========================================================================  =====

Eight gates are on ``video_clk``, 26 on ``core_clk`` and none on ``reg_clk``.


Scan
====

The design is full scan with 16 chains, balanced by length, each within one clock domain. The number of chains in each domain follows its flop count at stitching. Synthesis maps flops only to cells that have a scan twin. The flops are swapped for scan flops after the floorplan and stitched by location after the first global placement. Until then ``scan_in`` is unused and ``scan_out`` is tied low in the RTL.

``scan_en`` is the shift enable of the scan flops and the test enable of the clock gates. ``scan_mode`` holds every SRAM's ``ce_in`` low. In mode ``func`` both are held at 0, and the scan outputs are cut by a false path, because they are observed only while shifting. In mode ``shift`` both are held at 1. The flow's constraints leave ``scan_en`` and ``scan_mode`` free, so that repair sees the shift paths through open clock gates as well as the functional paths, and only the sign-off modes hold them by case analysis.


Floorplan
=========

The core is a rectangle of 1.6:1 with the long side east-west, sized for 50% utilization, counted as standard cells, taps and macros over the core area. Scan, the clock trees, taps, timing repair and the hold buffers at about 2,000 SRAM inputs (some 50 ps each) add 20 to 35% to the synthesized cell area. The outline is therefore sized from the cell area of the first routed run and fixed at RTL freeze. As an estimate, with about 9,600 um2 of routed cells the core area is (21,020 + 9,600) / 0.5 = 61,240 um2, or near 313 x 196 um.

The die, which the abstract gives the chip, is 1.6:1 as well, within 1.599 to 1.601, and at most 63,873 um2. The frozen core of 724 rows by 5,792 sites (312.768 x 195.480 um) sits 3.456 um inside the die's east and west edges and 2.16 um inside its north and south edges, which gives a die of 319.680 x 199.800 um (1.600:1, 63,872 um2).

The pins stand in a fixed order at fixed positions, so that the chip can plan against them. Each edge holds its interfaces from north to south, the video input, the register port and the scan ports on the west and the panel stream on the east. Each interface starts with its clock and reset, and each bus follows in bit order with bit 0 northmost. Pins stand 0.96 um apart and interfaces 4.8 um apart, and each edge's column is centred on the die. Clock pins are on M6, where the trunk starts, and all others on M4. *View renderer integration* gives the positions.

Data flows from west to east. The video input, the register port and the scan ports are on the west edge, and the panel stream on the east edge. ``core_clk`` and ``core_rst_n`` enter on the east, the other clocks and resets on the west.

::

     west                                                                       east
     +-----------------------------------------------------------------------------+
     | register |       | D0 |ch| D1 | D2 |ch| D3 |   C0   |ch|   C1   |          |
     | port     |       |    |  |    |    |  |    |        |  |        |          |
     |----------| depth |----------------------------------------------|  panel   |
     | lanes    |       |  word registers and lane write pipelines     |  output  |
     | 0 to 7   |       |----------------------------------------------|          |
     |----------|       | D4 |ch| D5 | D6 |ch| D7 |   C2   | color window and     |
     | video in |       |    |  |    |    |  |    |        | tap paths            |
     +-----------------------------------------------------------------------------+

     Dk  disparity macro of view k       Ck  color ring macro
     ch  20 um pin channel

The depth buffers stand at the west with their pins toward the lanes, which fill the west zone beside them together with the input stage and the register port. The disparity macros stand upright (84 um tall) along the north and south edges in facing pairs, mirrored so that their pin edges face a 20 um channel that opens into the central band. View k + 4's macro stands in the column of view k. At a height of 196 um the band between the two macro rows is 196 - 2 x 84 = 28 um, less the halos. The word registers and 16:1 selects of each view sit in the channels next to the pins, and the lanes' write pipelines run east along the band. The color macros stand at the east, two in the north row facing each other across a channel and one in the south row. The color window and tap paths fill the south-east area beside them, next to the panel output.

Macros keep a halo of at least 2 um and abut the core edge, because rows narrower than 14 um beside a macro get no taps. Soft blockages keep logic out of the channel mouths. These positions are a first plan that the trial placement decides. No region may hold more than 60% of its row area in cells, padding included.


Manufacturability rules
=======================

Three rules of the product apply on top of the kit's rules. A script applies them to a run-time copy of the platform under ``build/`` and to the flow's stages, and a report of the project measures them on the routed database.

Reserved tracks
   M7 is vertical with a pitch of 64 nm. The tracks are numbered from 0 at the die's west edge, track i lying at 16 + 64i nm on the kit's grid. Each track whose number is a multiple of three is reserved for chip routes that cross the block. The block draws no M7 shape on a reserved track, and its abstract leaves those tracks open while it covers the rest of M7.

   The block's own M7 routing grid is the trunk pattern, one track midway between each two reserved tracks, at 112 + 192j nm from the west edge. A minimum-width wire there keeps 64 nm to both reserved neighbours and covers the two stock tracks between them. Clock trunks and signals share this grid, so two thirds of M7's stock tracks are lost to the block.

Clock trunks
   The trunk of a clock is every net from its port to the inputs of its last level of buffers or gates. Trunk wires run only on M6 and M7, apart from the vias at their pins, with at least twice the minimum spacing (64 nm) to every other shape, and a reserved M7 track counts as occupied by a chip route. A stock M7 track beside a reserved one leaves only 32 nm to it, and the kit's technology LEF binds M7 wires to the routing grid (LEF58_RIGHTWAYONGRIDONLY), so the vertical trunk wires run on the trunk pattern described above (*View renderer design review*, R16). The trunk nets are routed on M6 and M7 alone. Every cell on a trunk net is placed clear of the M6 supply straps by 0.1 um, so that the via stack at its pin rises straight to M6 without a step on a lower layer. The M7 trunk track beside each via stack of the supply grid carries keep-outs above and below the stack, which hold trunk wires 64 nm away from it. A last repair stage after the ECO takes the manufacturability report's list of trunk shapes that still miss: a signal net too close to a trunk is routed again around a keep-out, and a tree cell whose pin found no free M6 track above it moves to an empty spot a few rows away, with its nets routed again. Leaf clock nets route on M2 to M5.

Padding
   Every flip-flop, clock gate and cell with five or more pins in its LEF, supply pins included, has one empty site on each side in every placement step. Every gate of two or more inputs is padded (NAND2xp5 has A, B, Y, VDD and VSS), and inverters and buffers are not. With about 40,000 padded cells at 2 x 0.054 x 0.27 um2 each, the padding costs about 1,200 um2 of empty sites, which the region densities allow for.


Power grid
==========

VDD and VSS run as followpin rails on M1 and M2, as narrow straps on M5 and M6 at a pitch set by the drop budget, and as a top grid of M8 and M9 straps, which carry the block's supply pins. M7 carries only the vias between M6 and M8, placed off the reserved tracks on the stock track east of every twelfth reserved one. The SRAMs' M4 supply pins are crossed by the M5 straps.

Static IR drop must stay within 3% of the supply on each rail. The analysis adds 3 mW for each 256x256, 2 mW for each 256x128 and 1 mW for each 256x64 macro to the simulated power of the cells, 27 mW for the macros in all.


Implementation targets
======================

The sign-off limits are kept in ``signoff/view_renderer.limits.toml``. Utilization, IR drop, the gather latency and the row time are given in the sections above.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - clocks
     - the periods given under Clocks, setup at SS (0.63 V, 100 C) and hold at FF, with 5% OCV and 10% on the SRAMs, whose timing views are typical only
   * - clock uncertainty
     - setup 30 ps, hold 8 ps, on every clock
   * - core clock skew
     - at most 80 ps
   * - video input
     - input delay 3.0 ns
   * - panel stream
     - output delay 480 ps, input delay 385 ps on ``panel_ready``, which leaves 962 - 385 - 30 = 547 ps for the output registers' hold enable
   * - register port
     - 10 ns each way
   * - scan ports in ``shift``
     - 4 ns each way
   * - reset inputs
     - bounded by a maximum delay to their synchronizers
   * - port environment
     - every input driven by BUFx4_ASAP7_75t_L, every output loaded with 5 fF, delays counted from the mean clock arrival at the registers
   * - threshold voltages
     - LVT unrestricted, SLVT on at most 35% of the cells
   * - layers
     - signals on M1 to M7, M7 on the trunk pattern alone, power on M8 and M9

The cell count and cell area of the trial synthesis are given under Lane count. Utilization, skew and the timing figures are measured on the routed design, and the results table of the README gives their state. Scripts in the project measure what sign-off does not: utilization, core skew, the SLVT share, the gather latency, the manufacturability report, a scan shift through every chain and a four-state simulation in which no control output is unknown after reset.


Speed grade 1,188 MHz
=====================

The speed grade runs the core at eight times the video reference, 1,188 MHz (841.75 ps), with the function, ports, outline and pins of release 1.4. It is implemented anew from release 1.4's source, from synthesis to GDS, in its own build folder (``make grade-TARGET``), and is signed off by the configuration ``view_renderer_1188`` with the limits in ``signoff/view_renderer_1188.limits.toml``. Releases 1.0 to 1.4 are not changed by it.

Targets
-------

Everything above holds for the grade, with these differences.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - core clock
     - 841.75 ps at SS; ``video_clk`` and ``reg_clk`` keep 6.734 ns and 20 ns
   * - bounds of one core period
     - 841.75 ps on ``core_rst_n`` and on every path between ``core_clk`` and the other two clocks, both ways
   * - panel stream
     - output delay 480 ps and input delay 385 ps on ``panel_ready``, as released, because the chip's wires and the panel formatter's registers set them; both count from the mean clock arrival, which leaves 841.75 - 480 - 30 = 331.75 ps for an output register's lateness against the mean, its clock-to-output time and the path to the pin
   * - cells and taps
     - at most 9,856 um2, which is 50.5% of the core area (61,140 um2) less the macros (21,019 um2), the top of the released utilization check
   * - assumed SRAM power
     - 3.43, 2.29 and 1.15 mW for the 256x256, 256x128 and 256x64 macros, the released figures scaled by 8/7 and rounded up
   * - flow's scan port budget
     - 168 ps, 20% of the period (the released flow's 40% counts from the mean arrival of a deeper tree and left the ``scan_en`` tree no room); sign-off holds the scan ports to 4 ns in ``shift`` as released

The constraints of the grade, ``constraints/view_renderer_1188_func.sdc`` and ``constraints/view_renderer_1188_flow.sdc``, are written by ``scripts/grade_constraints.py`` from the released files, and CI checks that the committed files equal its output.

Core clock trunk
----------------

The grade's core clock has a trunk designed from the floorplan, and the tree builder builds only the leaf levels under its taps. The register and video trees are the tree builder's, as released. The script (``flow/grade_cts.tcl``) derives every position from the database, so the figures below are those of the floorplan as frozen.

The band between the two macro rows runs from y = 86.16 to 113.64 um, and the spine lies on its centre line, y = 99.90 um. Columns run between the macros' east and west edges. A stretch wider than 40 um is split into columns about 40 um wide, and slivers under 10 um beside a macro join their neighbours. This gives 13 columns, at x = 20.3, 54.1, 79.4, 96.3, 114.7, 133.0, 150.0, 168.3, 186.7, 211.9, 238.5, 265.1 and 299.0 um (the clock tree stage's trunk report). Each ungated register and clock gate of ``core_clk`` belongs to the column nearest to it in x.

.. list-table::
   :header-rows: 1
   :widths: 18 16 26 40

   * - Level
     - Cell
     - Place (um)
     - Loads
   * - root
     - BUFx16f
     - 313.6, 116.4, beside the pin
     - the centre driver
   * - centre
     - BUFx16f
     - 159.3, 99.6, on the spine
     - the two half drivers
   * - halves
     - BUFx16f
     - 84.5 and 233.0, on the spine
     - the feeds of their half, and the clock gates of 500 registers or more
   * - feeds
     - BUFx16f
     - each column's x, on the spine
     - the column's tap and its other clock gates, over M7 north and south
   * - taps
     - BUFx12f
     - the middle of the column's ungated registers
     - the tree builder's leaf tree of those registers
   * - clock gates
     - ICGx1
     - the middle of their registers
     - the tree builder's leaf tree of the gated registers

The table below gives each column's x and tap, with the tap's place at the clock tree stage, the ungated registers under it, the other clock gates on its feed, and the mean arrival at its registers with extracted wires in the final layout of run 78 (``make grade-trunk-report``). Clearance later moved the feeds of columns 5, 6 and 7 by up to 0.7 um, and no tap.

.. list-table::
   :header-rows: 1
   :widths: 8 12 18 14 12 18 18

   * - Column
     - x (um)
     - Tap (um)
     - Registers
     - Gates
     - SS mean (ps)
     - FF mean (ps)
   * - 0
     - 20.34
     - 19.39, 136.62
     - 173
     - 9
     - 325.4
     - 204.9
   * - 1
     - 54.12
     - 49.63, 119.88
     - 51
     - 1
     - 325.1
     - 201.7
   * - 2
     - 79.37
     - 71.87, 110.97
     - 15
     - 1
     - 333.5
     - 203.1
   * - 3
     - 96.31
     - 103.46, 99.09
     - 10
     - 0
     - 342.4
     - 206.5
   * - 4
     - 114.67
     - 115.56, 110.70
     - 100
     - 0
     - 330.5
     - 206.8
   * - 5
     - 133.03
     - 129.65, 98.82
     - 90
     - 0
     - 340.3
     - 211.6
   * - 6
     - 149.96
     - 143.96, 99.09
     - 13
     - 0
     - 343.1
     - 212.1
   * - 7
     - 168.32
     - 168.05, 82.08
     - 41
     - 0
     - 327.3
     - 207.0
   * - 8
     - 186.68
     - 193.32, 100.98
     - 3
     - 0
     - 333.7
     - 205.6
   * - 9
     - 211.88
     - 211.52, 97.20
     - 18
     - 0
     - 337.1
     - 207.0
   * - 10
     - 238.51
     - 244.78, 99.09
     - 97
     - 2
     - 334.8
     - 203.6
   * - 11
     - 265.13
     - 263.20, 77.76
     - 63
     - 1
     - 331.6
     - 204.3
   * - 12
     - 298.99
     - 302.18, 111.78
     - 358
     - 2
     - 332.2
     - 206.9

The gates of the eight lanes, of the gather window and of the gather words hang on the half drivers, one level ahead of the others, because their branches of 836 to 1,920 registers need the deepest leaf trees. Every branch, a tap's or a clock gate's, is then balanced at SS: a branch whose registers arrive on average earlier than the latest branch gets BUFx2 delay cells in front of its root, beside it and clear of the supply straps, until it is within 8 ps. In the final layout of run 78 this took 143 delay cells. Only the spine's own cells, the centre, the half drivers and the feeds, take the rows within 0.6 um of the spine. Every other cell on a trunk net whose place falls there, whether a tap, a clock gate, a delay cell or a buffer of the tree builder, goes to the nearest row outside, because the spine's wide M6 wires cover the tracks above the pins below them, and the router would reach such a pin on M5 and below (run 67). The SRAM clock pins hang on a buffer of their own, fed from the net of the nearest leaf buffer of a column tap, so each SRAM is clocked with the registers around it. The port registers of the panel stream are leaves of the east column's tap like any other register, so they sit at the balanced level.

The arrivals at the trunk's levels and at the registers, with extracted wires in the final layout of run 78, as ``make grade-trunk-report`` gives them (the mean of early and late arrival), are:

=======================================  ======================  ======================
Point                                    SS (ps)                 FF (ps)
=======================================  ======================  ======================
root output                              27                      15
centre output                            86                      58
half driver outputs                      127 to 132              83 to 85
feed outputs                             160 to 178              103 to 119
tap inputs, after delay cells            225 to 302              145 to 185
branch means, 39 branches                320 to 348              202 to 216
12,308 registers under the branches      317 to 350, mean 335    200 to 220, mean 208
=======================================  ======================  ======================

The root and the centre driver, 86 ps at SS, are shared by every pair of registers, the half driver by every pair in one half (up to 132 ps), and a feed by every pair in one column (160 to 178 ps). A path inside one branch shares the tree down to the leaf level. The 5% derates cost 10% of the clock path that launch and capture do not share. On the 1,000 worst core paths at the clock tree stage, the tree gave 30.1 ps of reconvergence credit on average against 27.2 ps for the released tree, and the clock cost those paths 25.1 ps on average, late launch and early capture less the credit, against 23.2 ps for the released tree (run 60). The designed trunk therefore did not reduce the cost of on-chip variation. Its mean insertion is about 45 ps longer than the released tree's at that stage, which takes the extra shared part back, because the shallow branches are delayed to the depth of the lanes' gated trees. The register skew is 28.0 ps at SS and 15.6 ps at FF on the layout of run 78 (the project's skew check, run 82), within the 80 ps limit.
