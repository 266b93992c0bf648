# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width 1600 $::env(IMAGE_FILE)

# Shrink the picture and reduce it to 16 colours, which keeps a routed level's
# picture small enough to commit. It is drawn wider first, since the viewer
# leaves out cells narrower than a pixel.
exec convert $::env(IMAGE_FILE) -resize 1200x -colors 16 PNG8:$::env(IMAGE_FILE)
