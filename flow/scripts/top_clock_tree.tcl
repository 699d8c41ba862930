# CLOCK WIRE ESTIMATE
# Clock nets above the leaves are routed on M5 and M6, so the tree is built against M5's
# resistance rather than the platform's average clock wire.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set ::top_divider_nets {}
set ::top_divider_pins {}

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
  lappend ::top_divider_pins [get_pins [$keep getName]/CLK] [get_pins $mux_name/A1]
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

# CLOCK TRUNK
# A fixed H trunk from the north-centre pin: one drop to the spine, two arms, four
# branch points and eight taps along the spine, below the FIFO SRAMs. Each branch point also
# feeds its partition's clock pin through a buffer of its own above the pin, and a buffer
# beside the pin clocks the two divider registers and their muxes' test inputs. The tree
# builder builds only below the taps, and the trunk nets below the pin's own net are kept from
# it. The pin's net stays with the builder, which finds the clock's other nets from it. The
# trunk is built of BUFx16f, since the builder passes over any net that already holds one of
# its own buffer cells (CTS-0105), which left every tap without a tree.
set ::top_trunk_cell BUFx16f_ASAP7_75t_SL
set spine_y $::env(FDT_TRUNK_SPINE_Y)
set root_net [[$block findBTerm clk_core] getNet]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_left}]
set tap_width [expr {$core_width / 8.0}]

# Instance names may hold a slash, so the loads are kept as timing pins.
proc top_is_gate {pin} {
  return [string match ICG* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]
}

proc top_is_falling {pin} {
  return [regexp {^(DFFL|SDFL)} [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]
}

set gate_loads [lrepeat 8 {}]
set free_loads [lrepeat 8 {}]
set fall_loads [lrepeat 8 {}]
set partition_pins {}
foreach pin [get_pins -of_objects [get_nets [$root_net getName]]] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  if {$pin in $::top_divider_pins} {
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] getName] eq "fdt_dec"} {
    lappend partition_pins $pin
    continue
  }
  set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  set tap [expr {min(7, max(0, int(($x - $core_left) / $tap_width)))}]
  if {[top_is_gate $pin]} {
    lset gate_loads $tap [concat [lindex $gate_loads $tap] [list $pin]]
  } elseif {[top_is_falling $pin]} {
    lset fall_loads $tap [concat [lindex $fall_loads $tap] [list $pin]]
  } else {
    lset free_loads $tap [concat [lindex $free_loads $tap] [list $pin]]
  }
}

# The flow sources this script inside a procedure, so the trunk's cell and nets are kept as
# globals for the procedure below.
set ::top_trunk_nets {}
# The buffer goes in front of the loads on the net they share. insert_buffer adds a suffix to
# the names it is given, so the buffer is found from its loads.
proc trunk_buffer {name net_name x y loads {skip 1}} {
  set source [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
  insert_buffer -net [get_nets [$source getName]] -load_pins $loads -buffer_cell $::top_trunk_cell \
    -location [list $x $y] -buffer_name $name -net_name $net_name
  set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
  set inst [[$net getFirstOutput] getInst]
  if {$skip} {
    lappend ::top_trunk_nets [$net getName]
  }
  return [get_pins [$inst getName]/A]
}

# Split taps
# Each tap is three branches: the clock gates, the free rising-edge registers and the free
# falling-edge registers. The builder then balances each group alone, and the free branches are
# delayed after the tree by the depth of a gate and its subtree (top_clock_repair.tcl). On one
# shared tap net the gated registers came about 120 ps after the free ones, with the builder's
# latency balancing off. The falling edge runs about 10% slower than the rising edge through
# every buffer at SS, so the tracker SRAMs' falling-edge input registers came 40 to 50 ps after
# the rising-edge registers of the same tree (run top-37).
utl::info FLW 966 [format "trunk loads: %d partition pins, gates %s, rising %s and falling %s registers at the taps" \
  [llength $partition_pins] [join [lmap loads $gate_loads {llength $loads}] /] \
  [join [lmap loads $free_loads {llength $loads}] /] [join [lmap loads $fall_loads {llength $loads}] /]]
set tap_inputs [lrepeat 8 {}]
for {set tap 0} {$tap < 8} {incr tap} {
  set x [expr {$core_left + ($tap + 0.5) * $tap_width}]
  foreach kind {gates free fall} loads [list [lindex $gate_loads $tap] [lindex $free_loads $tap] [lindex $fall_loads $tap]] {
    if {[llength $loads]} {
      lset tap_inputs $tap [concat [lindex $tap_inputs $tap] \
        [list [trunk_buffer clock_${kind}_$tap clock_${kind}_net_$tap $x $spine_y $loads 0]]]
    }
  }
}

# Partition branches
set partition_inputs [lrepeat 4 {}]
foreach pin $partition_pins {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set box [[$inst findITerm clk_core] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[ord::dbu_to_microns [$box yMax]] + 3.0}]
  set branch [expr {min(3, max(0, int(($x - $core_left) / ($core_width / 4.0))))}]
  set name [$inst getName]
  lset partition_inputs $branch [concat [lindex $partition_inputs $branch] \
    [list [trunk_buffer ${name}_clock_buffer ${name}_clock_net $x $y [list $pin]]]]
}

# Branch points, arms, drop and root
set branch_inputs {}
for {set branch 0} {$branch < 4} {incr branch} {
  set x [expr {$core_left + ($branch + 0.5) * $core_width / 4.0}]
  set loads [concat {*}[lrange $tap_inputs [expr {2 * $branch}] [expr {2 * $branch + 1}]] [lindex $partition_inputs $branch]]
  lappend branch_inputs [trunk_buffer clock_branch_$branch clock_branch_net_$branch $x $spine_y $loads]
}
set arm_inputs {}
for {set arm 0} {$arm < 2} {incr arm} {
  set x [expr {$core_left + ($arm + 0.5) * $core_width / 2.0}]
  lappend arm_inputs [trunk_buffer clock_arm_$arm clock_arm_net_$arm $x $spine_y [lrange $branch_inputs [expr {2 * $arm}] [expr {2 * $arm + 1}]]]
}
set drop_input [trunk_buffer clock_drop clock_drop_net $root_x $spine_y $arm_inputs]

# Divider node and root
# The divided trees start at their muxes in the centre and span the die, about 340 ps at SS
# with no trunk of their own, so the dividers are clocked from the root buffer's net, ahead of
# the drop, and the taps get delay to match after the tree is built (top_clock_repair.tcl).
# Hung on the pin's own net beside the root buffer, this buffer made the partition pins about
# 40 ps later, since the port's driver is a BUFx4.
set root_y [expr {[ord::dbu_to_microns [$pin_box yMin]] - 4.0}]
set divider_input [trunk_buffer clock_divider clock_divider_net [expr {$root_x - 4.0}] $root_y $::top_divider_pins]
trunk_buffer clock_root clock_root_net $root_x $root_y [list $drop_input $divider_input]

# Divided clocks
# The clk_qtr registers sit almost all behind the four gates at the capture FIFOs, so the free
# registers of a divided clock get a branch buffer of their own, one for each edge, delayed
# after the tree like a tap's. The gates stay on the mux output: a split buffer there, with a
# gate branch below it, put clk_qtr's mean 63 ps later. clk_half has no gates and two branches,
# the receive registers on the rising edge and the FIFO SRAM input registers on the falling
# edge.
foreach mux_name $::env(FDT_CLOCK_MUXES) {
  set net [get_nets -of_objects [get_pins $mux_name/Y]]
  set gates {}
  set free {}
  set fall {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[top_is_gate $pin]} {
      lappend gates $pin
    } elseif {[top_is_falling $pin]} {
      lappend fall $pin
    } else {
      lappend free $pin
    }
  }
  regsub -all {[^A-Za-z0-9]} $mux_name _ label
  lassign [[[sta::sta_to_db_pin [get_pins $mux_name/Y]] getInst] getLocation] x y
  set groups [lsearch -all -not [list [llength $gates] [llength $free] [llength $fall]] 0]
  if {[llength $groups] > 1} {
    foreach kind {free fall} loads [list $free $fall] {
      if {[llength $loads]} {
        trunk_buffer ${label}_$kind ${label}_${kind}_net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $loads 0
      }
    }
  }
  utl::info FLW 967 "$mux_name: [llength $gates] clock gates on the mux output, [llength $free] rising and [llength $fall] falling free registers"
}

foreach name $::top_trunk_nets {
  [$block findNet $name] setSigType CLOCK
}
set_cts_config -skip_nets $::top_trunk_nets
utl::info FLW 965 "clock trunk of [llength $::top_trunk_nets] nets"
