# ============================================================================
# picture.tcl: layout picture of a placed or routed level
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

read_physical
read_def $::env(PICTURE_DEF)

if {[info exists ::env(PICTURE_WIDTH)]} {
  set picture_width $::env(PICTURE_WIDTH)
}

# cells, macros and pins without the supply straps
save_image -width $picture_width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Instances/StdCells/* true} \
  -display_option {Misc/Detailed\ view true} \
  -display_option {Misc/Scale\ bar true} \
  $::env(PICTURE)
