# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode the gated
# registers would be untimed. This reads the session's corners with the *_SEQ_* libraries taken
# from copies in lib_dir that drop the clock gates' arc condition.
proc read_shift_libraries {lib_dir} {
  file mkdir $lib_dir
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
      if {[string match *_SEQ_* [file tail $lib_file]]} {
        set source_lib [open $lib_file]
        set text [read $source_lib]
        close $source_lib
        set lib_file $lib_dir/[file tail $lib_file]
        set copy [open $lib_file w]
        puts -nonewline $copy [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
        close $copy
      }
      read_liberty -corner $corner $lib_file
    }
  }
}

# The clock gate enables carry functional setup that a shift session does not time. This marks
# their nets do-not-touch, so that hold repair puts no buffer on them, and returns the nets.
proc protect_gate_enables {block} {
  set enables {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set enable [[$inst findITerm ENA] getNet]
      if {$enable ne "NULL"} {
        $enable setDoNotTouch 1
        lappend enables $enable
      }
    }
  }
  return $enables
}
