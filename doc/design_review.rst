===========================
View renderer design review
===========================

Before any design work, the architecture was reviewed by reviewers who had no part in it and were given only the requirements and the architecture. They worked concrete cases through it step by step, recomputed its budgets, and reported only faults that they could show with a failing case. Each finding was checked against the architecture and the kit's files before it was accepted, and the fixes below are part of *View renderer specification* and *View renderer interface*.

A serious fault gives wrong output, stops the renderer or misses a rule or target. A minor one is confined to a corner case or to a check that would fail. R16 was found during implementation, after the review.

Every bench run named below passed on the RTL in the sign-off command's bench check, where all twelve runs ended in BENCH PASS and the workload run gave ``bench_line_cycles`` 7,704. The gate-level runs passed in the whole sign-off run of that layout (run 15 of the run table), and the project's own checks give the results noted beside them. Since then the benches have gained sweeps with stopped clocks around each reset, and three runs now fail on misses that tb/pending lists: test=reset_video in releases 1.0 and 1.1 (fixed in release 1.2, below), and test=reset_reg and test=reset_core in all three releases (runs/eco_1_2.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's macro models merge a write into the old word with an OR. Disparity 0x05 written at set 0 for row 0 and 0xF8 for row 2 reads back as 0xFD, and a white pixel in a ring entry stays white when black is written three rows later, so every panel line from line 4 on is wrong.
     - serious
     - The project's own model of each macro, with the same name and pins, a write that replaces the word and an unknown output while not enabled, named as the macro's model in sign-off.
     - | the macro-model test, ``make test-sram`` (passes)
       | bench run test=workload
   * - R2
     - At panel x = 3838 with D = 0 the right neighbour is pixel 1920, in color word 240, which is never written. ``panel_data`` is unknown on the last pixels of every line in four-state simulation.
     - minor
     - Both horizontal neighbours are clamped to 0 to 1919 separately.
     - bench run test=flat_ends, with the assertion in ``panel_output`` that ``panel_data`` is known while ``panel_valid`` is high
   * - R3
     - With both Gray pointers at 13, a four-cycle core reset (3.85 ns) zeroes the read pointer and keeps the write pointer, so the core reads 13 stale words. The pulse falls between two video edges in 43% of phases, a stopped ``video_clk`` never resets the write side, and a video reset alone changes three bits of the write pointer at once.
     - serious
     - A flush request held by the reset side until the other side acknowledges, a synchronizer each way, both pointers at zero before either side resumes, and the core waits for a frame start.
     - | bench run test=reset_core
       | bench run test=reset_video
       | the assertions in ``async_fifo`` on depth and on one Gray bit per clock
       | open in releases 1.0 and 1.1: a video reset within eight video edges of a joint reset, with ``core_clk`` stopped and restarted around it, ends the write-side flush on the joint flush's acknowledge, and the depth assertion fails (test=reset_video, tb/pending). Release 1.2 fixes it (Release 1.2 below).
   * - R4
     - A frame of 1,078 rows leaves gather 1077 waiting for row 1078 while it holds the ring entry that the next frame's row 0 needs, and the panel stops until a reset. A 10,000-cycle stall of ``panel_ready`` exceeds the 9,680 cycles that the ring tolerates, and a line of 2,200 pixels wraps the 8-bit word address and overwrites the start of its row.
     - serious
     - Rows close at the line marker or at 1,920 pixels, a frame start ends the frame and releases every busy flag, and an input row whose resources are held is dropped whole with overrun and frame aborted set.
     - | bench run test=short_frame
       | bench run test=line_lengths
       | bench run test=stall
   * - R5
     - The transfer register was freed only at the next frame start, up to 16.7 ms away, so a second COMMIT waited or was lost, and with the video stopped it never got ``reg_ack``. A register reset with a commit open loaded defaults into the core or applied an old commit later, and after a core reset nothing sent the settings again.
     - serious
     - The core copies the transfer register into a pending set within a few cycles and acknowledges, the last commit wins, a status bit shows a pending set, a register reset keeps the transfer register, and the core asks for the settings again after its reset.
     - | bench run test=registers
       | bench run test=reset_reg
       | bench run test=reset_core
   * - R6
     - A core reset during a ``panel_ready`` stall leaves the tap-path clock gates closed, so their valid bits miss the synchronous reset and a pixel of the aborted frame leaves with ``panel_valid`` high. From power-up those bits stay unknown through the reset.
     - serious
     - The domain's synchronized reset is ORed into every clock gate's enable, and every pipeline valid bit is reset.
     - | bench run test=reset_core
       | the four-state simulation, ``make check-xprop`` (passes, no unknown control output)
   * - R7
     - A one-cycle overrun event in the core is caught by a 50 MHz synchronizer about 5% of the time, a binary frame count read across 0x7F to 0x80 can return any value, and sticky bits kept in the core are cleared by the core reset that they should report.
     - serious
     - Events cross as toggles, sticky bits live in the register domain with write-one-to-clear and set winning over clear, a held core-in-reset indication sets frame aborted, and the frame count is Gray-coded.
     - | bench run test=registers
       | bench run test=stall
   * - R8
     - If the output registers hold on a registered copy of ``panel_ready``, the sequence ready = 1, 0, 1, 1 overwrites one pixel and sends another twice.
     - minor
     - ``panel_ready`` drives the output registers' hold enable in the same cycle, within its 547 ps.
     - bench run test=backpressure
   * - R9
     - With a two-stage reset synchronizer the video domain is still in reset at the first edges after ``video_rst_n`` rises, and a frame start there is lost without notice.
     - minor
     - The specification gives the first edge at which each port accepts a transfer after its reset.
     - bench run test=reset_video
   * - R10
     - With synchronous resets and clock gates enabled by ``scan_en``, nothing reads ``scan_mode``. The structure check fails on an unread input, and its case analysis matches nothing.
     - minor
     - ``scan_mode`` holds every SRAM's ``ce_in`` low.
     - the sign-off structure and exceptions checks (pass in run 15)
   * - R11
     - An M7 track beside a reserved one is 32 nm from it, so a trunk wire on that track cannot keep double spacing to a chip route.
     - serious
     - Vertical trunk wires on M7 run centred between two reserved tracks (96 nm from each centre), on the block's own M7 grid since R16, and the report counts reserved tracks as occupied.
     - | ``make check-manufacturability`` on the routed design (clean, run 22, see R16)
       | ``make check-skew`` (passes, 49.0 ps at SS, run 15)
   * - R12
     - The first sketch put four lanes in a band 16 um tall under D0 to D3 (about 1,775 um2 for 2,500 um2 of cells) and the tap paths under C0 and C1 at over 100%, while the south-east stood empty.
     - serious
     - Lanes in the west beside the depth buffers, color window and tap paths in the south-east beside the color macros, the band and channels for word registers and lane write pipelines, and no region above 60% of its row area, padding included.
     - | ``make check-floorplan`` on the placed design (passes)
       | the congestion report of the global route in ``make route`` (no overflow)
   * - R13
     - The first outline left 0.3 points of headroom at 50% utilization, before the hold buffers at about 2,000 SRAM inputs, taps, scan, the clock trees and repair, which add 20 to 35% to the cell area.
     - serious
     - The outline is sized from the cell area of the first routed run and fixed at RTL freeze.
     - ``make check-utilization`` on the routed design (50.49%, run 15)
   * - R14
     - The padding rule was read as counting signal pins only, but NAND2xp5 has five pins in its LEF (A, B, Y, VDD, VSS), so the rule as written pads it.
     - serious
     - Every LEF pin counts, supply pins included, which also meets the signal-pin reading. About 40,000 cells are padded, at about 1,200 um2 of empty sites.
     - ``make check-manufacturability`` on the placed and the routed design (no padding miss over 37,926 cells, run 15)
   * - R15
     - With ``scan_en`` held at 1, timing analysis passes no clock through a gate whose test enable is held, so the flow never repairs the gated flops' shift paths, which sign-off times at about -23 ps on many hops at the fast corner.
     - minor
     - The flow's constraints leave ``scan_en`` and ``scan_mode`` free, and only the sign-off modes hold them.
     - | sign-off hold in mode shift at the fast corner (+6.9 ps, run 15)
       | ``make check-scan`` (16 of 16 chains shift)
       | the scan stitch of ``make place``, which stops on a scan flop without a clock (passes)
   * - R16
     - The kit's technology LEF marks M7 with LEF58_RIGHTWAYONGRIDONLY, so the off-grid vertical trunk wires that R11's fix relies on break a LEF rule.
     - serious
     - The block's M7 routing grid is one track midway between each two reserved tracks (0.112 + 0.192 j um), for trunks and signals alike, so every M7 wire is on the grid and 64 nm from both reserved neighbours. Tree cells stand clear of the M6 straps, trunk nets are held on M6 and M7, the grid's via stacks carry keep-outs on the trunk track beside them, and a clearance stage after the ECO mends what the router leaves (runs/trunk_closure.rst).
     - | ``make check-manufacturability`` (clean, run 22)
       | ``make check-manufacturability-probes`` (the report fails on a trunk wire beside a reserved track and on a wire on a reserved track)
       | the router's checker (no violation, run 22)


Second review
=============

A second review of the plan, made by reading it against the requirements, gave the five cases below. Each held for the plan as written. A bench test was written for each, as part of one of the twelve bench runs, and run on the RTL before any change. Four cases were already handled, because the RTL had departed from the plan at those points, and their tests passed unchanged. R20's test failed, and the RTL was fixed. Each new test was also seen to fail on a copy of the RTL with the fix or the handling taken out (runs/review_cases.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - A frame is cut after rows 0 to 3 and the next one starts at once. Gather 2 reads entries 2 and 0 and gather 3 reads entry 0 well after the new frame start, while the plan numbers the new row 0 into entry 0 again. If the frame start releases every busy flag, row 0 overwrites pixels still to be rendered; if the flags stay held, the new frame is aborted.
     - serious
     - Already handled. The entry, buffer and set pointers run on across frame starts, and a frame start releases no flag. The new row 0 takes the entry after row 3, and both frames are rendered whole.
     - bench run test=short_frame, its cut frames of 4, 1, 5 and 2 rows with no blanking
   * - R18
     - The transfer register keeps its value through a register reset, so at power-up it holds random bits. The core asks for the settings after its reset, copies those bits, and renders the first frames with random gains and view map until software commits.
     - serious
     - Already handled. A register reset while the register side sees the core in reset loads the reset values. *View renderer interface* now requires ``reg_rst_n`` low for at least four ``reg_clk`` edges after ``core_rst_n`` falls at power-up.
     - bench run test=reset_reg, its power cycles: a committed set of random values, then all resets for exactly four ``reg_clk`` edges at four phases
   * - R19
     - A COMMIT is pending when a frame is cut after row r. The next frame start moves the set into the shadow while warp r and gather r - 1 still run, so the rest of the old frame would take the new view map and gains.
     - serious
     - Already handled. Each frame's set is copied beside its row 0's depth buffer and color entry, and the lanes and the view map take that copy when they start row 0.
     - bench run test=short_frame, its cut frames with a new set pending at each cut
   * - R20
     - Software has committed, and the core alone gets a four-cycle reset. The flush ends within about eight video edges, but the resent set needs several ``reg_clk`` cycles. A frame start in between was accepted and the whole frame rendered with the register reset values.
     - serious
     - Fixed. The resent set always goes straight into the shadow, every row copy takes it again one cycle later, and no warp starts before that. The frame is kept and shows the committed set.
     - bench run test=reset_core, its frame starts 0 to 20 video edges after the flush with a one-pixel row 0 (failed before the fix)
   * - R21
     - A four-cycle core reset (3.85 ns) falls between two ``reg_clk`` edges, so a sampled reset level misses it and frame aborted stays clear. After an odd number of overruns or frames, the toggle's return to 0 at a core reset reads as a new event.
     - serious
     - Already handled. The core holds its reset indication until the register side has seen it, and event pulses are masked while the register side sees the core waiting for its settings, which covers the toggles' return to 0.
     - bench run test=reset_core, its four-cycle core resets at eight phases of ``reg_clk`` and its core reset after one frame and one overrun

Release 1.1
-----------

The plan for release 1.1 (the ``input_overflow`` status bit as a functional ECO) was reviewed the same way, against the requirements, the plan's section on the release, and the released interface, specification, RTL of the input stage and register port, and sign-off configuration. The bench runs named below are those of the patched copy, whose twelve runs pass in the sign-off command's bench check with the ECO's configuration. The sign-off runs are in runs/eco.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A pixel is lost (the video-side toggle is 1), the driver clears bit 3, then ``video_rst_n`` is held low for four clocks. The toggle returns to 0, the register side's synchronized copy changes three ``reg_clk`` edges later, and bit 3 is set with no pixel lost, because the event synchronizer masks only the register side's own reset and a core reset.
     - serious
     - Fixed. A loss raises a flag held until the register side's copy returns, which the video reset clears, and bit 3 is set on a rising flag only.
     - bench run test=reset_video: a loss, a clear, a video reset alone in mid-frame, and STATUS read at the first register edge after the reset and ten edges later (bit 3 = 0, frame_aborted = 1); also a reset that meets a pending loss
   * - E2
     - Two pixels lost on adjacent video edges toggle the event for only 6.734 ns, which a 20 ns register clock misses in about two phases of three (a burst of four in about one of three), so nothing is set.
     - serious
     - Fixed by the handshake of E1, with a pending flop for a loss during a handshake.
     - bench run test=line_lengths: bursts of exactly two and exactly four lost pixels at ten phases of ``video_clk`` against ``reg_clk``, with a monitor that needs bit 3 in a STATUS read sampled five register edges after every loss, and a clear after which the pending loss sets the bit again
   * - E3
     - The ECO's equivalence check compares the routed netlist with a fresh synthesis of the whole patched design. The lanes' products, rebuilt differently by timing-driven synthesis, leave undecided points (374 in the release's RTL check), and in the equivalence check an undecided point fails.
     - serious
     - Fixed. The reference is the released synthesized netlist with the same cones copied in, so unchanged logic is compared with itself.
     - sign-off equiv of the ECO's configuration, with no point left unproved, and its RTL check against the patched RTL (runs 26 and 27)
   * - E4
     - The released read multiplexer of ``reg_rdata[3]`` drives nothing after the patch and is removed, which fails a kept placement. The new flops add sinks to leaf nets, which fails a kept clock tree, and keeping neither leaves "every released instance locked" unchecked.
     - serious
     - Fixed. Placement, clock tree, pins, pin order and outline are kept, with the seven removed cells and the eight new sinks listed as exceptions with their reasons.
     - sign-off frozen of the ECO's configuration: cells moved 0, cells removed 7 as listed (runs 26 and 27)
   * - E5
     - Row 1078 closes at 100 pixels (about 32 video clocks of padding), row 1079 carries 10 pixels, and the line start of row 1080 follows 10 clocks later. The FIFO fills and about 17 pixels of row 1080 are lost, while the plan said that pixels after row 1079 set nothing, because the write side counts no rows.
     - minor
     - Fixed in the specification. Every pixel that finds the FIFO full sets the bit, whatever its row.
     - test=frame_end of the patched bench, which ``make check-frame-end`` runs among the own checks of release 1.1 and in CI: a whole frame of 1,080 rows whose rows 1078 and 1079 carry 100 and 10 pixels, with the line start of row 1080 ten clocks later. Bit 3 reads 0 after row 1077 and 1 after the frame, the frame is done with no overrun or abort, and all 8,294,400 panel pixels match the model. Rows 0 to 1076 carry 1,000 pixels with 200 clocks of blanking, and row 1077 is whole with 1,300, so that row 1079 finds its color entry free. With the nominal 280 clocks after row 1077, the gather of rows 1076 and 1077 still holds that entry, and row 1079 is dropped as an overrun, the weakness of short rows that the README lists. Bench run test=line_lengths also sends the pattern as rows 0 to 2.

Release 1.2
-----------

The plan for release 1.2 (an unambiguous flush handshake for the input FIFO, as a functional ECO on release 1.1's routed database) was reviewed against the requirements and the whole plan by a reviewer who had no part in it, by working the new handshake edge by edge through resets of each side alone, together and overlapping, a reset again in each phase, and clock stops in each phase. The handshake that resulted is given in *View renderer specification*, section "Input FIFO flush".

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The plan held each side in flush while it saw the other side's flushing level, but did not say when a level falls. At a joint reset with both clocks running, both handshakes complete, but each side's level is its flush state, which stays high while it sees the other's level, so neither level falls and the flush never ends.
     - serious
     - Fixed. A side's level falls when its own handshake ends, after its request has been answered and the acknowledge has fallen again. A side is in flush while its own level is high, while it sees the other's level or while its own acknowledge is high, and only the level holds the other side.
     - the FIFO bench's joint and overlapping resets and its no-deadlock bound, which a copy whose level falls when the acknowledge rises fails (run 38), and test=reset_video's joint-reset steps
   * - F2
     - Two synchronizer stages for the level against three for the pointer keep their order only if the two crossing paths differ by less than about one core period, and the constraints allow one core period each. At 962 ps, with both pointers of an empty FIFO at N, a video reset clears the write pointer and raises the level on one edge. The pointer resolves at core edge k while the level arrives 930 ps later at a first stage clocked 80 ps early, so the read side sees a write pointer of 0 without the level and pops word N, which can carry a frame start.
     - serious
     - Fixed. A reset clears its side's pointer one edge of its own clock after it raises the level, so the level leads by a whole period of that clock. Releases 1.0 and 1.1 clear the pointer on the request's edge. In release 1.1's routed database the request lags the earliest pointer bit by at most 32.7 ps, against the 962 ps that the third stage covers (run 37), so the released layouts do not show the case.
     - the FIFO bench, whose crossing model delays each bit up to the constraints' bound plus the clock skew, and which fails 13 and 19 cases on a copy that clears the pointer on the reset's own edge (run 38); the flush crossing report of release 1.1's routed database (run 37)
   * - F3
     - The plan's four-lane figures for the speed grade give 55.8% utilization at eight lanes.
     - not a fault
     - None needed. Release 1.0 was built with eight lanes from its first synthesis (*View renderer specification*, section "Lane count"), so the cells and taps of the released layout already hold them, and the speed grade does not add the cells of four more lanes.
     - the utilization check of the speed grade's layout, when it is built
   * - F4
     - Every released flop is on a scan chain, so a flush flop that the new cones replace still drives its successor's scan input and is never removed as logic that drives nothing. The unused flops and their cones would ship while a removed-cell target of "at most" the cone passes with zero.
     - minor
     - Fixed. The ECO takes the replaced flops off their chains and joins each chain around them before the removal step, and the removed-cell target is exactly the replaced cone.
     - sign-off frozen and goals of the release 1.2 configuration, with exactly 19 cells removed, and the scan shift through all 16 chains of the release 1.2 layout (runs 42 and 43)
   * - F5
     - Release 1.2's port edges after a reset, if measured on its own RTL, pass whatever the RTL does. If the patch registered the acknowledge-seen-low condition once more, every first accepted video edge would come one edge later than the interface states, and the bench would still pass.
     - minor
     - Fixed. The specification derives the edges, and the bench takes them from it. After a video reset with the core running the edge is exact, because a round trip through the core domain fits in one video period.
     - test=reset_video's frame starts at edges k to k + 9 and the core-reset run's first accepted edge, seen failing on copies that accept one edge later or earlier (run 39)

Release 1.3
-----------

The plan for release 1.3 (the settings crossing made safe across register and core resets, as a functional ECO on release 1.2's routed database) first fixed only the two misses that the stopped-clock sweeps of release 1.2 had found. A reviewer who had no part in the plan read the requirements, the whole plan, and the released register port, settings crossing, synchronizers and interface rows, and worked register, core and joint resets at each edge of the commit handshake, stale synchronizer views, clock stops and power-up. The crossing that resulted is given in *View renderer specification*, section "Settings crossing". All six cases are faults of releases 1.0 to 1.2 as well, as is a seventh that the register port bench found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``core_clk`` is stopped from before a COMMIT until after a register reset. The register reset copies the old acknowledge into the toggle, the core never sees the COMMIT, ``commit_pending`` reads 0 and the next frame keeps the old settings.
     - serious
     - Fixed. A register reset that finds the core released leaves the toggle and the transfer register alone, so an open handshake stays open, and a COMMIT written after it waits until the handshake has closed.
     - test=reset_reg's stopped-clock sweep (run 47), and the register port bench's C1 sweep (run 46)
   * - C2
     - A core reset alone ends, the register side acknowledges it and the core leaves its hold and adopts toggle 1. A register reset in force from the next register edge still reads ``core_in_reset`` 1 and the acknowledge 0 for two edges, sets the toggle to 0, and the core takes the old set S1 straight into its set, while the register side then loads the reset values into the transfer register with the handshake closed. The core renders S1, and a later core reset alone switches it to the reset values with no COMMIT. With ``core_clk`` stopped at the wrong edge the core can take a mixture of the two sets.
     - serious
     - Fixed. The register side judges a joint reset by whether it has released the core since the core's reset began, which a release level kept through a register reset (``core_release``) and the core's synchronized ``release_seen`` tell exactly. The core's reset clears ``core_release`` through ``release_seen``, so its power-up value is cleared in silicon and known in a four-state run.
     - the register port bench's register resets at every offset after a core reset and its invariant (run 46), test=reset_reg's register resets around a core release (run 47)
   * - C3
     - Toggle and acknowledge are 1. A COMMIT at edge n sets the toggle to 0, and the core's first reset edge falls where its take would have been, so the acknowledge returns to 0, equal to the toggle, and the settings request rises on the same edge. The acknowledge's synchronizer resolves at register edge r + 2 and the request's, a cycle later as a real crossing can, at r + 3. At r + 2 the port sees a closed handshake with no request and raises ``reg_ack`` for a set that the core never took.
     - serious
     - Fixed. The register side uses the core's acknowledge, settings request, reset indication and pending flag only when two successive register edges have seen the same four values. This adds one register cycle to every COMMIT's ``reg_ack`` (edge n + 4 in place of n + 3), which the interface states.
     - the register port bench, whose synchronizers add a random cycle to each bit (run 46)
   * - C4
     - All resets are asserted together at power-up with every clock running and the reset acknowledge powering up at 1. ``core_rst_n`` is released after four core edges, so the core leaves its hold at about 6.3 ns on the power-up value, before the first ``reg_clk`` edge has sampled it in reset. The register reset never sees the core in reset, keeps the transfer register's power-up contents and sends them, and the core uses them. An RTL four-state run hides this, because an if-branch with an unknown condition is taken as false.
     - serious
     - Fixed in the interface. ``core_rst_n`` stays low until at least the fourth ``reg_clk`` edge after ``reg_rst_n`` has gone low, for every release. The four-state power-up run also runs on the ECO netlist.
     - the four-state power-up run on release 1.3's ECO netlist, with no unknown control output under the rule and an unknown one with the old short core reset (run 48)
   * - C5
     - A COMMIT whose set the core took one core cycle before a core reset is acknowledged while ``core_in_reset`` reads 1, before the resend, against the interface's rule that a COMMIT in progress is acknowledged after the core has left reset and taken the set again. No design can meet that rule, because the register side learns of the reset only through synchronizers. Counting the take from the COMMIT's edge n, as the plan first did, classes a COMMIT that waited for an open handshake as taken before a reset that came before its send.
     - minor
     - Fixed in the specification. The case is defined by the core's take, counted from the register edge at which the port sends the set, with a window of register edges in which either order can be seen and one outcome.
     - test=reset_core judged by that window in every release's bench, seen failing on a copy that acknowledges a COMMIT that the core had not taken (run 47)
   * - C6
     - The case of C2 with the register reset first in force at r1, the last edge that reads ``core_in_reset`` 1. Release 1.2 copies the acknowledge into the toggle again at r2 to r4, so the core takes S1 as a pending set and ``commit_pending`` reads 1, as the interface's row for a register reset at that edge says, while the fixed design leaves the toggle alone, the core takes S1 once into its set and ``commit_pending`` stays 0.
     - minor
     - Fixed. The interface's rows for a joint reset, the one-edge row among them, are rewritten for release 1.3 from the new rule.
     - the register port bench's register resets at those edges (run 46), test=reset_reg's register resets around a core release (run 47)
   * - C7
     - Found by the register port bench, after the review. After a core reset the acknowledge falls and the settings request rises on one core edge. If the request's synchronizer resolves one register edge after the acknowledge's, releases 1.0 to 1.2 send the transfer register, see the handshake close and the request still high, and send it again. The core takes the second as a pending set, and ``commit_pending`` reads 1 with no COMMIT.
     - minor
     - Fixed by the agreement of C3. The resend waits for two register edges that agree.
     - the register port bench's rule that a pending set needs a COMMIT, which release 1.2's port fails in 171 of the 380 cases of the take sweep (run 46)

Speed grade 1,188 MHz
---------------------

The plan for the speed grade (release 1.3's function at 1,188 MHz, implemented anew in the same outline and pins) was read by a reviewer who had no part in it, with the requirements, the released design's documents, runs and Liberty, and cases worked through the plan's section on the grade. The plan was corrected for each finding before the grade's work began.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - S1
     - The plan counted the panel output budget from the clock pin and asked for an early tap that would clock the panel registers at about 225 ps. Port budgets count from the mean clock arrival, so a register at the mean needs only about 1.05 x 65 + 30 = 98 ps of the 331.75 ps. An early tap near the root against a tree whose latest flop is near 300 ps gives about 200 ps of skew, breaks sign-off's rule that port registers sit within 5% of the period or 30 ps of the mean, and takes 59 ps or more from ``panel_ready``'s input path.
     - serious
     - Fixed. The budget is stated against the mean arrival, the port registers are leaves of the east column's tap at the balanced level, and the designed trunk is motivated by on-chip variation. The grade's trunk did not lower that cost (*View renderer specification*, section "Core clock trunk").
     - sign-off's clocks and slack checks of ``view_renderer_1188`` (run 69), and the project's skew check, 37.2 ps at SS and 26.2 ps at FF (run 70)
   * - S2
     - The plan had the video and register clocks take the new period. ``video_clk`` at 841.75 ps fails its 3.0 ns input delay by 2,188 ps and ``reg_clk`` its 10 ns budgets by 9,188 ps, and the ``core_rst_n`` bound of 962 ps would stay longer than the new period.
     - serious
     - Fixed. The video and register clocks keep 6.734 ns and 20 ns, and every bound of one core period, both ways between ``core_clk`` and the other clocks and on ``core_rst_n``, takes 841.75 ps. The grade's constraints are written from the released ones by a script that replaces exactly these.
     - sign-off's sdc and constrained checks of the grade (run 69), and the check that the committed constraints equal the script's output, seen failing on an edited copy
   * - S3
     - The fixed outline leaves little room, and the plan set no area budget. The core is 61,140 um2 and the macros take 21,019 um2, so at 50.5% utilization cells and taps can take at most 9,856 um2, about 3% above release 1.1.
     - serious
     - Fixed. A cap of 9,856 um2 for cells and taps, checked after synthesis and at placement, with SLVT allowed from synthesis on. The routed grade first came to 9,879 um2 (run 61), because the ECO's hold repair padded every end under its 5 ps target. With a target of 1 ps on extracted wires it ended at 9,850.8 um2 (run 62), and the grade as signed off at 9,804.1 um2 (run 68).
     - the project's utilization check on the grade's layout, 50.41% (run 70)
   * - S4
     - The plan had the grade judged by the release 1.1 bench unchanged, whose first-pixel counts were measured at 7:1 and whose counts were formed by dividing time by the period, which the bench's 1 ps resolution makes 842 ps.
     - serious
     - Fixed before the grade's work. The bench learns the grade's ratio, with counts measured at 841.75 ps and picked by the core period, and counts core edges. The grade is judged by release 1.3's bench, which holds these.
     - release 1.3's bench at 841.75 ps through the grade's configuration, 17 of 17 items (run 56), and within its sign-off (run 69)
   * - S5
     - The scaled 256x64 power was written as 1.15 mW, where 1 x 8/7 is 1.143 mW.
     - minor
     - Fixed. The scaled powers are rounded up, which is on the safe side.
     - none needed

Release 1.4
-----------

The frame count crossing was simulated with a delay on each Gray bit, set inside the one core period that the constraints give every ``core_clk`` to ``reg_clk`` path, and with a core reset swept across the register period. The finding is a fault of releases 1.0 to 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A core reset clears the Gray frame count on one core edge. With the bits of a count of 5 (Gray 0111) reaching their synchronizers on either side of a register edge, FRAME_COUNT reads 5, 2 and 0 on successive edges, and ``core_in_reset`` still reads 0 at the read of 2. Skew alone, or one first stage resolving an edge late, does it.
     - serious
     - Fixed in release 1.4. The register side takes the synchronized count only where two successive register edges see it the same, at the cost of one register edge of latency.
     - the frame count bench, which fails release 1.3's crossing with mixed values at both core periods and passes release 1.4's (run 81), and its probe in CI; the register port bench, which fails release 1.3's port in 1 to 4 of 4,215 cases a run and passes release 1.4's (run 87)
