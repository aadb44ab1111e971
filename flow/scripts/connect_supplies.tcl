# Supply connection of new cells
# Timing repair adds buffers after the power grid's global_connect, so they
# are connected again before detailed placement and after the clock tree.
global_connect
