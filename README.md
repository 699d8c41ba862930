# Leven-FDT

Leven-FDT is the CXL.cache/mem flit decoder and transaction pairer of a protocol analyzer
ASIC, in ASAP7. It taps two x8 CXL links on either side of a switch. Four copies of the
hardened partition `fdt_dec` decode one link direction each at one 64-byte beat per core
cycle, and the top `fdt_top` pairs requests with their completions per link in an
eight-bank tag tracker, measures each transaction's latency, raises a latency trigger and
streams 64-bit pair records through a capture FIFO to the trace memory controller.
clk_core runs at 1,125 MHz, with /2 and /4 divided clocks made inside the block, and an
APB3 register block runs on its own 100 MHz clock.

![fdt_top at GDS, with its routing markers over the tracker logic, run top-20](runs/top-20.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review findings and their tests in
[doc/design_review.rst](doc/design_review.rst), the model check in
[doc/model_check.rst](doc/model_check.rst), the port budgets in
[doc/timing_budgets.rst](doc/timing_budgets.rst), the benches in
[doc/verification.rst](doc/verification.rst), the project's own sign-off scripts in
[doc/checks.rst](doc/checks.rst) and notes for chip integration in
[doc/integration.rst](doc/integration.rst). Every run that decided something is recorded
in [runs/](runs/README.rst).

## State

The partition `fdt_dec` is signed off: `SIGNOFF PASS fdt_dec: 26 passed` (run dec-15). The
top is not. The RTL is complete at full size (four partitions at
`LANE_QUEUE_DEPTH` 8, the top with its 20 SRAMs) and frozen (below). The bench passes at both
levels, with coverage above 90% and the mutant bars met.

- The partition is routed to GDS with the scan-shift hold ECO in its flow, which now also
  sizes up and splits long scan-enable nets (run dec-15). Its whole sign-off run passes,
  figures recorded in `runs/signoff.csv`: DRC, LVS, IR drop (0.60%), equivalence, gate-level
  simulation, setup (+41.4 ps at SS) and hold in both modes (+0.6 fs at FF) among them. The
  own checks pass on its clock tree, crossings, SLVT share and layers (dec-14), and fail on
  utilization: 67.1% routed against 54%, where placement gives 55.4%.
- The top is synthesized, placed on a 509.8 x 254.9 um die at 47.3% by the plan's
  definition, its clock tree built, globally routed with 38,884 overflow left in place over
  the middle tracker banks and below them (map in runs/), detailed routed in three passes to
  130,620 markers, and written to GDS with the partition's layout in it (run top-20). Its
  whole sign-off run (run top-21) passes lock, design, bench, coverage, mutants, gatesim,
  equivalence, RTL match, placement, grid, power, parasitics, corners, SDC, exceptions, levels
  and goals, and fails on slack (setup -622.0 ps, hold -601.8 ps at SS), slew and capacitance, clocks, DRC
  and LVS (2,014 shorts, from the unfinished route), IR drop (4.08% on VDD), the partition
  LEF the top was built with, and the 880 receive-register inputs that the partition's view
  leaves unconstrained; every item is in `signoff/pending`. Its crossing and structure
  failures were configuration and SDC gaps, mended and passing on the same database. Its
  own floorplan, outline, layer and SLVT checks pass; its clock, flat timing and crossing
  checks and its scan shift simulation fail (2 of 23 chains).
- Run top-23 moves the dividers under the clk_core pin, buffers `test_mode` and repairs slew
  and setup against the global routes. Judged at global route against top-20: setup -374.3
  ps (from -534.2), hold -370.1 ps (from -630.7), the same overflow (38,671). It is not yet
  detailed routed. Run top-24 repeats its tree stage with `test_mode` repaired after the
  dividers' data loads are split off: clk_half comes within 6.4 ps of clk_core's mean.

Open:

- The top's size: 145,650 cells without buffers and ties against 54,000 allowed and 18,000
  in the requirements' estimate (`signoff/pending`). Its flops alone come to about 27,400
  cells, and the conflict buffer's switch onto 16 bank ports is most of the rest (plan,
  Sizes and margins).
- Routability of the top: 38,884 overflow after global route (top-20). The overflow follows
  the conflict buffer and its switch, which are bound by wires at 34% cell density (top-22).
  A lower placement density for the whole top cut the overflow by 38% and doubled the setup
  miss, so it was not kept. The global router took the clock trunk rule off clock nets a few
  at a time and did not end, so the rule is taken off before global route until the overflow
  is gone (`FDT_TRUNK_RULE`).
- Top timing and hold: setup -622.0 ps and hold -601.8 ps at SS in sign-off (top-21); -374.3
  and -370.1 ps with global routes in top-23. Hold repair at the top does not converge
  (top-14), so it is off (`TOP_HOLD_REPAIR=0`).
- Clock insertion and skew at the top: routed, 921.4 ps at most on clk_core and 1,357.4 ps on
  clk_qtr at SS against 595 and 714 ps, and 257.9 ps of skew across levels (own check,
  top-21). The divider registers stay on the root net, since even the root puts their
  clocks behind clk_core's mean (top-24), which sign-off's clocks check fails.
- IR drop at the top: 4.08% on VDD and 2.99% on VSS against 2% (top-21).
- The partition's utilization after hold repair (67.1%). A scan-shift hold path came out at
  zero slack after two routes (dec-13, dec-14) and positive after the third (dec-15); the
  cause was not found.
- The partitions' timing views for the top have no arcs to `msg_*` (880 unconstrained
  receive-register inputs, `signoff/pending`); flat timing across the hierarchy (`make
  checks-flat`) times them.
- `make signoff` has not run from a clean checkout in one piece, since its stages take about
  seven hours in all. Each stage was run on its own (runs dec-15, top-20, top-21).

## RTL freeze

The RTL is frozen at its state of commit `ffd0a35`, the last RTL change (the top SDC's
functional false paths on the scan ports, from the early sign-off of run top-11). No run of
this pass called for an RTL change: the partition's misses are in its layout, and the top's
compare paths went from -414.2 ps (top-14) to -130.0 ps after the tree (top-20) once the SRAM
clock pins were tapped at their clock's mean. From now on an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit. The known candidate is a
register stage on the tracker banks' read data (one more cycle of trigger latency, 18 of the
20 allowed), if the compare paths stay negative once the top is routed.

## Targets

Figures at SS (0.63 V, 100 C) unless stated. Placement figures use ideal clocks and
placement parasitics, clock tree figures placement parasitics.

| target | specification | measured | state | run, commit |
|---|---|---|---|---|
| ingress per direction | 72 GB/s | 72.007 GB/s | met | bench `workload`, `f4ee05a`; sign-off of dec-14, `7b70067` |
| tracker lookups per half-rate cycle | 8 | 8.0 | met | bench `workload`, `f4ee05a` |
| flit beat to trigger, no contention | at most 20 core cycles | 17 | met | bench `latency`, `f4ee05a` |
| line and branch coverage | 90% | fdt_dec 99.6% / 98.8%, fdt_top 99.4% / 98.8% | met | CI (`make coverage-dec coverage-top`), `12a7475`; fdt_dec again in dec-14's sign-off |
| setup, fdt_dec routed | met | +41.4 ps (sign-off, SS) | met | dec-15, `10af200` |
| hold, fdt_dec routed | met | met in both modes: +0.6 fs at FF, +13.6 ps at SS (sign-off; -0.04 fs in shift at FF in dec-14) | met | dec-15, `10af200`; dec-14, `7b70067` |
| slew, fdt_dec routed | at most 0.32 ns | met (sign-off); 0.340 ns at FF on one scan-enable net before it was split | met | dec-15, `10af200`; dec-14, `7b70067` |
| setup, fdt_top | met | -622.0 ps routed (sign-off, SS); -534.2 ps with global routes in top-20, -374.3 ps in top-23 after repair on them | open | top-21 on top-20's layout, `5e32163`; top-20, `2128c31` to `654f29e`; top-23, `d4e87f7` |
| hold, fdt_top | met | -455.7 ps at FF and -601.8 ps at SS in func, -1,025.7 ps in shift at SS (sign-off, no hold repair) | open | top-21 on top-20's layout, `5e32163` |
| slew and capacitance, fdt_top routed | 0.32 ns, Liberty's capacitance | 20,725 pins over the slew limit (4.47 ns at most), 21 over capacitance (sign-off, SS) | open | top-21 on top-20's layout, `5e32163` |
| DRC and LVS | clean | fdt_dec clean (sign-off); fdt_top 19 rule types beyond a stock block's, 2,014 LVS shorts (sign-off) | open (top); met (partition) | dec-15, `10af200`; top-21, `5e32163` |
| insertion delay, clk_core | at most 595 ps | fdt_dec 303.5 ps at most (own check, SS); fdt_top 921.4 ps at most routed (own check, SS), 723.7 ps mean at the tree stage in top-20, 663.0 ps in top-24 | open (top); met (partition) | dec-14, `7b70067`; top-20, `778e091`; top-24, `be78f62` |
| insertion delay, divided | at most 714 ps | fdt_dec 262.8 ps at most (clk_half); fdt_top 881.3 ps (clk_half), 1,357.4 ps (clk_qtr) at most routed (own check, SS) | open (top); met (partition) | dec-14, `7b70067`; top-20, `778e091` |
| skew | 80 ps in a partition, 100 ps across | in each partition 62 ps (own check, SS, also at the top); across levels 257.9 ps, core/half crossing 211.8 ps, half/quarter 724.1 ps at the top | open (top); met (partition) | dec-14, `7b70067`; top-20, `778e091` |
| cells, fdt_dec | about 27,000 | 24,081 | met | dec-14, `7b70067` |
| cells, fdt_top's own | about 18,000 | 167,187 synthesized; 145,650 without buffers and ties (sign-off) | open | top-20, `2128c31`; top-21, `5e32163` |
| utilization, fdt_dec | 54% | 55.4% placed, 67.1% routed | open | dec-14, `7b70067` |
| utilization, fdt_top | 52% | 47.3% placed, 49.2% routed (own check) | met | top-20, `2128c31` to `778e091` |
| outline | about 2:1 | 2.00:1 (509.76 x 254.88 um) | met | top-20, `2128c31` |
| channels between partitions | at most 12 um | 11.93 um | met | top-20, `2128c31` |
| SLVT share | at most 32% | fdt_dec 9.2%, fdt_top 15.3% (own check) | met | dec-14, `7b70067`; top-20, `778e091` |
| routing layers | M6 partition, M7 top | fdt_dec highest M6, fdt_top highest M7 (own check) | met | dec-14, `7b70067`; top-20, `778e091` |
| static IR drop | 3% per rail (1.0% partition share, 2.0% top) | fdt_dec 0.60% (sign-off); fdt_top 4.08% on VDD, 2.99% on VSS (sign-off) | open (top); met (partition) | dec-15, `10af200`; top-21, `5e32163` |

## Tools

The project needs the installed tools of its machine: OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, rumur (Debian package, for `make model` only), and `signoff`,
the sign-off command, which judges every level and is not part of this repository.

## Commands

| command | does |
|---|---|
| `make test` | the CI test, about 20 minutes: bench, coverage and both levels' mutants; the partition through placement with its checks and early sign-off; the top's synthesis, floorplan, floorplan faults and early sign-off |
| `make signoff` | both levels from the checkout to GDS, `signoff run` on each, and the own checks and simulations (hours; summary in `build/full/results`) |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make -C flow/fdt_dec gds` | the partition from RTL to GDS and its hand-off views |
| `make -C flow/fdt_top gds` | the top from RTL to GDS on the partition's views |
| `make checks`, `make sim-own` | the project's own sign-off scripts and simulations |
| `make model` | the Murphi models and the conflict-buffer sizing (outside CI, about 4 minutes) |

CI runs `.ci/run`, which installs its packages and calls `make test`.
