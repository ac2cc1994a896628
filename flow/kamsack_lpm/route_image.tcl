foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Slices, cells and signal wires, without supply straps, fill or names
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
