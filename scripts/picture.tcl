foreach name {PICTURE_DEF PICTURE_PNG PICTURE_LEFS} {
  if {![info exists ::env($name)]} {
    puts "picture: $name is not set"
    exit 1
  }
}

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
set supplies [expr {[info exists ::env(PICTURE_SUPPLIES)] ? $::env(PICTURE_SUPPLIES) : 1}]
gui::set_display_controls "Nets/Power" visible $supplies
gui::set_display_controls "Nets/Ground" visible $supplies
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Pin Markers" visible true

set block [ord::get_db_block]
set die [$block getDieArea]
set width_um [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}]
set pixels [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
file mkdir [file dirname $::env(PICTURE_PNG)]
save_image -resolution [expr {$width_um / $pixels}] $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  puts "picture: $::env(PICTURE_PNG) was not written"
  exit 1
}
puts "picture: $::env(PICTURE_PNG)"
