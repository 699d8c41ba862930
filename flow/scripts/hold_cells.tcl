# HOLD CELLS
# The kit's hold buffers HB1xp67 to HB4xp67 fall under the platform's dont-use pattern *xp*,
# which is there for the small xp33/xp5 logic cells. HB4xp67 gives 37.8 ps at FF (RVT, 10 ps
# slew, 0.72 fF) against BUFx2's 16.7 ps, for 1.4 times the area, so a hold repair that may use
# them needs far fewer cells: on top-44's tree, 1,158 hold buffers against 9,052 for the same
# hold at +0.7% against +0.8% area (run top-45). FDT_HOLD_CELLS names the cells that hold
# repair may use beyond DONT_USE_CELLS; empty, it uses none. Source this only where the session
# repairs nothing but hold: slew repair takes HB1xp67 as a wire buffer (run top-45's ECO).
if {[info exists ::env(FDT_HOLD_CELLS)] && $::env(FDT_HOLD_CELLS) ne ""} {
  set hold_cells [get_lib_cells $::env(FDT_HOLD_CELLS)]
  if {[llength $hold_cells] == 0} {
    utl::error FLW 1105 "no library cell matches FDT_HOLD_CELLS $::env(FDT_HOLD_CELLS)"
  }
  unset_dont_use $hold_cells
  utl::info FLW 1106 "hold repair may use [llength $hold_cells] cells of $::env(FDT_HOLD_CELLS)"
}
