top-04: global route of the placed top and the M6 load over the capture FIFOs
=============================================================================

Review finding R12 asks for the first global route of the top, with the region over the
inner capture SRAM checked first. The placed database of top-03 was routed globally on M2
to M7 with the flow's adjustment of 0.25, without repair and with ten congestion
iterations::

    make -C flow/fdt_top crossing

The route took 41 minutes on four threads and did not converge::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1423302        846686           59.49%             7 /  1 / 4303
    M4             1495518        811430           54.26%             7 /  1 / 17270
    M6             1170715        587039           50.14%             5 /  1 / 16728
    M7             1165735        155147           13.31%             1 /  3 / 71
    Total          8797374       4325788           49.17%            23 / 19 / 38977

The SRAMs block M1 to M4, so every net that crosses one from west to east does so on M6.
The script counts the nets whose M6 guides cut the vertical line through each SRAM's
middle, against the M6 tracks that the straps leave free over its 84 um::

    M6 across u_link0.u_capture.u_fifo.u_sram0.u_macro: 137 nets on about 1172 free tracks (12%)
    M6 across u_link0.u_capture.u_fifo.u_sram1.u_macro: 893 nets on about 1172 free tracks (76%)
    M6 across u_link1.u_capture.u_fifo.u_sram0.u_macro: 872 nets on about 1172 free tracks (74%)
    M6 across u_link1.u_capture.u_fifo.u_sram1.u_macro: 145 nets on about 1172 free tracks (12%)

.. image:: top-04.png

The map marks each congested global-route cell in red over the macros. Overflow gathers
over the inner SRAM of each link, where the load is highest near its top edge, and in
columns below it that lead into the mouth of the FIFO channel. Of the 893 nets over the
inner SRAM of link 0, 209 are the SRAM's own falling-edge input registers, placed east of
it near their sources, and most of the rest are unnamed nets of the capture and tracker
logic. The plan's estimate of 70% for this region is borne out. Moving the FIFO under the
north edge removed the partition's message bus from it, but not the write data.

The plan's fallback, the outer receive registers under the FIFO, does not apply here,
since the message bus no longer crosses. What crosses is the path into the FIFO channel.
The next run keeps the capture logic of each link beside its FIFO, so that the records
reach the channel from below and not over the SRAM.

Not run: detailed route, and any repair at global route.
