top-53: the banks' issue retimed, placed four times and taken through the tree
=================================================================================

Run top-52 left the top's setup in each tracker bank's issue. The queue head was read
through an 8-to-1 select, compared with the four hold entries and looked up in the 128 valid
bits, and that one decision drove the hold entries, the port clock gates and the queue's
pointers. We changed the bank four times without changing its cycle behaviour (the top
bench passes 16 of 16 after each step, with the model's issue cycles unchanged) and placed
each step as top-52 was, on dec-22's tree-stage views::

    make -C flow/fdt_top flow FDT_DEC_VIEWS=<dec-22>/views_cts NUM_CORES=7
    make -C flow/fdt_top check
    make -C flow/fdt_top tree FDT_DEC_VIEWS=<dec-22>/views_cts NUM_CORES=8

- 53a (18d1c42): the head and the entry behind it in registers of their own, loaded as the
  queue moves from the entries behind them or from the group's writes of the same cycle.
  The issue paths shortened (link 1's head-to-hold-entry paths from -481.5 to -203.3 ps),
  but the synthesized top grew by 27,707 cells, and the placement came out worse as a whole.
- 53b (4ce08ee): the retry order of two held entries fixed when the later one is taken, from
  the issue's own compares, in place of twelve pairwise index and stamp compares; the valid
  bits read in T1 and registered with that cycle's opening and closing applied.
- 53c (ed6b673): the issue registers cut to the fields the decision uses (kind, index and
  the low 16 stamp bits, 24 of 62), the rest of each word read through the multiplexers on
  its way to a port or a hold entry.
- 53d (2021456): the compare's unmatched flag formed after T3's registers from registered
  found, last-try and lookup flags, which takes the stale compare off its SRAM path.

==================================  ========  ========  ========  ========  ========
figure                              top-52    53a       53b       53c       53d
==================================  ========  ========  ========  ========  ========
cells after synthesis               191,002   218,709   213,941   204,611   204,776
area after synthesis (um2)          64,547    67,633    67,027    65,827    not read
setup at SS after placement (ps)    -551.0    -677.5    -516.0    -324.7    -261.0
violating endpoints, placement      10,747    14,083    5,091     3,295     3,632
utilization outside the partitions  57.3%     not read  61.1%     59.2%     59.2%
setup at SS after the tree (ps)     -342.9    not run   stopped   -239.3    -154.7
endpoints missing after the tree    16,922    not run   stopped   8,275     6,593
global route overflow               1,409     not run   not run   3,213     see below
==================================  ========  ========  ========  ========  ========

Placement figures are read with the same script on each database (ideal clocks, placement
parasitics, SS, func). The tree stage of 53b was stopped when 53c had placed. After 53c's
placement the worst paths are the SRAM read into the compare's unmatched flag and the
issue's valid-bit read into the hold entries::

    -324.7  u_link0...u_bank.u_table.u_macro/rdata_out -> u_compare.unmatched
    -235.6  u_link1...u_bank.candidate_index -> gen_hold[*].hold_q (992 endpoints)
    -222.2  u_link0...u_bank.u_table.u_macro/rdata_out -> u_compare.pair
    -196.0  u_link1...u_bank.candidate_index -> hold_first
    -186.7  u_link0...u_bank.record_count -> u_drain.gen_out[*].out_q

and after the tree stage's repair::

    final |  7 |  2411 | 111 |  6 |  63 | +0.0% | -239.270 | -221369.5 | -415925.1 |  8275 | u_link1.u_tracker.gen_bank\[5\].u_bank.u_write_gate.u_icg/ENA
    worst slack max -239.3

53d reached -154.7 ps on 6,593 endpoints after the tree stage's repair::

    final |  2 |  3471 |  87 |  0 |  40 | +0.0% | -154.612 | -173043.0 | -207269.4 |  6593 | u_link1.u_tracker.gen_bank\[6\].u_bank.u_write_gate.u_icg/ENA
    worst slack max -154.7

53c's hold step on the tree put in 830 buffers, and its global route ended with 3,213
overflow, 2,375 of it on M6, and 2.93 m of wire (1,409 and 2.68 m in top-52). Its repair on
the global routes was stopped when 53d's tree was done, so that 53d's global route could
use the cores.

In the first two placements most of the worst paths ran through chains of wire buffers
between cells of one bank that the placer had put in the strips beside the outer
partitions, far from the bank's SRAM at the top edge (picture of 53d's tree: orange and blue
bank pieces at the left edge, pink and cyan at the right). The issue registers cost
1,280 um2 of synthesized area in 53c, and the utilization outside the partitions rose from
57.3% to 59.2% against the 52% target.

.. image:: top-53.png

Own clock check on 53c's tree database with dec-25's routed partition in place (SS, and FF
where marked)::

    insertion clk_core                  all          71332     589.3     711.5     711.5     595  MISS
    skew clk_core across levels         levels       71332     589.3     711.5     110.3     100  MISS
    skew clk_half across levels         levels        4007     615.5     692.7      75.2     100  met
    skew clk_core/clk_half crossing     paths         8509         -         -      51.3     100  met
    skew clk_core across levels         levels       71332     379.4     482.3     102.9     100  MISS  (FF)

clk_core is later than in top-52 (672.7 ps, 104.8 ps across levels at SS and 92.8 ps at FF).
The tree's target is again set by the clock gate of link 0 bank 0's compare stage (640.3 ps,
623.9 ps in top-52), whose registers stay behind it (FLW-1107), and the partitions' clock
pins are delayed to that target, so their registers are now the latest sinks (699.5 ps).
Bank 0 of link 0 is one of the banks drawn into the left strip.

Flat timing across the hierarchy on the same database (``make checks-flat``, placement
parasitics at the top, before the top's hold step) meets setup on the message lanes by
1,323.8 ps at SS and hold by 37.5 ps at SS and 4.8 ps at FF in func (``u_dec0`` lane into
``u_link0.down_stamp_q[3]``). In shift the report gives each clock pair's worst path, which
lies inside the top (hold -132.6 ps before the hold step), so the message lanes' shift figure
was not read from it.
