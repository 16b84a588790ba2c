Cases of the second review
==========================

The second review of the plan gave five cases, entered as R17 to R21 in *View renderer design review*. Each got a bench test, and the tests were run on the RTL as frozen at commit 9a37043 and on the RTL with the fix of commit 794ab9e. The bench was compiled and run with the same Verilator options as the sign-off command's bench check, seed 1.

=====================  ===========  ==============================  ==============================
test                   cases        frozen RTL                      RTL with the fix
=====================  ===========  ==============================  ==============================
cut frames             R17, R19     BENCH PASS                      BENCH PASS
power cycles           R18          BENCH PASS                      BENCH PASS
early frame starts     R20          BENCH FAIL                      BENCH PASS
short core resets      R21          BENCH PASS                      BENCH PASS
=====================  ===========  ==============================  ==============================

On the frozen RTL, the early frame starts failed on their first frame, whose frame start came nine video edges after the core reset's release::

    ERROR at 18397.425 ns: frame 0 line 1 x 1: expected 0bf3ece9, seen 0bf3f0f2
    ERROR at 18398.387 ns: frame 0 line 1 x 2: expected 0c23ecf3, seen 0bf3f4f2

The frame start passed the flush but came before the resent settings, so the frame took the register reset values. The fix sends the resent set straight into the shadow set, lets every row copy take it again one cycle later, and holds every warp until then. The first frame after a core reset is therefore kept and shows the committed settings.

Bench runs
----------

The tests first stood as four runs of their own. The sign-off command's design check then failed on them (the first whole run on commit 079373e, stopped once it had shown this)::

    fail bench/runs: 16 runs (at most 12)
    fail bench/inside: 2 places where the bench reaches inside the design: tb/view_renderer_tb.sv:1827 dut.u_register_port, ...

The power cycles had written random values into the transfer register from the bench, which also stopped the mutation, gate-level and activity runs from building. The tests were folded into the existing runs, each after a core or joint reset that clears what the run before left: the cut frames into test=short_frame, the power cycles into test=reset_reg, and the early frame starts and short core resets into test=reset_core. The power cycles now commit a set of random values, which the joint reset must replace with the reset values. The four-state check (``make check-xprop``) now also sends a frame after the power-up reset without any COMMIT, so an unknown transfer register would reach the panel.

Checks of the new tests
-----------------------

Each test that passed on the frozen RTL was also run on a copy of the RTL with one change that brings back the plan's fault, and each failed:

==========================================================================  ====================  ==========================================
change to a copy of the RTL                                                 run                   result
==========================================================================  ====================  ==========================================
the color pointer returns to entry 0 at every frame start                   test=short_frame      BENCH FAIL, the watchdog expires
the view map takes the shadow set instead of the copy kept with row 0       test=short_frame      BENCH FAIL, wrong pixels
the lanes take the shadow set instead of the copy kept with row 0           test=short_frame      BENCH FAIL, wrong pixels
a register reset keeps the transfer register even with the core in reset    test=reset_reg        BENCH FAIL, wrong pixels
the same                                                                    ``make check-xprop``  XPROP FAIL, no frame after power-up
the overrun event is not masked while the core waits for its settings       test=reset_core       BENCH FAIL, overrun set by the core reset
the core drops its reset indication without waiting for the register side   test=reset_core       BENCH FAIL, frame_aborted clear
==========================================================================  ====================  ==========================================

The first version of the cut frames ended with the single-row frame and sent only full rows, and it passed with the view map taking the shadow set. The single-row frame now comes second and is closed by the next frame start, so that start reaches the shadow before that row is warped or gathered. A version with two short rows in a row overran a color entry, which the row budget of the specification does not cover, so only the single row is short (1,200 pixels, more than the 1,100 video cycles of a gather).
