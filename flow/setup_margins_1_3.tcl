# SETUP MARGINS OF RELEASE 1.3
# Slack in ps that each stage keeps for what any endpoint loses between that stage and extracted
# sign-off: the worst loss over the delivered layout and the trial without spares, plus 15%,
# rounded up to 5 ps. The routing stage is judged on the ECO stage's database, as for the grade.
set stage_setup_margin {
    place 360
    cts   125
    route 15
}
