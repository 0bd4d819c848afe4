# Clock tree picture

read_db $::env(PICTURE_DB)
set picture $::env(PICTURE_FILE)

# Draw the clock nets over the placement
# The tree's nets are drawn as flight lines, green where the tree builder made
# them and yellow where the flow buffered the clock gates' registers, with the
# tree's buffers and the gates highlighted.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Net -name {clknet*} -highlight 0
  select -type Net -name {gated_leaf*} -highlight 1
  select -type Net -name {*gated_clk *_clk} -highlight 1
  select -type Inst -name {clkbuf*} -highlight 2
  select -type Inst -name {gated_leaf*} -highlight 3
  select -type Inst -name {*gate/u_cell} -highlight 4
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 480.0}] $::picture
  exit
} false
puts "tpa: clock picture written to $picture"
