dec-04: layout flow in its own mode
===================================

Same RTL as dec-02 and dec-03 (``b4c3ebb``, ``LANE_QUEUE_DEPTH`` 4). ORFS now reads the
constraints with ``FDT_MODE=flow``, the functional mode with the scan enable free and
unclocked. The run restarted from the floorplan::

    make -C flow/fdt_dec sdc do-floorplan do-place
    make -C flow/fdt_dec check
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/fdt_dec/config.mk run RUN_SCRIPT=flow/fdt_dec/report.tcl
    make -C flow/fdt_dec early

The figures below are read in the sign-off functional mode at SS, with placement
parasitics, ideal clocks, 5% derates and the full uncertainty. The worst path is a
message lane output, which keeps 170 ps of the 304 ps that its budget leaves the
partition. The worst register-to-register path runs from the message choice to a lane
queue's fill level::

    Startpoint: u_compact.sent[1]$_SDFF_PP0_
    Endpoint: u_lane1.level[2]$_SDFFE_PP0P_
                                  183.1   slack (MET)

The clk_half registers have +427.6 ps, the flit inputs +246.4 ps and the statistics
outputs +180.8 ps. No pin breaks a slew, capacitance or fanout limit. Global route in the
report session found no overflow, with M2 at 39%, M3 at 42%, M4 at 17%, M5 at 6% and M6 at
3% of their resources. With global-route parasitics the worst slack is +149.7 ps. The
picture shows the data flow from south to north: ingress on the flit pins, header decode
above it, the four lane queues in the middle, then the message choice, the extractor and
the output registers under the message pins.

=============================  ==============  ==============
figure                         dec-02          dec-04
=============================  ==============  ==============
worst slack (func, SS)         -11.4 ps        +170.2 ps
TNS                            -637.2 ps       0
register to register           +157.4 ps       +183.1 ps
hold, ideal clocks, FF         -0.3 ps         -0.4 ps
max slew violations            0               0
cells (taps aside)             19,821          19,745
SLVT                           4.1%            4.1%
placed cell area               3,750 um2       3,736 um2
utilization                    46.3%           53.7%
global route overflow          0               0
=============================  ==============  ==============

The placed checks (``make -C flow/fdt_dec check``) pass in both modes. They were also run
on three bad inputs and failed on each: an SDC with a misspelled port and without the
message output delays (the unmatched name and 516 unconstrained endpoints), and a
database with one supply pin disconnected and one cell moved onto another (DPL-0033, the
pin, and PSM-0069 on both nets). The pin-side and scan chain checks, added after this run,
pass on it and failed on a copy with ``flit_data[7]`` moved to the north edge and one SI
pin cut (the pin, chain 3 stopping after 1,317 flops, and the 371 flops left off). The
``ci`` target, which places in one session, took 7.5 minutes and passed.

``signoff run signoff/fdt_dec.toml --early`` passes lock, placement (taps), exceptions and
constrained, and fails sdc only because the configuration has no ``[[timing.port]]``
entries. With the four entries of the budgets added in a trial copy of the configuration
(flit inputs 0.5 ns, message outputs 1.42 ns, everything else 0.5 ns in func, 5.0 ns each
way in shift, BUFx4 and 5 fF), the early run gives SIGNOFF PARTIAL with no failure.

Not run: clock tree, routing, hold repair, and the shift mode's timing beyond
``check_setup``. Hold at -0.4 ps on the flit input registers is before the clock tree and
its repair.
