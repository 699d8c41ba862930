top-61: hold entry state loaded ahead of the take
================================================

In top-60 the worst paths after placement ran from the hold compares through the head's
take into the due count, order and age bits of the entry that the take uses, and the take
fanned out to about 70 flip-flops in each of the sixteen entries. The entry's word was
already loaded whenever the head issued, the take only narrowing it. This run (d683329)
loads the due count, passed flag, age and order bits the same way, so the decision drives
only the occupied and reserved flags. An entry loaded without a take is free after the
cycle and its state is read only while it is used, so the change is invisible at the
ports: all twelve runs of the top bench print the same lines as at 35396fb (sign-off bench
check). Die, floorplan and commands as in top-60.

==================================  ===================  ===================
figure                              top-60 (d77de90)     top-61 (d683329)
==================================  ===================  ===================
cells after synthesis               284,622              284,694
utilization outside the partitions  62.1%                62.0% (62,292 um2)
setup at SS after placement         -586.4 ps            -586.2 ps
TNS at SS after placement           -6,661,189 ps        -6,457,567 ps
setup at SS after the tree          -664.9 ps at start,  -888.9 ps at start,
                                    -273.3 ps stopped    -296.8 ps stopped
==================================  ===================  ===================

(placement figures read with the partition's tree-stage views, ``make -C flow/fdt_top
timing``, as top-57's were.) The count and order registers left the worst paths, and the
next family took their place at the same slack: from the head's kind, which selects the
request and completion among the head and the entry behind it for the hold compares and
for 124 bits of port data, through seven buffers of its 170 loads and the retry's port
claim into the port register's select::

    u_link1...gen_bank[6].u_bank.head_key[0]/QN          107.2
    _266369_/Y (BUFx2, seventh buffer)                   362.0
    _266375_/Y (OR2x2)                                   536.4   retry claimed
    _279408_/Y (BUFx2, fanout 10)                        971.8   retry's port select
    u_link1...gen_bank[6].u_bank.wdata[62]/D            1384.1   -586.2 slack (VIOLATED)

The tree stage built the tree (clk_core 669.3 to 800.3 ps over 57,232 sinks, clk_half
692.5 to 763.1 ps, clk_qtr 694.4 to 766.2 ps in its own report at SS) and its setup repair
went from -888.9 to -296.8 ps in 1,600 iterations on the hold entries' word inputs. We
stopped it there for top-62, which changes the same paths, so no tree database was kept.

.. image:: top-61.png
