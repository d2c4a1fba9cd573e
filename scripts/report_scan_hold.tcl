# Hold from the scan input ports

source flow/common/libraries.tcl

proc fail {message} {
  puts "scan hold: $message"
  puts "scan hold: FAIL"
  exit 1
}

proc need_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    fail "no file $path"
  }
  return $path
}

# check the inputs before reading any of them
set level [need_env DESIGN_NAME]
set results [need_env RESULTS_DIR]
set corner [need_env CORNER]
set mode [need_env MODE]
set sdc_file [need_env SDC_FILE]
set database [expr {[info exists ::env(DB_FILE)] ? $::env(DB_FILE) : "$results/6_final.odb"}]
set parasitics [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : "$results/6_final.spef"}]
need_env TECH_LEF
need_env LIB_FILES
foreach path [concat [env_words TECH_LEF] [env_words SC_LEF] [env_words ADDITIONAL_LEFS] [env_words LIB_FILES] \
    $database $parasitics $sdc_file] {
  need_file $path
}

# load the routed level at the corner of LIB_FILES, in the mode of SDC_FILE
# The clock tree counts as built, so that the port budgets take the propagated mean arrival, as in sign-off.
read_libraries
read_db $database

# check that every placed cell with signal pins has a Liberty view
# Stop at a cell without one, because the timer would read it as a black box and still print slacks, other ones.
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set unmodelled {}
dict for {name master} $masters {
  set signal_pins [lmap term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set term
  }]
  if {[llength $signal_pins] > 0 && [llength [get_lib_cells -quiet */$name]] == 0} {
    lappend unmodelled $name
  }
}
if {[llength $unmodelled] > 0} {
  fail "no Liberty view of [join [lsort $unmodelled] {, }]"
}

read_spef $parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "scan hold: $level $corner $mode, $database, $parasitics, $sdc_file"

# Print the worst hold path from the given ports, optionally to given pins
proc report_worst {label from {to {}}} {
  set options [list -from $from -path_delay min -group_path_count 1 -sort_by_slack]
  if {[llength $to] > 0} {
    lappend options -to $to
  }
  set paths [find_timing_paths {*}$options]
  if {[llength $paths] == 0} {
    puts [format "scan hold: %-15s %-3s %-5s %-28s no timed path" $::level $::corner $::mode $label]
    return 0
  }
  set path [lindex $paths 0]
  puts [format "scan hold: %-15s %-3s %-5s %-28s %+8.2f ps  %s to %s" $::level $::corner $::mode $label \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  return 1
}

# report each scan port group
set scan_in [get_ports -quiet {scan_in[*]}]
set scan_en [get_ports -quiet scan_en]
if {[llength $scan_in] == 0 || [llength $scan_en] == 0} {
  fail "$level has no scan_in or scan_en port"
}
if {![report_worst "from scan_in" $scan_in]} {
  fail "no hold path from scan_in is timed"
}
report_worst "from scan_en" $scan_en
report_worst "from scan_in and scan_en" [concat $scan_in $scan_en]

# report the paths that end at the blocks' scan pins, where the level holds hardened blocks
set block_pins [get_pins -quiet {*/scan_in[*]}]
if {[llength $block_pins] > 0} {
  if {![report_worst "to the blocks' scan_in pins" [concat $scan_in $scan_en] $block_pins]} {
    fail "no hold path to the blocks' scan_in pins is timed"
  }
}
puts "scan hold: $level $corner $mode done"
exit 0
