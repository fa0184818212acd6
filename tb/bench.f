tb/pktbuf_tb_pkg.sv
tb/pktbuf_tb_source.sv
tb/pktbuf_tb_publish_sink.sv
tb/pktbuf_tb_queue_manager.sv
tb/pktbuf_tb_egress.sv
tb/pktbuf_tb_read_checker.sv
tb/pktbuf_tb_apb.sv
tb/pktbuf_tb.sv
