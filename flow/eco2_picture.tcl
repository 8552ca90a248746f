# Picture of ECO 2's layout, its cells and nets highlighted

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole die with the reset tree and the clock entry buffers marked
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / $::env(PICTURE_WIDTH)}]
gui::show "
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Nets/Signal} visible true
  gui::set_display_controls {Shape Types/*} visible true
  select -type Net -name reset_* -highlight 1
  select -type Inst -name reset_* -highlight 0
  select -type Inst -name *clk_entry_buffer -highlight 0
  save_image -resolution $resolution $::env(PICTURE_PNG)
" false
puts "picture: $::env(PICTURE_PNG)"
