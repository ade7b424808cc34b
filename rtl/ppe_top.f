-f rtl/ppe_tile.f
rtl/top_skid_buffer.sv
rtl/top_fft_capture.sv
rtl/top_ranging.sv
rtl/top_arbiter.sv
rtl/top_output_fifo.sv
rtl/top_ring_master.sv
rtl/top_revision.sv
rtl/top_regs.sv
rtl/ppe_top.sv
