# ============================================================================
# picture.tcl
# Small layout picture for the README
# ============================================================================

read_db $::env(PICTURE_ODB)

# The view needs the GUI's display controls, which exist only inside
# gui::show; supply nets and fill cells are hidden so that the units and
# the signal routing show
gui::show {
  gui::fit
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  save_image -resolution 2.5 $::env(PICTURE_PNG)
} false
