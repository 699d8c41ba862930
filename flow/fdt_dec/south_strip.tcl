# SOUTH STRIP
# Hold repair buffers every flit input next to its port buffer, so most hold buffers land
# within 11 um of the south edge. A partial blockage holds global placement to 70% of that
# strip's sites to leave them room. Detailed placement would treat it as a full blockage, so
# the hook after global placement removes it.
set core [[ord::get_db_block] getCoreArea]
set x_min [ord::dbu_to_microns [$core xMin]]
set y_min [ord::dbu_to_microns [$core yMin]]
set x_max [ord::dbu_to_microns [$core xMax]]
set depth [expr {40 * 0.27}]
create_blockage -region [list $x_min $y_min $x_max [expr {$y_min + $depth}]] -max_density 70
