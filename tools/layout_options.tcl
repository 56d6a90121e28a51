# Options of the place-and-route tool's own that the layout scripts pass to its repair commands

# Hold repair pads ends that meet the margin narrowly unless told not to. The margin already allows
# for what routing adds, so only ends that miss it get cells.
set hold_repair_options {-hold_missed_only}
