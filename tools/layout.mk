# Options of laypnr that stock OpenROAD lacks, for the layout flow's stage
# settings. Each takes its values from the stage's own variables.

# Clock tree: laypnr's tree builder spends skew on timing unless it is
# bounded.
PNR_CTS_ARGS = -max_skew $(CTS_MAX_SKEW)

# Timing ECO on the routed top: setup repair sizes cells where they stand,
# so that only the resized cells need legalizing.
PNR_ECO_SETUP_ARGS = -skip_cell_moves
