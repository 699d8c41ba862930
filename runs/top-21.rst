top-21: the whole sign-off run and the own checks on top-20's routed top
========================================================================

The database, netlist and GDS are those of top-20 (detailed route stopped after three passes
with 130,620 markers), with the partition views and GDS of dec-15, and the sign-off
configuration of ``5e32163``. The run took 3 h 49 min on up to ten cores::

    signoff run signoff/fdt_top.toml -D work=<top-20's route folder> -j 10 --out build/signoff/top-full

Sign-off
--------

==============  =======================================================================
check           result
==============  =======================================================================
lock            pass
design          pass (14 items)
bench           pass (16)
coverage        pass (3)
mutants         pass (2)
gatesim         pass (24)
equiv           pass (6), with scan_en and test_mode at 0
rtl             pass (7); 70 of 95,131 compare points rest on random cycles
size            open (pending): 145,650 cells without buffers and ties, against 54,000
structure       fail: 18 unread inputs not listed (``apb_paddr[1:0]``, ``apb_pwdata[31:16]``)
crossings       fail: no entries for the register block's handshake, the partitions' messages
                read as asynchronous, the reset entry reaching the partitions' reset pins, and
                1,027 registers behind the tree builder's copy of the /4 clock mux with no clock
placement       pass (4)
grid            pass (7)
power           pass (4)
parasitics      pass (3)
corners         pass (11)
electrical      fail: slew over 0.32 ns on 20,725 pins at SS (4.47 ns at most, on
                ``test_mode``), capacitance on 21 pins (61.9 fF against 46.1 fF)
slack           fail (25 of 42 items pass)
drc             fail: 19 rules outside those a stock block breaks, on 266 of 1,326 windows
lvs             fail: 2,014 shorts, every other item passes
ir              fail: 4.08% on VDD and 2.99% on VSS against 2%
routing         fail: 39 rule items, 114,040 violations (30,383 shorts, 44,287 end-of-line
                keep-outs, 15,841 spacing); no open net among 189,015, nothing above M7
macros          fail: the partition's routed LEF differs from the tree-stage LEF the top was
                built with in 12 obstructions
clocks          fail (9 of 19): the /2 and /4 divider registers on the root net with no tree,
                clk_qtr port skew 194.8 ps against 177.8 ps, clock slew 353.6 ps against 60 ps
                on 536 pins at TT, clk_core port skew in shift 959.4 ps against 500 ps
constrained     fail: the 880 receive-register inputs from the partitions' ``msg_*``
sdc             pass (23)
exceptions      pass (3)
levels          pass: the partition's recorded PASS run is on the same GDS
goals           pass (3)
record          error: ``runs/signoff.csv`` has no row for the top yet
==============  =======================================================================

The verdict::

    SIGNOFF FAIL fdt_top (not signed off): 17 passed; failed: structure, crossings, macros,
    routing, ir, drc, lvs, slack, clocks, electrical, constrained, record; open: size;
    not applicable: frozen, antenna, rebuilt, faults

Every failing item is now a row in ``signoff/pending`` with its figure, except crossings and
structure, which pass after the changes below.

Slack at each corner, read by sign-off with the partition's Liberty views:

================  =========  ==========  =================  ==========================
mode, corner      setup (ps) hold (ps)   hold endpoints     worst hold path
================  =========  ==========  =================  ==========================
func, SS          -622.0     -601.8      7,606 of 60,220    capture SRAM read to ``rec_data``
func, TT          -465.9     -501.6      10,585             ``down_stamp_q`` to ``pre_data`` scan input
func, FF          -383.7     -455.7      14,135             the same
shift, SS         -160.7     -1,025.7    7,346 of 62,276    ``up_head_q`` to ``rec_data[13]`` scan input
================  =========  ==========  =================  ==========================

The worst setup path at SS is top-20's: a slot's completion flag to bank port 5's write data.
The hold misses follow the clock skew that the own clock check reports below.

The copy of the /4 clock mux (``clone_1_u_qtr_div.u_clk_mux.u_ao``) is made by the flow's tree
stage, which split the mux's sinks between the two capture FIFOs, 370 um apart. The SDC named
the mux alone, so half of clk_qtr's registers took no clock. The SDC now names every copy
(``*u_qtr_div.u_clk_mux.u_ao/Y``), the configuration lists the register block's synchronizers,
its qualified configuration and read data, the partitions' message outputs (scheme ``other``,
timed by flat timing) and the unread APB bits. On the same database, ``--only crossings``
and ``--only structure`` then pass::

    PASS  crossings    7 of 7 items passed, 156 s
            note: listed with a reason, and not verified: other/core_rst_n, other/u_dec*.msg_valid
    PASS  structure    7 of 7 items passed, 87 s

The 4.47 ns slew is on ``test_mode``, one net of nine pins from the west edge to the four
partitions and the clock muxes, never buffered: the flow holds ``test_mode`` at 0, so the
placement repair saw no transition on it. The /4 mux stood at the west edge (49.7, 225.5),
the tree stage's copy at the east end (417.6, 228.4), and the /4 register under the clk_core
pin (235.4, 243.3), joined by a net that the flow keeps out of repair. Both are taken up in
run top-23.

Own checks
----------

``make -k -j3 checks-fdt_top CHECK_TOP_DB=<top-20's 6_final.odb>`` and ``make scan-top`` on the
same database:

==================================  ===========================================================
check                               result
==================================  ===========================================================
floorplan, outline, layers          pass (49.2%, 2.00:1, highest layer M7)
SLVT share                          pass
clock tree, SS                      7 misses: insertion 921.4 / 881.3 / 1,357.4 ps (clk_core /
                                    half / qtr), skew across levels 257.9 and 199.5 ps, crossings
                                    211.8 and 724.1 ps
clock tree, FF                      6 misses: insertion 631.1 ps (clk_core) and 964.6 ps
                                    (clk_qtr), skew across levels 206.2 and 191.2 ps, crossings
                                    184.2 and 583.8 ps; clk_half's 614.3 ps meets 714 ps
crossings, SS                       10 findings: setup -222.0 ps core to half, hold -601.8 ps
                                    half to qtr, and others
crossings, FF                       5 findings: hold -455.7 ps half to qtr, -166.7 ps core to qtr
flat timing func SS                 setup -622.0 ps, hold -425.5 ps (13 clock pairs miss)
flat timing func FF                 setup -383.7 ps, hold -319.1 ps (9 pairs)
flat timing shift SS / FF           setup -112.0 ps, hold -684.0 ps / hold -428.4 ps
scan shift                          fail: chains 20 and 21 of 23 have 18 and 11 of 255 bits wrong
==================================  ===========================================================

The own checks read the SDC of this commit, before the clock mux's copy was named, and count
1,027 clk_qtr register pins as reached by no clock; their clk_qtr figures cover the other
1,027. Run again with the SDC that names the copy, the clock check covers all 2,054, with the
same maximum (1,357.4 ps at SS) and a minimum of 783.7 ps, and the crossing report has 10
findings at SS and 6 at FF (a hold of -77.7 ps from clk_qtr to clk_core added).

In the scan shift simulation (zero delay, Icarus) every chain comes out after its expected
length, and chains 20 and 21 are wrong on about as many bits as the input has edges, so one
stage in each passes its bit on in the same cycle. The hops were not traced. Sign-off's shift
hold check reports 7,346 endpoints below zero at SS, down to -1,026 ps on a scan input of a
clk_qtr register, so a hold race in shift is consistent with it. The test stays in as a miss.
