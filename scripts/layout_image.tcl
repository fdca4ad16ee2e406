# ======================================================================
# layout_image.tcl  Placement picture of a database
# ======================================================================
# Usage: openroad -exit scripts/layout_image.tcl with LAYOUT_DB and
# LAYOUT_PNG in the environment. Power nets and routing are hidden so
# that macros, partitions and the placed cells stand out; LAYOUT_ROUTING=1
# shows the signal and clock wires as well. LAYOUT_HEIGHT sets the
# picture's height in pixels (default 600).

read_db $::env(LAYOUT_DB)

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set pixels [expr {[info exists ::env(LAYOUT_HEIGHT)] ? $::env(LAYOUT_HEIGHT) : 600}]
set resolution [expr {$height / double($pixels)}]

set commands {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/StdCells/*/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
}
if {[info exists ::env(LAYOUT_ROUTING)] && $::env(LAYOUT_ROUTING)} {
  append commands {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
  }
}
append commands "\nsave_image -resolution $resolution $::env(LAYOUT_PNG)"
gui::show $commands false
