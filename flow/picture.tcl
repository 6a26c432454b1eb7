source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros and pins without the supply grid; at coarser scales the
# viewer leaves the standard cells out
save_image -resolution $picture_resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PICTURE)
