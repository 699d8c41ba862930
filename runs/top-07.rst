top-07: capture FIFO SRAMs facing the centre
============================================

In top-03 the two SRAMs of each capture FIFO faced each other across their channel, as
the plan draws them, so the write data of both had to reach the channel from the tracker
side and crossed the inner SRAM on M6 (top-04). Here both SRAMs of a pair face the centre:
MY for link 0 and R0 for link 1. The inner SRAM then has its pins and registers on the
tracker side, and only the outer one is reached across it, through the channel. Netlist,
outline (384 x 271 um) and partition abstract are those of top-03::

    make -C flow/fdt_top floorplan place FLOW_VARIANT=fifo_centre FDT_FIFO_FACING=centre \
        FDT_DEC_VIEWS=build/fdt_top/abstract DIE_AREA="0 0 384 271.08" \
        CORE_AREA="1.08 1.08 382.914 270.0"
    make -C flow/fdt_top check timing crossing FLOW_VARIANT=fifo_centre

The floorplan and scan check passes at 53.3%.

.. image:: top-07.png

=================================  ===============  ===============
figure                             facing (top-03)  centre (top-07)
=================================  ===============  ===============
global placement congestion        1.18             1.16
global route overflow              38,977           23,678
of which M4                        17,270           10,776
of which M6                        16,728           9,367
global route wire length (mm)      2.94             2.76
M6 nets across inner SRAM, link 0  893 (76%)        828 (71%)
M6 nets across inner SRAM, link 1  872 (74%)        837 (71%)
setup WNS at SS (ps)               -1,225.2         -1,398.7
setup TNS at SS (ns)               -1,265           -1,306
=================================  ===============  ===============

Overflow falls by 39% and wire length by 6%, and the load over the inner SRAM by a little.
The worst setup path is the same select from ``u_half_div.half_state`` in both runs, now
ending in link 0, so the difference in WNS comes from where that net's buffers fell and
not from the FIFO. The crossing of the inner SRAM stays near 70%, because the outer SRAM's
data and much of the capture logic's own wiring still pass over it. The flow now places
the pairs facing the centre. The plan's face-to-face arrangement can be had back with
``FDT_FIFO_FACING = channel``.

Not run: repair at global route, clock tree, detailed route.
