# Hook for the tile's timing views: the view writer's own settings
# The writer adds its delay for inputs that switch together on more gates than the timer does, and
# by more, so its least period over the window's adders came out up to 12 ps above the timer's.
# The views are written without that adder, which leaves every other table of a view unchanged.
set_joint_inputs 0
