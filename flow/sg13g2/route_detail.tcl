# fill ahead of the router
# no decap cells, whose Metal1 breaks M1.b
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
