# Hook for hold repair at both levels: the repair's own options
# By default the repair also keeps slack in hand at ends that already meet the hold margin, and
# padded 140 east outputs of the tile that had 9.5 to 16.8 ps against the 8 ps margin (run R28).
set hold_repair_arguments [list -hold_missed_only]
