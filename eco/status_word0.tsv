register	value
u_egress.u_fifo.staged_data[16]	u_ingress.status_interval[0]
u_egress.u_fifo.staged_data[17]	u_ingress.status_interval[1]
u_egress.u_fifo.staged_data[18]	u_ingress.status_interval[2]
u_egress.u_fifo.staged_data[19]	u_ingress.status_interval[3]
u_egress.u_fifo.staged_data[20]	u_ingress.status_interval[4]
u_egress.u_fifo.staged_data[21]	u_ingress.status_interval[5]
u_egress.u_fifo.staged_data[22]	u_ingress.status_interval[6]
u_egress.u_fifo.staged_data[23]	u_ingress.status_interval[7]
u_egress.u_fifo.staged_data[24]	u_ingress.status_interval[8]
u_egress.u_fifo.staged_data[25]	u_ingress.status_interval[9]
u_egress.u_fifo.staged_data[26]	u_ingress.status_interval[10]
u_egress.u_fifo.staged_data[27]	u_ingress.status_interval[11]
u_egress.u_fifo.staged_data[28]	u_ingress.status_interval[12]
u_egress.u_fifo.staged_data[29]	u_ingress.status_interval[13]
u_egress.u_fifo.staged_data[30]	u_ingress.status_interval[14]
u_egress.u_fifo.staged_data[31]	u_ingress.status_interval[15]
u_egress.u_fifo.staged_data[32]	u_ingress.window[0]
u_egress.u_fifo.staged_data[33]	u_ingress.window[1]
u_egress.u_fifo.staged_data[34]	u_ingress.window[2]
u_egress.u_fifo.staged_data[35]	u_ingress.window[3]
u_egress.u_fifo.staged_data[36]	u_ingress.window[4]
u_egress.u_fifo.staged_data[37]	u_ingress.window[5]
u_egress.u_fifo.staged_data[38]	u_ingress.window[6]
u_egress.u_fifo.staged_data[39]	u_ingress.window[7]
