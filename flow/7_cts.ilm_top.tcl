# branches to the engines, whose own latency the tree builder takes from
# their timing views, and to the registers of the columns and the band
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -max_skew 30 -apply_ndr none
