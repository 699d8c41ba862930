# Leven-FDT

Leven-FDT is the CXL.cache/mem flit decoder and transaction pairer of a protocol analyzer
ASIC, in ASAP7. It taps two x8 CXL links on either side of a switch. Four copies of the
hardened partition `fdt_dec` decode one link direction each at one 64-byte beat per core
cycle, and the top `fdt_top` pairs requests with their completions per link in an
eight-bank tag tracker, measures each transaction's latency, raises a latency trigger and
streams 64-bit pair records through a capture FIFO to the trace memory controller.
clk_core runs at 1,125 MHz, with /2 and /4 divided clocks made inside the block, and an
APB3 register block runs on its own 100 MHz clock.

![fdt_top placed](runs/top-03.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review findings and their tests in
[doc/design_review.rst](doc/design_review.rst), the model check in
[doc/model_check.rst](doc/model_check.rst), the port budgets in
[doc/timing_budgets.rst](doc/timing_budgets.rst) and notes for chip integration in
[doc/integration.rst](doc/integration.rst). Every run that decided something is recorded
in [runs/](runs/README.rst).

## State

The RTL is complete at full size: four partitions at `LANE_QUEUE_DEPTH` 8 and the top with
its 20 SRAMs. The testbench passes all ten runs at the top and at the partition. Both
levels are placed on their designed floorplans. Clock trees, routing, GDS and the full
sign-off run have not been made, so nothing is signed off yet.

Closed so far: the bench's throughput, lookup-rate and trigger-latency goals, and placed
setup timing of the partition at SS.

Open:

- The top's size. Synthesis gives 138,982 cells of the top's own logic against the
  specification's estimate of 18,000 (run top-01), mostly the tracker's conflict buffer
  and its switch onto the bank ports. The synthesis size limit (1.5 times 36,000) is
  missed, and the outline grows to 409.7 x 283.5 um, about 1.45:1 against the 2:1 of the
  specification.
- Placed setup timing of the top (run top-03: -1,225 ps on the phase fan-out, fixed in
  the RTL at `994b7e9`; see the runs table for the rerun).
- Clock trees, insertion delay and skew, hold, IR drop, routing, DRC and LVS: not run.
- Mutants in CI: the mutant run takes longer than CI's 20 minutes (see below).

## Targets

Figures at SS (0.63 V, 100 C) unless stated. Placement figures use ideal clocks and
placement parasitics.

| target | specification | measured | run, commit |
|---|---|---|---|
| ingress per direction | 72 GB/s | 72.007 GB/s | bench `workload`, `994b7e9` |
| tracker lookups per half-rate cycle | 8 | 8.0 | bench `workload`, `994b7e9` |
| flit beat to trigger, no contention | at most 20 core cycles | 17 | bench `latency`, `994b7e9` |
| setup, fdt_dec placed, clk_core | met | +170.5 ps | dec-05, `ce1c1bf` |
| hold, fdt_dec placed, FF | met | -0.4 ps, before clock tree | dec-05, `ce1c1bf` |
| setup, fdt_top placed, clk_core | met | -1,225.2 ps | top-03, `597f725` |
| cells, fdt_dec | about 27,000 | 24,081 | dec-05, `ce1c1bf` |
| cells, fdt_top's own | about 18,000 | 138,982 | top-01, `597f725` |
| utilization, fdt_dec | 54% | 55.4% | dec-05, `ce1c1bf` |
| utilization, fdt_top | 52% | 53.4% | top-03, `597f725` |
| outline | about 2:1 | 1.45:1 (409.7 x 283.5 um) | top-04 floorplan |
| channels between partitions | at most 12 um | 11.9 um | top-03, `597f725` |
| SLVT share | at most 32% | 6.1% (fdt_dec) | dec-05, `ce1c1bf` |
| routing layers | M6 partition, M7 top | set in the flow, held by the floorplan check | dec-05, top-03 |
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
| `make test` | the CI test: bench at both levels, mutants, the partition through placement with its checks and early sign-off, the top's synthesis, floorplan, floorplan faults and early sign-off |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make -C flow/fdt_dec ci` | the partition from RTL to detailed placement, with the placed checks |
| `make -C flow/fdt_top flow` | the top from RTL to detailed placement |
| `make model` | the Murphi models and the conflict-buffer sizing (outside CI, about 4 minutes) |

CI runs `.ci/run`, which installs its packages and calls `make test`.
