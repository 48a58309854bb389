# LAYOUT PICTURE
# Without the GUI, the script reads the database and runs itself again inside an offscreen GUI.
if {![gui::enabled]} {
  read_db $::env(IMAGE_ODB)
  gui::show "source [info script]" false
  exit
}

# MACROS, CELLS AND PORTS
# Wiring stays hidden, since at this scale it covers the macro bands and the units. Signal nets stay on, because
# the GUI draws port markers only with the pin names control and only for visible nets.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Shape Types/Pin Names" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Rulers" visible true

# UNITS
# registers of each unit
set units {
  0 {u_xbar.*} crossbar
  1 {g_direct*} "direct banks"
  2 {g_overflow*} "overflow banks"
  3 {u_ingress.* u_admit.*} "capture, admission"
  4 {u_drain.* u_csr.* u_cdc.*} "drain, APB"
  6 {u_sampler.*} sampler
}
foreach {group patterns label} $units {
  foreach pattern $patterns {
    if {![select -type Inst -name $pattern -highlight $group]} {
      utl::error FLW 968 "No instances match $pattern in $::env(IMAGE_ODB)."
    }
  }
}
gui::clear_selections

# PORT SIDES, KEY AND SCALE
# labels outside the die
set block [ord::get_db_block]
set die [$block getDieArea]
set x0 [ord::dbu_to_microns [$die xMin]]
set y0 [ord::dbu_to_microns [$die yMin]]
set x1 [ord::dbu_to_microns [$die xMax]]
set y1 [ord::dbu_to_microns [$die yMax]]
set xc [expr {($x0 + $x1) / 2}]
set yc [expr {($y0 + $y1) / 2}]
add_label -position [list [expr {$x0 - 8}] $yc] -anchor "right center" -color white "tuple stream"
add_label -position [list [expr {$x1 + 8}] $yc] -anchor "left center" -color white "result, APB"
add_label -position [list $xc [expr {$y1 + 8}]] -anchor "bottom center" -color white "clk, rst_n"
add_label -position [list $xc [expr {$y0 - 8}]] -anchor "top center" -color white "scan"

# key, 2.5 um per character
set colours {green yellow cyan magenta red dark_green dark_magenta}
set x $x0
foreach {group patterns label} $units {
  add_label -position [list $x [expr {$y0 - 22}]] -anchor "left center" -color [lindex $colours $group] $label
  set x [expr {$x + 2.5 * [string length $label] + 8}]
}
gui::add_ruler $x0 [expr {$y1 + 8}] [expr {$x0 + 50}] [expr {$y1 + 8}]

# margin for the labels
set area [list [expr {$x0 - 45}] [expr {$y0 - 30}] [expr {$x1 + 45}] [expr {$y1 + 15}]]
set width [expr {[lindex $area 2] - [lindex $area 0]}]
save_image -area $area -resolution [expr {$width / 1000.0}] $::env(IMAGE_PNG)
