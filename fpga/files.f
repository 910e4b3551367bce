fpga/fre_clock_monitor.v
fpga/fre_global_buffer.v
fpga/fre_pad_bidir.v
fpga/fre_pad_clock.v
fpga/fre_pad_flop.v
fpga/fre_pad_input.v
fpga/fre_pad_output.v
fpga/fre_pll.v
fpga/fre_reset_control.v
fpga/fre_top.v
rtl/fre_async_fifo.v
rtl/fre_bridge_phy.v
rtl/fre_clkdiv.v
rtl/fre_clkgate.v
rtl/fre_core.v
rtl/fre_desc_cache.v
rtl/fre_dma.v
rtl/fre_dma_sdram.v
rtl/fre_drop_queue.v
rtl/fre_free_ring.v
rtl/fre_front.v
rtl/fre_host_port.v
rtl/fre_lane.v
rtl/fre_lookup_core.v
rtl/fre_lookup_gen.v
rtl/fre_lookup_port.v
rtl/fre_ram_dc.v
rtl/fre_ram_sdp.v
rtl/fre_ram_tdp.v
rtl/fre_refill.v
rtl/fre_regs.v
rtl/fre_reset_sync.v
rtl/fre_sched.v
rtl/fre_sdram_ctrl.v
rtl/fre_secded.v
rtl/fre_sync.v
rtl/fre_trace.v
rtl/fre_tracker.v
rtl/fre_xlat_cache.v
