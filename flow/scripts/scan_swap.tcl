set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm $::env(FDT_SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
  utl::error FLW 910 "no scan enable port $::env(FDT_SCAN_ENABLE)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(FDT_SCAN_ENABLE)]
  $enable_port connect $enable_net
}

# First stages of synchronizers are named in FDT_SCAN_SKIP and stay plain. Flops with an
# asynchronous set or clear have no scan twin and are left as they are.
set skip_patterns [expr {[info exists ::env(FDT_SCAN_SKIP)] ? $::env(FDT_SCAN_SKIP) : {}}]

# FLOPS TO SWAP
set swaps {}
set skipped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive flavour]} {
    continue
  }
  set name [$inst getName]
  set listed 0
  foreach pattern $skip_patterns {
    if {[string match $pattern $name]} {
      set listed 1
    }
  }
  if {$listed} {
    incr skipped
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "no scan twin for $master_name ($name)"
  }
  lappend swaps [list $inst $twin]
}

# REBUILD
# A scan flop has two more pins than its plain twin, so each flop is rebuilt under its own name
# instead of swapping the master. Scan inputs stay open until the chains are stitched.
foreach swap $swaps {
  lassign $swap inst twin
  set name [$inst getName]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 912 "$name has no pin $pin"
    }
    dict set nets $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  $scan_inst setOrient $orient
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
}

utl::info FLW 913 "scan swap: [llength $swaps] flops replaced, $skipped left out by name"
