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
  set defined [lmap scene [get_scenes] {get_name $scene}]
  foreach corner $::timing_corners {
    foreach mode $::timing_modes {
      if {"${mode}_$corner" ni $defined} {
        define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [env_words LIB_FILES_[string toupper $corner]]
      }
    }
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    read_modes_by_corner
  }
  set_mode func_ss
  puts "timing: [join [lmap scene [get_scenes] {get_name $scene}] {, }]"
}

# Read each mode's constraints again with its own scene alone in view
# The port budgets reference the register nearest the mean clock arrival. Sign-off times one corner at a time and
# so picks that register at each corner, while a read with every scene, or before any, picked one register for all,
# and the fast corner's hold on the partition's inputs read 6.7 ps better in the flow than at sign-off (run s14).
# Call it again whenever the parasitics change, so that the pick follows them.
proc read_modes_by_corner {} {
  rename ::sta::scenes ::sta::scenes_all
  set status [catch {
    foreach corner $::timing_corners {
      foreach mode $::timing_modes {
        set scene_name ${mode}_$corner
        set own_scene {}
        foreach scene [::sta::scenes_all] {
          if {[$scene name] eq $scene_name} {
            lappend own_scene $scene
          }
        }
        if {[llength $own_scene] == 0} {
          error "timing: no scene $scene_name"
        }
        set own_scene [lrange $own_scene end end]
        proc ::sta::scenes {} [list return $own_scene]
        read_sdc -mode $scene_name $::env(SDC_[string toupper $mode])
      }
    }
  } message options]
  catch {rename ::sta::scenes {}}
  rename ::sta::scenes_all ::sta::scenes
  if {$status} {
    return -options $options $message
  }
  in_every_mode {set_propagated_clock [all_clocks]}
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
