# PORT PATHS
# The worst path of every data port bit, per data edge and check, one JSON report a line. Clocks and
# resets are left out, because the resets are bounded by set_max_delay alone.
set paths [open $::env(PATHS) w]
set report $::env(PATHS).part

proc write_path {port edge check args} {
    report_checks {*}$args -format json -digits 4 > $::report
    set stream [open $::report]
    set text [string trim [read $stream]]
    close $stream
    if {![string match "\{*" $text]} { error "$port $edge $check: $text" }
    puts $::paths [list $port $edge $check [string map {"\n" " "} $text]]
}

foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk axi_clk rst_n axi_rst_n}} continue
    foreach edge {rise fall} {
        write_path $name $edge setup -${edge}_from $port -path_delay max
        write_path $name $edge hold -${edge}_from $port -path_delay min
    }
}

foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        write_path $name $edge late -${edge}_to $port -path_delay max
        write_path $name $edge early -${edge}_to $port -path_delay min
    }
}

close $paths
file delete $report
