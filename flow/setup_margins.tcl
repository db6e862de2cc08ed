# SETUP MARGINS
# Slack in ps that each stage keeps for what any endpoint loses between that stage and extracted
# sign-off: the worst loss measured over two runs, plus 15%, rounded up to 5 ps. Placement times
# ideal clocks, so the SRAM clock lead and the hold buffers on the macro inputs count in full, and
# the route stage's hold repair adds buffers on scan paths that the tree's figures don't show.
set stage_setup_margin {
    place 345
    cts   120
    route 15
}
