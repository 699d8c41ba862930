top-38: global route of the split-tap tree
==========================================

The global route steps of ``1e29a48`` on the split-tap tree of top-37, after its hold step
(both corners, 8,211 buffers at the tree), four threads::

    make -C flow/fdt_top global-route WORK=<top-37's work folder> FDT_DEC_VIEWS=build/fdt_dec/views NUM_CORES=4

Global route ended with no overflow. Setup repair on the global routes took the setup at SS from
-289.0 ps to +4.8 ps, and the hold repair with both corners found 276 endpoints and added 510
buffers. The scan shift step found three endpoints (-36.4 ps at FF) and added five buffers; the
clock muxes' test inputs arrived within 5.1 ps of their functional inputs at SS::

    [INFO FLW-0990] u_half_div.u_clk_mux.u_ao: test clock input at 167.8 ps, functional input at 164.7 ps
    [INFO FLW-0990] u_qtr_div.u_clk_mux.u_ao: test clock input at 153.9 ps, functional input at 148.8 ps

The whole step took 74 minutes, against about three hours on top-32's tree (top-35). Read again
with the constraints alone, each corner alone (global route parasitics):

==============  ======================  ======================  ======================
mode, corner    top-35 setup (ps)       top-38 setup (ps)       top-38 hold (ps)
==============  ======================  ======================  ======================
flow, SS        -86.5, 13 endpoints     -6.0, 1 endpoint        -7.7, 1 endpoint
flow, FF        +170.2                  +208.4                  +2.0
shift, SS       +428.0                  +404.4                  -6.4, 1 endpoint
shift, FF       +497.9                  +497.5                  -3.8, 2 endpoints
==============  ======================  ======================  ======================

The tree took far fewer hold buffers on the global routes (515 against 6,729 in top-35), since
its skew inside the top is smaller. The four endpoints left are within 8 ps and are for the
routed ECO. The scan input setup of top-35 is gone from the flow's mode with the false path to
the scan inputs in ``1e29a48``.

Detailed route of this database was started on seven threads (``do-5_2_route``). It had run
15 rounds with 2 violations left (one short) when last read; the build folder was lost with the
machine before its end was read, so its outcome is not known.

The picture is of this run's database after the scan shift step, on global routes.

.. image:: top-38.png
