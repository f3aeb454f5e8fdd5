# ==============================================================================
# picture.tcl - layout picture of a DEF
# ==============================================================================

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)
save_image -width 1400 $::env(IMAGE_FILE)
