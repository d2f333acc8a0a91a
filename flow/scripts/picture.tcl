# ============================================================================
# picture.tcl : layout picture of a database for the run records
# ============================================================================

read_db $::env(PICTURE_DB)

save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(PICTURE_PNG)
