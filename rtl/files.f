rtl/top/level_synchronizer.sv
rtl/top/domain_reset_sync.sv
rtl/top/clock_pll.sv
rtl/top/clock_forward.sv
rtl/top/reset_controller.sv
rtl/top/register_decode.sv
rtl/top/global_registers.sv
rtl/host/count_crossing.sv
rtl/host/register_crossing.sv
rtl/host/usb_input_register.sv
rtl/host/usb_output_register.sv
rtl/host/usb_bidir_pin.sv
rtl/host/usb_fifo_port.sv
rtl/host/usb_clock_pll.sv
rtl/host/host_dma.sv
rtl/host/host_bridge.sv
rtl/link/link_pkg.sv
rtl/link/link_capture.sv
rtl/link/link_clkdivf.sv
rtl/link/link_column_decoder.sv
rtl/link/link_decoder.sv
rtl/link/link_delayf.sv
rtl/link/link_deskew.sv
rtl/link/link_eclksyncb.sv
rtl/link/link_framer.sv
rtl/link/link_iddrx2f.sv
rtl/link/link_lane.sv
rtl/link/link_line_fifo.sv
rtl/link/link_line_ram.sv
rtl/link/link_monitor.sv
rtl/link/link_receiver.sv
rtl/link/link_status.sv
rtl/link/link_training.sv
rtl/lane/lane_pkg.sv
rtl/lane/lane_delay.sv
rtl/lane/lane_line_store.sv
rtl/lane/lane_ray_setup.sv
rtl/lane/lane_setup.sv
rtl/lane/lane_walk.sv
rtl/lane/lane_divider.sv
rtl/lane/lane_pixel.sv
rtl/lane/lane_output.sv
rtl/lane/lane.sv
rtl/sdram/sdram_sync_bit.sv
rtl/sdram/sdram_gray_sync.sv
rtl/sdram/sdram_port_reset.sv
rtl/sdram/sdram_command_fifo.sv
rtl/sdram/sdram_write_fifo.sv
rtl/sdram/sdram_read_fifo.sv
rtl/sdram/sdram_port.sv
rtl/sdram/sdram_arbiter.sv
rtl/sdram/sdram_engine.sv
rtl/sdram/sdram_status.sv
rtl/sdram/sdram_core.sv
rtl/sdram/sdram_output_flop.sv
rtl/sdram/sdram_input_flop.sv
rtl/sdram/sdram_bidir_buffer.sv
rtl/sdram/sdram_clock_output.sv
rtl/sdram/sdram_phy.sv
rtl/sdram/sdram_controller.sv
rtl/seq/sequencer_table_ram.sv
rtl/seq/sequencer_tilt_check.sv
rtl/seq/sequencer_tables.sv
rtl/seq/set_tracker.sv
rtl/seq/pa_raw_path.sv
rtl/seq/set_sequencer.sv
rtl/accum/accum_pkg.sv
rtl/accum/accum_bank.sv
rtl/accum/accum_group.sv
rtl/accum/accum_queue.sv
rtl/accum/accum_crossbar.sv
rtl/accum/accum_arbiter.sv
rtl/accum/accum_clear.sv
rtl/accum/accumulation_banks.sv
rtl/drain/word_handshake_send.sv
rtl/drain/word_handshake_receive.sv
rtl/drain/drain_normalize.sv
rtl/drain/drain_port.sv
rtl/drain/drain_unit.sv
rtl/video/video_raster.sv
rtl/video/video_line_buffer.sv
rtl/video/video_colour_table.sv
rtl/video/video_registers.sv
rtl/video/video_fetch.sv
rtl/video/video_scaler.sv
rtl/video/video_output.sv
rtl/video/video_unit.sv
rtl/convert/overlay_window_ram.sv
rtl/convert/overlay_ray_ram.sv
rtl/convert/overlay_ray_setup.sv
rtl/convert/overlay_pixel.sv
rtl/convert/overlay_walk.sv
rtl/convert/overlay_converter.sv
rtl/top/straiten_top.sv
