# Picture of the layout for the documentation
#
# Run from the project root by 'make picture', with LAYOUT_PICTURE_LEFS,
# LAYOUT_PICTURE_DEF and LAYOUT_PICTURE_OUT in the environment.

foreach lef $::env(LAYOUT_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_PICTURE_DEF)

# Cells and macros with the lower wiring; the upper layers and the supply
# grid, which cover the macros, are hidden
set options {}
foreach layer {M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8 Pad} {
  lappend options [list "Layers/$layer" false]
}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Misc/Instances/Names} {
  lappend options [list $control false]
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width 640 {*}$arguments $::env(LAYOUT_PICTURE_OUT)
