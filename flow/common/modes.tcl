# Timing modes and corners

set timing_corners {ss ff}
set timing_modes {func shift}

# Read each corner's views, with the standard cells ahead of the macros
# Each scene picks its own files, so no corner is named while they are read.
proc read_corner_views {} {
  foreach corner $::timing_corners {
    foreach lib [env_words LIB_FILES_[string toupper $corner]] {
      read_liberty $lib
    }
  }
  foreach pattern [env_words DONT_USE_CELLS] {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
}

# Read both modes' constraints, and time each mode at each corner as a scene of its own
# The functional mode holds scan_en at 0, as in operation and at sign-off, so setup repair works on functional paths
# alone. The shift mode leaves scan_en free at the test rate, so hold repair covers the chains and the enable's own
# transitions. Each scene has its own copy of the constraints, as sign-off has.
proc read_modes {} {
  foreach corner $::timing_corners {
    foreach mode $::timing_modes {
      read_sdc -mode ${mode}_$corner $::env(SDC_[string toupper $mode])
    }
  }
  foreach corner $::timing_corners {
    foreach mode $::timing_modes {
      define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [env_words LIB_FILES_[string toupper $corner]]
    }
  }
  set_mode func_ss
  puts "timing: [join [lmap scene [get_scenes] {get_name $scene}] {, }]"
}

# Run a command in every mode
proc in_every_mode {command} {
  foreach corner $::timing_corners {
    foreach mode $::timing_modes {
      set_mode ${mode}_$corner
      uplevel #0 $command
    }
  }
  set_mode func_ss
}
