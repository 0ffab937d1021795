# the level's own script holds this stage
source flow/3_pdn.$::env(LEVEL).tcl
