Cases of the second review
==========================

The second review of the plan gave five cases, entered as R17 to R21 in *View renderer design review*. Each got a bench run of its own, and the four runs were run on the RTL as frozen at commit 9a37043 (with the bench of this change) and on the RTL with the fix. The runs were compiled and run with the same Verilator options as the sign-off command's bench check, seed 1.

=====================  ===========  ==============================  ==============================
run                    cases        frozen RTL                      RTL with the fix
=====================  ===========  ==============================  ==============================
test=frame_cuts        R17, R19     BENCH PASS                      BENCH PASS
test=power_cycle       R18          BENCH PASS                      BENCH PASS
test=reset_settings    R20          BENCH FAIL                      BENCH PASS
test=reset_events      R21          BENCH PASS                      BENCH PASS
=====================  ===========  ==============================  ==============================

On the frozen RTL, test=reset_settings failed on its first frame, whose frame start came nine video edges after the core reset's release::

    ERROR at 18397.425 ns: frame 0 line 1 x 1: expected 0bf3ece9, seen 0bf3f0f2
    ERROR at 18398.387 ns: frame 0 line 1 x 2: expected 0c23ecf3, seen 0bf3f4f2

The frame start passed the flush but came before the resent settings, so the frame took the register reset values. The fix sends the resent set straight into the shadow set, lets every row copy take it again one cycle later, and holds every warp until then. The first frame after a core reset is therefore kept and shows the committed settings.

Checks of the new runs
----------------------

Each run that passed on the frozen RTL was also run on a copy of the RTL with one change that brings back the plan's fault, and each failed:

==========================================================================  ====================  ==========================================
change to a copy of the RTL                                                 run                   result
==========================================================================  ====================  ==========================================
the color pointer returns to entry 0 at every frame start                   test=frame_cuts       BENCH FAIL, the watchdog expires
the view map takes the shadow set instead of the copy kept with row 0       test=frame_cuts       BENCH FAIL, wrong pixels
the lanes take the shadow set instead of the copy kept with row 0           test=frame_cuts       BENCH FAIL, wrong pixels
a register reset keeps the transfer register even with the core in reset    test=power_cycle      BENCH FAIL, wrong pixels
the overrun event is not masked while the core waits for its settings       test=reset_events     BENCH FAIL, overrun set by the core reset
the core drops its reset indication without waiting for the register side   test=reset_events     BENCH FAIL, frame_aborted clear at 8 phases
==========================================================================  ====================  ==========================================

The first version of test=frame_cuts ended with its single-row frame and sent full last rows, and it passed with the view map taking the shadow set. The run now puts the single-row frame second and closes every frame with a short last row, so that the frame start reaches the shadow before that row is warped or gathered, and it fails on both copies.

The four runs were added to the sign-off command's bench list, which then held sixteen runs.
