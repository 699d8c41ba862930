Runs
====

Each run that decided something has a short record beside this file. Figures are at SS
with the constraints of ``constraints/fdt_dec.sdc`` in functional mode. Before the clock
tree they use ideal clocks and placement parasitics, and hold is read at FF. Area is the
synthesized area for a synthesis run and the placed cell area, taps included, after
placement. Utilization is placed cell area over core area.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC count
     - area (um2)
     - utilization
     - record
   * - dec-01
     - 2026-12-20
     - e3e7051
     - fdt_dec
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,357
     - n/a
     - `dec-01 <dec-01.rst>`_
   * - dec-02
     - 2026-12-20
     - b4c3ebb
     - fdt_dec
     - detailed placement
     - -11.4
     - -637.2
     - -0.3
     - 0
     - n/a
     - 3,750
     - 46.3%
     - `dec-02 <dec-02.rst>`_
   * - dec-03
     - 2026-12-20
     - b4c3ebb
     - fdt_dec
     - detailed placement
     - +150.0
     - 0
     - -0.4
     - 0
     - n/a
     - 3,720
     - 53.5%
     - `dec-03 <dec-03.rst>`_
   * - dec-04
     - 2026-12-20
     - b4c3ebb
     - fdt_dec
     - detailed placement
     - +170.2
     - 0
     - -0.4
     - 0
     - n/a
     - 3,736
     - 53.7%
     - `dec-04 <dec-04.rst>`_
   * - dec-05
     - 2026-12-20
     - ce1c1bf
     - fdt_dec
     - detailed placement
     - +170.5
     - 0
     - -0.4
     - 0
     - n/a
     - 5,021
     - 55.4%
     - `dec-05 <dec-05.rst>`_
   * - dec-06
     - 2026-12-21
     - 38004ad
     - fdt_dec
     - clock tree and global route
     - +96.2
     - 0
     - +1.7
     - 0
     - n/a
     - 5,963
     - 65.8%
     - `dec-06 <dec-06.rst>`_
   * - dec-07
     - 2026-12-21
     - 38004ad
     - fdt_dec
     - first pass of detailed route, stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 16,410 (router)
     - 5,963
     - 65.8%
     - `dec-07 <dec-07.rst>`_
   * - dec-08
     - 2026-12-21
     - 94a56b6
     - fdt_dec
     - GDS and whole sign-off run, hold missed in shift mode
     - +40.7
     - 0
     - -41.0
     - 0
     - 0
     - 5,970
     - 66.3%
     - `dec-08 <dec-08.rst>`_
   * - dec-09
     - 2026-12-21
     - dd9f53b
     - fdt_dec
     - shift hold repair on the routed database, stopped in detailed route (DRT-1231)
     - n/a
     - n/a
     - n/a
     - n/a
     - 421 (router, when stopped)
     - n/a
     - n/a
     - `dec-09 <dec-09.rst>`_
   * - dec-10
     - 2026-12-21
     - e5c09b9
     - fdt_dec
     - whole sign-off run on the dec-08 GDS, recorded; only hold fails
     - +40.7
     - 0
     - -41.0
     - 0
     - 0
     - 5,970
     - 66.3%
     - `dec-10 <dec-10.rst>`_
   * - dec-11
     - 2026-12-21
     - 98d27ef
     - fdt_dec
     - hold ECO in scan shift at SS and FF on the dec-08 database (429 buffers), detailed route
       stopped twice in its third pass (DRT-1231)
     - n/a
     - n/a
     - n/a (0 in the repair session)
     - n/a
     - 293 (router, when stopped)
     - n/a
     - n/a
     - `dec-11 <dec-11.rst>`_
   * - top-01
     - 2026-12-20
     - 597f725
     - fdt_top
     - synthesis; floorplan at 384 x 197 um, global placement failed (GPL-0301)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18,395
     - 87.5% (plan's definition)
     - `top-01 <top-01.rst>`_
   * - top-02
     - 2026-12-20
     - 597f725
     - fdt_top
     - global placement at 384 x 271 um, tool crash (signal 6)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `top-02 <top-02.rst>`_
   * - top-03
     - 2026-12-20
     - 597f725
     - fdt_top
     - detailed placement at 384 x 271 um
     - -1,225.2
     - -1,265,160
     - -277.8
     - n/a
     - n/a
     - 21,534
     - 53.4% (plan's definition)
     - `top-03 <top-03.rst>`_
   * - top-04
     - 2026-12-20
     - 597f725
     - fdt_top
     - global route of top-03, 10 congestion iterations, no repair
     - n/a
     - n/a
     - n/a
     - 38,977
     - n/a
     - 21,534
     - 53.4% (plan's definition)
     - `top-04 <top-04.rst>`_
   * - top-05
     - 2026-12-20
     - 994b7e9
     - fdt_top
     - global placement at 409.7 x 283.5 um; resize stalled and stopped
     - -1,667.8 (unrepaired)
     - n/a
     - n/a
     - n/a
     - n/a
     - 57,558 (synthesized, SRAMs in)
     - about 74% (plan's definition, estimated)
     - `top-05 <top-05.rst>`_
   * - top-06
     - 2026-12-20
     - 597f725
     - fdt_top
     - global placement with capture regions, dropped there
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `top-06 <top-06.rst>`_
   * - top-07
     - 2026-12-20
     - 597f725
     - fdt_top
     - detailed placement and global route at 384 x 271 um, FIFO SRAMs facing the centre
     - -1,398.7
     - -1,305,806
     - n/a
     - 23,678
     - n/a
     - 21,425
     - 53.3% (plan's definition)
     - `top-07 <top-07.rst>`_
   * - top-08
     - 2026-12-20
     - d02debc
     - fdt_top
     - detailed placement at 487.7 x 243.8 um (2:1), scan enable in tiles
     - -914.3
     - -1,261,360
     - n/a
     - n/a
     - n/a
     - 57,749 synthesized (22,200 top logic)
     - 53.3% (plan's definition)
     - `top-08 <top-08.rst>`_
   * - top-09
     - 2026-12-20
     - ef39fd4
     - fdt_top
     - detailed placement; clock tree built, repair stopped
     - -414.0 placed, -362.1 after the tree
     - n/a
     - n/a
     - n/a
     - n/a
     - 57,509 synthesized
     - 52.4% (plan's definition)
     - `top-09 <top-09.rst>`_
   * - top-10
     - 2026-12-21
     - 11aae15
     - fdt_top
     - clock tree, setup repair at SS and hold repair at FF; global route stopped
     - -25.7 after the tree (placed: -419.9 before repair)
     - -2,119 (endpoints repaired)
     - -391.2
     - 113,353 (fifth extra iteration)
     - n/a
     - 61,306 synthesized
     - 52.2% (plan's definition)
     - `top-10 <top-10.rst>`_
   * - top-11
     - 2026-12-21
     - f4ee05a
     - fdt_top
     - detailed placement
     - -348.5 (before repair)
     - n/a
     - n/a
     - 280,711 placed (five extra iterations, run with top-12)
     - n/a
     - 61,795 synthesized
     - 55.1% (plan's definition)
     - `top-11 <top-11.rst>`_
   * - top-12
     - 2026-12-21
     - 60ddac9
     - fdt_top
     - clock tree and setup repair; hold repair stopped
     - -108.7 after the tree
     - n/a
     - -256.3 (stopped)
     - 361,825 placed (five extra iterations)
     - n/a
     - 61,795 synthesized
     - 55.3% (plan's definition)
     - `top-12 <top-12.rst>`_
   * - top-13
     - 2026-12-21
     - 545ac61
     - fdt_top
     - detailed placement, placed global route
     - n/a
     - n/a
     - n/a
     - 97,092 placed (five extra iterations)
     - n/a
     - 61,795 synthesized
     - 54.6% (plan's definition)
     - `top-13 <top-13.rst>`_
   * - top-14
     - 2026-12-21
     - c7f4dd6
     - fdt_top
     - clock tree and setup repair at SS; hold repair at FF stopped
     - -414.2 after the tree (placed: -498.3 before repair)
     - -171,395 (endpoints repaired)
     - -151.2 (stopped)
     - 98,132 placed (five extra iterations)
     - n/a
     - 61,795 synthesized
     - 55.3% (plan's definition)
     - `top-14 <top-14.rst>`_
   * - top-15
     - 2026-12-21
     - c7f4dd6
     - fdt_top
     - global placement (timing-driven), stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 61,795 synthesized
     - n/a
     - `top-15 <top-15.rst>`_
   * - top-16
     - 2026-12-21
     - 9525d3f
     - fdt_top
     - global placement with bank regions, failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 61,795 synthesized
     - n/a
     - `top-16 <top-16.rst>`_
   * - top-17
     - 2026-12-21
     - b7da663
     - fdt_top
     - global route of top-14's tree database, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 55.3% placed
     - `top-17 <top-17.rst>`_
   * - top-18
     - 2026-12-21
     - 32e9d00
     - fdt_top
     - setup repair after the tree, cut off
     - -445.8 placed; -138.1 in repair
     - n/a
     - n/a
     - 31,326 placed
     - n/a
     - 61,795 synthesized
     - 48.6% placed (plan's definition)
     - `top-18 <top-18.rst>`_
   * - dec-12
     - 2026-12-21
     - 82feb5a
     - fdt_dec
     - ECO route from the guides, GDS; sign-off cut off
     - not read
     - n/a
     - not read
     - n/a
     - 0 routing markers
     - n/a
     - n/a
     - `dec-12 <dec-12.rst>`_
   * - dec-13
     - 2026-12-21
     - aac5785
     - fdt_dec
     - GDS with the shift-mode ECO; sign-off FAIL (slew, shift hold, record)
     - +50.7 (sign-off)
     - 0
     - -0.05 fs shift at FF
     - 0
     - 0 (sign-off)
     - 6,023 routed
     - 66.9% routed
     - `dec-13 <dec-13.rst>`_
   * - dec-14
     - 2026-12-21
     - 7b70067
     - fdt_dec
     - ECO again to GDS; sign-off FAIL (slew on one net, shift hold)
     - +44.5 (sign-off)
     - 0
     - -0.04 fs shift at FF
     - 0
     - 0 (sign-off)
     - 6,039 routed
     - 67.1% routed
     - `dec-14 <dec-14.rst>`_
   * - dec-15
     - 2026-12-21
     - 10af200
     - fdt_dec
     - ECO with net splitting to GDS; SIGNOFF PASS
     - +41.4 (sign-off)
     - 0
     - +0.6 ps at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 6,041 routed
     - 67.1% routed
     - `dec-15 <dec-15.rst>`_
   * - dec-16
     - 2026-12-22
     - 0a97192
     - fdt_dec
     - scan chains stitched again after the tree, to GDS; sign-off fails (port skew, clock slew, one M4 marker, record)
     - +35.7 (sign-off)
     - 0
     - +0.9 (sign-off)
     - 0
     - 1 routing marker
     - 5,692 routed
     - 63.3% routed
     - `dec-16 <dec-16.rst>`_
   * - dec-17
     - 2026-12-22
     - e02600a
     - fdt_dec
     - the /2 register inside its chain, to GDS; sign-off passes all but the record, then with ``--record``
     - +31.4 (sign-off)
     - 0
     - +2.1 (sign-off)
     - 0
     - 0 (sign-off)
     - 5,689 routed
     - 63.2% routed
     - `dec-17 <dec-17.rst>`_
   * - top-19
     - 2026-12-21
     - 2128c31
     - fdt_top
     - tree on the partition's placed views, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 57,710 synthesized
     - 47.3% placed (plan's definition)
     - `top-19 <top-19.rst>`_
   * - top-20
     - 2026-12-21
     - 654f29e
     - fdt_top
     - GDS after three detailed route passes; sign-off not run
     - -130.0 after the tree; -534.2 global routes
     - -103,895 after the tree
     - -630.7 (no repair)
     - 38,884
     - 130,620 routing markers
     - 57,710 synthesized
     - 47.3% placed (plan's definition)
     - `top-20 <top-20.rst>`_
   * - top-21
     - 2026-12-22
     - 5e32163
     - fdt_top
     - whole sign-off run and own checks on top-20's layout
     - -622.0 (sign-off)
     - n/a
     - -601.8 SS, -455.7 FF (sign-off)
     - n/a
     - 19 rules beyond stock; 2,014 LVS shorts
     - n/a
     - 49.2% routed (plan's definition)
     - `top-21 <top-21.rst>`_
   * - top-22
     - 2026-12-22
     - 5e32163
     - fdt_top
     - placement at density 0.54, tree and global route; rejected
     - -361.9 after the tree; -1,009.1 global routes
     - n/a
     - -458.5 (no repair)
     - 24,154
     - n/a
     - n/a
     - n/a
     - `top-22 <top-22.rst>`_
   * - top-23
     - 2026-12-22
     - d4e87f7
     - fdt_top
     - dividers at the clock root, test_mode buffered, tree and global route with setup repair
     - -114.5 after the tree; -374.3 global routes, repaired
     - n/a
     - -370.1 (no repair)
     - 38,671 (main route)
     - n/a
     - n/a
     - n/a
     - `top-23 <top-23.rst>`_
   * - top-24
     - 2026-12-22
     - be78f62
     - fdt_top
     - tree stage with test_mode repaired after the dividers' data loads are split off
     - -114.5 after the tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `top-24 <top-24.rst>`_
   * - top-25
     - 2026-12-22
     - 20adb27
     - fdt_top
     - banked tracker: synthesis, placement and congestion probe on the die of top-20
     - -314.5
     - n/a
     - n/a
     - 1,361
     - n/a
     - 41,345
     - 45.7%
     - `top-25 <top-25.rst>`_
   * - top-26
     - 2026-12-22
     - 6eb1e36
     - fdt_top
     - tree stage on a 497.9 x 248.9 um die
     - -202.7 placed, -47.8 after the tree
     - -57,602 placed
     - n/a
     - 2,123
     - n/a
     - 41,104
     - 48.7%
     - `top-26 <top-26.rst>`_
   * - top-27
     - 2026-12-22
     - f5f0ffb
     - fdt_top
     - tree stage, bank and rank one-hot
     - -238.2 placed, -34.9 after the tree
     - -5,056 placed
     - n/a
     - n/a
     - n/a
     - 39,360
     - 46.6%
     - `top-27 <top-27.rst>`_
   * - top-28
     - 2026-12-22
     - 71b71ce
     - fdt_top
     - global route with setup and slew repair, die 489.2 x 244.6 um
     - -38.0 at global route
     - n/a
     - -251.0 at SS
     - 597
     - n/a
     - 39,340
     - 49.0%
     - `top-28 <top-28.rst>`_
   * - top-29
     - 2026-12-22
     - 758768d
     - fdt_top
     - global route with repair, divider delays and SRAM buffers off their leaves
     - -42.2 at global route
     - n/a
     - -254.3 at SS
     - 0
     - n/a
     - 39,340
     - 49.0%
     - `top-29 <top-29.rst>`_
   * - top-30
     - 2026-12-22
     - 758768d
     - fdt_top
     - top-29's tree: global route with the trunk rule on, and hold repair at FF (stopped)
     - -497.1 before repair
     - n/a
     - -170.2 at FF after 9,808 buffers
     - 71
     - n/a
     - n/a
     - n/a
     - `top-30 <top-30.rst>`_
   * - dec-18
     - 2026-12-22
     - f7bd6b2
     - fdt_dec
     - sign-off
     - +31.4
     - 0
     - +2.1
     - 0
     - 0
     - 5,689
     - 63.2%
     - `dec-18 <dec-18.rst>`_
   * - top-31
     - 2026-12-22
     - f7bd6b2
     - fdt_top
     - clock tree
     - -88.8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `top-31 <top-31.rst>`_
   * - dec-19
     - 2026-12-22
     - cbe05eb
     - fdt_dec
     - sign-off
     - +31.4
     - 0
     - +2.1
     - 0
     - 0
     - 5,689
     - 63.2%
     - `dec-19 <dec-19.rst>`_
   * - top-32
     - 2026-12-22
     - a475782
     - fdt_top
     - global route, hold repaired at the tree and on the routes, shift hold repair
     - +0.8 after setup repair, -173.7 after the hold repairs
     - n/a
     - +2.0 at FF after repair
     - 0
     - n/a
     - n/a
     - n/a
     - `top-32 <top-32.rst>`_
   * - top-33
     - 2026-12-22
     - 691e7ef
     - fdt_top
     - clock tree only, on a fixed trunk (prototype)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `top-33 <top-33.rst>`_
   * - top-34
     - 2026-12-23
     - 408a84a
     - fdt_top
     - global route of top-32's tree with hold repaired in both modes, constraints read alone
     - -115.5
     - -863.1
     - +2.0 (FF, both modes)
     - 0
     - n/a
     - n/a
     - n/a
     - `top-34 <top-34.rst>`_
   * - top-36
     - 2026-12-23
     - fe30e90
     - fdt_top
     - clock tree of the fixed trunk (attempt 4), hold step stopped
     - -102.5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `top-36 <top-36.rst>`_
   * - top-35
     - 2026-12-23
     - 408a84a
     - fdt_top
     - global route of top-32's tree with the hold repair that sees setup, both modes
     - -86.5
     - -163.1
     - +2.0 (FF, both modes)
     - 0
     - n/a
     - n/a
     - n/a
     - `top-35 <top-35.rst>`_
   * - top-37
     - 2026-12-23
     - 328fa7d
     - fdt_top
     - clock tree of the split taps (attempt 5), hold step stopped
     - -6.9
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `top-37 <top-37.rst>`_
   * - top-38
     - 2026-12-23
     - 1e29a48
     - fdt_top
     - global route of the split-tap tree with hold repaired in both modes, constraints read alone
     - -6.0
     - -6.0
     - -7.7 (SS)
     - 0
     - n/a
     - n/a
     - n/a
     - `top-38 <top-38.rst>`_
   * - top-39
     - 2026-12-23
     - 025dc5c
     - fdt_top
     - clock tree attempt 6 (chains sized in rounds), own clock check met at SS and FF
     - -13.8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `top-39 <top-39.rst>`_
   * - top-40
     - 2026-12-23
     - 1e29a48
     - fdt_top
     - sign-off (layout, timing) of top-34 routed; timing ECO route stopped (DRT-1231)
     - -110.9
     - -5,273
     - -24.0 (FF, shift)
     - 0
     - 0
     - 25,982
     - n/a
     - `top-40 <top-40.rst>`_
   * - dec-20
     - 2026-12-23
     - 1963d0e
     - fdt_dec
     - sign-off, rebuilt on a new machine
     - +31.4
     - 0
     - +2.1
     - 0
     - 0
     - 5,689
     - 63.2%
     - `dec-20 <dec-20.rst>`_
   * - top-41
     - 2026-12-23
     - d00bccc
     - fdt_top
     - global route of tree attempt 6 on the floorplan abstract, stopped (wrong LEF)
     - -653.2
     - n/a
     - -217.5
     - 1,001
     - n/a
     - n/a
     - n/a
     - `top-41 <top-41.rst>`_
   * - top-42
     - 2026-12-23
     - 18b2a33
     - fdt_top
     - global route of tree attempt 6 on the routed views, pclk on its own target (hold step on the routes not read)
     - +7.1
     - n/a
     - -80.6
     - 0
     - n/a
     - n/a
     - n/a
     - `top-42 <top-42.rst>`_
   * - top-43
     - 2026-12-23
     - 18b2a33
     - fdt_top
     - as top-42 with leaf clusters bounded to 40 um (hold step on the routes not read)
     - +3.4
     - n/a
     - -41.7
     - 0
     - n/a
     - n/a
     - n/a
     - `top-43 <top-43.rst>`_
   * - dec-21
     - 2026-12-23
     - 5d96024
     - fdt_dec
     - sign-off, rebuilt beside the top in 1 h 25 min, LEF alike at every stage
     - +31.4
     - 0
     - +2.1
     - 0
     - 0
     - 5,689
     - 63.2%
     - `dec-21 <dec-21.rst>`_
   * - top-44
     - 2026-12-24
     - 5d96024
     - fdt_top
     - global route, tree attempt 6 placed on the partition's tree-stage views beside dec-21, hold step on the routed views (not routed further)
     - +2.1
     - n/a
     - +0.6 (FF and SS, after the hold step on the routes)
     - 0
     - n/a
     - n/a
     - n/a
     - `top-44 <top-44.rst>`_
   * - top-45
     - 2026-12-24
     - 6ed14c7
     - fdt_top
     - GDS with the kit's hold buffers: detailed route clean in 51 min on 14 threads, ECO and its route clean; sign-off of the layout and timing groups
     - -162.9
     - -3,563
     - -2.3 (FF)
     - 0
     - 0 (detailed route)
     - n/a
     - n/a
     - `top-45 <top-45.rst>`_
   * - dec-22
     - 2026-12-24
     - 7060603
     - fdt_dec
     - sign-off (SIGNOFF PASS, 27 passed, recorded), the bound in lanes without a record
     - +35.0
     - 0
     - +2.9
     - 0
     - 0
     - 5,771
     - n/a
     - `dec-22 <dec-22.rst>`_
   * - top-46
     - 2026-12-24
     - f01fb89
     - fdt_top
     - detailed route (0 violations, before the ECO stage); tree with late registers moved (own clock check passes at SS and FF), global route with 595 overflow; flat timing of msg_* on the routes
     - -41.2 (flat, routed)
     - n/a
     - -26.9 (flat, FF)
     - 595
     - 0 (detailed route)
     - n/a
     - 49.0%
     - `top-46 <top-46.rst>`_
   * - top-47
     - 2026-12-24
     - fd3d974
     - fdt_top
     - tree stage, the order stage and the 36-record buffer (stopped: the order stage misses timing)
     - -148.8
     - n/a
     - n/a
     - n/a
     - n/a
     - 45,731
     - 57.0%
     - `top-47 <top-47.rst>`_
   * - top-48
     - 2026-12-24
     - 9d8d80f
     - fdt_top
     - placement, the order stage of 5005485 (stopped: the order stage misses timing)
     - -322.5
     - -374,633
     - n/a
     - n/a
     - n/a
     - not read
     - not read
     - `top-48 <top-48.rst>`_
   * - dec-23
     - 2026-12-24
     - 6fccd6a
     - fdt_dec
     - sign-off failed: message output setup -37.4 ps, flit input -1.6 ps, clock slew at TT
     - -37.4
     - n/a
     - +0.4
     - 0
     - 0
     - 5,938
     - 65.6% routed (cells without taps)
     - `dec-23 <dec-23.rst>`_
   * - top-49
     - 2026-12-24
     - 966a758
     - fdt_top
     - global route (setup -115.5 ps after its repair on 7,489 endpoints; the hold step after it stopped on DPL-0033); -81.4 ps after the tree stage; not routed
     - -115.5
     - -130,747
     - n/a
     - 888
     - n/a
     - 45,401
     - 56.6%
     - `top-49 <top-49.rst>`_
   * - top-50
     - 2026-12-24
     - 966a758
     - fdt_top
     - global placement with a region for each order stage (failed: GPL-0307, GPL-0304)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `top-50 <top-50.rst>`_
   * - top-51
     - 2026-12-24
     - 966a758
     - fdt_top
     - timing-driven global placement (stopped in its first repair after 40 minutes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `top-51 <top-51.rst>`_
   * - dec-24
     - 2026-12-25
     - 29fc5e6
     - fdt_dec
     - detailed route, stopped at its 51st iteration with 9 violations at one spot (read in dec-25)
     - n/a
     - n/a
     - n/a
     - 0
     - 9
     - n/a
     - n/a
     - `dec-24 <dec-24.rst>`_
   * - dec-25
     - 2026-12-25
     - 1f3f8d5
     - fdt_dec
     - GDS with room for the flit inputs' hold buffers, ECO stage again for two clock pins; SIGNOFF PASS, recorded
     - +0.07
     - 0
     - +1.9
     - 0
     - 0
     - 5,817
     - 64.2% routed (cells without taps)
     - `dec-25 <dec-25.rst>`_
   * - dec-26
     - 2026-12-26
     - 35396fb
     - fdt_dec
     - dec-25's partition rebuilt from the checkout on a new machine to GDS; SIGNOFF PASS with the same figures
     - +0.07
     - 0
     - +1.9
     - 0
     - 0
     - 5,817
     - 64.7% (sign-off)
     - `dec-26 <dec-26.rst>`_
   * - dec-27
     - 2026-12-26
     - 9f1d399
     - fdt_dec
     - the partition rebuilt from the checkout on another new machine to GDS; SIGNOFF PASS with dec-25's figures
     - +0.07
     - 0
     - +1.9
     - 0
     - 0
     - 5,817
     - 64.7% (sign-off)
     - `dec-27 <dec-27.rst>`_
   * - top-52
     - 2026-12-25
     - 1089806
     - fdt_top
     - global route (setup -356.4 ps after its repair on 17,409 endpoints, in the banks' issue; the hold step after it stopped on DPL-0036); -342.9 ps after the tree stage; not routed
     - -356.4
     - -742,650
     - n/a
     - 1,409
     - n/a
     - 45,983
     - 57.3%
     - `top-52 <top-52.rst>`_
   * - top-53a
     - 2026-12-25
     - 18d1c42
     - fdt_top
     - placement with issue registers for the bank queue's head and second entry (full width)
     - -677.5
     - n/a
     - n/a
     - n/a
     - n/a
     - not read
     - not read
     - `top-53 <top-53.rst>`_
   * - top-53b
     - 2026-12-25
     - 4ce08ee
     - fdt_top
     - placement with the retry order fixed at take and the valid bits read in T1 (tree stage stopped)
     - -516.0
     - n/a
     - n/a
     - n/a
     - n/a
     - 49,007
     - 61.1%
     - `top-53 <top-53.rst>`_
   * - top-53c
     - 2026-12-25
     - ed6b673
     - fdt_top
     - global route with issue registers for the decision's fields only (3,213 overflow; repair on the global routes stopped); -239.3 ps after the tree stage on 8,275 endpoints; -324.7 ps after placement on 3,295
     - -239.3
     - -221,370
     - n/a
     - 3,213
     - n/a
     - 47,454
     - 59.2%
     - `top-53 <top-53.rst>`_
   * - top-53d
     - 2026-12-25
     - 2021456
     - fdt_top
     - tree stage with the compare's unmatched flag formed after T3's registers (-154.7 ps after its repair on 6,593 endpoints; -261.0 ps after placement on 3,632)
     - -154.7
     - -173,043
     - n/a
     - n/a
     - n/a
     - 47,472
     - 59.2%
     - `top-53 <top-53.rst>`_
   * - top-54
     - 2026-12-25
     - 151d38b
     - fdt_top
     - global route at the current RTL, clock gates of the banks' ports and hold entries enabled from registers (-101.9 ps after the tree stage's repair on 7,810 endpoints; -255.7 ps after placement on 5,058; 5,393 global route overflow)
     - -101.9
     - -123,412
     - -12.8
     - 5,393
     - n/a
     - 48,045
     - 59.9%
     - `top-54 <top-54.rst>`_
   * - top-55
     - 2026-12-25
     - 31371e5
     - fdt_top
     - placement with hold lists of eight and the bank issuing a request and a completion in every cycle (stopped: the loop from an entry's due count through the retry's port decision to the head's take)
     - -555.9
     - -2,163,853
     - n/a
     - n/a
     - n/a
     - 51,067
     - 63.7%
     - `top-55 <top-55.rst>`_
   * - top-56
     - 2026-12-25
     - 38605dc
     - fdt_top
     - placement with hold lists of sixteen and the retry chosen a cycle ahead (stopped: the retry's choice across the list of sixteen)
     - -736.0
     - -5,871,681
     - n/a
     - n/a
     - n/a
     - 62,143
     - 77.5%
     - `top-56 <top-56.rst>`_
   * - top-57
     - 2026-12-25
     - 575863b
     - fdt_top
     - placement with hold lists of sixteen and the retry's choice over two cycles (-625.5 ps after placement on the issue's decision); the tree stage stopped in detailed placement with 17 cells unplaced (DPL-0036)
     - -625.5
     - -6,400,478
     - -0.23
     - n/a
     - n/a
     - 62,226
     - 77.6%
     - `top-57 <top-57.rst>`_
   * - top-58
     - 2026-12-25
     - e0659b4
     - fdt_top
     - placement of top-57's synthesis on a die of 529.2 x 264.6 um (branch die58), stopped in detailed placement on two overlaps in the register block (DPL-0033)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `top-58 <top-58.rst>`_
   * - top-59
     - 2026-12-25
     - 2d48652
     - fdt_top
     - top-58 again with the fixed centre cells marked dont_touch (branch die58), stopped in global placement by the scan stitch (ODB-0369)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `top-58 <top-58.rst>`_
   * - top-60
     - 2026-12-26
     - d77de90
     - fdt_top
     - the current RTL on a die of 529.2 x 264.6 um with eight free sites beside each fixed register block cell: placed and legal (-586.4 ps at SS on the issue's take), tree built, its setup repair held at -273.3 ps on the hold entries' word inputs and was stopped
     - -586.4
     - -6,661,189
     - n/a
     - n/a
     - n/a
     - 62,388
     - 62.1%
     - `top-60 <top-60.rst>`_
   * - top-61
     - 2026-12-26
     - d683329
     - fdt_top
     - placement with the new hold entry's count, order and age bits loaded ahead of the take (-586.2 ps at SS, now from the head's kind fanout to the retry's port select); tree stage's setup repair at -296.8 ps when stopped for top-62
     - -586.2
     - -6,457,567
     - n/a
     - n/a
     - n/a
     - 62,292
     - 62.0%
     - `top-61 <top-61.rst>`_
   * - top-62
     - 2026-12-26
     - c046718
     - fdt_top
     - placement with the request and completion keys in registers of their own and a copy of the head's kind for the port data: -452.0 ps at SS on the compare over the sixteen entries and the take; tree built, its setup repair held at -272.2 ps on the hold entries' word inputs and was stopped
     - -452.0
     - -4,836,672
     - -0.20
     - n/a
     - n/a
     - 62,460
     - 62.2%
     - `top-62 <top-62.rst>`_
   * - top-63
     - 2026-12-26
     - 9f1d399
     - fdt_top
     - the current RTL from the checkout on a new machine: placement -604.9 ps at SS on the retry choice of link 0 bank 0, spread beside the outer partition; tree built (clk_core 673.6 to 835.3 ps), its setup repair held at -314.7 ps past its iteration bound and was stopped
     - -604.9
     - -5,176,097
     - n/a
     - n/a
     - n/a
     - 62,672
     - 62.4%
     - `top-63 <top-63.rst>`_
   * - dec-28
     - 2026-12-26
     - babd0b6
     - fdt_dec
     - the partition built by make signoff to GDS; SIGNOFF PASS with dec-25's figures
     - +0.07
     - 0
     - +1.9
     - 0
     - 0
     - 5,817
     - 64.7% (sign-off)
     - `dec-28 <dec-28.rst>`_
   * - top-64
     - 2026-12-26
     - babd0b6
     - fdt_top
     - the current RTL by make signoff: placement -606.4 ps; tree stage -323.9 ps after its repair of the worst endpoint, database written (clk_core 666.9 to 823.9 ps); hold step 8,321 buffers, -134.2 ps left; global route 80,251 overflow over the partitions' southern parts; stopped before detailed route
     - -323.9
     - -5,532,396
     - -134.2
     - 80,251
     - n/a
     - 62,695
     - 62.4%
     - `top-64 <top-64.rst>`_
   * - top-65
     - 2026-12-26
     - b58b3ea
     - fdt_top
     - top-64's placement with the partition clock pins at the mean of the top's tree: flit inputs short of hold at FF before the hold step 1,824 (2,053 in top-64), worst -58.9 ps (-72.8); setup unchanged; tree stage only
     - -323.9
     - -5,532,396
     - -58.9 (flit inputs, FF)
     - n/a
     - n/a
     - 62,695
     - 62.4%
     - `top-65 <top-65.rst>`_


Running the partition flow
--------------------------

The partition is built through placement by ``flow/fdt_dec/Makefile``, which calls
ORFS with ``DESIGN_CONFIG=flow/fdt_dec/config.mk`` and six cores, under
``build/fdt_dec``:

========================================  ==================================================
command                                   does
========================================  ==================================================
``make -C flow/fdt_dec ci``               synthesis to detailed placement, stage by stage,
                                          then the placed checks
``make -C flow/fdt_dec place``            synthesis to detailed placement, stage by stage
``make -C flow/fdt_dec check``            the placed checks alone, on ``3_place.odb``
``make -C flow/fdt_dec report``           timing, cells, congestion and the picture
``make -C flow/fdt_dec early``            ``signoff run --early`` on ``3_place.odb``
``make -C flow/fdt_dec do-3_3_place_gp``  one ORFS step from its saved input
``make -C flow/fdt_dec sdc``              a changed SDC into the synthesized database
``make -C flow/fdt_dec cts``              clock tree, scan chains stitched again by clock gate
                                          and leaf, and setup repair at SS, then hold repair
                                          at FF, each corner in a session of its own
``make -C flow/fdt_dec scan-hops``        hold of every scan input at FF by hop kind (same
                                          leaf, other leaf, other clock gate)
``make -C flow/fdt_dec route``            global route at SS, hold repair at FF on its routes,
                                          detailed route and fill cells, and a copy of the
                                          routed database for the ECO
``make -C flow/fdt_dec shift-hold``       hold repair in scan shift at SS and FF on that copy,
                                          its detailed route from the guides alone and fill
                                          cells (runs dec-11 and dec-12)
``make -C flow/fdt_dec final``            density fill, final report, ``6_final.odb`` and
                                          ``6_final.gds``
``make -C flow/fdt_dec views``            Liberty at SS, FF and TT, LEF and netlist of the
                                          routed partition in ``build/fdt_dec/views``
``make -C flow/fdt_dec gds``              all of the above from synthesis
``make -C flow/fdt_dec signoff``          the whole sign-off run into ``build/signoff/dec-full``
========================================  ==================================================

``FDT_COMMIT=<rev>`` builds the RTL of that commit instead of the working tree. The
placed checks read the constraints afresh in each sign-off mode and fail on an SDC name
that matches nothing, any ``check_setup`` finding (unconstrained endpoints included), an
illegal placement or macro, a supply pin or net that is not connected, a pin off its
edge, and scan chains that miss a scan flop, visit one twice or do not run from
``scan_in[k]`` to ``scan_out[k]``. The ``ci`` target takes about ten minutes on six cores. The stages after placement run on
eight cores unless ``LAYOUT_CORES`` says otherwise.

Running the top flow
--------------------

The top is built through placement by ``flow/fdt_top/Makefile`` with four cores, under
``build/fdt_top``. Its figures are read with ``constraints/fdt_top.sdc``, and its area
and utilization follow the plan's definition for the top: its own cells and SRAMs over
the core area outside the partitions.

==========================================  ==================================================
command                                     does
==========================================  ==================================================
``make -C flow/fdt_top abstract``           floorplan-level views of ``fdt_dec`` from the partition's flow
``make -C flow/fdt_top flow``               synthesis, then floorplan and placement on that netlist
``make -C flow/fdt_top check``              ``scripts/check_floorplan.tcl`` on ``3_place.odb``
``make -C flow/fdt_top timing``             placed timing at SS and FF in func mode
``make -C flow/fdt_top crossing``           global route and the M6 load across each capture FIFO SRAM
``make -C flow/fdt_top congestion``         global route of ``3_place.odb`` (or ``CONGESTION_STAGE``) and its overflow map
``make -C flow/fdt_top global-route``       global route of the tree database with setup repair on its routes (``FDT_GRT_REPAIR``)
``make -C flow/fdt_top early``              ``signoff run --early`` on ``3_place.odb``
``tests/faults/floorplan_faults.sh``        plants a bad SRAM orientation and a rising-edge SRAM input register, expects the check to fail
==========================================  ==================================================
