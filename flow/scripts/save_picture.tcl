# Layout picture

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -resolution 0.5 $::env(IMAGE_FILE)
puts "Picture: $::env(IMAGE_FILE)"
