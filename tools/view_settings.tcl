# Settings of the layout tool for the hand-off timing models and constraints

# The model has no place for the crossing exceptions, which name a capturing clock, so a
# port path into another domain keeps its full setup and hold check. That can only make
# the model tighter than the block (LPN-0006).
check_run -allow LPN-0006

# The constraints are resolved with both corners loaded, and every report that they need
# names its corner. Commands that name none raise STA-1556, which would stop the run.
check_run -allow STA-1556
