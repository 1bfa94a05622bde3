foreach lef $env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $env(IMAGE_DEF)

# The supply grid would hide the cells.
save_image -resolution $env(IMAGE_RESOLUTION) \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Scale bar} true} $env(IMAGE_PNG)
