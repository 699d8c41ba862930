top-25: the banked tracker, synthesized, placed and routed globally
==================================================================

RTL ``15ea430`` (the tracker built by bank, with the two-cycle hold that ``4594dae`` later
replaced by a bypass), flow of ``20adb27``, the partition's routed views of dec-15, on the
509.76 x 254.88 um die of the first full pass, four to six cores::

    make -C flow/fdt_top synth floorplan place WORK=<folder> FDT_DEC_VIEWS=build/fdt_dec/views
    make -C flow/fdt_top congestion timing check WORK=<folder> FDT_DEC_VIEWS=build/fdt_dec/views

Synthesis
---------

==========================================  ==========  ==========  ==============
synthesis                                   top-20      top-25      top-25, area
                                                                    script of ABC
==========================================  ==========  ==========  ==============
cells                                       167,187     164,960     197,122
flip-flops                                  about       32,742      32,742
                                            29,000
area of the top, partitions and SRAMs       57,710      61,701      64,579
included (um2)
==========================================  ==========  ==========  ==============

The count hardly moved. A synthesis that keeps the hierarchy (``SYNTH_HIERARCHICAL=1``, 174,957
cells) splits it by unit, and the plan's table of sizes by unit holds the figures. Two thirds
of the cells are in the bank columns, whose queue reads, column writes and valid-bit reads map
to about four cells per flip-flop, as the partition's logic does. The size limit and the
die-area goal are not reachable with this storage, and both stand in ``signoff/pending``.

Placement and global route
--------------------------

The clock root and register block were first put in placement regions. Global placement
diverged at once (``GPL-0304``) after it had found no free area in the register block's
region, so they are now placed and fixed after the tap cells (``top_fixed_cells.tcl``). The
first placement with that script failed detailed placement's site check on those 245 cells,
which were aligned to the box and not to the rows (``20adb27`` fixes it).

=========================================  ==========  ==========
placed, congestion probe                   top-20      top-25
=========================================  ==========  ==========
placer's weighted congestion (RUDY)        1.32        1.05
global route overflow, five iterations     30,392      1,361
overflow on M2 / M4 / M6                   7,441 /     1,265 /
                                           16,408 /    32 /
                                           5,408       64
wire length (um)                           3,530,236   1,943,400
utilization outside the partitions         47%         45.7%
setup with ideal clocks, SS (ps)           -479.0      -314.5
=========================================  ==========  ==========

::

    [INFO GRT-0018] Total wirelength: 1943400 um
    Total         11819435       2788380           23.59%             4 /  0 / 1361
    utilization 45.7% (41345 um2 over 90389 um2), target 52%

The overflow is gone from the tracker. What is left lies on M2 in thin lines across
``u_dec0`` and at the FIFO pins (map). The wire length fell by 45%.

.. image:: top-25-congestion.png

The picture colours the registers of each bank column. The placer has not built columns: each
bank's registers form a block of about 30 x 40 um, and the eight blocks of a link lie in two or
three rows under the bank macros, with the unnamed logic of the queues between them. The group
stage stands above the partitions, the capture units at the outer ends and the register block
at the north centre, as the plan asks. Column regions would need the placer's regions, which
diverged.

.. image:: top-25.png

Timing at placement
-------------------

Three paths were over at SS with ideal clocks, and each has a change in the RTL since:

====================================  =========  =============================================
path                                  slack      change
====================================  =========  =============================================
bank queue pointer to a queue entry   -314.5 ps  the space counts the head as gone and the entry
                                                 behind it as staying (``8de3cea``)
receive registers to the group        -211.1 ps  each member's flag registered before the sum
stage's count of other messages                  (``6eb1e36``)
FIFO read phase to the SRAM address   -74.2 ps   none yet: the register stands far from the
(clk_core to clk_half falling)                   macro pins, behind eight wire buffers
====================================  =========  =============================================

The utilization of 45.7% is more than five points under the target of 52%, so the floorplan
check fails, and the die shrinks to 497.88 x 248.94 um in ``6eb1e36`` for about 49% placed.
