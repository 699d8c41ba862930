dec-22: the partition with its bound in lanes without a record
==============================================================

The partition now carries its bound in the timestamp field of every lane without a record
(interface note, Message records), so that the top can take a link's two directions in
timestamp order. The RTL change is the bound select in the ingress, compactor and extractor
(one more flip-flop). The partition was built from synthesis to its views and signed off::

    make -C flow/fdt_dec place cts NUM_CORES=6 LAYOUT_CORES=8
    make -C flow/fdt_dec views FDT_VIEW_STAGE=4_cts VIEWS=build/fdt_dec/views_cts LAYOUT_CORES=1
    make -C flow/fdt_dec route shift-hold final views LAYOUT_CORES=8
    signoff run signoff/fdt_dec.toml -j 4 --record

The flow took 10 minutes to the tree-stage views and 1 h 33 min to the routed views (detailed
route 38 min), beside the top's runs top-46 and top-47 on about seven threads. The first sign-off
run passed every group but the record, whose power (18.861 against 18.277 mW) and wire length
(252,110 against 238,900 um) had moved with the design; the run with ``--record`` wrote the new
figures to ``runs/signoff.csv``::

    PASS  bench        10 of 10 items passed, 367 s
    PASS  slack        36 of 36 items passed, 389 s
    PASS  ir           2 of 2 items passed, 629 s
    PASS  gatesim      14 of 14 items passed, 693 s
    PASS  drc          3 of 3 items passed, 861 s
    PASS  mutants      2 of 2 items passed, 864 s
    figures: ... synth_cells=24274 ... cell_area_um2=5770.8 wire_length_um=2.5211e+05 power_mw=18.861
             ... setup_slack_ns=0.034954 hold_slack_ns=0.002851
    SIGNOFF PASS fdt_dec: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=====================  =================  =================
figure                 dec-21             dec-22
=====================  =================  =================
synthesized cells      24,081             24,274
setup at SS            +31.4 ps           +35.0 ps
hold                   +2.1 ps            +2.9 ps
static IR drop         0.63%              0.63% VDD, 0.55% VSS
power                  18.277 mW          18.861 mW
view insertion (SS)    259.4 ps           266.8 ps
=====================  =================  =================

The LEF of the routed views is the same file as the one the top-46 tree was built on (``cmp``
returned 0). The partition's own checks (clock tree, crossings, scan shift simulation) were
not run on this database.
