dec-02: first placement of fdt_dec
==================================

Commit ``b4c3ebb`` (RTL) with the flow of ``137cc4b``, through detailed placement in an
outline of 86.4 x 98.28 um (core 84.24 x 96.12 um), taken from the plan's slot before
the first placement::

    make -C flow/fdt_dec place FDT_COMMIT=b4c3ebb
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/fdt_dec/config.mk run RUN_SCRIPT=flow/fdt_dec/report.tcl

The scan swap replaced 6,749 flops, and the stitch built four chains of 1,687 or 1,688
flops with one clock change each (the clk_half registers lead), ending on clk_core
registers near the north pins. Timing below is at SS with placement parasitics, ideal
clocks, 5% derates and the full uncertainty. Global route was run in the report session
only.

Register to register, the partition closes with room to spare. The worst clk_core path
runs from the message choice back to a lane queue head in 12 stages::

    u_compact.sent[0]$_SDFF_PP0_/QN (SDFHx2)        116.3  fanout 24
    ...                                              (11 gates)
    u_lane0.head_info[6]$_DFFE_PP_/D (SDFHx1)       680.9
    slack (MET)                                     157.4

Every violating endpoint is a scan enable pin::

    Startpoint: scan_en (input port clocked by clk_core)
                      500.0  500.0 v input external delay
    12   39.8   53.9   48.0  550.9 v input540/Y (BUFx12_ASAP7_75t_R)
     6   10.5   27.2   97.4  648.3 v place2202/Y (BUFx6f_ASAP7_75t_L)
    43   52.2   89.1   53.6  701.9 v place2166/Y (BUFx6f_ASAP7_75t_L)
    39   46.0   89.9  105.6  807.6 v place2165/Y (BUFx5_ASAP7_75t_L)
               90.1    2.5  810.0 v u_lane3.g_entry[0].entry_q[65]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                      -63.5  798.6   library setup time
                             -11.4   slack (VIOLATED)

=====================================  ==============
figure                                 dec-02
=====================================  ==============
worst slack, all endpoints             -11.4 ps
TNS                                    -637.2 ps
worst slack, register to register      +157.4 ps (clk_core), +418.2 ps (clk_half)
worst slack, outputs                   +163.9 ps (msg_data), +212.9 ps (stat_data)
worst slack with global-route RC       -51.0 ps (scan enable)
hold, ideal clocks, FF                 -0.3 ps (flit input registers)
global route overflow                  0 (M2 32%, M3 37%, M4 15%, M5 5%, M6 5% used)
cells (taps aside)                     19,821, SLVT 4.1%
placed cell area                       3,750 um2
utilization                            46.3%
=====================================  ==============

Causes and fixes for the next run:

- The scan enable was timed at the core clock in functional mode, against a 500 ps input
  budget. Its tree to 6,749 SE pins and the clock gate test enables needs four buffer
  levels (about 310 ps), and SE setup on SDFHx1 is 64 ps. The signal is static in
  functional operation, and at the top it comes from the west test pins, so the top could
  not meet its side of such a budget either. ``scan_en`` is now held at 0 by case analysis
  in functional mode, as the sign-off configuration's ``[[inserted]]`` entry already
  assumes. The scan-in paths stay timed, because the kit's SI checks do not depend on SE.
- ``buffer_ports`` leaves out inputs under case analysis, so ``test_mode`` and
  ``scan_en`` had no port buffer. The global placement hook now inserts one on each.
- Utilization was 46.3% against the plan's 54%. The outline shrinks to 80.19 x 91.26 um.
- The run took 12.5 minutes from synthesis to detailed placement, about a minute of each
  placement stage in ORFS's own metrics reports. These are now skipped
  (``SKIP_REPORT_METRICS``), and ``report.tcl`` gives the figures.

Not checked here: hold with a clock tree, the shift mode, and sign-off's early run.
