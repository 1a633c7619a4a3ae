# Repairs would otherwise buffer nets against crosstalk, which no limit
# asks for and which crowds the routes.
set_signoff_parts -noise_cures 0

# Hold repair pads ends that already meet the margin unless told otherwise:
# on the release 1.1 top it added 744 cells where 47 ends missed, against 31
# with this option. The flow's repair rounds on extracted wires keep the
# margin instead.
set ::hold_repair_options {-hold_missed_only}
