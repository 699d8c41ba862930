top-55: hold lists of eight with the bank taking a request and a completion in every cycle
==========================================================================================

The tracker banks were changed so that the entry behind the head issues beside it whatever
the hold list holds, a due held lookup retries on a free port and after four cycles takes
its port with the head of its kind held in its place, a lookup that must wait on a full list
is lost and counted, and each list holds eight entries. A first synthesis of that RTL
(d2037a7, stopped after synthesis) came to 239,644 cells and 70,713 um2 against 207,936 and
66,089 um2 at top-54's RTL. Most of the rise was the eight entries' three 16-bit stamp
compares and the wider issue registers, so the hold compares now take stamp bits 9:0, which
order any two stamps up to 512 core cycles apart, where held lookups and bounds lie within
about 240 (plan, Hold lists). This run placed that RTL (31371e5) on the partition's
tree-stage views of top-54 (same partition RTL and flow)::

    make -C flow/fdt_top flow FDT_DEC_VIEWS=<top-54's views_cts> NUM_CORES=7
    make -C flow/fdt_top check timing FDT_DEC_VIEWS=<top-54's views_cts>

==================================  ===================  ===================
figure                              top-54 (151d38b)     top-55 (31371e5)
==================================  ===================  ===================
cells after synthesis               207,936              220,479
area after synthesis (um2)          66,089               68,647
utilization outside the partitions  59.9% (48,045 um2)   63.7% (51,067 um2)
setup at SS after placement         -255.7 ps            -555.9 ps
TNS at SS after placement           not read             -2,163,853 ps
==================================  ===================  ===================

(cells counted in the synthesis report's top module; top-54's record gives 209,034 from
another count.) The worst path is a new loop in each bank, from an entry's due count
through the retry's choice and its port decision to the head's take, back to the entry's
count::

    u_link1...gen_bank[6].u_bank.hold_wait[12]/QN     91.9
    _215862_/Y (OR4x1)                                178.9   due count compare
    wire7432 .. wire7428 (five BUFx4f)                383.6
    ...                                               988.0   oldest due entry that may go
    _242904_/Y (BUFx4f, fanout 10)                   1055.5   retry goes, room, head takes
    ...
    u_link1...gen_bank[6].u_bank.hold_wait[11]/D     1395.8   -555.9 slack (VIOLATED)

The retry is now chosen one cycle ahead, from registers, and issues in the next cycle, so the
issue, the head's take and the entries' updates see it from flip-flops (38605dc). The run
was stopped after placement; the hold lists then grew to sixteen entries (next run).
