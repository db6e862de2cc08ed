set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $kit/lef/fakeram_256x64.lef
read_def $::env(DEF)

# The changed nets and the used spares are highlighted on the layers that the change drew on, with
# every other net hidden.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options -display_option [list Layers/$layer [expr {$layer in $::env(LAYERS) ? "true" : "false"}]]
}
foreach kind {Signal Power Ground Clock} {
    lappend options -display_option [list Nets/$kind false]
}
set list [open $::env(NETS)]
foreach name [split [string trim [read $list]] \n] {
    select -type Net -name $name -highlight 0
}
close $list
foreach name $::env(CELLS) {
    select -type Inst -name $name -highlight 1
}
save_image -width 700 -area $::env(AREA) {*}$options $::env(IMAGE)
