# Leven-FDT

Leven-FDT is the CXL.cache/mem flit decoder and transaction pairer of a protocol analyzer
ASIC, in ASAP7. It taps two x8 CXL links on either side of a switch. Four copies of the
hardened partition `fdt_dec` decode one link direction each at one 64-byte beat per core
cycle, and the top `fdt_top` pairs requests with their completions per link in an
eight-bank tag tracker, measures each transaction's latency, raises a latency trigger and
streams 64-bit pair records through a capture FIFO to the trace memory controller.
clk_core runs at 1,125 MHz, with /2 and /4 divided clocks made inside the block, and an
APB3 register block runs on its own 100 MHz clock.

![fdt_top placed, run top-03](runs/top-03.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review findings and their tests in
[doc/design_review.rst](doc/design_review.rst), the model check in
[doc/model_check.rst](doc/model_check.rst), the port budgets in
[doc/timing_budgets.rst](doc/timing_budgets.rst) and notes for chip integration in
[doc/integration.rst](doc/integration.rst). Every run that decided something is recorded
in [runs/](runs/README.rst).

## State

The RTL is complete at full size: four partitions at `LANE_QUEUE_DEPTH` 8 and the top with
its 20 SRAMs. The testbench passes all eleven runs at the top and at the partition (commit `27bb251`). The
partition is placed on its designed floorplan with timing met at SS. The top was placed
once on an earlier RTL (run top-03) and stopped in repair on the current one (run top-05).
Clock trees, routing, GDS and the full sign-off run have not been made, so nothing is
signed off.

Closed so far: the bench's throughput, lookup-rate and trigger-latency goals, the
partition's placed setup timing at SS, its cell count against the plan's, and the
early sign-off of both levels' constraints (with the pending rows below).

Open:

- The top's size. Synthesis gives 167,948 cells of the top's own logic at `994b7e9`
  (run top-05), against 18,000 in the requirements' estimate. Most of it is the tracker's
  issue stage and the switch from its 16 conflict-buffer entries onto 16 bank ports. The
  synthesis size limit (1.5 times 36,000) is missed (`signoff/pending`), and the outline
  grew to 409.7 x 283.5 um, about 1.45:1 against the 2:1 of the requirements, without
  reaching 52% utilization.
- Placed setup timing of the top: -1,225 ps in run top-03, on the fan-out of the
  half-rate phase and the core reset from the centre. The local copies meant to fix it
  were merged by synthesis (run top-05); the phase copies now have their own feedback,
  and the reset copies still need it.
- The top's early sign-off leaves 880 receive-register inputs unconstrained, because the
  placed partition's view has no arcs to `msg_*` (`signoff/pending`).
- Global route over the inner capture SRAMs overflows: 38,977 with the SRAMs facing each
  other (run top-04, review finding R12), 23,678 with them facing the centre (run top-07,
  now the flow's default, which the plan's floorplan text does not show yet).
- Clock trees, insertion delay and skew, hold, IR drop, routing, DRC and LVS: not run.
- Mutants: the signoff mutant run takes over an hour, so it runs outside CI
  (`make mutants-top`). At the top the mutant check passed; at the partition 24 of 30
  mutants of the all-modules draw were caught against 26 needed, because the survivors change
  payload bits that the top never outputs (`signoff/pending`).

## Targets

Figures at SS (0.63 V, 100 C) unless stated. Placement figures use ideal clocks and
placement parasitics.

| target | specification | measured | run, commit |
|---|---|---|---|
| ingress per direction | 72 GB/s | 72.007 GB/s | bench `workload`, `1264573` |
| tracker lookups per half-rate cycle | 8 | 8.0 | bench `workload`, `1264573` |
| flit beat to trigger, no contention | at most 20 core cycles | 17 | bench `latency`, `1264573` |
| setup, fdt_dec placed, clk_core | met | +170.5 ps | dec-05, `ce1c1bf` |
| hold, fdt_dec placed, FF | met | -0.4 ps, before the clock tree | dec-05, `ce1c1bf` |
| setup, fdt_top placed, clk_core | met | -1,225.2 ps | top-03, `597f725` |
| cells, fdt_dec | about 27,000 | 24,081 | dec-05, `ce1c1bf` |
| cells, fdt_top's own | about 18,000 | 167,948 | top-05, `994b7e9` |
| utilization, fdt_dec | 54% | 55.4% | dec-05, `ce1c1bf` |
| utilization, fdt_top | 52% | 53.4% on the earlier RTL, about 74% now | top-03, `597f725`; top-05, `994b7e9` |
| outline | about 2:1 | 1.45:1 (409.7 x 283.5 um) | top-05, `994b7e9` |
| channels between partitions | at most 12 um | 11.9 um | top-03, `597f725` |
| SLVT share | at most 32% | 6.1% (fdt_dec) | dec-05, `ce1c1bf` |
| routing layers | M6 partition, M7 top | set in the flow, held by the floorplan check | dec-05, `ce1c1bf`; top-03, `597f725` |
| insertion delay | 595 ps core, 714 ps divided | not built | |
| skew | 80 ps in a partition, 100 ps across | not built | |
| static IR drop | 3% per rail | not run | |

## Tools

The project needs the installed tools of its machine: OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, rumur (Debian package, for `make model` only), and `signoff`,
the sign-off command, which judges every level and is not part of this repository.

## Commands

| command | does |
|---|---|
| `make test` | the CI test, about 20 minutes: bench at both levels, the partition through placement with its checks and early sign-off, the top's synthesis, floorplan, floorplan faults and early sign-off |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make -C flow/fdt_dec ci` | the partition from RTL to detailed placement, with the placed checks |
| `make -C flow/fdt_top flow` | the top from RTL to detailed placement |
| `make model` | the Murphi models and the conflict-buffer sizing (outside CI, about 4 minutes) |

CI runs `.ci/run`, which installs its packages and calls `make test`.
