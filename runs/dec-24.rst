dec-24: the partition with 604 ps of the message lanes' path (stopped in detailed route)
========================================================================================

The partition at 29fc5e6: dec-23's RTL and hold budgets, with the message outputs' maximum
delay at 1,120 ps, so that the partition keeps 604 ps of the half-rate path for
clock-to-output, its hold buffers and the wire to its pins (timing budgets note)::

    make -C flow/fdt_dec gds NUM_CORES=7 LAYOUT_CORES=7

Its detailed route did not converge like those of dec-22 and dec-23, which ended with no
violation. At the 33rd iteration 10 to 11 violations remained, on M2 and M3 at one spot::

    [INFO DRT-0199]   Number of violations = 11.
    Viol/Layer          M2     M3     V3
    CutSpcTbl            0      0      1
    EOL                  1      0      0
    Metal Spacing        0      4      0
    Recheck              1      0      0
    Short                0      1      0
    eolKeepOut           3      0      0

The run stood at 9 violations from its 34th iteration and was stopped at its 51st, so it has
no shift-hold ECO, final stage, views or sign-off. Run dec-25 reads the violations' place and
routes the partition clean.
