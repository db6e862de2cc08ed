# The router's repair also buffers nets against crosstalk, which no limit of this block asks for,
# so it is turned off for every stage.
set_signoff_parts -noise_cures 0

# Hold repair mends only the ends that miss the hold margin. By default it also keeps slack in hand
# at ends that meet it, which took 1,200 buffers on global routes to mend 26 ends.
set hold_repair_options -hold_missed_only
