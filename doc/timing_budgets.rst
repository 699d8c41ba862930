Timing budgets of fdt_dec
=========================

The partition ``fdt_dec`` is timed alone against port budgets that we derive from the
top's. Every budget counts from the mean clock arrival at the partition's own registers
(``at_mean_arrival`` in the constraints), so the top can keep its side of each path
without knowing the partition's tree. Times are in ps at the slow corner (SS, 0.63 V,
100 C), and every figure below already allows for the 5% early and late derates on cells
and nets, which apply inside the partition as well as at the top. The constraints are in
``constraints/fdt_dec.sdc``, one file for both modes.

Clocks
------

=========  =====  ==========  ===================  ================  ==========================
clock      mode   period      setup uncertainty    hold uncertainty  source
=========  =====  ==========  ===================  ================  ==========================
clk_core   func   888.8       26.7                 8                 port ``clk_core``
clk_half   func   1,777.6     53.4                 8                 /2 on ``u_half_div.u_clk_mux.u_ao/Y``
clk_core   shift  10,000      300                  8                 port ``clk_core``
=========  =====  ==========  ===================  ================  ==========================

In shift mode ``test_mode`` is 1, so the clock mux passes clk_core to the clk_half
registers and no divided clock exists. Case analysis holds ``scan_en`` at 1 in shift mode
and at 0 in functional mode. The scan enable is static in operation, and timed at the core
clock it would need a tree to every scan flop within one period of a pin that the top feeds
from its west test pins. The scan-in paths are timed in both modes.
There is no false path between clk_core and clk_half. A transfer between them has one core
period, because each clk_half edge lies on a clk_core edge. The one multicycle is a hold
multicycle from clk_core to clk_half's falling edge, which at the top captures only at the
capture FIFOs' SRAM input registers (the constraints refuse any other). These
registers sample at a core edge where the FIFO's requests and the packer's finished word
never change, which a monitor in the top's bench asserts at every falling clk_half edge, so their hold
check refers to the next core edge. Setup keeps its one core period.

Functional budgets
------------------

The partition stands on the south edge of the die. Flit beats enter at its south pins,
and everything else leaves or enters at its north pins, facing the top's band. The top
places a strip of port buffers, about 4 um tall, between its south pins and the
partition, and its register block, strobe register and receive registers in the band
above the partitions.

=================================  =========  =====  =====  ===================
ports                              clock      max    min    partition keeps
=================================  =========  =====  =====  ===================
``flit_valid``, ``flit_data``,     clk_core   500    0      362 to the register
``flit_sb``
``div_sync``, ``cfg_enable``,      clk_core   500    0      362 to the register
``cfg_stat_sel``, ``scan_in``
``half_phase``, ``stat_data``,     clk_core   500    0      362 from the clock
``scan_out``
``msg_valid``, ``msg_data``        clk_half   1,120  -50    604 from the clock
=================================  =========  =====  =====  ===================

The flit budget follows from the top's 440 ps input delay at its south pins. The top's
port buffer and the few microns of wire to the partition pin take about 20 ps, and we
allow 40 ps for the partition's registers being clocked ahead of the top's mean, which is
the window that sign-off keeps port registers in at the top (5% of the period). That
gives 500 ps, and the partition keeps 888.8 - 26.7 - 500 = 362 ps from its pin to the
register, setup included.

The strobe and the configuration come from registers at the top's centre. The outer
partitions ``u_dec0`` and ``u_dec3`` lie about 150 um from the centre, which the top
crosses with clock-to-output (about 50 ps), two or three buffers on M5 and M6 (about
150 ps) and the same 40 ps of skew. We round the top's share up to the flit budget, so
all clk_core inputs have one figure. Outputs to the centre are budgeted the same way in
reverse. The scan inputs and outputs take the same figures. They carry no data in
functional mode, so only their hold is timed there, and the same goes for each scan flop's
scan input inside the chains, whose setup shift times at its own period. The constraints
refuse the functional mode if any scan flop's scan enable is not held at 0 by ``scan_en``.

The message lanes leave on clk_half registers and are taken by the top's clk_half
receive registers one half-rate period later: 1,777.6 - 53.4 = 1,724 ps. The partition
keeps 604 ps for clock-to-output, its hold buffers and the wire to its north pin, so the
output delay is 1,120 ps, and the top has the rest for the wire to its receive registers.
The partition's view has no arcs for these outputs, so only flat timing across the
hierarchy times the whole path. The partition's hold buffers for the minimum below took
a split of 304 ps past its limit on 20 outputs at SS (run dec-23), where flat timing had
found the top's share used by less than 300 ps of its 1,420.

Every other minimum is 0, which matches the top's minimum at its own pins. The top must
keep its strip and receive paths at least as long as the skew between its registers and
the partition's at the fast corner.

The message lanes have a minimum of -50 ps in functional mode and -90 ps in shift, so the
partition keeps that much hold past its own mean clock. The top's flow times the
partition through its view, which has no arcs for these paths, so the top's hold repair
cannot see them. Flat timing on run top-46 found their hold short by up to 26.9 ps in
functional mode (FF) and 68.8 ps in shift (SS) with a minimum of 0. The budgets keep about
20 ps beyond that for the next layout of the top. They cover the top's receive registers
only while its tree keeps them near the partitions' clock. On run top-49, whose tree left
clk_half 129.5 ps apart across the levels at FF, flat timing found these paths short again
by 87.8 ps.

Shift budgets
-------------

Every port is timed against the 10 ns scan clock with 5,000 ps each way. The top's
budget at its test pins is 4,000 ps, and up to 1,000 ps go to the top's buffered route
from its west pins to the farthest partition and the skew between levels. The partition
keeps 10,000 - 300 - 5,000 = 4,700 ps, which only a chain's first and last hops use.

Reset
-----

``core_rst_n`` is asynchronous and reaches only the partition's reset synchronizer. It
is bounded by ``set_max_delay -ignore_clock_latency`` to 888 ps, the specification's
bound, and its removal check is dropped by ``set_false_path -hold``, since the
synchronizer's second stage absorbs a release near the clock edge.

Margins
-------

Inside the partition we keep these margins on top of the uncertainty and the derates:

- At placement, with ideal clocks, a clk_core register path may be at most 45 ps short at
  SS. The clock tree's useful skew and timing repair are expected to recover that much,
  and no more.
- The outline is sized so that placed cells, taps included, cover 54% of the core, which
  leaves room for the clock tree, hold buffers and repair.
- Port paths must meet the budgets above with the same derates. Hold at ports counts
  from a minimum delay of 0.

Clock insertion budget
----------------------

Insertion is counted from the block pin at SS. The specification allows 595 ps on clk_core
and 714 ps on the divided clocks, skew of 80 ps within a partition domain and 100 ps across
the levels and on the core/half and half/quarter crossings. We share it out as follows.

=========  ==============================  ====================  ================  =================
clock      top pin to partition pin        inside the partition  top's own sinks   measured, SS
=========  ==============================  ====================  ================  =================
clk_core   at most 280 ps, the same to     at most 310 ps,       at most 595 ps,   partition 303.5 ps
           all four pins within 40 ps      skew 80 ps            within 100 ps of  inside (dec-14);
                                                                 the partitions'   top's sinks 560.2
                                                                 sinks             to 914.1, the
                                                                                   partitions' 513.6
                                                                                   to 630.9 (top-29)
clk_half   the partition's own divider,    at most 270 ps from   at most 714 ps,   partition 262.8 ps
           clocked from clk_core's         the divider           its mean within   (dec-14); top's
           branch at the partition pin                           20 ps of          mean 608.0 against
                                                                 clk_core's        614.4 (top-29)
clk_qtr    none (top only)                 none                  at most 714 ps,   mean 612.0, at
                                                                 its mean within   most 776.1
                                                                 20 ps of          (top-29)
                                                                 clk_core's
=========  ==============================  ====================  ================  =================

The top's divider registers are clocked from the trunk ahead of the leaves, with delay
buffers in front of them, so that each divided clock's mean meets clk_core's (plan, Clock
tree). The partitions' insertion enters the top's tree as the sink delays of their clock pins.
The top's own sinks are over budget in run top-29 at the capture units at the die's outer
ends, which is open in the README.

Port electrical figures
-----------------------

Every input is driven by ``BUFx4_ASAP7_75t_R``, the clock port included, and every
output has a 5 fF load.
