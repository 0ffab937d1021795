# the level's own script holds this stage
source flow/2_floorplan.$::env(LEVEL).tcl
