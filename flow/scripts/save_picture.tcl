# Layout picture

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
# Draw at 1.5 um a pixel unless asked, to keep the picture small
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 1.5}]
save_image -resolution $resolution $::env(IMAGE_FILE)
puts "Picture: $::env(IMAGE_FILE)"
