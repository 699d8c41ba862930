set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set libraries [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_SS_nldm_2*.lib*]

# A named scene for the views written with -scene, the default one otherwise
if {[info exists ::env(VIEW_SCENE)] && $::env(VIEW_SCENE) ne ""} {
  define_corners $::env(VIEW_SCENE)
  foreach library $libraries {
    read_liberty -corner $::env(VIEW_SCENE) $library
  }
} else {
  foreach library $libraries {
    read_liberty $library
  }
}
