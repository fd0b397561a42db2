# repair at global route without rebuffering
# in every pass repair_timing adds one more rebuffer cell to a side path, up
# to 26 in a row here, until the side path is the worst one, and removing
# them again crashes this stage (signal 11 in GlobalRouter::removeNet)
set ::env(SETUP_MOVE_SEQUENCE) unbuffer,sizeup,swap,clone,split
