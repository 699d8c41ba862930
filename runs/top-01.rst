top-01: first synthesis of fdt_top and the plan's outline
=========================================================

The top was synthesized from the RTL of the working tree at ``597f725``, with ``fdt_dec``
read as a black box from a floorplan-level abstract (``make -C flow/fdt_top abstract``,
the partition's own flow run to its floorplan in ``build/fdt_top/dec``, then
``write_abstract_lef`` and ``write_timing_model``). Synthesis used the WC libraries with
LVT, RVT and SLVT, no adder map, ``-noabc`` and the speed ABC script at 888.8 ps::

    make -C flow/fdt_top synth

From ``synth_stat.txt``::

    139006 4.97E+04 cells
     24456 flops (DFFHQNx1, DFFLQNx1, DFFASRHQNx1)
     17150 buffers, 13901 inverters, 232 ICGx1
    Chip area for module '\fdt_top': 49707.500600

Less the 24 macros and their Liberty area, the top has 138,982 cells of its own in
18,395 um2, 121,800 of them with buffers and
ties set aside. That is 7.7 times the 18,000 of the requirements and 5 to 5.6 times the
plan's estimate of 25,000 to 28,000 (review finding R9). A count by module of a generic
synthesis with hierarchy kept puts most of it in the tracker:

==================================  =============  =====
module (per link)                   generic cells  flops
==================================  =============  =====
``fdt_tracker_issue``               43,973         2,579
``fdt_tracker_valid``               11,796         1,024
``fdt_capture_buffer``              7,278          2,844
``fdt_capture_packer``              3,660          1,037
``fdt_tracker_record``              3,008
``fdt_capture_fifo``                2,251          1,071
whole top                           160,830        23,099
==================================  =============  =====

The same count on the RTL of ``b6d2179``, after the tracker was restructured, gives
228,760 generic cells, with ``fdt_tracker_port`` at 37,128 and ``fdt_tracker_record`` at
24,382 per link. Nothing beyond this count was run on that RTL.

Floorplan at the plan's outline
-------------------------------

The flow was then run on the same netlist at the plan's 384 x 197 um
(``FLOW_VARIANT=plan_outline``). The floorplan itself passed, and the scan swap replaced
24,445 flops, leaving the seven first synchronizer stages plain. Global placement stopped::

    [INFO GPL-0017] Fixed instances area:        56208.306 um^2
    [INFO GPL-0018] Movable instances area:      21320.072 um^2
    [INFO GPL-0019] Utilization:                   116.973 %
    [ERROR GPL-0301] Utilization 116.973 % exceeds 100%.

``scripts/check_floorplan.tcl`` on the floorplan database gives 87.5% by the plan's
definition (36,216 um2 of the top's own cells and SRAMs over 41,367 um2 outside the
partitions), against the target of 52%.

Outline from 52%
----------------

Following the plan, the outline and not the function is corrected. At 52%, about
20,200 um2 of cells after scan swap and 15,700 um2 of SRAMs need 69,000 um2 outside the
partitions, so the die grows to 384 x 271 um with the partition row unchanged. This is
about 1.4:1 against the requirement's "about 2:1", which only a smaller top can restore.
The next run, top-02, places the same netlist in that outline.

Not run: timing, since nothing was placed.
