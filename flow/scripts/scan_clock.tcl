# The instance that drives a net, or NULL
proc scan_driver {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# The clock gate or clock mux above a flop, found through the buffers of its tree
proc scan_gate {inst} {
  set cell [scan_driver [[$inst findITerm CLK] getNet]]
  while {$cell ne "NULL"} {
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master] || [string match AO22* $master]} {
      return [$cell getName]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set cell [scan_driver [$input getNet]]
  }
  return ungated
}
