rtl/swchip_pkg.sv
rtl/swchip_fifo.sv
rtl/swchip_mix.sv
rtl/swchip_iface.sv
rtl/hdr_parser.sv
rtl/pkt_buffer.sv
rtl/out_sched.sv
rtl/swchip_clocking.sv
rtl/swchip.sv
