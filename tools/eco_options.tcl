# Layout tool options of the ECO rounds

# Keep placed cells where they stand
# Setup and hold repair otherwise move cells along late paths, and the frozen placement of an ECO
# allows none to move.
set eco_repair_options {-skip_cell_moves}
