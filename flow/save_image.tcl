foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells and macros alone, without supply straps, rows or tracks
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Shape\ Types/Routing/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
