# Layout picture of a DEF, drawn by openroad with QT_QPA_PLATFORM=offscreen

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -width $width $::env(IMAGE_FILE)
