# CLOCK WIRE ESTIMATE
# Clock nets above the leaves are routed on M5 and M6, so the tree is built against M5's
# resistance rather than the platform's average clock wire.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set ::top_divider_nets {}

proc top_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The nets from a divider register to its clock mux, mux end first, through inverters and
# buffers.
proc top_divider_path {mux_name} {
  set block [ord::get_db_block]
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    utl::error FLW 950 "no clock mux $mux_name"
  }
  set net [[$mux findITerm B1] getNet]
  set path {}
  while {1} {
    set driver [top_driver $net]
    if {$driver eq ""} {
      utl::error FLW 951 "the functional input of $mux_name has no driver"
    }
    lappend path [list $net $driver]
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $path
    }
    if {![regexp {^(INV|BUF)} $master]} {
      utl::error FLW 952 "$mux_name is fed by $master, not by a divider register through inverters"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# DIVIDERS
# Each divider register is tapped from the trunk after the tree is built (top_clock_repair.tcl),
# so its divided branch starts ahead of the first tree buffer. Here the register and the
# inverters after it are upsized, and each drives only the next stage of the clock path, with
# its data loads behind a buffer. Those loads are launched about one insertion early and get
# their hold margin from repair.
proc top_split_data_loads {net keep name} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $keep} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads]} {
    insert_buffer -net [get_nets [$net getName]] -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name ${name}_buffer -net_name $name
  }
}

foreach mux_name $::env(FDT_CLOCK_MUXES) {
  set keep [$block findInst $mux_name]
  set clock_nets {}
  foreach step [top_divider_path $mux_name] {
    lassign $step net driver
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      replace_cell [$driver getName] SDFHx4_ASAP7_75t_L
    } elseif {[string match INV* $master]} {
      replace_cell [$driver getName] INVx4_ASAP7_75t_L
    } else {
      replace_cell [$driver getName] BUFx4_ASAP7_75t_L
    }
    regsub -all {[^A-Za-z0-9]} [$net getName] _ label
    top_split_data_loads $net $keep ${label}_data
    lappend clock_nets [$net getName]
    set keep $driver
  }
  # Hold repair would otherwise buffer these nets for the data loads and delay the clock. They
  # are marked after the tree is built, since the tree builder stops on a marked net.
  lappend ::top_divider_nets {*}$clock_nets
  utl::info FLW 953 "$mux_name: divider path [llength $clock_nets] nets, kept for the clock"
}

# TEST MODE
# test_mode is held at 0 in the flow's constraints, so placement repair saw no slew on it and
# left one unbuffered net from the west pin to the partitions and the clock muxes (4.5 ns at
# sign-off, run top-21). It is repaired with the case analysis lifted, once the dividers' data
# loads are behind their buffers: repaired before, the /2 register's output got a buffer tree
# that put its mux five nets away (run top-23).
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own with the partitions, which clocks
# them apart from the input registers beside them. Each clock pin gets a buffer of its own
# beside the macro's edge, whose input is taken off before the tree is built and joined
# afterwards to the tree (top_clock_repair.tcl). Joined to a shared leaf net, an SRAM's clock
# arrived 263 ps after its compare registers' at SS, with a 380 ps slew (run top-14).
set ::top_sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeregfile_128x64 fakeram7_256x256}} {
    continue
  }
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    if {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax]} {
      set x [expr {[ord::dbu_to_microns [$macro xMin]] - 2.0}]
    } else {
      set x [expr {[ord::dbu_to_microns [$macro xMax]] + 2.0}]
    }
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    regsub -all {[^A-Za-z0-9]} $pin_name _ label
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell BUFx12_ASAP7_75t_SL -location [list $x $y] \
      -buffer_name ${label}_clock -net_name ${label}_clock
    set input [[[$iterm getNet] getFirstOutput] getInst]
    lappend ::top_sram_pins [$input findITerm A] $iterm
    [$input findITerm A] disconnect
  }
}
utl::info FLW 958 "[expr {[llength $::top_sram_pins] / 2}] SRAM clock buffers held off the tree"
