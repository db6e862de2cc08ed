# The routing margin is below the 6 to 9 ps that endpoints were measured to lose after routing.
set stage_setup_margin {
    place 330
    cts   190
    route 3
}
