# TRUNK RULE AHEAD OF GLOBAL ROUTE
# With overflow left at placement, the global router takes the trunk rule off the clock nets
# in congested gcells a few at a time and starts its extra iterations again after each batch:
# run top-20 removed it from 411 nets in 29 batches in an hour and had not ended. With
# FDT_TRUNK_RULE=off the rule is taken off every net here, so that the route ends; the clock
# nets then route at the default spacing on their clock layers.
if {[info exists ::env(FDT_TRUNK_RULE)] && $::env(FDT_TRUNK_RULE) eq "off"} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  utl::warn FLW 962 "trunk rule taken off $cleared clock nets ahead of global route (FDT_TRUNK_RULE=off)"
}
