top-62: issue keys by kind in registers of their own
====================================================

Top-61's worst path started at the head's kind, which had about 170 loads: it chose the
request and the completion among the head and the entry behind it, both for the keys that
the hold list compares and for the words that go to the ports. This run (c046718) keeps
the request's and the completion's keys in registers of their own, loaded by kind from the
next head and second as the position registers are, so the sixteen entries' compares start
at flip-flops, and a copy of the head's kind in a module of its own (``fdt_kind_copy``,
kept apart from synthesis's merging of equal registers) selects the port data. The cycle
behaviour is unchanged: all twelve bench runs print the same lines as at 35396fb. Die,
floorplan and commands as in top-60, in a flow variant of its own::

    make -C flow/fdt_top flow FLOW_VARIANT=kind FDT_DEC_VIEWS=<placed views> NUM_CORES=4
    make -C flow/fdt_top check timing FLOW_VARIANT=kind FDT_DEC_VIEWS=<tree-stage views>
    make -C flow/fdt_top tree FLOW_VARIANT=kind FDT_DEC_VIEWS=<tree-stage views> NUM_CORES=8

==================================  ===================  ===================
figure                              top-61 (d683329)     top-62 (c046718)
==================================  ===================  ===================
cells after synthesis               284,694              285,754
area after synthesis (um2)          75,733               75,801
utilization outside the partitions  62.0%                62.2% (62,460 um2)
setup at SS after placement         -586.2 ps            -452.0 ps
TNS at SS after placement           -6,457,567 ps        -4,836,672 ps
hold at FF after placement          not read             -0.20 ps
setup at SS after the tree          -296.8 ps, stopped   -272.2 ps, stopped
==================================  ===================  ===================

The worst path is now the decision itself, from a key register through the compares of
the sixteen entries and their OR into the take of an entry::

    u_link0...gen_bank[0].u_bank.request_key[1]/QN       142.2
    _389659_/Y (XNOR2x2)                                 325.8   index compare
    _390359_/Y (OR2x2)                                   758.9   wait over the entries
    _406676_/Y (NOR3x1)                                  792.1   head's take
    _489205_/Y (BUFx2, fanout 10)                       1074.4
    u_link0...gen_bank[0].u_bank.hold_used[14]/D        1277.4   -452.0 slack (VIOLATED)

About 620 ps of it is the compare and the OR over the entries from a register, against a
cycle of 888.8 ps, so the decision cannot close in one cycle by buffering alone. What
remains untried is to compare, a cycle ahead, the lookups that can be head and second in
the next cycle, with the entry taken meanwhile compared on its own.

The tree stage built the tree. Its own report at SS (placement parasitics) gives clk_core
692.7 to 841.7 ps over 57,520 sinks (mean 751.4), clk_half 719.1 to 786.4 ps and clk_qtr
716.8 to 774.6 ps, later than on top-60's tree (up to 759.5 ps) and top-61's (800.3 ps);
we have not traced why each placement's tree came out later. The setup repair after the
tree went from -732.2 ps on 33,315 endpoints to -272.2 ps at iteration 1,017 and held there
to iteration 1,583, with TNS falling from -10,415,901 to -4,891,324 ps, on the hold entries'
word inputs (``gen_hold[13].hold_q[60]`` of link 1 bank 5), whose source select waits for
the request's compare. That is the slack top-60 stalled at (-273.3 ps) with the older
issue, so the keys by kind helped the placement figures and the TNS but not the worst
path after the tree. We stopped the stage after 1 h 10 min as not converging; it wrote no
tree database.

.. image:: top-62.png
