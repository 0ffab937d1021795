# balanced tree from the clock pin at the middle of the band edge
# the skew bound keeps the builder from spending skew on data paths, since
# the port budgets assume the registers at the ports sit at the mean arrival
build_clock_tree 25 -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -apply_ndr none
