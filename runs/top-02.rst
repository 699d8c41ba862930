top-02: timing-driven global placement of fdt_top crashes
=========================================================

The netlist of top-01 was placed in the outline sized for 52%, 384 x 271 um, with the
stock timing-driven and routability-driven global placement::

    make -C flow/fdt_top floorplan place

Floorplan, macro placement, taps and power grid passed. Port buffering put 2,167 input
and 1,063 output buffers on the ports. In the first timing-driven iteration the resizer
repaired the placement for 35 minutes::

    final |     +2.2% |     469 |    7882 |          1563 |         0
    [INFO RSZ-0034] Found 1563 slew violations.
    [INFO RSZ-0036] Found 613 capacitance violations.
    [INFO RSZ-0038] Inserted 7882 buffers in 1563 nets.

and then stopped in its rebuffering pass with 13,000 pins still to visit::

    stl_vector.h:1130: ... operator[] ... Assertion '__n < this->size()' failed.
     6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
    10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
    12# gpl::TimingBase::executeTimingDriven(bool)
    Command terminated by signal 6
    Elapsed time: 38:29.98

This is a fault of the tool and not of the database, since the same timing graph had
just been repaired. The partition, a sixth of the size, passes the same step. We did not
reduce it to a small case.

Fix: ``GPL_TIMING_DRIVEN = 0`` in ``flow/fdt_top/config.mk``. Global placement then works
for wire length and routability only, and timing is repaired in the resize step that
follows. The result is run top-03.
