# Hook for the tile's timing views: the view writer's own settings
# The writer adds its delay for inputs that switch together on more gates than the timer does, and
# by more, so its least period over the window's adders came out up to 15 ps above the timer's, and
# some input constraints stricter than OpenSTA's. The views are written without that delay.
set_joint_inputs 0
