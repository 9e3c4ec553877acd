foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

save_image -width 1600 \
  -display_option {Rows/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/names false} \
  -display_option {Blockages/Placement true} \
  -display_option {Misc/Regions true} \
  $::env(FLOW_PICTURE)
