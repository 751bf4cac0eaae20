# Layout picture from a DEF

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Draw the supply grid alone, or cells, macros and pins without the straps
# that would hide them
if {[info exists ::env(LAYOUT_GRID)] && $::env(LAYOUT_GRID)} {
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  save_image -resolution 0.08 $::env(LAYOUT_IMAGE)
} else {
  set resolution 0.1
  if {[info exists ::env(LAYOUT_RESOLUTION)]} {
    set resolution $::env(LAYOUT_RESOLUTION)
  }
  save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(LAYOUT_IMAGE)
}
puts "Picture written to $::env(LAYOUT_IMAGE)"
