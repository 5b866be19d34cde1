// SDRAM port monitor
`timescale 1ps/1ps

module port_monitor #(
  parameter int PORT = 0,
  parameter bit WRITE = 0,
  parameter string NAME = "port",
  parameter int COMMAND_DEPTH = 16,
  parameter int DATA_DEPTH = 512,
  parameter real ROW_LIMIT_PS = 0.0
) (
  input wire       client_clk,
  input wire       clk,
  input wire       client_hold,
  input wire       hold,

  // Client command handshake and the SDRAM-side grant
  input wire       cmd_valid,
  input wire       cmd_ready,
  input wire [5:0] cmd_len,
  input wire       ready,
  input wire       grant,

  // Command FIFO pointers and push, client side
  input wire [4:0] command_write_pointer,
  input wire [4:0] command_read_pointer,
  input wire       command_push,

  // Data FIFO pointers; a write port pushes on client_clk and pops on clk, a read port the other way round
  input wire [9:0] data_write_pointer,
  input wire [9:0] data_read_pointer,
  input wire       data_push,
  input wire       data_pop,

  // Data word on the SDRAM side (fetch or push) and word handed to a reading client
  input wire       transfer,
  input wire       delivered
);
  import tb_pkg::*;

  // Commands from their first valid cycle, waiting for the grant, then for their words
  realtime valid_start;
  bit valid_waiting;
  realtime queued_time [$];
  int queued_words [$];
  realtime granted_time [$];
  realtime granted_head [$];
  realtime granted_ready [$];
  realtime ready_start;
  bit ready_pending;
  int granted_words [$];
  realtime last_grant;
  int granted_done;
  realtime delivery_time [$];
  int delivery_words [$];
  int delivery_done;

  // Results
  longint commands;
  longint bytes;
  realtime worst_wait;
  realtime worst_head_wait;
  realtime worst_ready_wait;
  int wait_bound = -1;
  realtime worst_row;
  int overflows;
  int underflows;
  int underruns;
  realtime wait_origin;
  bit measuring;

  function automatic void flush();
    queued_time.delete();
    queued_words.delete();
    granted_time.delete();
    granted_head.delete();
    granted_ready.delete();
    ready_pending = 0;
    granted_words.delete();
    delivery_time.delete();
    delivery_words.delete();
    granted_done = 0;
    delivery_done = 0;
    valid_waiting = 0;
  endfunction

  function automatic void fifo_error(string what);
    report_error($realtime, "ports", $sformatf("port %0d (%s): %s", PORT, NAME, what));
  endfunction

  // Client side: command handshake, FIFO pushes of a write port, pops and deliveries of a read port
  always @(posedge client_clk) begin
    if (client_hold) begin
      flush();
    end else begin
      if (cmd_valid && !valid_waiting) valid_start = $realtime;
      valid_waiting = cmd_valid && !cmd_ready;
      if (cmd_valid && cmd_ready) begin
        queued_time.push_back(valid_start);
        queued_words.push_back(cmd_len + 1);
        if (PORT == 0) begin
          delivery_time.push_back(valid_start);
          delivery_words.push_back(cmd_len + 1);
        end
      end
    end

    if (command_push && 5'(command_write_pointer - command_read_pointer) >= COMMAND_DEPTH) begin
      overflows++;
      fifo_error($sformatf("command FIFO overflow, %0d entries held", 5'(command_write_pointer - command_read_pointer)));
    end
    if (WRITE && data_push && 10'(data_write_pointer - data_read_pointer) >= DATA_DEPTH) begin
      overflows++;
      fifo_error("write data FIFO overflow");
    end
    if (!WRITE && data_pop && data_write_pointer == data_read_pointer) begin
      underflows++;
      fifo_error("read data FIFO popped while empty");
    end

    // A video row that arrives later than one source row after its request is an underrun
    if (!WRITE && delivered && !client_hold && delivery_words.size() > 0) begin
      delivery_done++;
      if (delivery_done == delivery_words[0]) begin
        if ($realtime - delivery_time[0] > worst_row) worst_row = $realtime - delivery_time[0];
        if (ROW_LIMIT_PS > 0 && $realtime - delivery_time[0] > ROW_LIMIT_PS) begin
          underruns++;
          if (underruns <= 8)
            fifo_error($sformatf("video underrun: a command of %0d words finished %0.2f us after its request, beyond %0.2f us",
                       delivery_words[0], ($realtime - delivery_time[0]) / 1.0e6, ROW_LIMIT_PS / 1.0e6));
        end
        void'(delivery_time.pop_front());
        void'(delivery_words.pop_front());
        delivery_done = 0;
      end
    end
  end

  // SDRAM side: grants, data words, FIFO pushes of a read port and pops of a write port
  always @(posedge clk) begin
    if (hold) begin
      flush();
    end else begin
      if (grant && queued_time.size() > 0) begin
        granted_head.push_back(queued_time[0] > last_grant ? queued_time[0] : last_grant);
        granted_ready.push_back(ready_pending ? ready_start : $realtime);
        granted_time.push_back(queued_time.pop_front());
        granted_words.push_back(queued_words.pop_front());
        last_grant = $realtime;
        commands++;
      end

      // Note the first cycle in which the head command is ready for the arbiter
      if (grant) ready_pending = 0;
      else if (ready && !ready_pending) begin
        ready_pending = 1;
        ready_start = $realtime;
      end
      if (transfer) begin
        bytes += 4;
        if (granted_time.size() > 0) begin
          if (granted_done == 0 && measure_waits && granted_time[0] >= wait_origin) begin
            if ($realtime - granted_time[0] > worst_wait) worst_wait = $realtime - granted_time[0];
            if ($realtime - granted_head[0] > worst_head_wait) worst_head_wait = $realtime - granted_head[0];
            if ($realtime - granted_ready[0] > worst_ready_wait) worst_ready_wait = $realtime - granted_ready[0];
          end
          granted_done++;
          if (granted_done == granted_words[0]) begin
            void'(granted_head.pop_front());
            void'(granted_ready.pop_front());
            void'(granted_time.pop_front());
            void'(granted_words.pop_front());
            granted_done = 0;
          end
        end
      end
    end

    if (!WRITE && data_push && 10'(data_write_pointer - data_read_pointer) >= DATA_DEPTH) begin
      overflows++;
      fifo_error("read data FIFO overflow");
    end
    if (WRITE && data_pop && data_write_pointer == data_read_pointer) begin
      underflows++;
      fifo_error("write data FIFO fetched while empty");
    end
  end

  // Start of the wait measurement
  always @(posedge clk) begin
    if (measure_waits && !measuring) begin
      measuring = 1;
      wait_origin = $realtime;
    end
  end

  // Summary line, the wait bound and the floor on the bytes this port moves
  function automatic void summary(longint minimum);
    report_note($realtime, "ports", $sformatf("port %0d (%s): %0d commands, %0d bytes, worst wait from command valid to first data word %0.3f us (%0.0f SDRAM cycles), %0.3f us (%0.0f cycles) from the head of the port's queue, %0.0f cycles from ready%s%s",
                PORT, NAME, commands, bytes, worst_wait / 1.0e6, worst_wait / 8000.0,
                worst_head_wait / 1.0e6, worst_head_wait / 8000.0, worst_ready_wait / 8000.0,
                wait_bound >= 0 ? $sformatf(" (bound %0d)", wait_bound) : "",
                PORT == 0 ? $sformatf(", slowest command %0.3f us", worst_row / 1.0e6) : ""));
    if (wait_bound >= 0 && worst_ready_wait > wait_bound * 8000.0)
      report_error($realtime, "ports", $sformatf("port %0d (%s) waited %0.0f SDRAM cycles from ready to its first data word, beyond its bound of %0d",
                   PORT, NAME, worst_ready_wait / 8000.0, wait_bound));
    if (minimum >= 0 && bytes < minimum)
      report_error($realtime, "ports", $sformatf("port %0d (%s) moved %0d bytes, below the %0d bytes that the case needs",
                   PORT, NAME, bytes, minimum));
  endfunction

endmodule
