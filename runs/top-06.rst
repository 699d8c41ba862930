top-06: capture logic kept beside its FIFO by placement regions
===============================================================

After top-04, each link's capture registers (buffer, packer and FIFO registers, about
5,520 flops a link, found by name after the scan swap) were put in an inclusive placement
region over the FIFO's column, so that the records would reach the FIFO channel from
below and not across the inner SRAM. The netlist was that of top-01
(``FLOW_VARIANT=capture_region``). Two sizes were tried:

=====================================  ==========  ==============  ================
region                                 iterations  final area      weighted congestion
=====================================  ==========  ==============  ================
none (top-03)                          1,858       +26.1%          1.18
FIFO column from the partitions up     762         +47.6%          1.73
FIFO and a 40 um strip under it        5,450       +74.7%          not converged
=====================================  ==========  ==============  ================

The global placer holds the rest of the design out of a region's area: its free area fell
from 46,357 to 36,527 um2 with the larger region, and the logic outside it became more
congested than before. The smaller region reached the iteration limit::

    [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 5450.
    [INFO GPL-1014] Final placement area: 39421.14 (+74.67%)

Both were judged at global placement and dropped, and neither reached global route. Note
that they ran in the 409.7 x 283.5 um outline that the configuration took meanwhile for the
wider partitions of dec-05, with the partition abstract of top-01, so their die was 9%
larger than that of top-03. That favours them, and they were still worse.

The next run, top-07, turns both SRAMs of each pair to face the centre instead.
