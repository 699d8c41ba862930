top-52: the hold lists in the banks in place of the order stage, to global route
==================================================================================

The top at 1089806: the order stage is removed, the group stage takes the receive registers
again, and each tracker bank keeps a hold list of four lookups (plan, Hold lists). It was
placed and taken through its tree stage on dec-22's tree-stage views, as run top-49 was::

    make -C flow/fdt_top flow FDT_DEC_VIEWS=<dec-22>/views_cts NUM_CORES=7
    make -C flow/fdt_top timing check
    make -C flow/fdt_top tree FDT_DEC_VIEWS=<dec-22>/views_cts NUM_CORES=7
    make -C flow/fdt_top hold-cts global-route FDT_DEC_VIEWS=<dec-25>/views NUM_CORES=6

Three earlier placements of the same change decided its last commits. The first (43d74c9)
read -701.5 ps from the compare's pair flag, which also runs to the trigger and the counters,
into the unmatched flag through the valid bits, and -516.5 ps from the tracker's one bound
register of each direction into the eight banks' hold lists. The second (5a78bce) gave the
valid bits and each bank copies of their own, and synthesis merged them back into one
register per link (-681.0 and -558.4 ps); they are now held apart, the pair copy inverted and
the bound copies as ``fdt_bound_copy`` modules. The third (1e2c112) left the queue head's
decisions as the worst paths, from the head pointer through the hold compares and the
valid-bit read into the hold list (-452.0 ps), the port clock gates and back into the
pointers (-354.3 ps), so the entry behind the head now issues with it only while the hold
list is empty (1089806). Placed again, link 1's banks came out worse than link 0's, and the
worst path moved to a bank's compare (-551.0 ps, -311.0 ps in the third placement), so the
figures below do not show a gain from the last change.

==================================  ===================  ===================
figure                              top-49 (966a758)     top-52 (1089806)
==================================  ===================  ===================
cells after synthesis               185,963              191,002
setup at SS after placement         -273.6 ps            -551.0 ps
TNS at SS after placement           -369,873 ps          -1,259,579 ps
violating endpoints, placement      not read             10,747
setup at SS after the tree stage    -81.4 ps             -342.9 ps
endpoints missing after the tree    5,190                16,922
utilization outside the partitions  56.6%                57.3% (target 52%)
==================================  ===================  ===================

After placement the worst paths are the banks' (SS, placement parasitics)::

    -551.0  u_link1...u_bank.read_index -> u_compare.unmatched
    -481.5  u_link1...u_bank.head_ptr -> gen_hold[*].hold_q (1,984 endpoints)
    -430.4  u_link1...u_bank.head_ptr -> count
    -399.6  u_link1...u_bank.head_ptr -> u_read_gate.u_icg/ENA

and after the tree stage's repair::

    final |  1 |  3504 | 185 |  4 | 101 | +0.0% | -342.532 | -640313.7 | -1820950.6 | 16922 | u_link1.u_tracker.gen_bank\[0\].u_bank.u_write_gate.u_icg/ENA
    worst slack max -342.9

The hold lists moved the top's worst setup from the order stage's loop across the link into
each bank's issue. The queue head is read through an 8-to-1 select, compared with the four
entries and looked up in the 128 valid bits, and that one decision drives the hold entries'
clock gates and data, the port clock gates and the queue's pointers in the same cycle. The
picture shows the bank columns as blocks again, with a few pieces of some banks drawn to the
outer ends beside the partitions' message pins. The issue needs its hold conditions worked
out ahead of the head before the top is routed again.

Own clock check on the tree database, with dec-25's routed partition in place (SS, and FF
where marked)::

    insertion clk_core                  all          70228     566.1     672.7     672.7     595  MISS
    skew clk_core across levels         levels       70228     566.1     672.7     104.8     100  MISS
    skew clk_half across levels         levels        4007     573.6     652.0      64.5     100  met
    skew clk_core/clk_half crossing     paths         8509         -         -      43.5     100  met
    skew clk_core across levels         levels       70228     373.0     465.8      92.8     100  met   (FF)

clk_half across levels and the core/half crossing, which the order stage's receive registers
had taken to 122.3 / 129.5 ps and 129.0 / 121.9 ps in top-49, are met, and every figure is met
at FF. clk_core's latest registers are the banks' compare stages behind their clock gates at
up to 672.7 ps, which the tree stage's late-register move leaves in place (FLW-1107). The
partitions' clk_core skew through the top's tree reads 79.3 ps at SS against 80. The top's
tree was balanced on dec-22's tree-stage views, not on dec-25's.

Flat timing across the hierarchy on the tree database with dec-25's routed partition
(``make checks-flat``, placement parasitics at the top, before the top's hold step) meets
setup on the message lanes by 1,346.8 ps at SS and hold by 12.3 ps at SS, and misses hold
at FF in func by 6.5 ps (``u_dec1`` lane into ``u_link0.up_head_q[29]``; 77.9 ps on top-49's
tree). In shift the message lanes meet hold. Inside the top the same sessions read the setup
above and hold before the hold step down to -141.0 ps.

The hold step and global route ran on the views of dec-25's first routed database
(8fd0b8c, before the ECO that moved two of its clock pins). Global route left 1,409
overflow, 1,334 of it on M6, and 2.68 m of wire (888 and 2.70 m in top-49). On the global
routes setup at SS read -918.6 ps before repair and -356.4 ps on 17,409 endpoints after it,
again in the banks' issue. The hold repair on the global routes then put in 6,499 buffers, and
detailed placement could not place 25 of them beside link 1's capture FIFO, which stopped
the stage::

    Total         10158800       3836410           37.76%            16 /  5 / 1409
    [INFO GRT-0018] Total wirelength: 2678213 um
        final |  8 | 2794 | 250 | 17 | 151 | +0.1% | -356.439 | -742649.8 | -1815840.9 | 17409 | u_link1.u_tracker.gen_bank\[7\].u_bank.gen_hold\[3\].u_gate.u_icg/ENA
    [INFO RSZ-0032] Inserted 6499 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.

Flat timing was not run on the global routes, and the top was not taken to detailed route,
since setup is far from met.

.. image:: top-52.png
