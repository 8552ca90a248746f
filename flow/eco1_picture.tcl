# Picture of the ECO's layout, new cells highlighted

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the west part of the die, where the new cone and the registers it feeds lie, with the ECO's
# cells highlighted
lassign $::env(PICTURE_AREA) x0 y0 x1 y1
set resolution [expr {double($x1 - $x0) / $::env(PICTURE_WIDTH)}]
gui::show "
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Layers/Metal2} visible true
  gui::set_display_controls {Layers/Metal3} visible true
  gui::set_display_controls {Layers/Metal4} visible true
  gui::set_display_controls {Layers/Metal5} visible true
  gui::set_display_controls {Nets/Signal} visible false
  gui::set_display_controls {Shape Types/*} visible true
  select -type Inst -name eco1_* -highlight 0
  save_image -area {$x0 $y0 $x1 $y1} -resolution $resolution $::env(PICTURE_PNG)
" false
puts "picture: $::env(PICTURE_PNG)"
