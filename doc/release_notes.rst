===========================
View renderer release notes
===========================

Release 1.0 is the layout built from the frozen RTL. Every later release is a functional ECO on the routed database of the one before, so the pins, pin order, outline, clock trees and the place of every released cell are the same in all five, and a chip can take release 1.4 in the place of any earlier one. The RTL change of each ECO is a patch (eco/release_1_1.patch to eco/release_1_4.patch), which make applies in turn to a copy, so the frozen RTL, flow and sign-off configuration still build release 1.0. Run numbers refer to the run table, *Runs*.

Release 1.4
===========

Changes
-------

* The frame count crossing (*View renderer specification*, section "Clocks"). The register side takes the synchronized Gray frame count only at an edge where it reads the same as at the edge before, and holds the count that it last took otherwise. A FRAME_COUNT read across a core reset returns the count before the reset or 0, and a read sampled at the fifth ``reg_clk`` edge after the frame_done report, or later, returns a new count (*View renderer interface*, section "Status and frame count"). The count reaches a read one register edge later than in release 1.3.
* In the ECO's layout, 32 scan flops and 166 gates were added beside the frame count's synchronizers, and the 89 gates of the old read cones of ``reg_rdata[0]`` to ``reg_rdata[15]`` were removed. 406 nets were routed again and nothing was moved (the stage's count). The new flops join the ``reg_clk`` leaf net of the synchronizers, which grows from 21 to 53 sinks, and chain 15, which grows from 355 to 387 flops.
* ``make views`` builds the hand-off views from release 1.4's database, and ``make views-1.3`` builds release 1.3's.

Reasons
-------

A core reset clears the Gray count on one core edge, so every set bit changes at once. Each bit crosses through its own synchronizer, and the constraints allow each ``core_clk`` to ``reg_clk`` path up to one core period, so the bits can reach the register side one edge apart, as they can when one synchronizer resolves late. A read at the edge between could return neither the old count nor 0, for example 5, 2 and 0 after a reset from 5. The Gray code protects the increments only. The zero-delay benches move every bit on one edge and cannot show it. The frame count bench (``make check-frame-count``) gives each Gray bit its own delay within one core period and a late first stage, and sweeps core resets and increments across the register period. It fails release 1.3's crossing with mixed values and passes release 1.4's (*Release 1.4 ECO*). The register port bench, whose synchronizer model makes each bit late at random, fails the ports of releases 1.2 and 1.3 on the same mixture and passes release 1.4's (run 87).

Results
-------

``signoff run signoff/view_renderer_1_4.toml --record`` passed 28 checks and wrote the record (run 80), and failed the mutation check on one item of its own configuration: the keep list named ``clock_gate``, whose every instance lies inside a module that the draw already freezes. The draw caught 27 of 30 mutants and 16 of 20 in control logic, above the bars. With that entry gone, the whole sign-off with ``--release`` gave SIGNOFF PASS with 30 checks passed (run 85). The main figures are in the README's results table. Setup slack at SS is +23.9 ps, as in release 1.3, and hold slack at FF +4.2 ps against +5.8 ps. The ECO added 198 cells, removed 89, moved none and rerouted 495 nets by sign-off's count, against bounds of 198, exactly 89, 0 and 792, and the frozen check found nothing changed beyond the 89 removed cells and the 32 new sinks (run 80). The power at the workload is 71.0 mW at TT and the IR drop 0.535%, both estimates as for release 1.3 (run 80).

The frame count bench passes on release 1.4's crossing at both core periods and fails on release 1.3's with mixed values, and every other own check passes, the views among them (run 81).

Erratum of releases 1.0 to 1.3
------------------------------

A FRAME_COUNT read in the first register cycles after a core reset can return a value that is neither the count before the reset nor 0. *View renderer integration*, section "Resets", gives the workaround.

Limits of the release 1.4 checks
--------------------------------

* The frame count bench drives the crossing alone, with its own model of the bits' delays and of a late first stage. It takes a late stage as a change moved past one edge, never as an unknown value, and its failures on release 1.3 all lie in the last core period before a register edge, so a much coarser phase step could miss them.
* The register port bench judges release 1.4's FRAME_COUNT by the agreement of two register edges and release 1.3's with the latency of releases 1.0 to 1.3 (``+release=1.3``). Its random delays seldom split a core reset's Gray bits across a read, so it sees release 1.3's erratum in 1 to 4 of 4,215 cases a run (run 87), where the frame count bench, which sweeps the reset across the register period in 50 ps steps, finds it in 50 and 45 of 2,800 steps (run 81).
* The edit copies the read cones of the 16 low read-data bits whole, because their change shows only at the FRAME_COUNT address, which random values miss, and no move of released nets mends it under the exact check.
* The mutant draw of release 1.4 is kept to ``gray_count_sync``, ``register_port`` and the top. A mutant that drops the agreement of two edges shows only with skewed bits, which the zero-delay benches of the sign-off command do not model, so such a mutant survives there and only the frame count bench catches it.
* The frame abort bench aborts a frame by a video reset only, with the frame before it a single row in its warp, the register reset values as settings and ``panel_ready`` high, and sends the frame start after the reset at the first video edge 7,711 core cycles or more after edge j (7,714 cycles at 962 ps and 7,712 at 841.75 ps, run 92). It does not abort by an overrun, nor with the row before it in its gather, and runs in the simulator on the RTL only, not on the netlists. A copy of release 1.4 whose row sequencer never records the aborted frame's first color entry fails its four runs and passes the 13 runs of release 1.4's sign-off bench at 962 ps (run 93).
* The limits of the release 1.3 checks below hold for release 1.4 too.

Speed grade 1,188 MHz
=====================

The speed grade is release 1.4's function at 1,188 MHz (841.75 ps, eight times the video reference), laid out anew from synthesis to GDS in the released outline and pins. It is not an ECO, so its cells, clock trees and routes differ from the releases', and its database, views and configuration (``view_renderer_1188``) are its own. It was first built from release 1.3's source (runs 55 to 72) and is now built from release 1.4's, which carries the frame count fix (runs 76 to 82). Releases 1.0 to 1.4 keep their layouts, flows and configurations.

Changes against release 1.4
---------------------------

* ``core_clk`` at 841.75 ps, and every bound of one core period at 841.75 ps; ``video_clk``, ``reg_clk`` and the port budgets stay as released (*View renderer specification*, section "Speed grade 1,188 MHz").
* A core clock trunk designed from the floorplan: root, centre, half drivers and feeds on the spine between the macro rows, a tap in each of 13 columns, clock gates at the middle of their registers, and branches balanced by 143 delay cells; the tree builder builds only the leaf levels (section "Core clock trunk").
* Synthesis at the new period with SLVT allowed, the flow's scan port budget at 20% of the period, the ECO's hold target at 1 ps, every tree cell but the spine's own kept 0.6 um from the spine, and three clearance passes.
* The RTL is release 1.4's; no port cycle count moves.

Results
-------

``signoff run signoff/view_renderer_1188.toml --record`` gave SIGNOFF PASS with 28 checks passed on the layout from release 1.4's source (run 79), and the README's results table for the grade gives the main figures. Setup slack at SS is +59.0 ps and hold slack at FF +7.4 ps, and cells and taps take 9,748.9 um2 of the cap of 9,856 um2 (run 78). The whole sign-off with ``--release`` gave SIGNOFF PASS with 29 checks passed (run 86). Release runs are recorded in runs/release.rst.

Limits of the grade's checks
----------------------------

* The designed trunk gave 30.1 ps of reconvergence credit on the 1,000 worst core paths at the clock tree stage against 27.2 ps for the released tree, but its clock cost those paths 25.1 ps against 23.2 ps (run 60), because its mean insertion is about 45 ps longer.
* One control mutant of the grade's draw survives (runs 69 and 79). By reading of the RTL it loads a lane's shift setting one cycle later with the same value; this was not proved, and the locked bench has no test for it. In run 79 a mutant that inverts a bit of the held frame count in the crossing of release 1.4 survives too; it shows only in the edge after a change of the count, which the frame count bench samples and the sign-off benches do not (*Release 1.4 ECO*).
* The four-state power-up runs on the grade's routed netlist have no delays and model the LVT and SLVT cells by their RVT twins, as for the releases.
* The clearance passes can each leave a new trunk piece beside a pin of a net that they routed again, and three passes were enough for the layout of run 78. A change of the layout may need another pass, which the manufacturability report would show.

Release 1.3
===========

Changes
-------

* The settings crossing (*View renderer specification*, section "Settings crossing"). The register side releases the core from a core reset with a level, ``core_release``, which a register reset keeps, and the core answers it with ``release_seen``. A register reset that finds the core released leaves the commit toggle and the transfer register alone, so a COMMIT that a stopped core has not taken still reaches it. One that finds the core not released since its reset began is a joint reset and returns the settings to their reset values. The core's acknowledge, settings request, reset indication and pending flag are used only where two register edges agree.
* A COMMIT's ``reg_ack`` moves from edge n + 3 to n + 4, ``core_in_reset`` reads 1 from edge r + 4 after a core reset instead of r + 2, and a core reset that meets a COMMIT is acknowledged before or after the reset by a window that the specification derives from the core's take (*View renderer interface*, sections "Register access", "Status and frame count" and "Requests that meet").
* The power-up rule gains that ``core_rst_n`` stays low until at least the fourth ``reg_clk`` edge after ``reg_rst_n`` has gone low, for every release.
* In the ECO's layout, 10 scan flops and 42 gates were added in the register port and beside the core's settings, and the replaced reset acknowledge and 17 cells of the old logic were removed. 111 nets were routed again and nothing was moved (the stage's count). Sign-off counts the renamed pair of synchronizer flops as two cells removed and two added. The replaced flop was taken off chain 15 first, and the new flops join chains 0 and 15.
* ``make views`` builds the hand-off views from release 1.3's database, and ``make views-1.2`` builds release 1.2's.

Reasons
-------

The settings crossing of releases 1.0 to 1.2 fails in four cases, the errata of release 1.2 below. A register reset with ``core_clk`` stopped withdraws an open COMMIT (finding C1 of *View renderer design review*). A register reset in the two register edges after the core's release judges a joint reset by a stale ``core_in_reset`` (C2). A core reset at the edge of a take can be acknowledged as a take (C3). A settings request that arrives one register edge after the acknowledge makes the register side send the settings twice (C7, found by the register port bench). The review also found that a four-edge core reset at power-up can end before the register side has sampled it (C4), which the power-up rule closes, and that the interface's rule for a COMMIT at a core reset cannot be met at the ports (C5), which the take-based window replaces. *Release 1.3 ECO* gives the failing cases before and after.

Results
-------

``signoff run signoff/view_renderer_1_3.toml --release`` gave SIGNOFF PASS with 30 checks passed and nothing open (run 53), held to the record of the whole run of run 50. The main figures are in the README's results table. The ECO added 54 cells, removed 20, moved none and rerouted 128 nets by sign-off's count, against bounds of 54, exactly 20, 0 and 216, and the frozen check found nothing changed beyond the 20 removed cells and the new sinks (run 50). The video and register clocks are met in both modes, and the port registers lie within 14.6 ps of their clock's mean arrival (run 50). test=reset_reg, test=reset_core and test=reset_video pass at 962 and 841.75 ps, the last with its 64 stopped-clock steps at each period (run 50). The die stays 319.680 x 199.800 um (1.600:1, 63,872 um2) around the core of 312.768 x 195.480 um (run 50).

The sign-off command gives 71.0 mW at the workload, at TT (run 50). Of this, 65.1 mW are the 13 SRAMs'. The specification assumes 27 mW for them (3.0 mW for each of the three 256 x 256 macros, 2.0 for each of the eight 256 x 128 and 1.0 for each of the two 256 x 64), which sign-off adds, and the SRAMs' typical-only Liberty views give 38.1 mW more at the workload's activity. Both SRAM parts are estimates. The other 5.9 mW are the standard cells' (sequential 2.94, combinational 1.05, clock 1.87), from their Liberty with the extracted wires over the bench's workload run, without glitches. The IR drop rests on that power and on a grid fed over every top strap, so it is an estimate too.

Run 51, the first release run, failed the gate-level check, because the runs of test=reset_core on the routed netlist gave no verdict within their 20 minutes on a machine that another sign-off run shared. Run 52, ``make signoff`` on a clean clone with an empty build folder, rebuilt the DEFs of releases 1.0 to 1.2 equal to their released ones and release 1.3's equal to that of run 49, but its release 1.3 configuration failed the gate-level check in the same way. The configurations now double every tool's time-out, and run 53 was made with them.

Limits of the release 1.3 checks
--------------------------------

* The ECO stage repairs the new cells' nets only, and that step has run only on an injected hold miss, since the ECO left none. The ECO stages of releases 1.1 and 1.2 have no timing repair of their own and stop on a miss.
* The edit compares exactly the register inputs whose cones read other registers, and the others on random patterns only. Its added cells are at the goal's bound, 54 of 54.
* Four mutants of the draw survived the benches (run 50), each adding reads of a memory in cycles whose read data no output uses, as did one of release 1.1's in run 34. The reasons why they do not reach the ports rest on reading the RTL (*Release 1.3 ECO* and *Bench, coverage and mutants*).
* Two of the bench's checks are exact cycle counts from a frame start to the first panel pixel, counted in ``core_clk`` edges and measured on the RTL of each release rather than given by the specification. The bench holds a set for each core period that it was measured at, 962 ps for release 1.0 and 962 and 841.75 ps from release 1.1, and fails those items at any other period (*The speed grade's clock ratio in the bench*). A change to the RTL that moves the timing needs them measured again.
* The FIFO bench's crossing model is its own reading of the constraints, with a path delay up to one core period, 80 ps of capture-clock skew and a 20 ps metastability window. It does not model a Gray pointer whose bits reorder within the skew.
* The register port bench takes each change at most one edge late, never has the two clocks edge at one instant, and does not judge frame_aborted near a register reset. The block benches' synchronizers resolve on time, so the latitude that a late synchronizer gives the take-based window of a core reset after a COMMIT, and the early acknowledge of releases 1.0 to 1.2 (finding C3), show only in the register port bench.
* The sweeps try every event at every phase, but the steps with a COMMIT open take the events in turn, one a phase, to keep the runs within the bench's time.
* The four-state power-up runs on the netlists have no delays and model the LVT and SLVT cells by their RVT twins, and no netlist was simulated at 841.75 ps.

Release 1.2
===========

Changes
-------

Release 1.2 replaces the input FIFO's flush handshake (*View renderer specification*, section "Input FIFO flush"). Each side holds a flushing level, raised by its reset and held through its own handshake. A request rises only once the other side's acknowledge is seen low, and a reset clears its side's pointer one edge after it raises the level. The write reset no longer enters the words' clock-gate enables. After a video reset the first accepted video edge is k + 9 instead of k + 5. The ECO added 51 cells (10 flops and 41 gates), removed 19, moved none and rerouted 111 nets in the stage's count, 128 in sign-off's (runs 40 and 43).

Reasons
-------

After a joint reset, a video reset with ``core_clk`` stopped and restarted around it could end the write side's flush on the core's stale acknowledge of the joint flush, the erratum of release 1.1 below. The FIFO bench found that the write reset also loaded the word being written into all eight words, which the read side could still pop. Releases 1.0 and 1.1 clear the write pointer on the edge that raises the request, an order that rests on the routed delays (finding F2). *Release 1.2 ECO* gives the details.

Results
-------

Release 1.2 is not signed off. Its whole sign-off run gave SIGNOFF OPEN with 25 checks passed and only the bench, gate-level, coverage and mutation checks open, for the settings-crossing errata below (run 43). Setup slack at SS is +23.9 ps and hold slack at FF +5.8 ps (run 43), and the cell area is 9,359.3 um2 (run 40). Utilization is 50.06%, core skew 33.7 ps at SS and 23.6 ps at FF and the SLVT share 2.84%, and the manufacturability report is clean (run 42). test=reset_video fails in none of its 64 stopped-clock steps at either core period (run 39). Its mutation counts are not known, because the coverage and mutation checks judge nothing while test=reset_reg fails.

Errata of releases 1.0 to 1.2
-----------------------------

The settings crossing fails in four cases, which release 1.3 fixes. The register port bench shows all four on release 1.2's port (run 46). A chip that keeps one of these releases must avoid or allow for them as *View renderer integration*, section "Resets", gives.

* A register reset while ``core_clk`` is stopped withdraws an open COMMIT, and test=reset_reg fails in the 8 steps of its sweep that have a COMMIT open. Do not assert ``reg_rst_n`` while a COMMIT waits for its ``reg_ack`` with ``core_clk`` stopped, or write the COMMIT again after the register reset.
* A register reset in the two register edges after the core has left a core reset leaves the core on the old set while the transfer register holds the reset values, or with ``core_clk`` stopped at that moment, a mixture of the two. Do not release a core reset alone within about ten ``reg_clk`` cycles before asserting ``reg_rst_n``, or follow such a register reset with a COMMIT of the full set.
* A core reset at the core edge of a take can get ``reg_ack`` for a set that the core never took. The core still receives the set after the reset. Software that must know that the core has the set should read ``core_in_reset`` after the ``reg_ack`` and wait for it to read 0.
* A settings request that reaches the register side one edge after the acknowledge makes it send the settings twice, and ``commit_pending`` then reads 1 with no COMMIT until the next frame start. The set is the committed one, so software must not take ``commit_pending`` after a core reset as a sign of a COMMIT of its own.

Release 1.1
===========

Changes
-------

Release 1.1 adds the STATUS bit ``input_overflow``, set when a pixel finds the input FIFO full, whatever its row. Release 1.0 drops such pixels without status, and the chip's video driver must learn of every pixel that the input stage loses. A loss raises a flag, held until the register side's copy returns, so that a video reset or two adjacent losses cannot fake or hide the bit (findings E1 and E2). The ECO added 45 cells, removed 7, moved none and rerouted 125 nets by sign-off's count (run 29).

Results
-------

Release 1.1 is the layout and views of run 29, whose release run gave SIGNOFF PASS with 30 checks passed and nothing open. Setup slack at SS is +23.9 ps, hold slack at FF +5.9 ps and the routed cell area 9,355 um2 (run 29). The benches caught 27 of 30 mutants and 18 of 20 in control logic (run 34). Since the stopped-clock sweeps were added, its configuration gives SIGNOFF OPEN for the listed misses of its errata (runs 36, 44 and 52).

Erratum of releases 1.0 and 1.1
-------------------------------

After a joint reset of the core and video domains, a video reset within about eight ``video_clk`` edges of the release, with ``core_clk`` stopped and restarted around it, can end the FIFO's flush on the core's acknowledge of the joint flush. Words of earlier rows, with their frame starts, then reach the panel and set overrun. test=reset_video fails on both releases in 24 of its 64 stopped-clock steps at 962 ps and 16 at 841.75 ps, and the FIFO bench fails on release 1.1's FIFO (run 38). Both releases also load every FIFO word at a video reset, which a pop in the last core cycles before the read side sees the flush can return, and they clear the write pointer on the edge of the request, which the routed delays of release 1.1 keep safe by 929 ps (run 37). A chip that uses release 1.0 or 1.1 must keep ``core_clk`` running from a joint reset until at least eight ``video_clk`` edges after ``video_rst_n`` is released, or not assert ``video_rst_n`` again in that time. Release 1.2 fixes all three, and release 1.3 keeps the fix. Release 1.1 also has the settings-crossing errata of release 1.2.

Release 1.0
===========

The RTL was frozen at commit 9a37043. Commit 794ab9e then kept the first frame after a core reset on the committed settings, for finding R20 of the second review, whose bench test failed on the frozen RTL. The core is fixed at 312.768 x 195.480 um. The die was widened afterwards from 314.928 to 319.680 um to meet the outline goals of 1.6:1 and 63,873 um2, and the pins were placed by interface at fixed positions.

Release 1.0 is the layout and views of run 24, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone, which gave SIGNOFF PASS with 29 checks passed and nothing open. Setup slack at SS is +24.0 ps, hold slack at FF +5.9 ps, the routed cell area 9,349 um2 and the power 70.9 mW at the workload, at TT (run 24). The benches caught 30 of 30 mutants and 19 of 20 in control logic (run 34). Its configuration now gives SIGNOFF OPEN for the listed misses of its errata (runs 36 and 44), and its run in run 52 did not finish.

Release 1.0 has the flush erratum of release 1.1 and the settings-crossing errata of release 1.2, with the workarounds given there.
