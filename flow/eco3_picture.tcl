# Picture of ECO 3's layout, its added cells and their nets highlighted

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Collect the ECO's cells from its lists
set block [ord::get_db_block]
set selections {}
foreach list_file $::env(PICTURE_CELLS) {
  set file [open $list_file]
  foreach name [split [string trim [read $file]] \n] {
    set inst [$block findInst $name]
    if {$name eq "" || $inst eq "NULL"} continue
    lappend selections "select -type Inst -name {$name} -highlight 0"
    set output [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    lappend selections "select -type Net -name {[$output getName]} -highlight 1"
  }
  close $file
}

# Draw the whole die with the cells marked
set resolution [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / $::env(PICTURE_WIDTH)}]
gui::show "
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Nets/Signal} visible true
  gui::set_display_controls {Shape Types/*} visible true
  [join $selections \n]
  save_image -resolution $resolution $::env(PICTURE_PNG)
" false
puts "picture: $::env(PICTURE_PNG), [llength $selections] selections"
