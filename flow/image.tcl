# Layout picture

# Load the placed design
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach lef [glob $platform/lef/fakeregfile_*.lef] {
  read_lef $lef
}
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Save cells and macros
set commands {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
}
gui::show $commands false
