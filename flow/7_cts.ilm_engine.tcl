# balanced tree from the clock pin at the middle of the band edge
# the skew bound keeps the builder from spending skew on data paths, since
# the port budgets assume the registers at the ports sit at the mean arrival
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -max_skew 25 -apply_ndr none
