top-18: die of 509.8 x 254.9 um, placement and the new clock tree; cut off in setup repair
===========================================================================================

Netlist of top-11 (RTL ``f4ee05a``), die and routing settings of ``cd5ec99``, clock tree
scripts of ``32e9d00``, partition views of dec-08, four cores::

    make -C flow/fdt_top floorplan place WORK=build/top18 NUM_CORES=4
    make -C flow/fdt_top cts WORK=build/top18 NUM_CORES=4

Placement
---------

The die grew from 487.7 x 243.8 um (top-14) to 509.8 x 254.9 um, still 2:1, for 48.6%
placed by the plan's definition (47.3% by the floorplan check's reading).

=========================================  ============  ============
figure                                     top-14        top-18
=========================================  ============  ============
global route overflow, placed              98,132        31,326
overflow on M2 / M4 / M6                   n/a           8,709 / 16,407 / 5,075
wire length, placed                        4.14 m        3.53 m
worst setup slack, placed, SS              -498.3 ps     -445.8 ps
=========================================  ============  ============

Clock tree
----------

Each SRAM clock pin had its own BUFx12 beside the macro edge, tapped from the trunk net whose
arrival matches its clock's mean, and each clock gate was retapped towards the free registers'
mean::

    [INFO FLW-0961] 109 of 271 clock gates retapped towards the free registers' mean of 690.0 ps

Mean slow-corner insertion from the block pin: clk_core 698.7 ps (limit 595 ps), clk_half
646.1 ps, clk_qtr 730.8 ps (limit 714 ps). The divider taps found no candidate within their
radius on the larger die: the half divider's state register was left 53.9 ps off, and the
quarter divider's clock mux input A1 171.2 ps early in shift mode.

Setup repair started at -492.9 ps on the compare paths (``gen_compare``) and had reached
-138.1 ps with 4,779 endpoints failing about 780 iterations in, when the machine stopped and
ended the run. No tree database was written, and the build folder was lost.

What it decided
---------------

- The larger die cut the placed overflow to a third; it stands.
- Setup repair after the tree is bounded (``FDT_SETUP_MAX_ITERATIONS``, 1,000) so that the
  stage ends in a known time.
- The tree's insertion is above both limits on the larger die; the divider tap radius does
  not reach a candidate there.
