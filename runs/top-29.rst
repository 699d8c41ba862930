top-29: SRAM buffers off their leaves, delay at the dividers, global route without overflow
==========================================================================================

top-28's placement with the tree stage of ``758768d``: every SRAM clock buffer leaves its
wrapper's leaf net, and delay buffers in front of each divider register make up what the
root's trunk steps leave. Tree stage and global route on eight cores::

    make -C flow/fdt_top cts global-route WORK=<folder> FDT_DEC_VIEWS=build/fdt_dec/views NUM_CORES=8

    [INFO FLW-0913] u_half_div.half_state$_SDFF_PP0_/CLK moved to delaynet_148_clk_core, 57.1 ps from the target
    [INFO FLW-0964] clk_half: 4 delay buffers at its divider, -8.3 ps behind clk_core's mean
    [INFO FLW-0964] clk_qtr: 1 delay buffers at its divider, -2.6 ps behind clk_core's mean
    [INFO FLW-0957] mean slow-corner insertion 614.4 ps on clk_core
    [INFO FLW-0957] mean slow-corner insertion 608.0 ps on clk_half
    [INFO FLW-0957] mean slow-corner insertion 612.0 ps on clk_qtr

=========================================  ==========  ==========
                                           top-28      top-29
=========================================  ==========  ==========
mean insertion, SS, clk_core (ps)          614.0       614.4
clk_half / clk_qtr (ps)                    551.5 /     608.0 /
                                           599.0       612.0
SRAM buffers left on a leaf                1           0
setup after the tree (ps)                  -30.4       -44.0
global route overflow                      597         0
setup at global route, before / after      -524.9 /    -542.9 /
repair (ps)                                -38.0       -42.2
hold at global route, SS (ps)              -251.0      -254.3
=========================================  ==========  ==========

The three clocks' means now lie within 6.4 ps of each other, and global route ends with no
overflow::

    Total         10299929       2678378           26.00%             0 /  0 /  0

The own clock check still fails. Its report now lists each clock's earliest and latest sinks,
and the tails are in the capture units at the die's outer ends: the packer's gated registers
on clk_core reach 914.1 ps and the FIFO's falling-edge write registers on clk_half 808.6 ps,
where the partitions' registers lie at 513.6 to 630.9 ps. The tree stage's own measure (placed
parasitics) found most packer gates 40 ps early, not late, so its parasitics and the check's
disagree on this part of the tree, and that was not resolved.

The worst hold at SS is on the same FIFO write: packer registers (clk_core) to the FIFO's
falling-edge input registers (clk_half), -248.2 ps, a little worse than in top-28 since
clk_half now comes 60 ps later. The packer's word changes only at core edges where clk_half
rises, so this zero-cycle hold check, at the core edge where clk_half falls, belongs to a
launch that never changes the data. It needs a multicycle hold exception with a bench
assertion that the word is steady at those edges, which is not yet written. The other worst
hold paths are scan inputs timed in func mode (-695.9 ps on one FIFO input register) and port
budgets. Detailed route was not started, since hold is far from met.
