# Settings of the layout tool for the hand-off timing models

# The model has no place for the crossing exceptions, which name a capturing clock, so a
# port path into another domain keeps its full setup and hold check. That can only make
# the model tighter than the block (LPN-0006).
check_run -allow LPN-0006
