# The partition's LEF for the top, the same at every stage of the partition's flow.
#
# write_abstract_lef -bloat_occupied_layers obstructs each occupied layer over the bounding box
# of the block's shapes. That box grows as the partition is placed and routed (on the routed
# partition it reaches 0.427 um from the west and east edges, on the floorplan 1.08 um), so a
# top built on an earlier stage's LEF would hold another LEF than the routed one. Here every
# routing layer of the partition, up to MAX_ROUTING_LAYER, is first covered by an obstruction
# over the whole die; the box is then the die at every stage, and the LEF depends only on the
# die, the pins (fixed at floorplan) and the layers. The top routes over the partition on the
# layers above it alone and reaches the pins from outside, as it did on the routed LEF. The
# obstructions are removed again, so the caller's database is left as it was.
proc fdt_write_partition_lef {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  if {$top eq "NULL"} {
    error "FDT partition LEF: no layer $::env(MAX_ROUTING_LAYER)"
  }
  set covers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getRoutingLevel] > [$top getRoutingLevel]} {
      continue
    }
    lappend covers [odb::dbObstruction_create $block $layer \
                      [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  }
  if {[llength $covers] == 0} {
    error "FDT partition LEF: no routing layer up to $::env(MAX_ROUTING_LAYER)"
  }
  write_abstract_lef -bloat_occupied_layers $path
  foreach cover $covers {
    odb::dbObstruction_destroy $cover
  }
  puts "FDT partition LEF: $path, [llength $covers] routing layers covered up to $::env(MAX_ROUTING_LAYER)"
}
