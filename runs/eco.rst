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
* The mutation check of the ECO's configuration draws its mutants from the modules that the ECO changes (event_handshake, register_port, input_stage, async_fifo and the top), and the bench passes its bars there (26 of 30 and 18 of 20 with the bench of commit 26272dc, run 30). Six mutants survive, all on lines that release 1.0 already had. Each was judged, by reasoning and not by proof, to change nothing at the ports, and no test was added for them then. The section below settles this list again, and one of the six, ``row_partial`` stuck at 1, turned out to show at the ports:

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

Survivors of the release 1.1 draw, settled again
------------------------------------------------

The six survivors of run 30 were worked through against *View renderer specification* and *View renderer interface*, and each was then put to the equivalence checker against the unmutated RTL (run 31). The checks that catch a mutant were seen to fail on it before they were kept. The mutants' patches are in tests/mutants, and ``make mutant-proofs`` repeats the proofs (tools/README.rst, section "Mutant proofs").

Mutant 7, ``row_partial`` stuck at 1, shows at the ports as timing. A row whose length is a multiple of eight, closed by a line or frame start, writes its closing word at once instead of through the padder, so the row is complete one core cycle early and the frame's first ``panel_valid`` comes a cycle early. Bench run test=line_lengths now closes a one-row frame of 64 pixels and needs its first panel pixel 2,198 core cycles after the video edge that samples the closing frame start. The mutant gives "a row of 64 pixels closed by a frame start: first panel pixel after 2197 core cycles, expected 2198". The count is release 1.1's own timing, measured on its RTL, and not a figure of the specification.

For the other five no case at the ports was found, and no proof settled them, so they stay survivors:

==================================  ================================================  ==================================================
mutant                              why no port shows it                              equivalence run against the unmutated RTL
==================================  ================================================  ==================================================
19, reset value of ``pack_take``    one extra capture of the packers at the first     whole design: differs at a depth macro's write
                                    edge after a core reset, whose clock gates are    data while its ce is low, after a core reset one
                                    open in every reset cycle anyway, and the         tick long; with idle macro pins tied off, no
                                    captured value is the same, because the FIFO's    answer in 942 s; input stage alone: differs at
                                    read data, ``pack_slot`` and ``pack_closing``     ``write_color`` while ``write_valid`` is low
                                    cannot change in the reset
21, ``write_valid`` not reset       at the first reset edge a pending word of the     whole design: differs at a depth macro's write
                                    aborted row is written to its own color entry     enable with ce high, the extra write itself,
                                    and depth buffer, and every entry is written in   after a core reset in mid-row (332 s)
                                    full before a gather reads it
25, ``keep_mask[0]`` stuck at 1     the mask reaches a stored word only through a     whole design: no answer in 1,200 s, nor in 825 s
                                    closing write, which needs ``row_partial``, and   with idle macro pins tied off; input stage alone:
                                    then bit 0 is already 1                           differs at ``write_color`` while ``write_valid``
                                                                                      is low
97, ``push`` ignoring the flush     the first flush cycle stores the pixel captured   whole design: differs at a depth macro's write
                                    before it into the word at the write pointer,     enable, an extra write, after a video reset one
                                    which is not yet readable and is written again    tick long with ``video_valid`` high (807 s);
                                    before the reader reaches it, but see below       with legal resets, see below
107, extra read of color entry 0    only macro 0's ce and address change, as extra    whole design: no answer in 1,145 s
                                    reads while the gather reads entries 1 or 2, and
                                    macro 0's output is selected only after the
                                    gather moves to entry 0, which it does only at
                                    the start of a gather or in a reset
==================================  ================================================  ==================================================

The equivalence runs start both designs from all three resets held for 16 rounds of every clock, hold ``scan_en`` and ``scan_mode`` at 0, compare the 13 macros at their pins as black boxes, and leave the resets free afterwards. The differences of mutants 19 and 97 in the table need reset pulses one tick long, which *View renderer interface* does not allow (a reset must be low for at least four edges of its clock), and those of 19, 21 and 97 show at macro pins only, with no port difference found. "No answer" is no pass.

A second series therefore put each unit in a harness that lets only legal reset pulses through, the same in both copies, and for the input stage masked the outputs that the top reads only under ``write_valid``, ``row_complete`` or ``row_start`` (tools/README.rst, section "Legal resets and idle writes"):

==========================================  ======  ====  ==============================================================
target                                      wall    exit  verdict
==========================================  ======  ====  ==============================================================
``make mutant-proof-E25-unit-masked``       547 s   2     no answer, nor with direct resets (572 s) or with registers
                                                          that no reset sets chosen after the reset (613 s)
``make mutant-proof-E19-unit-masked``       508 s   2     no answer, nor in the two other forms (866 and 856 s)
``make mutant-proof-E21-legal``             1109 s  1     differs: after a legal core reset in mid-row the mutant writes
                                                          a depth macro (ce high) in the reset
``make mutant-proof-E97-unit-masked-rows``  30 s    1     differs at ``row_frame_start`` while ``row_start`` is high
==========================================  ======  ====  ==============================================================

Mutant 97's difference is the one that may reach the ports. In its trace both domains are reset, and a legal video reset follows while pixels arrive. At the end of the flush handshake ``write_flushing`` rises once more while ``capture_valid``, registered one edge late, is still high. The release drops that pixel, and the mutant pushes it into the FIFO, from which the input stage reads it as a row start with another frame-start flag, which the row sequencer takes. The reasons given for 19, 21, 25 and 107 rest on reading the RTL, not on a proof.

The second rise comes from the write side taking the core's acknowledge of the joint flush for the acknowledge of the video reset. It drops its request and ends its flush, and the acknowledge of the new request then raises ``write_flushing`` again. In the trace the core clock ticks no faster than the video clock, so the core sees the new request late. Bench run test=reset_video now drives this case from the ports. Both domains are reset together, and a video reset follows with its edge j at edges k + 1 to k + 8 of the joint release, so that it meets the end of the joint flush from both sides. Rows of line starts arrive through the end of the last flush. In each step no pixel may reach the panel, FRAME_COUNT must read 0 and frame_aborted 1, and a frame sent after the steps is checked against the reference model. With ``core_clk`` at its full rate every step passes on both releases and on the mutant, at 0.962 and at 0.84175 ns. At seven or eight core cycles to a video cycle the core answers within three of its cycles, so a second rise lasts one video edge at most and no pixel is pushed before it. The mutant's extra write then goes to word 0, which the next push writes again before the reader reaches it. A throwaway bench of the input stage alone, not kept, swept the core's release (0 to 40 core cycles after the video's), the video reset (0 to 14 video edges after the release) and one stop of ``core_clk`` at any core phase, and found no difference at either period.

A second form of each step stops ``core_clk`` twice while no pixel arrives, since *View renderer integration*, section "Clocks", asks for the full rate only while video arrives. *View renderer interface* allows a stopped core clock, and *View renderer specification*, section "Resets", requires the flush to stay open until the stopped clock runs again. The clock stops at the first core edge after video edge k + 2, runs for two edges after the video domain's last edge in reset, and stops again for two video periods and 0 to 7 eighths of a third. The first pixel is sampled at the video edge after the restart. At the late restart phases, for every lead, both releases end the write-side flush before the core has seen the video reset, push one pixel, and clear the write pointer in the second flush after the reader has left its own. The reader then reads past the write pointer, the FIFO's assertion on ``read_count`` fails, and stale words with frame starts reach the panel. With the bench's merged clocks, whose core edges restart only on their own slots, the steps at phases 5/8 to 7/8 fail at 962 ps (24 of the 64 stopped steps) and those at 6/8 and 7/8 at 841.75 ps (16 of 64), the same on both releases, with the FIFO's assertions taken out and the bench's limit of 20 errors raised. On release 1.1 the first at 841.75 ps prints::

    video reset at edge k + 1 of a joint reset, core_clk stopped twice and restarted 6/8 into a video period: panel
    pixel offered, FRAME_COUNT 0, STATUS 0000000b; expected none, 0 and frame_aborted set

STATUS also shows overrun, and on release 1.1 ``input_overflow``, which the stale rows cause (00000003 on release 1.0).

This is a listed miss of both releases, and the RTL is unchanged. The sign-off bench stops at the FIFO's assertion in the first failing step, so it reports test=reset_video as failed in ``async_fifo.sv`` at line 214 (release 1.0) and 216 (release 1.1). tb/pending lists the run in the bench and gate-level checks of both configurations, and the coverage and mutation checks, which need every run to pass on the unmutated RTL. The mutant fails the same steps with the same lines and no other. Its extra write can be read only after such an underflow of the release itself, so no port case catches it while the releases pass, and mutant 97 stays a survivor.

Commit 64d396e holds the full-rate steps alone, and the mutation checks of that commit (run 34) found the counts unchanged:

===========================================  ===========  =============  ==========
mutation check                               all modules  control logic  wall
===========================================  ===========  =============  ==========
release 1.1, run 32 (CI of commit 3caaa9c)   27 of 30     18 of 20
release 1.1, run 34                          27 of 30     18 of 20       3 min 32 s
release 1.0, run 32 (CI of commit 3caaa9c)   30 of 30     19 of 20
release 1.0, run 34                          30 of 30     19 of 20       5 min 0 s
===========================================  ===========  =============  ==========

From commit fcf54d6, which adds the stopped steps, test=reset_video fails on the unmutated RTL, so the coverage and mutation checks of both configurations stop with an error, give no counts and stay open until the RTL is mended. The full-rate steps take test=reset_video of release 1.0 from 1.0 to 1.5 s in the sign-off bench, and the twelve runs of ``make eco-bench`` took 17.2 s in all on commit 64d396e. The whole sweep takes test=reset_video of release 1.1 to 4.6 s in the mutation check's build, where the twelve runs take 25.3 s.

The bench was also made faster. The release 1.0 part wakes its waits on the variables they test and sends shorter rows where a case needs no full line (runs/mutants.rst), and the patch's overflow tests add about 5 s. The twelve runs took 26.5 s in all (``make eco-bench`` on commit bd314ba), against 42 to 50 s before. In run 32, CI of commit 3caaa9c, the mutation check of the ECO's configuration caught 27 of 30 mutants over all modules and 18 of 20 in control logic, against 26 of 30 and 18 of 20 in run 30, and its bench took 25.6 s.
