# Leven-FDT

Leven-FDT is the CXL.cache/mem flit decoder and transaction pairer of a protocol analyzer
ASIC, in ASAP7. It taps two x8 CXL links on either side of a switch. Four copies of the
hardened partition `fdt_dec` decode one link direction each at one 64-byte beat per core
cycle, and the top `fdt_top` pairs requests with their completions per link in an
eight-bank tag tracker, measures each transaction's latency, raises a latency trigger and
streams 64-bit pair records through a capture FIFO to the trace memory controller.
clk_core runs at 1,125 MHz, with /2 and /4 divided clocks made inside the block, and an
APB3 register block runs on its own 100 MHz clock.

![fdt_top with the banked tracker after its clock tree, registers coloured by unit and each bank column in its own colour, run top-28](runs/top-28.png)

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

The partition `fdt_dec` on the current RTL passes its whole sign-off as run dec-25
(`SIGNOFF PASS fdt_dec: 26 passed`, figures in `runs/signoff.csv`), and again with the same
figures when rebuilt from the checkout on other machines (dec-26 to dec-28, 28 passed; dec-28 by `make signoff`), with setup met by
0.07 ps at SS on one register that its routed ECO moved to a nearer clock leaf. Its flow
keeps global placement to 70% of the strip along the south edge and repairs hold with the
kit's hold buffers, so the flit inputs' hold buffers leave the router room there; run dec-24
without them stopped in detailed route with 9 violations at one spot. The top is not signed
off, and no top of the current RTL has been detail-routed: the last top layout that reached
GDS and sign-off is top-45 (`6ed14c7`), before the hold lists. At the current RTL, whose
tracker banks hold 16 lookups in each hold list, `make signoff` (run top-64, `babd0b6`)
places the top on a die of 529.2 x 264.6 um at 62.4% outside the partitions with setup
606.4 ps short at SS, on the retry choice of a bank spread beside an outer partition. Its
tree stage writes its database with setup -323.9 ps after repairing the worst endpoint
(clk_core 666.9 to 823.9 ps), the hold step at FF puts in 8,321 buffers and leaves
-134.2 ps, and the global route ends with 80,251 overflow over the southern parts of the
partitions, beside the strip below them where 1,421 of the hold cells stand, so the run
stopped before detailed routing. Those cells delay the flit inputs, whose hold at FF the
two levels budget apart: the routed partition's view asks 103.3 ps at its flit pins, and
the top's flit data reach them at its own mean clock arrival. With the partition clock
pins at the mean of the top's tree rather than its midpoint (top-65, `b58b3ea`), 1,824
flit bits are short of hold at FF before the hold step, worst -58.9 ps, against 2,053 and
-72.8 ps (top-64). The same RTL placed at -452.0 ps on another machine
(top-62). The hold lists also lose lookups of legal traffic when one direction runs about
60 core cycles late at the rated rate (bench's listed misses, Open below). At the RTL with
lists of four, the top was placed, taken through its tree stage with setup 101.9 ps short
at SS, and routed globally with 5,393 overflow (run top-54).

- A link's two directions reach the tag tracker in arrival order, and each bank keeps the
  order that pairing needs in a hold list of 16 lookups (interface note, Pairing at the top;
  plan, Hold lists). A request waits there only while its location is open or behind held
  lookups of its location that go before it by timestamp, a completion only behind such
  lookups or when it finds neither its request nor a younger request of its identity, and a
  held lookup is retried 16 core cycles after the other direction's bound has passed it, at
  most 34 core cycles after that whatever the load unless other held lookups of its location
  go first, which are retried one every three cycles (50 cycles for sixteen, a bench case
  that fails against the plan's 34 and is listed open). A reused tag's request and a completion
  that overtakes its own request pair exactly (bench runs `order_reuse` and
  `order_overtake`), also at the rated rate: 60 reuses at two a core cycle behind the other
  direction's 114 data headers, and 24 overtakes at one in two cycles in three random draws
  of tags, all pair (`hold_capacity`; lists of four paired 92 of 120 and 20 to 23 of 24). So
  do two identities of one location whose lookups reach the bank out of timestamp order from
  the two directions (`hold_lists`, fbf6d17).
- A completion whose request is open pairs at its first read, whatever the other direction
  carries: flit beat to trigger is 17 core cycles behind the other direction's open 256-byte
  flit at every beat pace, where the order stage took 22 to 44 (bench run
  `trigger_behind_flit`). Requests to closed locations are written at once: 80 requests at two
  a core cycle behind the other direction's burst of 120 data headers all pair with no lookup
  lost, where the order stage paired 24 and lost 56 (bench run `rate_behind_burst`).
- A bank takes a request and a completion of another index in every core cycle whatever its
  hold list holds: 400 transactions at one a core cycle in one bank pair with no lookup lost
  (`bank_issue`; lists of four paired 18 and lost 382), and a random load of 7.7 lookups per
  half-rate cycle per link loses none in 20,000 core cycles (lists of four lost 4). A lookup
  that must be held when its list is full is lost and counted in `LOST<j>`, so pairing is
  exact while no lookup is lost. In `order_backlog`, a lasting one-sided backlog at the rated
  rate with completions that overtake their requests, every transaction pairs and none is
  lost, where lists of four paired 542 of 546 and left 3 requests open.
- A partition closes an open 256-byte flit when `cfg_enable` is 0 and after 8 core cycles
  without a beat, so a port that stops inside a flit holds the other direction's bound for
  8 cycles at most, and the skew between the directions is at most 89 core cycles (design
  review O1; bench runs `open_flit` and `order_stall` fail on the RTL before and pass after).
- The record buffer holds 36 records, so a burst of four pairings in each of 16 core cycles is
  stored without loss (bench run `capture_burst16`; 32 records lost 4 of them).
- The banks' issue is retimed with its cycle behaviour unchanged: the fields that the
  decision uses have registers of their own, the retry order of two held entries is fixed
  when the later one is taken, the valid bits are read in T1, and the port registers' and
  hold entries' clock gates are enabled from registers, the decision reaching their readers
  through the registered port enables and the hold list's flags. The top's setup at SS after
  the tree stage went from -342.9 ps on 16,922 endpoints (top-52) to -154.7 ps on 6,593
  (top-53d) and -101.9 ps on 7,810 (top-54), where no one path family stands out: the port
  registers' inputs through the queue's read multiplexers, the issue registers, the packer's
  slots, the trigger and the SRAM inputs lie within 25 ps of each other. The top places at
  59.9% outside the partitions against 52% (57.3% before the issue registers).
- On top-54's tree clk_half across levels (88.4 / 55.4 ps at SS / FF) and the core/half
  crossing (92.0 / 89.6 ps) are met, while clk_core reaches 743.6 ps against 595 and 117.4 ps
  across levels at SS against 100 (96.8 ps at FF), and clk_half 726.9 ps against 714. The
  tree's target (664.1 ps) is set by the write port gate of link 0 bank 1, a bank drawn into
  the strip beside the left partition, and the partitions' clock pins are delayed to it (own
  clock check with the partition routed in that run).
- The partition keeps 50 ps (functional) and 90 ps (shift) of hold past its mean clock at the
  message outputs, which the top's flow cannot time, and 604 ps of their half-rate path. Flat
  timing across the hierarchy on top-54's tree with its routed partition meets setup on these
  paths by 1,339.6 ps at SS in func and hold in shift by 50.1 ps at SS and 32.0 ps at FF, and
  misses hold in func by 2.9 ps at FF (+9.8 ps at SS); it has not run on a routed top.
- The tree stage moves registers that arrive more than 40 ps after the tree's target to a
  nearer leaf; on the top before the order stage that took clk_half's latest register from
  604.3 to 543.6 ps and the own clock check passes at SS and FF on the tree (run top-46).
- No layout of the current RTL's top has been detail-routed (top-64 stopped at a global route
  with 80,251 overflow). The last top layout that reached GDS
  and sign-off is run top-45 at `6ed14c7`, before the order stage and the hold lists: it
  routed clean with the kit's hold buffers, and its sign-off of the layout and timing groups missed setup at SS by 162.9 ps, hold at FF by 2.3 ps
  and slew on 180 pins, through hold buffers that the ECO's slew repair had taken as wire
  buffers (the ECO now releases them for hold repair alone and has not run again).

- The partition is routed to GDS with the scan-shift hold ECO in its flow, and its scan
  chains are stitched again after the tree by clock gate and leaf, which cut its routed hold
  buffers from 7,400 to 2,500 (runs dec-16 and dec-17). Its whole sign-off run passes,
  figures recorded in `runs/signoff.csv`: DRC, LVS, IR drop (0.47%), equivalence, gate-level
  simulation, setup (+0.07 ps at SS) and hold in both modes among them (run dec-25). Its own
  checks passed on dec-17's database on its clock tree, crossings, SLVT share and layers, and
  the scan shift simulation through all four chains; they have not run on dec-25's.
  Utilization is 63.2% routed against 54% (dec-17), where placement gives 55.4%.
- The first full pass took the top to GDS (run top-20) and through sign-off (run top-21),
  which failed on the layout: 38,884 global route overflow over the tracker's shared conflict
  buffer and its switch onto the bank ports, and every miss downstream of it. The figures of
  that layout stay in the table below for what they show, but its RTL is gone.
- The tracker is now built by bank (plan, Top fdt_top and the tag tracker): each bank has its
  own lookup queue in arrival order, issue, valid bits, compare and record queue, and a drain
  takes four records a cycle in rotation. The design review's third round (B1 to B12) is in
  doc/design_review.rst, the bank pipeline is model checked and the queues are sized by the
  model note's program. The bench, coverage and mutant bars are kept at both levels.
- On the same die the banked top placed with 1,361 global route overflow against 30,392 by
  the same probe, and 45% less wire (run top-25). Four RTL changes followed from its placed
  timing and the top's die shrank to 489.2 x 244.6 um (runs top-26 to top-28). Run top-28
  places at 49.0% outside the partitions, and run top-29, on the same placement with the
  divider and SRAM clock taps corrected, routes globally with no overflow, -42.2 ps of setup
  after repair on the global routes and -254.3 ps of hold at SS, with the three clocks'
  mean insertions within 6.4 ps of each other.

Open:

- The top's setup at the current RTL: -452.0 ps at SS after placement on a die of 529.2 x
  264.6 um (run top-62), on the banks' issue decision, whose compare of the two candidates
  against the sixteen hold entries and their OR take about 620 ps of the 888.8 ps cycle from
  the key registers. Three changes to the issue have moved it from -625.5 ps (top-57, the
  smaller die): the retry's choice over two cycles, the new entry's state loaded ahead of
  the take (top-61) and the keys by kind in registers of their own (top-62). On the RTL
  before the last two, the tree stage's setup repair went from -664.9 to -273.3 ps and held
  there for 1,500 iterations (top-60), on the hold entries' word inputs, whose source
  select waits for the request's compare. Comparing the next cycle's candidates a cycle
  ahead has not been tried. On top-62's tree the repair stalled at -272.2 ps on the same
  word inputs, so the keys by kind improved the placement and the TNS but not the worst
  path after the tree.
- The top's die and utilization: 529.2 x 264.6 um (140,030 um2) since run top-60, where
  the hold lists of 16 entries took 77.6% outside the partitions on 489.2 x 244.6 um and
  the tree stage found no room for 17 cells (top-57). The larger die places at 62.2%
  against 52% (top-62), with eight free sites after each fixed register block cell, which
  the repair sizes up in place (DPL-0033 in top-58 with four). Held entries that keep only
  the low timestamp bits and an age order cheaper than a matrix of flip-flops have not been
  tried.
- The bench's random load (7.74 lookups per half-rate cycle per link) loses lookups with
  some load seeds. At 20,000 core cycles, run alone with seeds 1 to 96 (commit `aacc3c5`),
  seeds 28, 53, 56 and 59 lose one completion on a full hold list and seeds 77, 83 and 87 one
  on a full bank queue; seeds 9, 10, 29, 50 and 63 lose no lookup but drop one pair record at
  a bank record queue within 80 core cycles of the load's start, as one of the model's drain
  phases does. The bench's own seed loses none. At 80,000 core cycles one of four seeds lost
  2 lookups on a full bank queue (commit `575863b`). The banks before the hold lists lost
  none on these loads: the entry behind the head stays in the queue when the head takes a
  hold entry or a late retry takes the entry's port, and requests to open locations and
  second completions now and then fill one bank's list. The failing seeds run in
  `make bench-misses`.
- The top's mutant draw (default seed) catches 28 of 30 and 18 of 20 in control at
  `f0d1fb3`, where `apb` reads the core-family registers again with clk_core at 4 ns and so
  catches 16 (a status read started in every pclk cycle, which returns the value of the read
  before it once a core read outlasts a pclk cycle), as in CI at `589d1aa`; CI at `babd0b6`
  caught 27 of 30. By
  reading of the RTL and the draw's netlist, not a proof, survivors 2 (bit 3 of a one-bit
  counter step) and 18 (bit 5 of a difference of which only the sign is read) change no
  output, and the control survivors 98 (the configuration resend after a core release) and
  102 (the packer's idle count where it holds at 15) have no test of their own. Earlier
  draws' survivors 96 and 106 are caught by `hold_order` and `hold_due`. A fault of an order
  term between two entries of one half of the list still passes (verification note,
  Coverage and mutants, and Misses). The bench's twelve runs take about 115 s in sign-off
  (114 s in CI at `babd0b6`), against the 40 s that it advises. The partition's draw in its sign-off run dec-27 left 21 and 105 (the
  closure of an open flit in its eighth idle cycle), which `open_flit` now catches
  (`24f37bb`, 29 of 30 and 20 of 20 in control), and 27 (a statistics counter's clock gate
  held open), which by reading of the RTL, not a proof, changes no output.
- CI took 22 minutes on a clean clone of `030ee76` with the machine to itself, and 23 minutes
  on `b58b3ea`, 26 on `589d1aa` and 23 on `babd0b6` (20 passed) with a layout run beside
  each, against about 20. The top's mutants (1,235 s at `b58b3ea`) and the top's synthesis
  (950 s, most of it in ABC on one thread) set the length. The top's bench and coverage take about 4 and 5 minutes, since the bench's
  tests run in processes of their own (with every test inlined in its main process the
  bench took 20 minutes of C++ compile at `35396fb`, where CI took 36).
- The top's setup with hold lists of four: -101.9 ps at SS after the tree stage on 7,810
  endpoints (run top-54), -154.7 ps before the clock gates' enables came from registers
  (top-53d). The worst families lie within 25 ps of each other over the banks, the packer and
  the trigger, and each placement puts pieces of the outer banks in the strips beside the
  outer partitions, far from their SRAMs at the top edge. Routed globally with 5,393
  overflow, 3,698 of it on M6 (run top-54), where the tree's hold step had put in 4,672
  buffers; top-53c's left 3,213, 2,375 of it on M6, after 830. The order stage, whose loop spanned the
  link, missed by -81.4 ps after the tree stage after three attempts (runs top-49 to top-51)
  and is gone.
- Hold list capacity: holding every lookup of one direction for the whole 89-cycle skew at
  two a core cycle would take about 27 entries a bank on average. Such traffic finds lists of
  16 full, and the lookups that cannot be held are lost and counted in `LOST<j>`. The bench
  cases `lag_overtake` (completions two or three cycles after their requests at the tap,
  while the requests' direction runs about 60 core cycles late behind 120 data headers, four
  lookups a core cycle per link) and `lag_reuse` (reuses two or three cycles after the
  completions that run late) expect exact pairing and fail: 39 to 50 of 240 transactions
  lost per link over six tag draws, 3 to 12 with one flit of 60 data headers, every loss on
  a full hold list (commit `aacc3c5`, our Verilator build). Both pass with lists of 64 in a
  copy. A link must hold about 2 x (89 + 16 + 12) = 234 lookups at the full skew, which
  lists searched at every issue cannot hold at this cost and timing; the tracker's structure
  for it is not yet designed. The cases run outside the bench's twelve runs, in
  `make bench-misses`, which fails while they do (verification note, Misses).
- A held completion's group sequence tells apart 256 core cycles against the skew, the due
  delay and the retry (plan, Hold lists); the bench fails any retry later than 34 cycles
  after its due cycle. A chain of sixteen held lookups of one location, each retried after
  the one before it, waits 50 cycles (156 of the 256 in all), so the 34-cycle bound that the
  plan derived does not hold for it; the case runs in `hold_lists` with `+hold_chain`,
  outside the bench's twelve runs, and fails there (verification note, Misses).
- Hold on the `msg_*` receive paths: 2.9 ps short at FF in func on top-54's tree (flat timing
  across the hierarchy with its routed partition, placement parasitics, before the top's hold
  step), met at SS (+9.8 ps) and in shift (+50.1 / +32.0 ps at SS / FF); met at FF on
  top-53c's tree (+4.8 ps); not yet on global or detailed routes of this top. The flow's hold
  repair cannot see these paths.
- The top's clock tree at the current RTL on the die of 529.2 x 264.6 um: the tree stage's
  own report at SS gives clk_core up to 841.7 ps (692.7 ps at least), clk_half up to 786.4 ps
  and clk_qtr up to 774.6 ps on top-62's tree, and up to 759.5, 721.0 and 722.1 ps on
  top-60's. Each of the three placements on this die gave a later tree, which has not been
  traced, and no own clock check has run on them. With lists of four (own check on top-54's
  tree with its routed partition): clk_core insertion 743.6 ps against 595, clk_half 726.9 ps against 714 and
  clk_core across levels 117.4 ps at SS against 100 (96.8 ps at FF). The tree's target
  follows a clock gate of a bank drawn into a side strip (664.1 ps, link 0 bank 1's write
  port gate; 640.3 ps in top-53c, link 0 bank 0's compare stage). The tree's hold step put
  in 4,672 buffers (830 on top-53c's tree).
- The hold repair on the global routes stopped in both recent runs: on one overlap of two
  register-block flip-flops after 1,513 buffers (DPL-0033, top-49), and with 25 of 6,499
  buffers unplaced beside link 1's capture FIFO (DPL-0036, top-52). The first is likely the
  cause seen in top-58, a fixed register-block flip-flop sized up in place over its fixed
  neighbour; neither run was repeated.
- The partition model and the RTL counted dropped slots one apart on a 30-slot backlog with
  completions arriving behind it, seen once while writing `order_backlog` and not traced to
  either side (verification note, Top bench).
- The top's size and die: 209,034 cells synthesized at the current RTL (run top-54),
  204,611 before the one order of a location's lookups and the gates' enables (top-53c),
  191,002 before the issue registers (top-52), 185,963 with the order stage (run top-49) and 145,537 before it, against 60,000 placed (90,000 synthesized) allowed, and a die of 119,679 um2 against the goal of 86,000 um2. The storage
  that the function needs is 32,742 flip-flops, which map to about four cells each as in the
  partition, and a die within the goal would hold the top at about 90% (plan, Sizes and
  margins; `signoff/pending`).
- The top's clock tree: attempt 6 (run top-39), with taps split by clock gate and edge and
  every delay chain sized in rounds against the late arrival, passes the own clock check at SS
  and FF on its tree database (567.1 ps clk_core insertion, 69.8 ps skew across levels; 559.8 ps
  and 77.3 ps at SS after the hold step in run top-41). It balances branch means, not the
  registers that feed each other: inside a tracker bank the free registers arrive up to 110 ps
  after the gated ones at SS, so the hold step needs 8,816 to 13,675 buffers (runs top-41 to
  top-43), which the router carries without overflow on the routed views (top-42, top-43;
  1,001 in top-41) and setup repair on the global routes meets (+7.1 and +3.4 ps at SS). The
  banks' gated and free branches need balancing register to register, or their pairs kept on
  one branch, to cut those buffers. The clock trunk rule costs 172 global route overflow on top-32's tree (run
  top-32), so it stays off.
- The top's hold figures before run top-34 read only part of the paths. The capture FIFO's
  hold exception named its registers by pin, lost them where the floorplan rebuilds every
  register as a scan flop, and held for every path from clk_core in each later stage's
  constraints. Read with the constraints alone, top-32's tree had 5,580 hold endpoints at FF
  (worst -183.2 ps), mostly skew inside the top's tree (capture buffer rows, tracker banks).
  The exception now names clk_half's falling edge, and the constraints refuse any other
  register on that edge (run top-34, fault test `fifo_slot_exception`).
- The top's scan shift hold: the clock muxes' test inputs are matched in the tree stage, and
  on the split-tap tree the shift repair needs five buffers (run top-38). The functional mode
  no longer times setup at the scan flops' scan inputs, which shift times at its own period
  (the -86.5 ps of run top-35); the constraints refuse that mode if any scan enable is not
  held at 0 (fault test `scan_input_exception`).
- The bank columns are not laid out as columns: the placer groups each bank's registers in a
  block, and its regions, which would enforce columns, diverged (run top-25).
- The routed top's timing ECO: its one-corner sessions meet setup, hold and slew, but the ECO
  route stopped on pins without access next to kept wires (run top-40); DRC, LVS, IR drop
  (feed table now written for the current die), the logic and function groups and the record
  row of the banked top, and the own checks on its final database.
- The partition's utilization: 63.2% routed against 54% (run dec-17), of which its tree
  takes 5.7 points and hold repair 2.0.
- The partitions' timing views carry no arcs to `msg_*` (880 unconstrained receive-register
  inputs): `write_timing_model` writes none behind a divided clock, shown on the small case
  in tests/cases/timing_model. Flat timing across the hierarchy (`make checks-flat`) times
  them (run top-46, above).
- `make signoff` has not run from a clean checkout in one piece. In runs dec-28 and top-64
  (`babd0b6`) it took the partition to GDS in 1 h 43 min from the start and signed it off in
  18 min, and the top through placement (42 min, on the partition's floorplan views), its
  tree stage (one hour), its hold step (about an hour) and its global route, whose 80,251 overflow
  stopped the run before detailed routing.

## RTL changes after freeze

The RTL was frozen at `ffd0a35` after the first full pass. The tracker was rebuilt by bank
from `15ea430`, for the routing overflow of runs top-20 to top-22 and the review of the
banked plan, and four changes followed from the placed timing of the new top: the bypass of
the T3 clear into the T2 valid reads in place of a two-cycle hold (`4594dae`, review finding
B1), the bank queue's space (`8de3cea`), the one-hot bank rank (`f5f0ffb`) and registered
counts in the group stage and the capture unit (`6eb1e36`, `5c5838e`). Two losses of legal
traffic then changed the RTL again: the record buffer grew to 36 records, and each partition
sends its bound, which the top first used in an order stage that merged a link's directions
by timestamp (from `7060603`). That stage lost lookups at the rated rate and held the trigger
past 20 core cycles, so hold lists in the tracker banks replaced it (from `8c34bf4`; timing
changes in `5a78bce`, `1e2c112` and `1089806`; the issue retimed with its cycle behaviour
kept in `18d1c42` to `2021456`; one order for a location's lookups in `fbf6d17`; the port
and hold clock gates enabled from registers in `151d38b`; the lists of 16 with the
entry behind the head issued beside it in `575863b`; the new entry's state loaded ahead of
the take in `d683329` and the issue keys by kind in `c046718`, both with the cycle
behaviour kept). The
partition's ingress closes an open flit
on `cfg_enable` 0 and after 8 idle cycles (`6fccd6a`).

## Targets

Figures at SS (0.63 V, 100 C) unless stated. Placement figures use ideal clocks and
placement parasitics, clock tree figures placement parasitics.

| target | specification | measured | state | run, commit |
|---|---|---|---|---|
| ingress per direction | 72 GB/s | 72.007 GB/s | met | bench `workload` in CI on a clean clone of `d2f9723` (`make test`, 20 passed, 0 failed) |
| tracker lookups per half-rate cycle | 8 | 8.000, no lookup lost; 80 requests at two a core cycle behind the other direction's burst of 120 data headers pair with none lost; 400 transactions at one a core cycle in one bank pair with none lost; a random load of 7.74 lookups per half-rate cycle loses none in 20,000 core cycles with the bench's seed; with one direction about 60 core cycles late at four lookups a core cycle, 39 to 50 of 240 overtakes and 39 to 46 of 240 reuses lost per link on full hold lists; 7 of 96 load seeds lose one lookup in 20,000 core cycles, and 2 lost in about 2.5 million lookups over four 80,000-cycle loads | open | benches `workload`, `rate_behind_burst` and `bank_issue`, CI at `d2f9723`; `make bench-misses` (`lag_overtake`, `lag_reuse`, load seeds) at `aacc3c5`; long loads in our Verilator build of `575863b` |
| flit beat to trigger, no contention | at most 20 core cycles | 17, and 17 behind the other direction's open 256-byte flit at every beat pace | met | benches `latency` and `trigger_behind_flit`, CI at `d2f9723` |
| line and branch coverage | 90% | fdt_top 99.7% / 99.4%, fdt_dec 99.6% / 98.9% | met | CI on a clean clone of `d2f9723` (`make coverage-top coverage-dec`), 20 passed, 0 failed |
| setup, fdt_dec routed | met | +0.07 ps at SS into the register that the routed ECO moved to a nearer clock leaf, +12.3 ps on the same route before the move (sign-off, dec-25); -37.4 ps on 20 message outputs with the old 304 ps split of their path (sign-off, dec-23) | met | dec-25, `1f3f8d5`; dec-23, `6fccd6a` |
| hold, fdt_dec routed | met | met in both modes: +1.9 ps at least (sign-off, dec-25) | met | dec-25, `1f3f8d5` |
| slew, fdt_dec routed | at most 0.32 ns | met (sign-off) | met | dec-17, `e02600a` |
| setup, fdt_top | met | at the current RTL by `make signoff` (top-64, die of 529.2 x 264.6 um): -606.4 ps after placement on a bank's retry choice, -752.2 ps after the tree and -323.9 ps after the tree stage's repair of the worst endpoint (TNS -5.53e6 ps on 30,883 endpoints); earlier (top-62): -452.0 ps after placement on the banks' issue decision over the sixteen hold entries, and -272.2 ps where the tree stage's setup repair stalled on the hold entries' word inputs; rebuilt on a new machine (top-63): -604.9 ps after placement on a bank's retry choice, -314.7 ps where the tree stage's setup repair stalled; the RTL before its last two issue changes (top-60): -586.4 ps after placement and -273.3 ps where the tree stage's setup repair stalled; on the smaller die (top-57): -625.5 ps after placement, tree stage stopped in detailed placement; with lists of four (top-54, not routed): -255.7 ps after placement on 5,058 endpoints, -101.9 ps after the tree stage on 7,810 endpoints over the banks' port and issue registers, the packer's slots, the trigger and the SRAM inputs; the 880 receive-register inputs fed by `msg_*` are not in these figures, and flat timing meets setup there by 1,339.6 ps at SS on top-54's tree (own-flat-fdt_top); with the port and hold gates enabled by the issue's decision (top-53d): -261.0 and -154.7 ps; before the retiming (top-52): -551.0 and -342.9 ps; with the order stage (top-49): -81.4 ps after the tree stage, -115.5 ps after the repair on the global routes; before the order stage, routed with the kit's hold buffers (top-45): -162.9 ps at SS in func, 99 endpoints (sign-off); first full pass: -622.0 ps routed (sign-off) | open | top-64, `babd0b6`; top-62, `c046718`; top-63, `9f1d399`; top-60, `d77de90`; top-57, `575863b`; top-54, `151d38b`; top-53d, `2021456`; top-52, `1089806`; top-49, `966a758`; top-45, `6ed14c7`; top-21, `5e32163` |
| hold, fdt_top | met | at the current RTL the tree stage's hold step at FF (top-64) put in 8,321 buffers and left -134.2 ps on the group stage's entry registers; flat timing on that tree database meets hold on the receive-register inputs fed by `msg_*` by 12.8 ps at SS and 14.8 ps at FF, and misses it by 22.9 ps at FF inside a bank's record path (own-flat-fdt_top). The receive-register inputs fed by `msg_*` are not in the flow's figures: flat timing on top-54's tree with its routed partition, before the top's hold step, misses hold there by 2.9 ps at FF in func and meets it by 9.8 ps at SS, and in shift by 50.1 ps at SS and 32.0 ps at FF (own-flat-fdt_top; +4.8 ps at FF on top-53c's tree; 87.8 ps short at FF on top-49's global routes with the order stage); top-54's hold step on its tree ended at -12.8 ps at FF after 4,672 buffers; routed with the kit's hold buffers: -2.3 ps at FF on one endpoint in func and in shift, met at SS and TT (sign-off, top-45); first full pass: -1,025.7 ps in shift at SS (sign-off) | open | top-64, `babd0b6`; top-54, `151d38b`; top-53c, `ed6b673`; top-49, `966a758`; top-45, `6ed14c7`; top-21, `5e32163` |
| slew and capacitance, fdt_top routed | 0.32 ns, Liberty's capacitance | routed with the kit's hold buffers: 180 pins over the slew limit at SS (0.840 ns at most), 76 at TT, 83 at FF, 4 over capacitance (35.0 fF), on the ECO's HB1xp67 wire buffers and the pins they drive (sign-off); banked tracker routed (top-32's tree): 570 pins over at SS (sign-off) | open | top-45, `6ed14c7`; top-40, `1e29a48` |
| DRC and LVS | clean | fdt_dec clean with the kit's hold buffers (sign-off, dec-25); fdt_top with the kit's hold buffers routed with 0 detailed route violations and no antenna violation, ECO route clean, GDS written; the DRC and LVS decks not yet run on it; the first full pass had 19 rule types beyond a stock block's and 2,014 LVS shorts | open (top); met (partition) | dec-25, `1f3f8d5`; top-45, `6ed14c7`; top-21, `5e32163` |
| insertion delay, clk_core | at most 595 ps | fdt_top: at the current RTL 823.9 ps at SS (666.9 ps at least) and 567.7 ps at FF on top-64's tree database after its hold step (own check, placement parasitics, the routed partition in place); 841.7 ps at most at SS on top-62's tree in the tree stage's own report (placement parasitics), 692.7 ps at least; 835.3 ps (673.6 ps at least) on top-63's; 759.5 ps on top-60's tree and 800.3 ps on top-61's (the RTL before the last issue changes, same die); with hold lists of four 743.6 ps at SS (499.5 ps at FF) on top-54's tree (own check), the tree's target set by link 0 bank 1's write port gate; 711.5 ps on top-53c's tree; 627.7 ps with the order stage (top-49); fdt_dec 303.6 ps at most (own check, SS, dec-17); fdt_top 567.1 ps at most on tree attempt 6 (own check, SS, placement parasitics; 395.8 ps at FF); 555.7 ps at SS and 391.5 ps at FF on top-45's global routes (own check), not yet on a routed top | open (top); met (partition) | top-64, `babd0b6`; top-62, `c046718`; top-63, `9f1d399`; top-60, `d77de90`; top-61, `d683329`; top-54, `151d38b`; top-53c, `ed6b673`; top-49, `966a758`; dec-14, `7b70067`; top-39, `025dc5c`; top-45, `27043b9` |
| insertion delay, divided | at most 714 ps | fdt_top: at the current RTL 768.3 ps (clk_half) and 767.2 ps (clk_qtr) at SS on top-64's tree database (own check), over the limit, and 487.4 and 466.4 ps at FF; 786.4 ps (clk_half) and 774.6 ps (clk_qtr) at most at SS on top-62's tree in the tree stage's own report, over the limit; 721.0 and 722.1 ps on top-60's tree, 763.1 and 766.2 ps on top-61's; with hold lists of four 726.9 ps (clk_half, over the limit) and 693.3 ps (clk_qtr) at SS on top-54's tree (own check); 692.7 and 655.0 ps on top-53c's tree; fdt_dec 262.8 ps at most (clk_half); fdt_top 604.3 ps (clk_half) and 539.6 ps (clk_qtr) at SS on top-45's global routes | open (top); met (partition) | top-64, `babd0b6`; top-62, `c046718`; top-60, `d77de90`; top-61, `d683329`; top-54, `151d38b`; top-53c, `ed6b673`; dec-14, `7b70067`; top-45, `27043b9` |
| skew | 80 ps in a partition, 100 ps across | at the current RTL on top-64's tree database after its hold step (own check): clk_core across levels 125.3 ps at SS and 115.0 ps at FF, over the limit, the core/half crossing 80.8 ps at SS and 127.7 ps at FF, over at FF, half/quarter 58.7 and 28.9 ps, and clk_core inside each partition 79.3 ps at SS; with hold lists of four, on top-54's tree with its routed partition (own check): clk_core across levels 117.4 ps at SS, over the limit, 96.8 ps at FF; clk_half across levels 88.4 / 55.4 ps, core/half 92.0 / 89.6 ps, half/quarter 38.4 / 52.3 ps and each partition's clk_core 79.3 / 66.7 ps, met; on top-53c's tree clk_core across levels 110.3 / 102.9 ps; with the order stage (top-49): clk_half across levels 122.3 / 129.5 ps and core/half 129.0 / 121.9 ps; on top-45's global routes (own check, after the hold steps): across levels clk_core 68.1 / 69.7 ps, clk_half 103.0 ps at SS; not yet on a routed top | open (top); met (partition) | top-64, `babd0b6`; top-54, `151d38b`; top-53c, `ed6b673`; top-49, `966a758`; top-45, `27043b9`; dec-14, `7b70067` |
| cells, fdt_dec | about 27,000 | 24,335 synthesized | met | dec-23, `6fccd6a` |
| cells, fdt_top's own | about 18,000 (limits: 60,000 placed) | 285,754 synthesized at the current RTL, with hold lists of 16 (top-62; 284,622 before its last two issue changes, top-57; 220,479 with lists of 8, top-55); 209,034 with lists of four (top-54); 204,611 before the one order of a location's lookups and the gates' enables (top-53c); 191,002 before the issue registers (top-52); 185,963 with the order stage (top-49); 145,537 with the banked tracker before them, 32,742 of them flip-flops | open | top-62, `c046718`; top-57, `575863b`; top-55, `31371e5`; top-54, `151d38b`; top-53c, `ed6b673`; top-52, `1089806`; top-49, `966a758`; top-27, `f5f0ffb` |
| utilization, fdt_dec | 54% | 55.4% placed, 63.2% routed (67.1% in dec-15) | open | dec-14, `7b70067`; dec-17, `e02600a` |
| utilization, fdt_top | 52% | 62.4% placed at the current RTL by `make signoff` (own floorplan check, top-64); 62.2% placed at the current RTL on the die of 529.2 x 264.6 um (own floorplan check, top-62), 62.4% in top-63; 77.6% on the die of 489.2 x 244.6 um (top-57); 63.7% with lists of 8 (top-55); 59.9% with lists of four (top-54); 59.2% in top-53c; 57.3% before the issue registers (top-52); 56.6% with the order stage (top-49); 49.0% before it | open | top-64, `babd0b6`; top-62, `c046718`; top-57, `575863b`; top-55, `31371e5`; top-54, `151d38b`; top-53c, `ed6b673`; top-52, `1089806`; top-49, `966a758`; top-46, `4813285` |
| outline | about 2:1, die at most 86,000 um2 (limits) | 2.00:1, 529.2 x 264.6 um (140,030 um2) since the hold lists of 16 (489.24 x 244.62 um, 119,679 um2, before) | open (die area) | top-60, `d77de90`; top-28, `4174147` |
| channels between partitions | at most 12 um | 11.93 um | met | top-62, `c046718`; top-28, `4174147` |
| SLVT share | at most 32% | fdt_dec 9.2%, fdt_top 14.7% at global route (own check) | met | dec-14, `7b70067`; top-28, `71b71ce` |
| routing layers | M6 partition, M7 top | fdt_dec highest M6, fdt_top highest M7 (own check) | met | dec-14, `7b70067`; top-28, `4174147` |
| static IR drop | 3% per rail (1.0% partition share, 2.0% top) | fdt_dec 0.47% VDD, 0.43% VSS (sign-off, dec-25); fdt_top of the first full pass 4.08% on VDD, 2.99% on VSS (sign-off); the banked top is not routed | open (top); met (partition) | dec-25, `1f3f8d5`; top-21, `5e32163` |

## Tools

The project needs the installed tools of its machine: OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, rumur (Debian package, for `make model` only), and `signoff`,
the sign-off command, which judges every level and is not part of this repository.

## Commands

| command | does |
|---|---|
| `make test` | the CI test, about 22 to 26 minutes (22 at `030ee76`): bench, coverage and both levels' mutants; the partition through placement with its checks and early sign-off; the top's synthesis, floorplan, floorplan faults and early sign-off |
| `make signoff` | both levels from the checkout to GDS, `signoff run` on each, and the own checks and simulations (hours; summary in `build/full/results`) |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make bench-misses` | the top bench's listed misses outside its twelve runs (`lag_overtake`, `lag_reuse` and the failing load seeds of `bank_issue`), one line each; fails while any does (about 3 minutes) |
| `make -C flow/fdt_dec gds` | the partition from RTL to GDS and its hand-off views |
| `make -C flow/fdt_top gds` | the top from RTL to GDS on the partition's views |
| `make checks`, `make sim-own` | the project's own sign-off scripts and simulations |
| `make model` | the Murphi models and the bank-queue sizing (outside CI, about 10 minutes) |

CI runs `.ci/run`, which installs its packages and calls `make test`.
