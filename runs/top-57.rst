top-57: hold lists of sixteen with the retry's choice over two cycles
=====================================================================

This run placed the tracker banks as they stand (575863b): hold lists of sixteen entries,
the retry's choice split over two cycles (the due entries that may go found in one, the
oldest chosen in the next) and issued from registers in the cycle after, on the
partition's tree-stage views of top-54 (same partition RTL and flow)::

    make -C flow/fdt_top flow FDT_DEC_VIEWS=<top-54's views_cts> NUM_CORES=7
    make -C flow/fdt_top check timing FDT_DEC_VIEWS=<top-54's views_cts>
    make -C flow/fdt_top tree FDT_DEC_VIEWS=<top-54's views_cts> NUM_CORES=8

==================================  ===================  ===================  ===================
figure                              top-54 (151d38b)     top-56 (38605dc)     top-57 (575863b)
==================================  ===================  ===================  ===================
hold list entries                   4                    16                   16
cells after synthesis               207,936              285,868              284,622
area after synthesis (um2)          66,089               78,622               78,623
utilization outside the partitions  59.9%                77.5%                77.6% (62,226 um2)
setup at SS after placement         -255.7 ps            -736.0 ps            -625.5 ps
TNS at SS after placement           not read             -5,871,681 ps        -6,400,478 ps
hold at FF after placement          not read             +0.35 ps             -0.23 ps
==================================  ===================  ===================  ===================

The retry's choice has left the head of the list. The worst path is the issue's decision in
a bank, from the entry behind the head through its compares against the sixteen entries and
the head's take to the order register of the new entry::

    u_link1...gen_bank[7].u_bank.second_key[9]/QN       150.9
    _267058_/Y (XOR2x2)                                  382.9   index compare
    _267393_/Y (OR4x2)                                   758.8   wait over the entries
    _452543_/Y (BUFx4f, fanout 10)                      1018.7   head's take
    u_link1...gen_bank[7].u_bank.hold_first[156]/D      1433.1   -625.5 slack (VIOLATED)

The tree stage stopped in the detailed placement after clock tree synthesis::

    Total Placement Failures:         17
    [INFO DPL-0034] Detailed placement failed on the following 17 instances:
    [INFO DPL-0035]  u_link0.u_capture.u_buffer.gen_bank\[3\].gen_row\[8\].value\[65\]$_DFF_P_
    [INFO DPL-0035]  u_link0.u_tracker.gen_bank\[2\].u_bank.gen_hold\[11\].hold_q\[44\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

The picture (placement database) shows the core outside the partitions full, the outer bank
columns again in the strips beside the outer partitions, and the capture buffers of both
links beside the SRAM rows at the top corners, where the failures lie.

.. image:: top-57.png

The lists of sixteen are what the bench's random load near the rated rate needs (twelve
lost 5 lookups in two links' 20,000 core cycles at 4a1f58d, top-56), and they add 12,600 um2 to the
top's cells. On this die the top cannot hold them with the tree's buffers. What would make
room was not tried in this run: held entries that keep only the low timestamp bits, an age
order cheaper than a matrix of flip-flops, and a larger die. The top's layout figures of
the README stay those of top-54 for its RTL, and none is claimed for the current RTL beyond
this placement.
