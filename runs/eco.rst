Release 1.1 ECO
===============

Release 1.1 adds the STATUS bit ``input_overflow`` to the signed-off layout of release 1.0 as a functional ECO. The frozen RTL, flow and sign-off configuration stay as released, and ``make final`` still builds the release 1.0 database. The RTL change is eco/release_1_1.patch, which make applies to a copy under build/eco. The copy is synthesized with the released script, and the ECO stage brings the new and changed registers' cones into the routed database of release 1.0. The runs below start from that database (run 24's, rebuilt identically).

============  ==================================================  ======  ========  =====  =========  ==========================
run           change                                              added   removed   moved  rerouted   sign-off checks run
============  ==================================================  ======  ========  =====  =========  ==========================
25            whole cones of the new and changed registers        110     7         0      200        frozen (no exceptions yet),
              copied                                                                                  equiv, structure, crossings,
                                                                                                      placement, routing
26            cone nets that the released netlist computes are    45      7         0      118        frozen, goals, equiv, rtl,
              taken from it                                                                           structure, crossings, and the
                                                                                                      timing group
============  ==================================================  ======  ========  =====  =========  ==========================

Run 25: the whole cones
-----------------------

The cone of ``reg_rdata[3]`` is the whole read multiplexer of bit 3: the address decode, the eight gain bits, DEPTH_ZERO, SHIFT, PHASE, VIEW_STEP, LINE_STEP, and the frame count's Gray-to-binary chain. Synthesis of the patched copy built it from other gates than the release had, so only the release's last seven gates of that bit became dead. Copied whole, the cones added 102 gates and 8 flops, against the plan's estimate of about 30 gates and 10 flops, and most of the read logic then existed twice. The sign-off probe passed equiv, structure, crossings, placement and routing, and failed frozen only on the seven removed cells and the eight new sinks, which the configuration did not yet list.

Run 26: cone nets taken from the release
----------------------------------------

The edit now simulates both netlists over 8,192 random assignments of the cone's leaves (the released registers and ports that it reads). A cone net whose values equal those of a released net, or their complement, and whose equality then holds over every assignment of its support (at most 20 leaves), is taken from the released net, through one new inverter for a complement. Only nets that the routed netlist still drives from the same instance and pin are taken, so the edit means the same in the released synthesized netlist, which becomes the equivalence reference, and in the layout. 65 of the 102 cone gates were found in the release, and the edit adds 37 gates and 8 flops. The RTL check of sign-off, against the patched RTL, then proves the changed logic, and leaves only the 374 points of the lanes' products to random cycles, as in release 1.0.

::

    eco cones: 8 new registers, 1 changed, 37 cells to copy of 102 in the cones, 88 nets, leaves: 14 register
    outputs, 3 ports, 26 released gates' outputs
    cells added           45
    cells removed         7
    cells moved           0
    nets rerouted         118 (103 changed or new, 15 beside them)
    fillers               256 removed, 110 added
    leaf net clknet_leaf_6_reg_clk 22 to 26 sinks
    leaf net clknet_leaf_9_video_clk 8 to 12 sinks
    chain 14 (video_clk): 4 flops after u_input_stage.u_fifo.write_pointer\[0\]$_DFFE_PP_, length 393
    chain 15 (reg_clk): 4 flops after u_register_port.u_frame_count_sync.g_bit\[15\].u_sync_count.stage\[1\]$_DFF_P_, length 347

The seven removed cells (``_054371_`` to ``_054377_``, four OA332x1, one OA331x1, one AND4x1 and one NOR2x1) are the released multiplexer of ``reg_rdata[3]``, which drives nothing once bit 3 reads the new sticky bit. The new flops are scan flops on two existing leaf nets of ``reg_clk`` and ``video_clk``, next to the FIFO's write side and the STATUS register, and each domain's four join that domain's chain in mid-chain, so no chain end changes. Every released instance that remains keeps its place and orientation, fill included, and no trunk net's wire changes, which the stage checks and stops on. The 256 fill cells under the new cells and their padding were removed, and 110 fill cells were put back in the gaps. The router moved 15 nets beside the new wires to clear its own markers, and no trunk net among them.

The picture runs/eco_cells.png shows the new cells (red) against the macros, the input FIFO and the register port. The flag's source side stands at the FIFO's write side near the middle of the die, the register side in the west, and a few gates lie on the way between them, where placement put them at the mean of their pins.

Timing, before and after
------------------------

From the sign-off command's slack check, on the released layout (run 24) and on the ECO layout (run 26):

===================  ===========  ===========  ===========  ===========
mode and corner      setup 1.0    setup 1.1    hold 1.0     hold 1.1
===================  ===========  ===========  ===========  ===========
func, SS             +24.0 ps     +23.9 ps     +24.8 ps     +22.8 ps
func, TT             +270.1 ps    +269.2 ps    +16.9 ps     +15.1 ps
func, FF             +324.9 ps    +324.9 ps    +5.9 ps      +5.9 ps
shift, SS            +5.073 ns    +5.075 ns    +24.8 ps     +22.8 ps
shift, TT            +5.337 ns    +5.338 ns    +16.9 ps     +15.1 ps
shift, FF            +5.484 ns    +5.482 ns    +5.9 ps      +5.9 ps
===================  ===========  ===========  ===========  ===========

Core skew stays at 33.4 ps at SS and 23.4 ps at FF, clock slew at 51.8 ps. The new constraints add four exceptions (video_clk to reg_clk and back, each with a maximum delay and no hold check) and 32 timed endpoints. The constrained and exceptions checks pass on them.

Manufacturability report
------------------------

``make checks-eco`` on the ECO database::

    Result: pass, 0 shapes on reserved tracks
      core_clk: 139 trunk nets, 415 leaf nets, 12316 sinks
      video_clk: 21 trunk nets, 61 leaf nets, 393 sinks
      reg_clk: 2 trunk nets, 16 leaf nets, 347 sinks
    Result: pass, 162 trunk nets: 0 not routed, 0 off their layers, 0 with M7 wires off the trunk tracks, 0 too close to other shapes (0 shapes)
    Result: pass, 492 leaf nets: 0 not routed, 0 off M2-M5
    Result: pass, 0 pairs of cells closer than 1 site where one is padded

The trunk clearance stage ran and found nothing to mend. The other own checks passed as well: utilization 50.05%, core skew within 80 ps, SLVT 2.83%, gather latency 7 cycles, 16 of 16 chains shifting with 13,043 flops, and the four-state run on the patched RTL.

What failed or went unchecked
-----------------------------

* The stage has no timing repair of its own. It stops if a path into a new or changed register misses, which none did (worst hold 17.1 ps at FF).
* The random and exhaustive comparison takes only nets with at most 20 leaves in their support. Larger matches would need a proof, and none was tried.
* The router rerouted 15 nets that the edit did not touch. The rule that only nets whose pins changed are rerouted holds for the wires that the stage removed, not for the router's repairs.
* A few of the new gates stand on the way between the FIFO's write side and the register port, not beside either end. No slew or capacitance miss results.
* The mutation check of the ECO's configuration draws its mutants from the modules that the ECO changes (event_handshake, register_port, input_stage, async_fifo and the top), and the bench passes its bars there (26 of 30 and 18 of 20 with the bench of commit 26272dc, run 30). Six mutants survive, all on lines that release 1.0 already had. Each was judged, by reasoning and not by proof, to change nothing at the ports, so no test was added for them:

  ===========================================  ==========================================================================
  mutant                                       reason it does not show at the ports
  ===========================================  ==========================================================================
  input_stage, ``row_partial`` stuck at 1      a row that closes on a word boundary writes the same last-pixel word that
                                               the padder would write
  input_stage, reset value of ``pack_take``    the packers' clock gate is open during the reset anyway
  input_stage, ``write_valid`` not reset       at most one extra write of a discarded row in the first reset cycle
  input_stage, ``keep_mask[0]`` stuck at 1     the mask is used only for a partial word, where the bit is 1
  async_fifo, ``push`` ignoring the flush      the write pointer is held at 0 in the flush, so the first real push
                                               writes word 0 again
  top, an extra read of color entry 0          the read is unused, and its only effect is an assertion, which the
                                               mutation check leaves out
  ===========================================  ==========================================================================

  Twelve mutants of the new logic were also made by hand and run through the twelve runs. Eleven fail a run, among them the toggle synchronizer of findings E1 and E2 in place of the handshake, a clear that wins over a set, a missing pending flop, and a flag that the video reset leaves raised. The twelfth, ``~dest_rst`` taken out of the pulse, changes nothing, because the sticky bit's reset has priority.
