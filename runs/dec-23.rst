dec-23: the partition with the open-flit closure and the message lanes' hold budget (sign-off failed)
=====================================================================================================

Two changes to the partition (commit 6fccd6a): the ingress closes an open 256-byte flit when
``cfg_enable`` is 0 and after eight core cycles without a beat (design review O1), and the
message lanes' minimum output delay is -50 ps in functional mode and -90 ps in shift, so that
the partition keeps the hold that the top's flow cannot see (flat timing on run top-46 had
found it short by up to 26.9 ps and 68.8 ps with a minimum of 0)::

    make -C flow/fdt_dec gds NUM_CORES=6 LAYOUT_CORES=6
    signoff run signoff/fdt_dec.toml -D work=<dec-23> -j 3 --record

The flow took 1 h 57 min beside the top's runs. Sign-off failed on two groups::

    FAIL  slack        34 of 36 items passed, 285 s
        fail setup/func/SS: -0.001619 ns (at least 0), flit_data[452] to u_ingress.in_data[452]$_DFF_P_/D; 1 of 18998 endpoints miss
        fail output_setup/func/SS: -0.037422 ns (at least 0), u_out.msg_data[58]$_SDFF_PP0_/QN to msg_data[58]; 20 of 553 endpoints miss, by 0.1404 ns in all
    FAIL  clocks       11 of 13 items passed, 1067 s
        fail slew/func/TT: 162.99 ps (at most 60), u_lane0.g_entry[6].entry_q[69]$_DFF_P_/CLK; 8 of 9475 pins over
    SIGNOFF FAIL fdt_dec (not signed off): 25 passed; failed: slack, clocks

The hold buffers that the flow put on the message outputs for the new minimum took 20 of
them past the 304 ps that the old split of the half-rate path left the partition at SS. That
split followed the top's view of the partition, which has no arcs for these outputs, so the
partition now keeps 604 ps (output delay 1,120 ps) and run dec-24 rebuilds it. The flit input
miss of 1.6 ps and the clock slew at TT on eight registers of one lane queue entry are new in
this placement; dec-22 met both, and neither change touches those paths.

The failed run still wrote its figures to ``runs/signoff.csv``; they were not kept, and the
file holds dec-22's until a run passes.

=====================  =================  =================
figure                 dec-22             dec-23
=====================  =================  =================
synthesized cells      24,274             24,335
cell area              5,770.8 um2        5,937.8 um2
buffers, routed        6,439              8,734
setup at SS            +35.0 ps           -1.6 ps (input), -37.4 ps (message outputs)
hold                   +2.9 ps            +0.4 ps
power                  18.861 mW          19.275 mW
=====================  =================  =================
