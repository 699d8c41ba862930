top-54: the top at the current RTL, with the port and hold clock gates enabled from registers
=============================================================================================

Run top-53d left the top's setup at the tree stage in the tracker banks' clock gates: the
worst endpoint was a bank's write port gate, whose enable came from the issue's decision,
and that decision also drove the hold entries' gates. An enable must arrive before the
gate's clock pin, which sits above the registers it gates in the tree. The port registers
and the free hold entries now load whenever the head or a retry may issue, with the
decision applied only through the registered port enables and the hold list's flags, which
qualify every reader of them (151d38b; top bench 16 of 16, X check and mutant draw pass).
This run also lays out for the first time the one order of a location's lookups (fbf6d17).
It is the first layout at the RTL of the current main branch.

The partition was built again at the same commit (its RTL is dec-25's) and the top placed and
taken through its tree on the partition's tree-stage views, then through its hold step and
global route on the partition's routed views::

    make -C flow/fdt_dec place cts NUM_CORES=7 LAYOUT_CORES=7
    make -C flow/fdt_dec views FDT_VIEW_STAGE=4_cts VIEWS=<absolute>/build/fdt_dec/views_cts LAYOUT_CORES=1
    make -C flow/fdt_dec route shift-hold final views LAYOUT_CORES=7          (beside the top)
    make -C flow/fdt_top flow FDT_DEC_VIEWS=<views_cts> NUM_CORES=7
    make -C flow/fdt_top check timing FDT_DEC_VIEWS=<views_cts>
    make -C flow/fdt_top tree FDT_DEC_VIEWS=<views_cts> NUM_CORES=8
    make -C flow/fdt_top hold-cts global-route FDT_DEC_VIEWS=<routed views> NUM_CORES=8

The partition's ``views`` target needs an absolute ``VIEWS``: its own commands run in
``flow/fdt_dec``, while the flow writes from the checkout's root, so a relative path leaves
the views in ``views_cts.new`` (moved by hand here). The partition's detailed route ended
with 0 violations and its ECO route from the guides likewise; it was not signed off again,
since its RTL, constraints and flow are those of dec-25.

==================================  ===================  ===================
figure                              top-53d (2021456)    top-54 (151d38b)
==================================  ===================  ===================
cells after synthesis               204,776              209,034
area after synthesis (um2)          not read             66,089
setup at SS after placement         -261.0 ps            -255.7 ps
violating endpoints, placement      3,632                5,058
utilization outside the partitions  59.2%                59.9% (48,045 um2)
setup at SS after the tree stage    -154.7 ps            -101.9 ps
TNS at SS after the tree stage      -173,043 ps          -123,412 ps
endpoints missing after the tree    6,593                7,810
==================================  ===================  ===================

Placement figures are from ``make -C flow/fdt_top timing`` (ideal clocks, placement
parasitics; the endpoint count from a session with the same settings), tree figures from
the tree stage's repair::

    final |  3 |  2949 |  38 |  0 |  27 | +0.0% | -101.943 | -123412.0 | -283758.0 |  7810 | u_link0.u_tracker.gen_bank\[6\].u_bank.candidate_index\[6\]$_DFF_P_/D
    worst slack max -101.9

The clock gates' enables have left the head of the list. After placement the worst
endpoints are the port registers' data inputs through the queue's read multiplexers, whose
select comes from the count and head pointer, and the capture packer's slots::

    -255.7    282  u_link*...u_bank.wdata[*]/D                   <- ...u_bank.count[3]
    -255.5    173  u_link*...u_bank.port_info[*]/D               <- ...u_bank.count[3]
    -247.0     31  u_link*...u_bank.count[*]/D                   <- ...u_bank.count[1]
    -242.7   1338  u_link*.u_capture.u_packer...slot[*]/D        <- u_capture.u_buffer.gen_head[0].value[73]
    -207.8   1772  u_link*...u_bank.gen_hold[*].hold_q[*]/D      <- ...u_bank.u_valid.bits_q[19]

(worst slack, endpoints and worst startpoint per register family). On the tree database read
with propagated clocks in a separate session (placement parasitics, whose estimate reads
-132.4 ps where the flow's repair reported -101.9 ps) no family stands out: the port
registers' inputs (-132.4 ps, 495 endpoints), the issue registers (candidate_index -129.0,
second_key -124.7, head_key -110.4), the packer's slots (-120.3, 844), the trigger's fired
registers (-120.0), the SRAMs' write address and data inputs (-119.6, -117.5), the bank
queue's slot gates from the group's bank rank (-119.5) and the hold entries (-108.4, 2,950)
all lie within 25 ps of each other. The picture (tree database) shows the same bank pieces
in the strips beside the outer partitions as top-53, banks 0 and 1 at the left edge and 6
and 7 at the right.

.. image:: top-54.png

Own clock check on the tree database with the routed partition built in this run (SS, and FF
where marked)::

    insertion clk_core                  all          71364     602.8     743.6     743.6     595  MISS
    insertion clk_half                  all           4007     638.5     726.9     726.9     714  MISS
    insertion clk_qtr                   all           2054     642.1     693.3     693.3     714  met
    skew clk_core across levels         levels       71364     602.8     743.6     117.4     100  MISS
    skew clk_half across levels         levels        4007     638.5     726.9      88.4     100  met
    skew clk_core/clk_half crossing     paths         8509         -         -      92.0     100  met
    skew clk_core across levels         levels       71364     402.7     499.5      96.8     100  met   (FF)

The tree's target is 664.1 ps (640.3 ps in top-53c), set by the write port gate of link 0
bank 1, one of the banks drawn into the left strip::

    [INFO FLW-0980] target 664.1 ps (late arrival), set by u_link0.u_tracker.gen_bank\[1\].u_bank.u_write_gate.u_icg; 493 groups of registers

Flat timing across the hierarchy on the same database (``make checks-flat``, placement
parasitics at the top, before the top's hold step), whose report now gives the worst path
through the partitions' ``msg_*`` pins in both modes::

    func SS   msg_* setup   1339.6 ps  u_dec1/u_out.msg_valid[3] -> u_link0.up_valid_q[3]
    func SS   msg_* hold       9.8 ps  u_dec3/u_out.msg_data[504] -> u_link1.up_stamp_q[120]
    func FF   msg_* hold      -2.9 ps  u_dec2/u_out.msg_data[394] -> u_link1.down_head_q[79]
    shift SS  msg_* hold      50.1 ps  u_dec3/u_out.msg_data[504] -> u_link1.up_stamp_q[120]
    shift FF  msg_* hold      32.0 ps  u_dec2/u_out.msg_data[394] -> u_link1.down_head_q[79]

The shift figures are the first for these paths. The clock pairs inside the top miss before
the hold step (hold -126.4 ps at FF, setup -168.6 ps at SS in func), as the flow's own
figures above say; the flow's hold repair cannot see the ``msg_*`` paths, so the 2.9 ps at FF
in func stays for a repair that can (open in the README).

Global route on the hold step's database (the tree's hold step put in 4,672 buffers on 6,376
endpoints and ended at -12.8 ps at FF on an input port's path; top-53c's put in 830) ended
with more overflow than top-53c's, again mostly on M6::

    M2             1593345        868470           54.51%             5 /  1 / 551
    M4             1753185        822057           46.89%             5 /  0 / 1018
    M6             1335834        541448           40.53%             8 /  0 / 3698
    Total         10151826       4406539           43.41%            20 / 13 / 5393
    [INFO GRT-0018] Total wirelength: 3068485 um
    worst slack max -405.3
    worst slack min -117.3

(3,213 overflow and 2.93 m of wire in top-53c). The setup repair on the global routes was
still in its design repair when the session's time for runs ended, and was stopped; no
figure after repair was read. With this overflow the run does not go on to detailed route.

What limits the top now is its size on this die rather than one path: the worst setup
families are spread within 25 ps over the banks, the packer and the trigger, the outer banks
are placed partly in the side strips (which also sets the tree's late target and with it the
clk_core insertion and the hold buffers), and global route overflows where the tracker's
wires cross M6 over the banks. The utilization (59.9% against 52%) and the die (119,679 um2
against 86,000 um2) are both open, and they pull in opposite directions.
