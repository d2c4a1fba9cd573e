# Layout picture from DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# drop the supply wires from this session, so that cells and macros show
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
# write the picture, at 0.2 um a pixel unless the caller asks for another scale
set resolution 0.2
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE_FILE)
puts "picture: $::env(IMAGE_FILE)"
