Release 1.2 ECO
===============

Release 1.2 replaces the input FIFO's flush handshake, which in releases 1.0 and 1.1 can end a flush on a stale acknowledge, as a functional ECO on the routed database of release 1.1. The RTL change is eco/release_1_2.patch, which make applies to the copy after eco/release_1_1.patch, and it changes ``async_fifo`` alone. The handshake is given in *View renderer specification*, section "Input FIFO flush". Releases 1.0 and 1.1 stay as they were built, and ``make final`` and ``make eco-final`` still build their databases.

The fault
---------

After a joint reset of the core and video domains, the core's acknowledge of the joint flush stays high until the core sees the video side's request fall. If ``core_clk`` stops before that and a video reset follows, the new request finds the old acknowledge high and the write side leaves its flush. When the core clock restarts late in a video period, the write pointer is cleared after the read side has left its flush, and the read side reads words of earlier rows. Bench run test=reset_video showed it in both releases (runs 34 to 36).

The fix gives each side a flushing level, raised by its reset and held through its own handshake. A request rises only once the other side's acknowledge is seen low, so an old acknowledge is never taken as an answer, and the level, not the request, holds the other side in flush. A reset clears its side's pointer one edge after it raises the level, so the other side always sees the level first (finding F2 of the design review). The bench of the FIFO alone then found a second fault of the old FIFO: the write reset was ORed into every word's clock-gate enable and loaded the word being written into all eight words, while the read side could still pop them for two or three core edges before it saw the flush. Release 1.2 leaves the reset out of the words' enables.

Failing steps, before and after
-------------------------------

====================================================  ====================  ====================  ====================
check                                                 release 1.0           release 1.1           release 1.2
====================================================  ====================  ====================  ====================
test=reset_video, stopped-clock steps failing, 962    24 of 64              24 of 64              0 of 64
test=reset_video, the same at 841.75 ps               16 of 64              16 of 64              0 of 64
first accepted video edge after a video reset         k + 5                 k + 5                 k + 9
FIFO bench, seed 1, cases failing at 962 ps           not run               107 of 3,128          0 of 3,144
FIFO bench, seed 1, cases failing at 841.75 ps        not run               101 of 3,128          0 of 3,144
====================================================  ====================  ====================  ====================

The FIFO bench (tb/fifo, ``make check-fifo``, run 38) drives the FIFO's ports only. Its synchronizer model delays every change of a crossing bit by a random path delay up to the one-core-period bound of the constraints, adds up to 80 ps of capture-clock skew, and lets a change that arrives within 20 ps of an edge resolve a cycle late. Its scoreboard judges every pop, those as a flush begins included, against the words written since both sides last left their flush, and it fails a flush that outlasts the bound of the specification with one extra cycle per crossing (16 edges of the side's own clock and 12 of the other's). A directed part checks release 1.2's exact edges and sweeps the stale-acknowledge case over the video reset's lead and the core clock's restart phase. Release 1.1's first failing case, with seed 1 at both periods, is that sweep's first::

    ERROR case 1 (stale acknowledge, read clock stopped after write edge k + 2, write reset at edge k + 1, read clock
    restarted 0/8 into a write period), seed 1, at 204.670 ns: write side left its flush at 197.936 ns after 0 read
    edges from write edge k + 2 of its reset, expected at least 6 for the read side to answer

Its first data failure is case 7, "took word 357, which was never written". In release 1.1's random cases most failures come from the words loaded at a video reset, and a copy of release 1.1 without that load still fails 18 and 23 of 3,000 cases with the flush bits' paths at the bound, which is the order of crossings that finding F2 describes. Release 1.2 passes seeds 1 to 13 at both periods, and its longest flush stayed more than seven write periods inside the bound.

The bench was seen to fail on copies of release 1.2's FIFO with one fault each, which were not kept:

==============================================================  =========================  ===============================
fault                                                           cases failing, 962 / 841   caught by
==============================================================  =========================  ===============================
pointer cleared on the reset's own edge (F2)                    13 / 19                    a word from before the run
request raised without waiting for the acknowledge to be low    30 / 32                    the answer check of the stale-
                                                                                           acknowledge part
level dropped when the acknowledge rises                        89 / 89                    exact edges and data
a side not held in flush by the other's level                   746 / 774                  unknown read data, data
acknowledge-low condition registered once more                  8 / 9                      exact edges (k + 9)
first accepted edge one earlier                                 1,186 / 1,169              exact edges (k + 8)
==============================================================  =========================  ===============================

The block bench holds release 1.2's first accepted edges as constants taken from the specification: k + 9 after a video reset, and the ninth video edge after core edge k + 2 after a core reset. It failed on copies whose write side accepts one edge later or earlier, and whose core-side level crosses through three stages or one (finding F5). Release 1.2's first-pixel counts, measured on its RTL, equal release 1.1's: 2,200, 2,200 and 2,196 core cycles at 962 ps and 2,200, 2,200 and 2,197 at 841.75 ps, and a 64-pixel row's end 2,197 and 2,198.

The flush crossing of the released layouts
------------------------------------------

Releases 1.0 and 1.1 clear the write pointer on the edge that raises the request, so their order of crossings rests on the routed delays. ``make flush-crossing`` (run 37) reads release 1.1's routed database with only the two clocks defined, so that each path shows its clock latencies, and takes the request's latest arrival at its first core stage against each pointer bit's earliest, both after their capture clocks::

    corner  request late  pointer bit early  lag of the request  lead of the extra stage
    slow          44.7   gray3      12.0              32.7                 962.0
    fast          23.7   gray3       8.3              15.4                 962.0
    worst lag 32.7 ps against 962.0 ps: 929.3 ps to spare

The lag is far below the core period that the pointer's third stage covers, so the released layouts do not show F2's case. The figure is without OCV derating, which adds a few picoseconds. The check was seen to fail with a lead of 30 ps.

The ECO
-------

The stage reads release 1.1's routed database and its scan chains, synthesizes the patched copy with the released script, and copies in the cones of the new and changed registers by name. 83 registers change, because every register that reads the FIFO's flush state does: the pointers, the read data and valid, the words' clock-gate enables, the input stage's capture, the overflow flag's source and part of the row sequencer. Copying their cones whole would have rebuilt most of the input stage, so the edit takes every cone net that the released netlist already computes, and in addition moves the loads of 13 released nets to new logic where a random simulation shows that this leaves every other register's input as released. 8,192 fresh random patterns then check that every register input equals the patched netlist's. The make file lists the 83 changed registers, and the edit fails unless the list matches the netlists exactly. It was seen to fail on a list with one name dropped and one added.

Synthesis gives the two request flops an enable, so their new instances replace the released ``write_request`` and ``read_request`` flops. Each was taken off its chain before the stage removes logic that drives nothing, and the chain was joined around it (finding F4): in chain 6 (``core_clk``) ``g_pointer_sync[3].u_sync_write_gray.stage[1]`` now feeds ``read_gray[2]``, and in chain 14 (``video_clk``) ``capture_valid`` feeds ``write_ack``. The ten new scan flops join their domains' chains in mid-chain, five in chain 14 after ``write_pointer[3]`` and five in chain 7 after ``g_pointer_sync[1].u_sync_write_gray.stage[2]``, and two existing leaf nets of the clock trees.

::

    eco cones: 8 new registers, 2 replaced, 83 changed as listed, 13 released nets moved, 41 cells to copy of 64 in
    the cones, 78 nets, leaves: 15 register outputs, 1 ports, 13 released gates' outputs
    cells added           51
    cells removed         19
    cells moved           0
    nets rerouted         111 (99 changed or new, 12 beside them)
    fillers               283 removed, 144 added
    leaf nets grown       2

=================================  =====================================================  ===================
figure                             target, from the configuration                         release 1.2
=================================  =====================================================  ===================
cells added                        at most 60, one and a half times about 10 flops and    51 (10 flops,
                                   30 gates                                               41 gates)
cells removed                      exactly 19: the two replaced flops, 15 gates of their  19
                                   old next state and of the old flush state, and two
                                   hold buffers on that logic
cells moved                        0                                                      0
nets rerouted                      at most 240                                            111
=================================  =====================================================  ===================

The picture runs/eco_1_2_cells.png shows the new cells (red) and the removed ones (black) against the macros, the FIFO and the register port. The new cells stand beside the FIFO's cells in the middle of the die, where the placer put them at the flops that they replace and at the mean of their pins. Most removed cells stood there too.

.. image:: eco_1_2_cells.png
   :width: 600
   :alt: cells that the release 1.2 ECO adds and removes

Timing, before and after
------------------------

From the stage's own analysis, on release 1.1's database and after the patch:

======  ==============  ==============  ==============  ==============
corner  setup before    setup after     hold before     hold after
======  ==============  ==============  ==============  ==============
slow    +17.6 ps        +17.6 ps        +26.6 ps        +25.4 ps
fast    +221.6 ps       +221.6 ps       +7.5 ps         +7.4 ps
======  ==============  ==============  ==============  ==============

None of the 181 endpoints into new, replaced or changed registers misses, and the stage stops if the worst setup or hold slack is negative at either corner. No path missed, so the stage needed no repair. It has no repair step of its own and stops on a negative slack instead. From the sign-off command's slack check of release 1.2 (run 43):

===================  ===========  ===========  ===========  ===========
mode and corner      setup 1.1    setup 1.2    hold 1.1     hold 1.2
===================  ===========  ===========  ===========  ===========
func, SS             +23.9 ps     +23.9 ps     +22.8 ps     +21.0 ps
func, TT             +269.2 ps    +269.1 ps    +15.1 ps     +15.1 ps
func, FF             +324.9 ps    +324.7 ps    +5.9 ps      +5.8 ps
shift, SS            +5.075 ns    +5.074 ns    +22.8 ps     +21.0 ps
shift, TT            +5.338 ns    +5.338 ns    +15.1 ps     +15.1 ps
shift, FF            +5.482 ns    +5.482 ns    +5.9 ps      +5.8 ps
===================  ===========  ===========  ===========  ===========

Release 1.1's figures are those of runs/eco.rst. The worst setup path is in a lane and the worst hold paths end at the input stage's capture register and a color macro's write data, none of them in the ECO's logic. Core skew is 33.7 ps at SS (33.4 ps in release 1.1), clock slew stays at 51.8 ps, and the port registers lie within 4.7 ps of their clocks' mean arrival in ``func``.

Manufacturability and own checks
--------------------------------

``make checks-eco12`` on the ECO database (run 42) passed every own check: utilization 50.06% at 1.600:1, core skew 33.7 ps at SS and 23.6 ps at FF, SLVT 2.84% (1,739 of 61,216 cells), gather latency 7 cycles, 16 of 16 chains shifting with 13,051 flops (the longest 884), the four-state run on the patched RTL, the whole-frame test of finding E5 (1,080 rows, 8,294,400 pixels) and the FIFO bench. The manufacturability report is clean: no shape on any of the 1,665 reserved M7 tracks, 162 trunk nets with none off M6 and M7, off their tracks or too close, no leaf net above M5, and no padding miss over 37,999 cells. The trunk clearance stage found nothing to mend, and no trunk net's wire changed.

Settings crossings around stopped clocks
----------------------------------------

The same kind of sweep as test=reset_video's was added around a register reset (test=reset_reg) and a core reset (test=reset_core), with the core or the register clock stopped and restarted at each eighth of a period, with and without a COMMIT open and an event crossing. It found two misses, in all three releases and at both core periods, which tb/pending lists and which are not fixed in release 1.2:

* A register reset while ``core_clk`` is stopped withdraws an open COMMIT. The register side sets its commit toggle back to the acknowledge that it last saw, so the core never takes the transfer register, and the next frame keeps the old settings. 8 of the 48 steps fail (8 of 40 in release 1.0), every one with a COMMIT open::

      register reset, core_clk stopped and restarted 0/8 of a period after edge k + 1, COMMIT open, no event:
      STATUS 00000000 after the register reset, expected 00000100 under mask ffffffff

* A core reset that meets a COMMIT which the core has just taken gives ``reg_ack`` while ``core_in_reset`` still reads 1, before the settings are sent again. The register side leaves its wait on two synchronized signals, and one ``reg_clk`` edge can see the core's acknowledge together with its settings request from before the reset. 9 of the 56 steps fail (9 of 48 in release 1.0), and a run with ``reg_clk`` running shows the same at one offset of the reset::

      core reset, reg_clk stopped and restarted 0/8 of a period after core_rst_n falls, COMMIT open, reg_clk stopped
      after edge n, no event: STATUS 00000202 right after the COMMIT's reg_ack, before the core can take the set

The checks of the sweeps that pass were each seen to fail on a copy of the RTL with one fault: events held back for six cycles after a register reset, an overflow report dropped over a register reset, ``input_overflow`` cleared by a core reset, a frame count that ignores the core reset, and event masking taken out. The sweeps try every event at every phase without a COMMIT, but the steps with a COMMIT take the events in turn, one a phase, to keep the runs under the bench's time.

Sign-off
--------

Run 43 is the whole sign-off run of the release 1.2 configuration on the ECO database, with ``--record``, which wrote the configuration's figures into runs/signoff.csv. It gave SIGNOFF OPEN, with 25 checks passed and only the bench, gate-level, coverage and mutation checks open, for the settings-crossing misses above::

    PASS  equiv        6 of 6 items passed
    OPEN  bench        15 of 17 items passed
    PASS  frozen       6 of 6 items passed
    PASS  crossings    12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    OPEN  gatesim      20 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  goals        9 of 9 items passed
       cells_added | 51 (at most 60)
       cells_removed/min | 19 (at least 19)
       cells_removed/max | 19 (at most 19)
       cells_moved | 0 (at most 0)
       nets_rerouted | 128 (at most 240)
    SIGNOFF OPEN view_renderer_1_2 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

The frozen check counts 128 nets rerouted, against the stage's 111, because it also counts nets whose wires the router changed in passing. Its placement and clock tree items allow exactly the 19 removed cells and the ten new sinks, and no listed name matched nothing. The equivalence check compared the ECO's netlist with release 1.1's reference netlist with the same edit, and the RTL check compared it with the patched RTL, with 374 of 41,282 points in the lanes' products left to random cycles as before. Run 41, the same run before the record existed, failed only the record check beside the same open items, and its mutation check showed that the first draw kept the input stage, and with it the FIFO, out of the mutants. The configuration now draws from the FIFO, the input stage and the top.

What failed or went unchecked
-----------------------------

* Release 1.2 is not signed off. The two settings-crossing misses fail test=reset_reg and test=reset_core, on the RTL and on both netlists, and the coverage and mutation checks, which need every run to pass on the unmutated RTL, judge nothing. The mutation counts of release 1.2 are therefore not known. The last counts are run 34's, for release 1.1's draw: 27 of 30 over all modules and 18 of 20 in control logic.
* The FIFO bench's crossing model is the bench's own reading of what the constraints allow. It does not model a Gray pointer whose bits reorder within the clock skew, and its metastability window of 20 ps is a choice.
* No netlist of release 1.2 was simulated at 841.75 ps. Sign-off runs the netlists at the configuration's period.
* The first accepted video edge after a core reset is checked in the block bench with the core clock running, and only at the offsets that the core-reset run gives.
