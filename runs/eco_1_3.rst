Release 1.3 ECO
===============

Release 1.3 makes the settings crossing safe across register and core resets, as a functional ECO on the routed database of release 1.2. The RTL change is eco/release_1_3.patch, which make applies to the copy after eco/release_1_1.patch and eco/release_1_2.patch, and it changes ``settings_transfer`` and ``register_port``. The crossing is given in *View renderer specification*, section "Settings crossing". Releases 1.0 to 1.2 stay as they were built, and ``make final``, ``make eco-final`` and ``make eco12-final`` still build their databases.

The faults
----------

The stopped-clock sweeps that came with release 1.2 found two misses of the crossing in every release, and the review of the plan for release 1.3 found three more (findings C1 to C6 of the design review). A register reset closed an open handshake by copying the synchronized acknowledge into the commit toggle, which withdraws a COMMIT that a stopped core has not taken (C1). It judged a joint reset by ``core_in_reset`` as its synchronizer showed it, which stays high for two register edges after the core has been released, so a register reset there loaded the reset values into the transfer register while the core kept the old set (C2). The port acted on the acknowledge and the settings request as each synchronizer delivered them, so a core reset at the edge of a take could be acknowledged as a take (C3). A core reset of four core edges at power-up can end before the register side has sampled it (C4), and the interface's rule for a COMMIT in progress at a core reset cannot be met at the ports (C5). The register port bench then found a fourth fault of releases 1.0 to 1.2 (C7): when the settings request arrives one register edge after the acknowledge, the register side sends the transfer register twice, and the core takes the second as a pending set, so ``commit_pending`` reads 1 with no COMMIT.

The fix replaces the reset acknowledge by a release level, ``core_release``, which a register reset keeps. The core clears ``release_seen`` at its reset, raises it once it has seen ``core_release`` low and leaves its hold once it sees the level high again. The register side follows the synchronized ``release_seen`` with the level, raises it only outside its own reset, and so knows at every edge whether it has released the core since the core's reset began, also through its own reset. A register reset that finds the core released leaves the toggle and the transfer register alone, and one that does not is joint and loads the reset values and toggle 0. The core's acknowledge, settings request, reset indication and pending flag are used by the register side only at an edge where they read the same as at the edge before, which adds one register cycle to every COMMIT's ``reg_ack`` (edge n + 4 in place of n + 3). The power-up rule gains that ``core_rst_n`` stays low until at least the fourth ``reg_clk`` edge after ``reg_rst_n`` has gone low, for every release.

Failing cases, before and after
-------------------------------

==========================================================  =====================  =====================  =====================
check                                                       releases 1.0 and 1.1   release 1.2            release 1.3
==========================================================  =====================  =====================  =====================
test=reset_reg, COMMIT steps with ``core_clk`` stopped      8 of 40 (1.0),         8 of 48                0 of 48
failing, at 962 and at 841.75 ps                            8 of 48 (1.1)
test=reset_core under the take-based window                 passes                 passes                 passes
register port bench, cases failing, seeds 1 and 2, 962 ps   not run                934 and 931 of 4,215   0 of 4,215
the same at 841.75 ps                                       not run                906 and 916 of 4,215   0 of 4,215
COMMIT's ``reg_ack`` with both clocks running               edge n + 3             edge n + 3             edge n + 4
``core_in_reset`` in a read sampled from                    r + 2                  r + 2                  r + 4
==========================================================  =====================  =====================  =====================

The register port bench (tb/regport, ``make check-regport``, run 46) drives ``register_port`` alone on its two clocks. Its synchronizer model takes each change of a crossing bit at the first receiving edge after it or, at random, one edge later, so that bits changed on one edge can arrive one edge apart. Each run makes 1,215 directed cases and 3,000 random ones from a seed that it prints: the core reset table with reads at r to r + 16, core and register resets overlapping in either order at every offset, a register reset in each phase of a COMMIT, a register reset with ``core_clk`` stopped around a COMMIT, register resets from r + 1 to r + 10 after a core reset, core resets from three core edges before a take to 72 after it, and clock stops after a COMMIT with restarts at eight phases. Its scoreboard judges every ``reg_ack``, every STATUS and FRAME_COUNT read, every set that the core takes (it must be a committed set or the reset values, never a mixture, and a pending set needs a COMMIT), and the invariant of the specification after every case. 16 short power-ups from random start values of the port's flops run beside it. With seed 1, release 1.2's first failures in the cases of the specification are these:

======================================================  ============  ===================================================================
case                                                    first case    message
======================================================  ============  ===================================================================
register reset with ``core_clk`` stopped (C1)           236           the reset changed the toggle with the core released, and the core's
                                                                      pending set differs from the transfer register; 128 of 128 cases
register reset in the two edges after the hold (C2)     466           the core's set against the reset values in the transfer register
core reset at the take (C3)                             727           ``reg_ack`` at edge 36021 for the COMMIT of edge 36019, whose set the
                                                                      core never took; 4 cases, j + 2 from c - 3 to c
request one edge after the acknowledge (C7)             725           the core took a pending set with no COMMIT; 171 of the 380 cases of
                                                                      the take sweep
======================================================  ============  ===================================================================

Release 1.3's port passes every case at both periods with seeds 1 to 3. The bench first failed on release 1.3 through the port's own assertion that the transfer register stays still while the handshake reads open, which a joint reset's load on its last edge broke. The load is right, and the assertion now allows it. The bench was seen to fail on copies of release 1.3's port with one fault each, which ``make check-regport-faults`` makes outside the repository (seed 1, 962 ps, 4,215 cases each, the copy without a fault passing):

=====================================================================  ==============  =============================
fault                                                                  cases failing   first check
=====================================================================  ==============  =============================
no agreement of two samples                                            2,943           acknowledge edge
``core_release`` cleared by the register reset                         1,571           joint reset
register reset copies the acknowledge into the toggle when released    406             joint reset
register reset clears the toggle when released                         905             take
``core_release`` may rise during a register reset                      593             core released in a joint reset
hold left without ``release_seen``                                     1,076           core reset table
joint reset does not load the reset values                             937             power-up
``reg_ack`` ignores the settings request                               742             acknowledge
views follow samples that do not agree                                 17              core reset table
resend without agreement                                               772             core reset table
core does not adopt the toggle at its release                          947             take
``release_seen`` set without seeing ``core_release`` low               1,026           core reset table
=====================================================================  ==============  =============================

``make check-regport`` takes 14 s and ``make check-regport-faults`` 23 s, four runs side by side.

The block benches (run 47) judge a core reset after a COMMIT by the take-based window of the specification in every release: the bench finds the take's core edge c and counts the ``reg_clk`` edges between c and the reset's core edge j + 2, with ``reg_clk`` running and stopped, and needs the early ``reg_ack`` exactly when that count reaches one in releases 1.0 to 1.2 and two in release 1.3. The nine steps of test=reset_core that failed in each of releases 1.0 to 1.2 were all such early acknowledges, so that run now passes in every release. The check failed on copies that acknowledge before the settings request has fallen (in releases 1.2 and 1.3) and one edge early (release 1.3). Release 1.3's bench holds the COMMIT's ``reg_ack`` at edge n + 4, the STATUS reads at r + 3, r + 4, r + 5, r + 9 and r + 10 after a short core reset, and register resets in force from r - 2 to r + 9 around a core release, and the bench of every release now needs ``reg_rdata`` at 0 in the acknowledge cycle of a write. The 96 runs of the four releases at both core periods took 143 s together.

The four-state power-up runs on the routed netlists (``make check-xprop-netlist``, run 48) start from unknown state with the kit's cell models and no timing. Under the power-up rule 24 runs of each netlist, at three release orders and eight clock phases, stay free of unknown outputs, and all four runs with the old four-edge core reset show one:

===========  ============================  ==============================  ===================================
netlist      runs under the rule clean     runs with a short core reset    first unknown output, short reset
                                           showing an unknown
===========  ============================  ==============================  ===================================
release 1.0  24 of 24                      4 of 4                          ``panel_valid`` after core edge 21
release 1.1  24 of 24                      4 of 4                          ``panel_valid`` after core edge 21
release 1.2  24 of 24                      4 of 4                          ``panel_valid`` after core edge 23
release 1.3  24 of 24                      4 of 4                          ``panel_valid`` after core edge 23
===========  ============================  ==============================  ===================================

In release 1.2 ``reset_held`` becomes unknown at 6.25 ns, the first core edge after the short reset, while the synchronizer of the reset acknowledge still holds its power-up value. The first run on release 1.3's ECO netlist found every run under the rule unknown at the STATUS read: an early edit had taken ``core_view_last[3]`` from the pending view instead of the pending flag's synchronizer. The edit was corrected before the stage was kept, and run 48's figures are from the corrected netlist.

The edit
--------

The ECO stage (``make eco13-final``, run 49) synthesizes the patched copy with the released script and compares it with release 1.2's reference netlist. The register side's reset acknowledge ``reset_ack`` is replaced by ``core_release``, whose new instance takes over the acknowledge's output net. The synchronizer behind it, ``u_sync_reset_ack``, keeps its two flops, masters, clock, place and next state, so it is renamed to ``u_sync_release`` and not replaced. The cone script checks that, and fails on a renamed register whose next state changes. Nine flops are new: ``core_view_last[3:0]``, ``core_in_reset_view``, ``core_pending_view``, ``release_seen`` and the two stages of ``u_sync_release_seen``.

133 registers change, every one of them behind the settings crossing:

=====================================================  ==============================================
registers                                              change
=====================================================  ==============================================
``u_settings_transfer.transfer[*]`` (124 bits)         reset condition: a joint reset only before the
                                                       core's release
``u_settings_transfer.commit_toggle``                  reset condition and resend on agreeing views
``u_settings_transfer.reset_held``, ``commit_ack``     release after ``release_seen``
``state[0]``, ``reg_ack``                              COMMIT_SENT exit waits for agreeing views
``joint_reset``, ``sticky[1]``, ``reg_rdata[9]``       read ``core_in_reset_view``
``reg_rdata[8]``                                       reads ``core_pending_view``
=====================================================  ==============================================

``reg_rdata[8]`` and ``reg_rdata[9]`` change only when STATUS is read, which the 8,192 random patterns of the release 1.2 script never hit. The release 1.3 script therefore compares every register input whose cone reads other registers in the two netlists exactly, as a miter given to the equivalence checker's SAT solver, and checks every pin that a move reaches in the same way. An assignment that shows a difference joins the random patterns of the move search, which took five rounds. A move may now start at a flop's output too, with the whole net or one load pin: ``reg_rdata[8]`` takes ``core_pending_view`` in place of the pending flag's synchronizer, and ``reg_rdata[9]`` and ``joint_reset`` take ``core_in_reset_view`` on one pin each, with no new gate. The list in flow/eco13.mk was seen to fail with ``sticky[1]`` replaced by ``sticky[0]``, and the exact step fails when the solver does not answer.

::

    eco cones: 9 new registers, 1 replaced, 133 changed as listed, 2 renamed, 0 copied whole, 12 released nets
    moved, 42 cells to copy of 78 in the cones, 88 nets, leaves: 13 register outputs, 0 ports, 24 released gates'
    outputs
      exact    35 pins whose cones read other registers, 2 of them changed; 134 pins after the moves equal in round 5

``reset_ack`` leaves chain 15 (``reg_clk``) before the sweep of logic that drives nothing, and ``sticky[1]`` now feeds ``u_frame_count_sync.g_bit[0].u_sync_count.stage[1]``. The nine register-side flops join chain 15 after ``phase[0]`` and the existing leaf net ``clknet_leaf_3_reg_clk`` (22 to 30 sinks). ``release_seen`` joins chain 0 after ``reset_held`` and ``clknet_leaf_10_core_clk`` (22 to 23 sinks). ``core_release`` keeps the acknowledge's leaf net. No trunk net changed.

=================  ==============================================  ====================  ===================
figure             target, from the configuration                  stage                 sign-off
=================  ==============================================  ====================  ===================
cells added        at most 54, one and a half times about 6        52 (10 flops,         54
                   flops and 30 gates                              42 gates)
cells removed      exactly 20: ``reset_ack``, 17 gates, and the    18                    20
                   two renamed flops
cells moved        0                                               0                     0
nets rerouted      at most 216                                     111                   128
=================  ==============================================  ====================  ===================

Sign-off counts the renamed pair as two cells removed and two added. The 17 gates are the acknowledge's next state, the old reset condition of the transfer register and four of its bits, the old next state of the commit toggle, the old COMMIT_SENT exit and the old next state of ``sticky[1]``.

.. image:: eco_1_3_cells.png
   :width: 600
   :alt: cells that the release 1.3 ECO adds and removes

Timing
------

No path into the 288 endpoints of new, replaced and changed registers missed after the incremental route, so the repair step did not run. The step locks every released cell and every net that the edit did not touch, and repairs the new cells' nets alone. It was seen to work once on a copy of the constraints with a 60 ps minimum delay into ``commit_toggle``, where it added one hold buffer and closed hold at 6.8 ps.

======  ==============  ==============  ==============  ==============
corner  setup before    setup after     hold before     hold after
======  ==============  ==============  ==============  ==============
slow    +17.6 ps        +17.6 ps        +25.4 ps        +24.7 ps
fast    +221.6 ps       +221.6 ps       +7.4 ps         +6.8 ps
======  ==============  ==============  ==============  ==============

===================  ===========  ===========  ===========  ===========
mode and corner      setup 1.2    setup 1.3    hold 1.2     hold 1.3
===================  ===========  ===========  ===========  ===========
func, SS             +23.9 ps     +23.9 ps     +21.0 ps     +21.0 ps
func, TT             +269.1 ps    +269.1 ps    +15.1 ps     +14.0 ps
func, FF             +324.7 ps    +324.6 ps    +5.8 ps      +5.8 ps
shift, SS            +5.074 ns    +5.022 ns    +21.0 ps     +21.0 ps
===================  ===========  ===========  ===========  ===========

The TT hold path now ends at the scan input of ``transfer[120]``, and the shift setup path at ``transfer[44]``. Core skew is 33.7 ps at SS and 24.0 ps at FF.

Manufacturability and own checks
--------------------------------

The clearance stage found no offender. ``make checks-eco13`` passed (run 49): utilization 50.07%, core skew 33.7 ps at SS and 24.0 ps at FF, SLVT 2.85% (1,745 of 61,250 cells), gather latency 7 cycles, 16 of 16 chains shifting with 13,060 flops, the four-state run on the patched RTL, the whole-frame test, the grade's bench run (12 of 12 runs at 841.75 ps), the register port bench and the four-state power-up runs on the ECO netlist. The manufacturability report is clean: no shape on the 1,665 reserved M7 tracks, 162 trunk nets with none off M6 and M7, off their tracks or too close, no leaf net above M5, and no padding miss over 38,022 cells.

Mutation check
--------------

The mutant draw holds ``settings_transfer``, ``register_port`` and the top that encloses them, and every other module is kept as released. The first mutation run left survivor 13, a write that returns read data on ``reg_rdata``, which the benches of every release now fail because ``reg_rdata`` must read 0 in a write's acknowledge cycle. In the whole sign-off run (run 50) the benches caught 28 of 30 mutants over the draw and 18 of 20 in control logic, against bars of 26 and 14. The four survivors are all in the top's memory ports, and each only adds reads whose data no output uses:

====== ======== ===========================================================================================
number draw     mutant, and why no output shows it
====== ======== ===========================================================================================
17     all      ``depth_ce[0]`` stuck at 1: depth buffer 0 is read in idle cycles, and its read data is used
                only in the cycles in which the lanes read that buffer
23     all      buffer 0 read whenever a lane reads a depth buffer: the write of the input stage still
                wins, because the write enable and address do not change, and the lanes select the other
                buffer's data
100    control  color entry 0 read whenever the gather reads: as for 23, a write to entry 0 still wins, and
                the gather takes only its upper and lower entries' data
108    control  the same condition stuck at 1 in another of the mutant draw's forms
====== ======== ===========================================================================================

These reads change only the macros' enables and their power, and no bench run showed a difference at the ports. The reasons rest on reading the RTL: the write enable and address of each macro do not depend on the changed read condition, and the depth arbiter and the gather take read data only from the buffer and the entries that they read. The sign-off command sets such mutants aside only when its own analysis finishes, which it did not at this size. The same kind of survivor, an extra read of color entry 0, stayed in release 1.1's draw (run 34).

Sign-off
--------

Run 50 is the whole sign-off run of release 1.3's configuration with ``--record`` on commit 4c3159a, and run 53 the same with ``--release`` on commit 08d756e, which added the record and doubled the tools' time-outs::

    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      18 of 18 items passed
    PASS  rtl          7 of 7 items passed
    PASS  frozen       6 of 6 items passed
    PASS  goals        9 of 9 items passed
    figures: bench_line_cycles=7704 synth_cells=50156 die_area_um2=63872 core_area_um2=61140 cell_area_um2=9364.7
    wire_length_um=5.088e+05 power_mw=70.951 period_ns=0.962 setup_slack_ns=0.023917 hold_slack_ns=0.005819
    SIGNOFF PASS view_renderer_1_3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

What failed or went unchecked
-----------------------------

* The RTL check leaves 374 of 41,309 compare points in the lanes' products to random cycles, as in release 1.2. DRC ran on 128 of 640 windows and LVS traced metal only.
* The edit compares exactly the register inputs whose cones read other registers in the two netlists, and those whose cones read the same registers on random patterns only. It takes about six minutes.
* The ECO stage's repair step ran only on an injected hold miss, since the edit left no miss. The added cells are at the goal's bound, 54 of 54.
* The register port bench takes a change at most one edge late, never has the two clocks edge at one instant, does not observe ``core_release`` and ``release_seen`` directly, and judges frame_aborted only away from a register reset. The block benches' synchronizers resolve on time, so the latitude of the take-based window for a late synchronizer, and the acknowledge of a set never taken in releases 1.0 to 1.2, show only in the register port bench.
* The four-state power-up runs on the netlists have no delays and model the LVT and SLVT cells by their RVT twins.
* No netlist was simulated at 841.75 ps.
