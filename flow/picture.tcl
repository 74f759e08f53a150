# ============================================================================
# picture.tcl
# Small layout picture for the README
# ============================================================================

read_db $::env(PICTURE_ODB)

save_image -resolution 4.0 $::env(PICTURE_PNG)
