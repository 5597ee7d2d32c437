# ==============================================================================
# top_scenes.tcl : dfi_gearbox modes at the slow and fast corners
# ==============================================================================

# The slow views are read first, so pins and functions come from them. The
# register file has one view, which both corners share.
set ::scene_libs(ss) {}
set ::scene_libs(ff) {}
foreach corner {ss ff} variable {SLOW_LIB_FILES FAST_LIB_FILES} {
  foreach lib $::env($variable) {
    if {[lsearch -exact $::scene_libs(ss) $lib] < 0} {
      read_liberty $lib
    }
    lappend ::scene_libs($corner) $lib
  }
}
