set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF_FILE)

# The picture shows the SRAM tiers, the placed cells and the top supply grid.
# Signal and clock wiring and the lower metals would cover the rest at this
# size, so they are left out.
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1200}]
set options {}
foreach kind {Signal Clock Reset Analog Scan} {
  lappend options -display_option [list Nets/$kind false]
}
foreach layer {M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $width {*}$options $::env(IMAGE)
