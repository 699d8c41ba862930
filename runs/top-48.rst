top-48: the order stage with one-hot ring pointers, placed in the top
=====================================================================

The top at commit 9d8d80f, whose order stage has the one-hot ring pointers and phase copies
of ``5005485``, synthesized and placed on dec-22's tree-stage views, to see whether that
rework closes the stage in the top's wires::

    make -C flow/fdt_top flow FDT_DEC_VIEWS=<dec-22>/views_cts NUM_CORES=6
    make -C flow/fdt_top timing

It was not taken further, and its database was overwritten by run top-49, so it has no
picture.

=================================  ===================  ===================
figure                             top-47 (fd3d974)     top-48 (9d8d80f)
=================================  ===================  ===================
cells after synthesis              196,298              187,844
setup at SS after placement        -473.5 ps            -322.5 ps
TNS at SS after placement          not read             -374,633 ps
worst clk_half to clk_core path    not read             -257.3 ps
=================================  ===================  ===================

The worst path starts at a bound-select phase register and spends 170 ps in the buffer tree
that spreads it over 16 bound bits, then ten levels of the 32-bit compare, and 170 ps more
in the buffers of the taken-count select that reaches 220 line bits::

    Startpoint: u_link1.u_tracker.u_order.phase_bound[0]$_DFF_P_
    Endpoint: u_link1.u_tracker.u_order.line[366]$_DFF_P_
         4   68.6   68.6 v u_link1.u_tracker.u_order.phase_bound[0]$_DFF_P_/QN
        10   57.4  125.9 v _190134_/Y (BUFx2_ASAP7_75t_SL)
        10   66.5  192.4 v _190135_/Y (BUFx4f_ASAP7_75t_SL)
        10   49.2  241.5 v _190136_/Y (BUFx2_ASAP7_75t_SL)
      ...
         6   79.0  942.9 v _196380_/Y (OR3x1_ASAP7_75t_SL)
        10   53.1  996.0 v _196381_/Y (BUFx2_ASAP7_75t_SL)
        10   55.0 1051.0 v _196382_/Y (BUFx2_ASAP7_75t_SL)
        10   58.6 1109.5 v _196490_/Y (BUFx2_ASAP7_75t_SL)
                  1147.4   data arrival time
                  -322.5   slack (VIOLATED)

The worst path from the clk_half receive registers runs into the same compare, and about
300 ps of it is wire from the receive strip along the partitions' edge::

    Startpoint: u_link1.down_stamp_q[18]$_DFF_P_ (clk_half)
     3  123.1  123.1 v u_link1.down_stamp_q[18]$_DFF_P_/QN
     2  161.9  284.9 ^ _191389_/Y (AOI21x1_ASAP7_75t_L)
     1  134.9  419.9 ^ _191390_/Y (XNOR2x2_ASAP7_75t_R)
                  -257.3   slack (VIOLATED)

Of the endpoints that miss, 1,581 are ring entries and 880 line entries, against about
250 in the drain and 70 in the bank columns. Three changes followed (commits d0c4d91 and
966a758): each head is compared with both bound fields and the phase selects one bit per
compare, the compares use the stamps' low 16 bits, and the bound compares read copies of
lanes 0 and 3's low stamp bits registered beside the stage. A scratch comparison bench of
the order stage alone gives the same members in the same cycles as before the changes over
eleven traffic shapes, and the top bench passes. Run top-49 places them.
