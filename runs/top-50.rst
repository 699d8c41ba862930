top-50: a placement region for each order stage (failed in global placement)
============================================================================

Run top-49 placed each link's order stage in two clusters at the die's outer ends, pulled
apart by their receive registers: link 0's downstream receive registers sit west of
``u_dec0`` (x about 32 um), since lanes 0 and 1 leave at the west end of its north edge, and its
upstream ones above ``u_dec1`` (x about 181 um). The stage's one-cycle loop runs through both
directions' lines, so its compares spanned the two clusters.

We tried to hold each stage's registers (2,192 a link, line, ring, members, counts, phase and
bound copies; 780 um2) in an inclusive region between the link's two partitions, under its
bank row, and let their logic follow. The regions were made in the floorplan script with
``odb::dbRegion_create``, a box and a group, on top-49's synthesized netlist (the top's RTL
of 966a758, flow scripts of 0f5ea02)::

    make -C flow/fdt_top floorplan place FDT_DEC_VIEWS=<dec-22>/views_cts NUM_CORES=4

Both tries stopped in global placement:

=====================  ==================================  ===========================
region                 link 0 at                           result
=====================  ==================================  ===========================
80 x 65 um (14% full)  (101.3, 109.7)                      GPL-0307 after 190 steps
44 x 36 um (49% full)  (119.3, 109.7)                      GPL-0304 at the first step
=====================  ==================================  ===========================

::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    Divergence occured in 1 regions.
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing
    relative to minimum,and the HPWL has significantly worsened.

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.
    Re-run with a smaller init_density_penalty value.

The placer gives a region its own bin grid and density, and here the region's few
registers against the whole core's logic did not converge. We did not change the placer's
step settings blindly. The region section is not in the floorplan script, and the placement
goes on without it (run top-51 tries timing-driven global placement instead).
