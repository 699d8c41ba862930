top-51: timing-driven global placement of the top (stopped)
===========================================================

The order stage's loop runs through both directions' lines, which the wire-length placement
of run top-49 pulled apart, and placement regions did not converge (run top-50). The flow
places the top without timing-driven global placement since it crashed in its rebuffering
(config.mk, Placement). We tried it again on this OpenROAD build, on top-49's synthesized
netlist (the top's RTL of 966a758), with the setting given on the command line::

    make -C flow/fdt_top floorplan place FDT_DEC_VIEWS=<dec-22>/views_cts NUM_CORES=5 GPL_TIMING_DRIVEN=1

Global placement reached its first timing-driven step at overflow 0.63 after about 12
minutes and started the resizer's repair over every net::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0101]    Iter: 251, overflow: 0.632, keep resizer changes at: 1, HPWL: 1062151769
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |    176167

It printed nothing more in 40 minutes on one thread, and we stopped it to give the cores to
the partition's run dec-24. The setting stays off. This is the third change aimed at the
order stage's timing in the top, after the stage's own changes (top-49) and the regions
(top-50), and the top's setup stays open with top-49's figure.
