// SDRAM port monitors of the top-level testbench
`timescale 1ps/1ps

module port_monitors;
  import tb_pkg::*;

  // One source row is shown on two output lines of 1,650 pixel clocks
  localparam real VIDEO_ROW_PS = 2.0 * 1650.0 / 74.25e6 * 1.0e12;

  port_monitor #(.PORT(0), .WRITE(0), .NAME("video"), .ROW_LIMIT_PS(VIDEO_ROW_PS)) port0 (
    .client_clk(straiten_tb.dut.sdram.core.g_port[0].port.client_clk), .clk(straiten_tb.dut.sdram.core.g_port[0].port.clk),
    .client_hold(straiten_tb.dut.sdram.core.g_port[0].port.client_hold), .hold(straiten_tb.dut.sdram.core.g_port[0].port.hold),
    .cmd_valid(straiten_tb.dut.sdram.core.g_port[0].port.cmd_valid), .cmd_ready(straiten_tb.dut.sdram.core.g_port[0].port.cmd_ready),
    .cmd_len(straiten_tb.dut.sdram.core.g_port[0].port.cmd_len),
    .ready(straiten_tb.dut.sdram.core.g_port[0].port.ready), .grant(straiten_tb.dut.sdram.core.g_port[0].port.grant),
    .command_write_pointer(straiten_tb.dut.sdram.core.g_port[0].port.commands.write_pointer),
    .command_read_pointer(straiten_tb.dut.sdram.core.g_port[0].port.commands.read_pointer),
    .command_push(straiten_tb.dut.sdram.core.g_port[0].port.commands.push),
    .data_write_pointer(straiten_tb.dut.sdram.core.g_port[0].port.g_read.data_fifo.write_pointer),
    .data_read_pointer(straiten_tb.dut.sdram.core.g_port[0].port.g_read.data_fifo.read_pointer),
    .data_push(straiten_tb.dut.sdram.core.g_port[0].port.push), .data_pop(straiten_tb.dut.sdram.core.g_port[0].port.g_read.data_fifo.pop),
    .transfer(straiten_tb.dut.sdram.core.g_port[0].port.push), .delivered(straiten_tb.dut.sdram.core.g_port[0].port.rd_valid)
  );

  port_monitor #(.PORT(1), .WRITE(1), .NAME("PA raw")) port1 (
    .client_clk(straiten_tb.dut.sdram.core.g_port[1].port.client_clk), .clk(straiten_tb.dut.sdram.core.g_port[1].port.clk),
    .client_hold(straiten_tb.dut.sdram.core.g_port[1].port.client_hold), .hold(straiten_tb.dut.sdram.core.g_port[1].port.hold),
    .cmd_valid(straiten_tb.dut.sdram.core.g_port[1].port.cmd_valid), .cmd_ready(straiten_tb.dut.sdram.core.g_port[1].port.cmd_ready),
    .cmd_len(straiten_tb.dut.sdram.core.g_port[1].port.cmd_len),
    .ready(straiten_tb.dut.sdram.core.g_port[1].port.ready), .grant(straiten_tb.dut.sdram.core.g_port[1].port.grant),
    .command_write_pointer(straiten_tb.dut.sdram.core.g_port[1].port.commands.write_pointer),
    .command_read_pointer(straiten_tb.dut.sdram.core.g_port[1].port.commands.read_pointer),
    .command_push(straiten_tb.dut.sdram.core.g_port[1].port.commands.push),
    .data_write_pointer(straiten_tb.dut.sdram.core.g_port[1].port.g_write.data_fifo.write_pointer),
    .data_read_pointer(straiten_tb.dut.sdram.core.g_port[1].port.g_write.data_fifo.read_pointer),
    .data_push(straiten_tb.dut.sdram.core.g_port[1].port.g_write.data_fifo.push), .data_pop(straiten_tb.dut.sdram.core.g_port[1].port.fetch),
    .transfer(straiten_tb.dut.sdram.core.g_port[1].port.fetch), .delivered(1'b0)
  );

  port_monitor #(.PORT(2), .WRITE(1), .NAME("drain")) port2 (
    .client_clk(straiten_tb.dut.sdram.core.g_port[2].port.client_clk), .clk(straiten_tb.dut.sdram.core.g_port[2].port.clk),
    .client_hold(straiten_tb.dut.sdram.core.g_port[2].port.client_hold), .hold(straiten_tb.dut.sdram.core.g_port[2].port.hold),
    .cmd_valid(straiten_tb.dut.sdram.core.g_port[2].port.cmd_valid), .cmd_ready(straiten_tb.dut.sdram.core.g_port[2].port.cmd_ready),
    .cmd_len(straiten_tb.dut.sdram.core.g_port[2].port.cmd_len),
    .ready(straiten_tb.dut.sdram.core.g_port[2].port.ready), .grant(straiten_tb.dut.sdram.core.g_port[2].port.grant),
    .command_write_pointer(straiten_tb.dut.sdram.core.g_port[2].port.commands.write_pointer),
    .command_read_pointer(straiten_tb.dut.sdram.core.g_port[2].port.commands.read_pointer),
    .command_push(straiten_tb.dut.sdram.core.g_port[2].port.commands.push),
    .data_write_pointer(straiten_tb.dut.sdram.core.g_port[2].port.g_write.data_fifo.write_pointer),
    .data_read_pointer(straiten_tb.dut.sdram.core.g_port[2].port.g_write.data_fifo.read_pointer),
    .data_push(straiten_tb.dut.sdram.core.g_port[2].port.g_write.data_fifo.push), .data_pop(straiten_tb.dut.sdram.core.g_port[2].port.fetch),
    .transfer(straiten_tb.dut.sdram.core.g_port[2].port.fetch), .delivered(1'b0)
  );

  port_monitor #(.PORT(3), .WRITE(0), .NAME("converter, raw")) port3 (
    .client_clk(straiten_tb.dut.sdram.core.g_port[3].port.client_clk), .clk(straiten_tb.dut.sdram.core.g_port[3].port.clk),
    .client_hold(straiten_tb.dut.sdram.core.g_port[3].port.client_hold), .hold(straiten_tb.dut.sdram.core.g_port[3].port.hold),
    .cmd_valid(straiten_tb.dut.sdram.core.g_port[3].port.cmd_valid), .cmd_ready(straiten_tb.dut.sdram.core.g_port[3].port.cmd_ready),
    .cmd_len(straiten_tb.dut.sdram.core.g_port[3].port.cmd_len),
    .ready(straiten_tb.dut.sdram.core.g_port[3].port.ready), .grant(straiten_tb.dut.sdram.core.g_port[3].port.grant),
    .command_write_pointer(straiten_tb.dut.sdram.core.g_port[3].port.commands.write_pointer),
    .command_read_pointer(straiten_tb.dut.sdram.core.g_port[3].port.commands.read_pointer),
    .command_push(straiten_tb.dut.sdram.core.g_port[3].port.commands.push),
    .data_write_pointer(straiten_tb.dut.sdram.core.g_port[3].port.g_read.data_fifo.write_pointer),
    .data_read_pointer(straiten_tb.dut.sdram.core.g_port[3].port.g_read.data_fifo.read_pointer),
    .data_push(straiten_tb.dut.sdram.core.g_port[3].port.push), .data_pop(straiten_tb.dut.sdram.core.g_port[3].port.g_read.data_fifo.pop),
    .transfer(straiten_tb.dut.sdram.core.g_port[3].port.push), .delivered(straiten_tb.dut.sdram.core.g_port[3].port.rd_valid)
  );

  port_monitor #(.PORT(4), .WRITE(1), .NAME("converter, overlay")) port4 (
    .client_clk(straiten_tb.dut.sdram.core.g_port[4].port.client_clk), .clk(straiten_tb.dut.sdram.core.g_port[4].port.clk),
    .client_hold(straiten_tb.dut.sdram.core.g_port[4].port.client_hold), .hold(straiten_tb.dut.sdram.core.g_port[4].port.hold),
    .cmd_valid(straiten_tb.dut.sdram.core.g_port[4].port.cmd_valid), .cmd_ready(straiten_tb.dut.sdram.core.g_port[4].port.cmd_ready),
    .cmd_len(straiten_tb.dut.sdram.core.g_port[4].port.cmd_len),
    .ready(straiten_tb.dut.sdram.core.g_port[4].port.ready), .grant(straiten_tb.dut.sdram.core.g_port[4].port.grant),
    .command_write_pointer(straiten_tb.dut.sdram.core.g_port[4].port.commands.write_pointer),
    .command_read_pointer(straiten_tb.dut.sdram.core.g_port[4].port.commands.read_pointer),
    .command_push(straiten_tb.dut.sdram.core.g_port[4].port.commands.push),
    .data_write_pointer(straiten_tb.dut.sdram.core.g_port[4].port.g_write.data_fifo.write_pointer),
    .data_read_pointer(straiten_tb.dut.sdram.core.g_port[4].port.g_write.data_fifo.read_pointer),
    .data_push(straiten_tb.dut.sdram.core.g_port[4].port.g_write.data_fifo.push), .data_pop(straiten_tb.dut.sdram.core.g_port[4].port.fetch),
    .transfer(straiten_tb.dut.sdram.core.g_port[4].port.fetch), .delivered(1'b0)
  );

  port_monitor #(.PORT(5), .WRITE(0), .NAME("host DMA")) port5 (
    .client_clk(straiten_tb.dut.sdram.core.g_port[5].port.client_clk), .clk(straiten_tb.dut.sdram.core.g_port[5].port.clk),
    .client_hold(straiten_tb.dut.sdram.core.g_port[5].port.client_hold), .hold(straiten_tb.dut.sdram.core.g_port[5].port.hold),
    .cmd_valid(straiten_tb.dut.sdram.core.g_port[5].port.cmd_valid), .cmd_ready(straiten_tb.dut.sdram.core.g_port[5].port.cmd_ready),
    .cmd_len(straiten_tb.dut.sdram.core.g_port[5].port.cmd_len),
    .ready(straiten_tb.dut.sdram.core.g_port[5].port.ready), .grant(straiten_tb.dut.sdram.core.g_port[5].port.grant),
    .command_write_pointer(straiten_tb.dut.sdram.core.g_port[5].port.commands.write_pointer),
    .command_read_pointer(straiten_tb.dut.sdram.core.g_port[5].port.commands.read_pointer),
    .command_push(straiten_tb.dut.sdram.core.g_port[5].port.commands.push),
    .data_write_pointer(straiten_tb.dut.sdram.core.g_port[5].port.g_read.data_fifo.write_pointer),
    .data_read_pointer(straiten_tb.dut.sdram.core.g_port[5].port.g_read.data_fifo.read_pointer),
    .data_push(straiten_tb.dut.sdram.core.g_port[5].port.push), .data_pop(straiten_tb.dut.sdram.core.g_port[5].port.g_read.data_fifo.pop),
    .transfer(straiten_tb.dut.sdram.core.g_port[5].port.push), .delivered(straiten_tb.dut.sdram.core.g_port[5].port.rd_valid)
  );

  contention_meter contention ();

  // Print the memory traffic and judge its floors and wait bounds
  task automatic summary();
    bit floors;
    floors = 0;
    for (int p = 0; p < 6; p++) if (straiten_tb.publish.port_minimum[p] >= 0) floors = 1;
    port0.wait_bound = straiten_tb.publish.port_wait_bound[0];
    port1.wait_bound = straiten_tb.publish.port_wait_bound[1];
    port2.wait_bound = straiten_tb.publish.port_wait_bound[2];
    port3.wait_bound = straiten_tb.publish.port_wait_bound[3];
    port4.wait_bound = straiten_tb.publish.port_wait_bound[4];
    port5.wait_bound = straiten_tb.publish.port_wait_bound[5];
    port0.summary(straiten_tb.publish.port_minimum[0]);
    port1.summary(straiten_tb.publish.port_minimum[1]);
    port2.summary(straiten_tb.publish.port_minimum[2]);
    port3.summary(straiten_tb.publish.port_minimum[3]);
    port4.summary(straiten_tb.publish.port_minimum[4]);
    port5.summary(straiten_tb.publish.port_minimum[5]);
    if (straiten_tb.sdram.counted_cycles > 0)
      report_note($realtime, "ports", $sformatf("controller efficiency %0.1f%%: %0d data cycles of %0d cycles after the mode register was loaded",
                  100.0 * straiten_tb.sdram.data_cycles / straiten_tb.sdram.counted_cycles, straiten_tb.sdram.data_cycles, straiten_tb.sdram.counted_cycles));
    if (straiten_tb.sdram.window_cycles > 0)
      report_note($realtime, "ports", $sformatf("controller efficiency %0.1f%% from the first line to the end of the stimulus: %0d data cycles of %0d cycles",
                  100.0 * straiten_tb.sdram.window_data_cycles / straiten_tb.sdram.window_cycles, straiten_tb.sdram.window_data_cycles, straiten_tb.sdram.window_cycles));
    if (floors && straiten_tb.link.lines_sent_while_held > 0)
      report_error($realtime, "ports", $sformatf("%0d lines were sent while link_fc_p was low", straiten_tb.link.lines_sent_while_held));
    if (straiten_tb.usb.dma_reads_done + straiten_tb.usb.dma_reads_failed + straiten_tb.usb.dma_reads_cut > 0)
      report_note($realtime, "usb", $sformatf("%0d DMA reads complete, %0d failed, %0d ended by a usb-domain reset",
                  straiten_tb.usb.dma_reads_done, straiten_tb.usb.dma_reads_failed, straiten_tb.usb.dma_reads_cut));
    straiten_tb.usb.judge_rate();
    if (straiten_tb.publish.overlays_checked)
      report_note($realtime, "publish", $sformatf("%0d overlays published, %0d conversions restarted, %0d raw publishes during a conversion",
                  straiten_tb.publish.overlay_published, straiten_tb.publish.conversions_restarted, straiten_tb.publish.newer_during_conversion));
  endtask

endmodule
