source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco.odb 5_1_grt.sdc

# DETAILED ROUTE OF THE ECO
# The router keeps every wire that the repair left and joins the nets that lost theirs. It can
# still stop on a pin whose old wire it cannot reach from an access point (DRT-1231). The pin's
# net is then added to a list of nets that lose their wires here, and make runs this session
# again.
set block [ord::get_db_block]

set strip_list $::env(RESULTS_DIR)/5_2_eco_strip.txt
if {[file exists $strip_list]} {
  set list_file [open $strip_list]
  foreach name [split [string trim [read $list_file]] \n] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    utl::info FLW 920 "$name loses its wire after DRT-1231 in an earlier attempt"
  }
  close $list_file
}

# With FDT_ECO_UNROUTE set to all, every signal net loses its wire and the router starts again
# from the guides that the repair session left. Both routes of run dec-11 that kept the old
# wires stopped with DRT-1231 in their third pass.
if {[info exists ::env(FDT_ECO_UNROUTE)] && $::env(FDT_ECO_UNROUTE) eq "all"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  utl::info FLW 922 "$unrouted nets lose their wires ahead of detailed route"
}

utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -droute_end_iter 64 -verbose 1
} message]
set output [utl::teeStringEnd]
if {$failed} {
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$split - 1}]]]]
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    set list_file [open $strip_list a]
    puts $list_file [$net getName]
    close $list_file
    utl::error FLW 921 "DRT-1231 on $pin_name: [$net getName] added to $strip_list"
  }
  error $message
}

if {[detailed_route_num_drvs] > 0} {
  utl::error FLW 917 "[detailed_route_num_drvs] routing violations after the ECO"
}
if {![design_is_routed]} {
  utl::error FLW 919 "unrouted nets after the ECO"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
