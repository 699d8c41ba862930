top-56: hold lists of sixteen, placed
=====================================

With lists of eight (top-55's RTL), the bench's random load near the rated rate (7.7
lookups per half-rate cycle, a quarter of the requests on an open location, 30% of the M2S
requests with an NDR and a DRS) lost 151 and 133 lookups in 20,000 core cycles on full
lists, and the reuse at the rated rate (60 requests at two a core cycle whose tags' completions
wait behind 114 data headers) lost 4 a link. With sixteen entries both ran without a loss.
This run placed sixteen entries with the retry chosen one cycle ahead (38605dc), on the same
partition views as top-55.

==================================  ===================  ===================
figure                              top-55 (31371e5)     top-56 (38605dc)
==================================  ===================  ===================
hold list entries                   8                    16
cells after synthesis               220,479              285,868
area after synthesis (um2)          68,647               78,622
utilization outside the partitions  63.7% (51,067 um2)   77.5% (62,143 um2)
setup at SS after placement         -555.9 ps            -736.0 ps
TNS at SS after placement           -2,163,853 ps        -5,871,681 ps
==================================  ===================  ===================

The eight added entries a bank took 65,389 cells, 15,392 of them flip-flops (entries, their
state and the two order matrices, which grow with the square of the entries). The worst
path is now the choice of the retry itself, across three sixteen-wide reductions (order
terms, age, kind) with wire buffers between them at this utilization::

    u_link1...gen_bank[7].u_bank.hold_used[0]/QN        60.3
    ...                                                 749.7   entries ahead of each
    ...                                                1323.0   oldest entry that may go
    u_link1...gen_bank[7].u_bank.retry_kind/D         1554.2   -736.0 slack (VIOLATED)

The run was stopped after placement. With twelve entries the random load still lost 3 and 2
lookups (bench at 4a1f58d), so the lists keep sixteen, and the retry's choice is split over
two cycles: the due entries that may go are found in one, the oldest of them chosen in the
next (575863b, run top-57).
