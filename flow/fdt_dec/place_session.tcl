# Floorplan to detailed placement in one OpenROAD session, for CI: the stage scripts of the
# flow in their order, with the libraries read once.
set ::env(KEEP_VARS) 1
foreach stage {floorplan macro_place tapcell pdn global_place_skip_io io_placement global_place resize detail_place} {
  source $::env(SCRIPTS_DIR)/$stage.tcl
}
