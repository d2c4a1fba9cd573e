# Timing corners

# Read each corner's views, named in CORNERS, from LIB_FILES_<CORNER>
# Corners must be named before the first Liberty file, so the stages that use them pass LIB_FILES empty to the setup.
proc read_corner_libraries {} {
  set corners [env_words CORNERS]
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [env_words LIB_FILES_[string toupper $corner]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach pattern [env_words DONT_USE_CELLS] {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
  puts "corners: [join $corners {, }]"
}
