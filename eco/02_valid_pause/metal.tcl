# WRITE GAP OF EACH CHANNEL
# The gap flag now sets on every clk_adc edge without an accepted sample, so its next state is the inverse
# of write_accept. Both channels' layouts already hold that net, proved equal over every value of the
# cone's eleven register inputs: a nand4b_1 output in channel 0 and an inv_1 output in channel 1. The
# o21a_1 gate that fed the old data pin stays in place without a load.
move_load {u_channel0.u_sample_fifo.write_gap$_DFFE_PP1P_} D _013392_
move_load {u_channel1.u_sample_fifo.write_gap$_DFFE_PP1P_} D _009864_
