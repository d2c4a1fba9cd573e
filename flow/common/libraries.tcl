# Libraries and parasitics

proc env_words {name} {
  if {![info exists ::env($name)]} {
    return {}
  }
  return [regexp -all -inline {\S+} $::env($name)]
}

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat [env_words SC_LEF] [env_words ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  foreach lib [env_words LIB_FILES] {
    read_liberty $lib
  }
  foreach pattern [env_words DONT_USE_CELLS] {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
}

proc set_layer_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
