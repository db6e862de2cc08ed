# SETUP MARGINS OF THE 400G GRADE
# Slack in ps that each stage keeps for what any endpoint loses between that stage and extracted
# sign-off, with every stage timing each gate input alone: the worst loss over the delivered layout
# and the trial without spares, plus 15%, rounded up to 5 ps. The routing stage is judged on the ECO
# stage's database, after the hold repair that the grade asks of it.
set stage_setup_margin {
    place 335
    cts   95
    route 15
}
