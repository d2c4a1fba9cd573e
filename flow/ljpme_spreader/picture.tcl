# Top clock picture from DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# keep the wires of the clock nets alone, so that the H-tree and the strips' trees show over the cells
set kept 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr kept
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "picture: wires of $kept clock nets kept"

# hide the layers that the clock trees leave alone, among them the partitions' supply pins on M5 and the bump grid
set options {}
foreach layer {M1 M2 M3 M5 M8 M9 V1 V2 V3 V4 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options $::env(IMAGE_FILE)
puts "picture: $::env(IMAGE_FILE)"
