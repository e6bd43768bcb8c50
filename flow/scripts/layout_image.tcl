# LAYOUT PICTURE
# Reads a layout's DEF with its LEFs in OpenROAD and saves a picture of it, without the supply nets
# and with the instances. IMAGE_LEFS lists the macros' LEFs, IMAGE_WIDTH the width in pixels.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set options {}
foreach {control value} {"Nets/Power" false "Nets/Ground" false "Misc/Instances/Names" false} {
    lappend options -display_option [list $control $value]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
