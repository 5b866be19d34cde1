// USB FIFO bridge model
`timescale 1ps/1ps

module usb_bridge_model #(
  parameter int unsigned STREAM = 30,
  parameter real OUTPUT_DELAY_PS = 3000.0,
  parameter real FPGA_OUTPUT_DELAY_PS = 4750.0,
  parameter int RESPONSE_LIMIT_CYCLES = 20000
) (
  input  wire        usb_clk,
  inout  wire [31:0] usb_data,
  inout  wire [3:0]  usb_be,
  output bit         usb_txe_n,
  output bit         usb_rxf_n,
  input  wire        usb_wr_n,
  input  wire        usb_rd_n,
  input  wire        usb_oe_n,
  input  wire        usb_reset_n,
  input  wire        usb_wakeup_n
);
  import tb_pkg::*;

  // Words in each direction
  bit [31:0] to_device [$];
  bit [31:0] from_device [$];
  longint words_pushed;
  longint words_taken;

  // Answers due, one entry per request in command order
  bit answer_is_dma [$];
  int answer_words [$];
  longint answer_last_word [$];
  bit [31:0] register_answers [$];
  int register_reads_answered;
  longint answer_progress;

  // DMA reads in progress and their reference words
  bit [31:0] dma_address [$];
  string dma_file [$];
  int dma_group [$];
  bit dma_zero_tail_allowed [$];
  bit [31:0] dma_expected [$];
  bit [31:0] dma_mask [$];
  int dma_received;
  int dma_mismatches;
  bit dma_in_zero_tail;
  int dma_reads_done;
  int dma_reads_failed;
  int dma_reads_cut;

  // Received rate of each D command, from its first command word taken to its last word
  int group_count;
  longint group_first_word [$];
  realtime group_start [$];
  realtime group_end [$];
  longint group_bytes [$];
  int group_reads_left [$];
  real lowest_rate_mb_s;
  real required_rate_mb_s;
  int reads_waiting;
  int dma_words_waiting;
  bit [31:0] last_taken_word;

  // Stall spells
  bit stalls_enabled;
  int unsigned stall_state;
  int unsigned stall_one_in = 16;
  int unsigned stall_longest = 32;
  int receive_stall;
  int transmit_stall;

  // See the FPGA's outputs after its nominal output and board delay
  // The netlist run clocks the USB registers 0.625 ns ahead of the pin, as the USB PLL does, so without
  // this delay the bridge would take a strobe or word in the cycle before the one it was launched for.
  wire        wr_n_seen;
  wire        rd_n_seen;
  wire        oe_n_seen;
  wire [31:0] data_seen;
  wire [3:0]  be_seen;
  assign #(FPGA_OUTPUT_DELAY_PS) wr_n_seen = usb_wr_n;
  assign #(FPGA_OUTPUT_DELAY_PS) rd_n_seen = usb_rd_n;
  assign #(FPGA_OUTPUT_DELAY_PS) oe_n_seen = usb_oe_n;
  assign #(FPGA_OUTPUT_DELAY_PS) data_seen = usb_data;
  assign #(FPGA_OUTPUT_DELAY_PS) be_seen = usb_be;

  // Host drives the bus while the bridge sees usb_oe_n low
  bit [31:0] host_word;
  assign usb_data = (oe_n_seen == 1'b0) ? host_word : 32'bz;
  assign usb_be = (oe_n_seen == 1'b0) ? 4'hF : 4'bz;

  longint cycle;
  realtime previous_edge;
  realtime usb_reset_time = -1.0;
  bit previous_oe_low;
  int register_writes;
  int register_reads;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    stall_state = random_seed(seed, STREAM);
    stalls_enabled = !$test$plusargs("usb_no_stall");
    usb_rxf_n = 1;
    usb_txe_n = 1;
  end

  // Draw a stall spell of 1 to stall_longest cycles that starts with probability 1/stall_one_in
  function automatic int next_spell();
    stall_state = random_next(stall_state);
    if (!stalls_enabled || stall_state % stall_one_in != 0) return 0;
    return 1 + (stall_state / stall_one_in) % stall_longest;
  endfunction

  // Change the stall pattern of both directions
  function automatic void set_stalls(int unsigned one_in, int unsigned longest);
    stall_one_in = one_in;
    stall_longest = longest;
    report_note($realtime, "usb", $sformatf("stall spells of 1 to %0d cycles, starting with probability 1/%0d%s",
                longest, one_in, stalls_enabled ? "" : ", off by +usb_no_stall"));
  endfunction

  always @(posedge usb_clk) begin
    bit oe_low;
    bit rd_low;
    bit wr_low;
    bit [31:0] data;
    bit [3:0] enables;
    bit launched_before_reset;

    // A word taken at the first edge after a usb-domain reset asserted was launched before it
    cycle++;
    launched_before_reset = usb_reset_time >= 0.0 && previous_edge <= usb_reset_time && $realtime > usb_reset_time;
    previous_edge = $realtime;
    oe_low = (oe_n_seen === 1'b0);
    rd_low = (rd_n_seen === 1'b0);
    wr_low = (wr_n_seen === 1'b0);

    // Check the bridge's control levels
    if (usb_reset_n === 1'b1 && has_unknown({oe_n_seen, rd_n_seen, wr_n_seen, usb_wakeup_n}))
      report_error($realtime, "usb", $sformatf("unknown level: oe_n %b rd_n %b wr_n %b wakeup_n %b",
                   oe_n_seen, rd_n_seen, wr_n_seen, usb_wakeup_n));

    if (usb_reset_n !== 1'b1) begin
      previous_oe_low = 0;
    end else begin

      // Word to the bridge
      if (rd_low && !usb_rxf_n) begin
        if (!oe_low || !previous_oe_low)
          report_error($realtime, "usb", "usb_rd_n low without usb_oe_n low in this and the previous cycle");
        last_taken_word = to_device.pop_front();
        words_taken++;
        note_taken();
      end

      // Word from the bridge
      if (wr_low && !usb_txe_n) begin
        data = data_seen;
        enables = be_seen;
        if (oe_low) report_error($realtime, "usb", "usb_wr_n and usb_oe_n low together");
        if (has_unknown(data_seen) || has_unknown(be_seen))
          report_error($realtime, "usb", $sformatf("unknown bits in a word to the host: data %h be %b", data_seen, be_seen));
        else if (enables != 4'hF)
          report_error($realtime, "usb", $sformatf("word to the host with usb_be %b", enables));
        // Words for a raw collection of the domain reset cases go to their own queue
        if (reads_waiting > 0 || dma_words_waiting > 0)
          from_device.push_back(data);
        else if (launched_before_reset)
          report_note($realtime, "usb", $sformatf("word 0x%08h taken at the first usb_clk edge of the usb-domain reset, launched before it",
                      data));
        else
          take_answer(data);
      end
      previous_oe_low = oe_low;
    end

    // Give up on an answer that stops
    if (answer_words.size() > 0 && words_taken >= answer_last_word[0]) begin
      if (answer_progress < 0) answer_progress = cycle;
      if (cycle - answer_progress > RESPONSE_LIMIT_CYCLES) give_up_answer();
    end

    // Stall spells in each direction
    if (receive_stall > 0) receive_stall--;
    else receive_stall = next_spell();
    if (transmit_stall > 0) transmit_stall--;
    else transmit_stall = next_spell();

    // Update the flags and data after the clock-to-output delay
    #(OUTPUT_DELAY_PS);
    if (usb_reset_n !== 1'b1) begin
      usb_rxf_n = 1;
      usb_txe_n = 1;
    end else begin
      usb_rxf_n = !(to_device.size() > 0 && receive_stall == 0);
      usb_txe_n = (transmit_stall != 0);
    end
    if (to_device.size() > 0) host_word = to_device[0];
  end

  // Send a register write and wait until the bridge has taken both words
  task automatic register_write(bit [15:0] address, bit [31:0] data);
    longint target;
    int waited;

    to_device.push_back(32'h1000_0000 | address);
    to_device.push_back(data);
    words_pushed += 2;
    target = words_pushed;
    waited = 0;
    while (words_taken < target && waited < RESPONSE_LIMIT_CYCLES && !abort_requested) begin
      @(posedge usb_clk);
      if (answer_words.size() == 0) waited++;
    end
    if (words_taken < target)
      report_error($realtime, "usb", $sformatf("register write 0x%04h not taken by the bridge within %0d cycles",
                   address, RESPONSE_LIMIT_CYCLES));
    register_writes++;
  endtask

  // Send words that ask for no answer, such as an unknown command, and wait until the bridge has taken them
  task automatic send_words(bit [127:0] words, int count);
    longint target;
    int waited;

    for (int n = 0; n < count; n++) begin
      to_device.push_back(words[32 * n +: 32]);
      report_note($realtime, "usb", $sformatf("raw word 0x%08h sent with no answer expected", words[32 * n +: 32]));
    end
    words_pushed += count;
    target = words_pushed;
    waited = 0;
    while (words_taken < target && waited < RESPONSE_LIMIT_CYCLES && !abort_requested) begin
      @(posedge usb_clk);
      if (answer_words.size() == 0) waited++;
    end
    if (words_taken < target)
      report_error($realtime, "usb", $sformatf("%0d raw words not taken by the bridge within %0d cycles",
                   count, RESPONSE_LIMIT_CYCLES));
  endtask

  // Send a register read and return the word that comes back
  task automatic register_read(bit [15:0] address, output bit [31:0] data, output bit valid);
    int answers_before;

    answers_before = register_reads_answered;
    to_device.push_back(32'h2000_0000 | address);
    words_pushed += 1;
    push_answer(0, 1);
    while (register_reads_answered == answers_before && !abort_requested && answer_words.size() > 0)
      @(posedge usb_clk);
    valid = (register_answers.size() > 0);
    data = valid ? register_answers.pop_front() : 32'd0;
    if (!valid)
      report_error($realtime, "usb", $sformatf("no answer to the register read of 0x%04h", address));
    register_reads++;
  endtask

  // Queue an answer, whose response time runs from the cycle its request is taken
  function automatic void push_answer(bit is_dma, int words);
    if (answer_words.size() == 0) answer_progress = -1;
    answer_is_dma.push_back(is_dma);
    answer_words.push_back(words);
    answer_last_word.push_back(words_pushed);
  endfunction

  function automatic void pop_answer();
    void'(answer_is_dma.pop_front());
    void'(answer_words.pop_front());
    void'(answer_last_word.pop_front());
    answer_progress = -1;
  endfunction

  // Start the rate clock of a D command when its first command word is taken
  function automatic void note_taken();
    for (int i = 0; i < group_start.size(); i++)
      if (group_start[i] < 0 && words_taken >= group_first_word[i]) group_start[i] = $realtime;
  endfunction

  // Read a file of reference words, one hexadecimal word and an optional mask a line
  task automatic load_reference(string path, int words, output bit ok);
    int fd;
    int count;
    int index;
    string text;
    bit [31:0] value;
    bit [31:0] mask;

    ok = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report_error($realtime, "usb", {"cannot open DMA reference ", path});
      return;
    end
    index = 0;
    while ($fgets(text, fd)) begin
      if (word_count(text) == 0) continue;
      mask = 32'hFFFF_FFFF;
      if (word_count(text) == 2) count = $sscanf(text, "%h %h", value, mask);
      else count = $sscanf(text, "%h", value);
      if (count < 1) begin
        report_error($realtime, "usb", $sformatf("DMA reference %s line %0d cannot be parsed", path, index + 1));
        return;
      end
      if (index < words) begin
        dma_expected.push_back(value);
        dma_mask.push_back(mask);
      end
      index++;
    end
    $fclose(fd);
    if (index != words) begin
      report_error($realtime, "usb", $sformatf("DMA reference %s holds %0d words, the read asks for %0d", path, index, words));
      return;
    end
    ok = 1;
  endtask

  // Queue count DMA reads of the same words; returns at once
  task automatic dma_read(bit [31:0] address, int words, int count, string path);
    bit ok;

    group_start.push_back(-1.0);
    group_end.push_back(0.0);
    group_bytes.push_back(0);
    group_reads_left.push_back(count);
    group_first_word.push_back(words_pushed + 1);
    for (int n = 0; n < count; n++) begin
      load_reference(path, words, ok);
      if (!ok) begin
        abort_requested = 1;
        return;
      end
      to_device.push_back(32'h3000_0000 | words);
      to_device.push_back(address);
      words_pushed += 2;
      push_answer(1, words);
      dma_address.push_back(address);
      dma_file.push_back(path);
      dma_group.push_back(group_count);
      dma_zero_tail_allowed.push_back(0);
    end
    report_note($realtime, "usb", $sformatf("DMA read %0d x %0d words from 0x%08h queued, reference %s",
                count, words, address, path));
    group_count++;
  endtask

  // Finish the DMA read at the head, dropping the reference words it did not use
  function automatic void end_dma(string outcome);
    int group;
    int left;

    group = dma_group[0];
    left = answer_words[0] - dma_received;
    for (int i = 0; i < left; i++) begin
      void'(dma_expected.pop_front());
      void'(dma_mask.pop_front());
    end
    if (dma_mismatches > 0)
      report_error($realtime, "usb", $sformatf("DMA read of %0d words from 0x%08h: %0d words differ from %s",
                   answer_words[0], dma_address[0], dma_mismatches, dma_file[0]));
    if (outcome.len() > 0)
      report_note($realtime, "usb", $sformatf("DMA read of %0d words from 0x%08h %s after %0d words",
                  answer_words[0], dma_address[0], outcome, dma_received));
    if (dma_mismatches > 0 || outcome == "stopped") dma_reads_failed++;
    else if (outcome == "") dma_reads_done++;
    group_reads_left[group]--;
    if (group_reads_left[group] == 0 && group_start[group] >= 0) begin
      real rate;
      rate = 0.0;
      if (group_bytes[group] > 0 && group_end[group] > group_start[group])
        rate = group_bytes[group] / ((group_end[group] - group_start[group]) / 1.0e12) / 1.0e6;
      report_note($realtime, "usb", $sformatf("DMA command %0d: %0d bytes received at %0.1f MB/s", group,
                  group_bytes[group], rate));
      if (lowest_rate_mb_s < 0 || rate < lowest_rate_mb_s) lowest_rate_mb_s = rate;
    end
    void'(dma_address.pop_front());
    void'(dma_file.pop_front());
    void'(dma_group.pop_front());
    void'(dma_zero_tail_allowed.pop_front());
    dma_received = 0;
    dma_mismatches = 0;
    dma_in_zero_tail = 0;
    pop_answer();
  endfunction

  // Route a word from the bridge to the oldest answer due
  function automatic void take_answer(bit [31:0] data);
    bit [31:0] expected;
    bit [31:0] mask;
    bit agrees;

    if (answer_words.size() == 0) begin
      report_error($realtime, "usb", $sformatf("unexpected word 0x%08h to the host", data));
      return;
    end
    answer_progress = cycle;
    if (!answer_is_dma[0]) begin
      register_answers.push_back(data);
      register_reads_answered++;
      pop_answer();
      return;
    end

    // Compare a DMA word; after an SDRAM-domain reset the rest of the read may be zero
    expected = dma_expected.pop_front();
    mask = dma_mask.pop_front();
    agrees = ((data ^ expected) & mask) == 0;
    if (dma_zero_tail_allowed[0] && data == 0 && !agrees) dma_in_zero_tail = 1;
    if (dma_in_zero_tail ? data != 0 : !(agrees || (dma_zero_tail_allowed[0] && data == 0))) begin
      dma_mismatches++;
      if (dma_mismatches <= 8)
        report_error($realtime, "usb", $sformatf("DMA read from 0x%08h word %0d (byte address 0x%08h): got 0x%08h, expected 0x%08h under mask 0x%08h%s",
                     dma_address[0], dma_received, dma_address[0] + 4 * dma_received, data, expected, mask,
                     dma_in_zero_tail ? ", the rest must be zero" : ""));
    end
    dma_received++;
    group_bytes[dma_group[0]] += 4;
    group_end[dma_group[0]] = $realtime;
    if (dma_received == answer_words[0]) end_dma("");
  endfunction

  // Drop an answer whose words stopped coming
  function automatic void give_up_answer();
    if (answer_is_dma[0]) begin
      report_error($realtime, "usb", $sformatf("DMA read of %0d words from 0x%08h: no word for %0d cycles after word %0d",
                   answer_words[0], dma_address[0], RESPONSE_LIMIT_CYCLES, dma_received));
      end_dma("stopped");
    end else begin
      report_error($realtime, "usb", $sformatf("no answer to a register read within %0d cycles", RESPONSE_LIMIT_CYCLES));
      pop_answer();
    end
  endfunction

  // An SDRAM-domain reset lets each DMA read already taken end in zeros
  function automatic void sdram_reset_seen();
    int k;
    k = 0;
    for (int i = 0; i < answer_is_dma.size(); i++) begin
      if (answer_is_dma[i]) begin
        if (words_taken >= answer_last_word[i]) dma_zero_tail_allowed[k] = 1;
        k++;
      end
    end
  endfunction

  // Note when a usb-domain reset asserted
  function automatic void mark_usb_reset(realtime at);
    usb_reset_time = at;
  endfunction

  // A usb-domain reset ends every request already taken, without further words
  function automatic void usb_reset_seen();
    mark_usb_reset($realtime);
    while (answer_words.size() > 0 && words_taken >= answer_last_word[0]) begin
      if (answer_is_dma[0]) begin
        dma_reads_cut++;
        end_dma("ended by the usb-domain reset");
      end else begin
        report_note($realtime, "usb", "register read ended by the usb-domain reset");
        register_answers.push_back(32'd0);
        register_reads_answered++;
        pop_answer();
      end
    end
  endfunction

  // Every request answered
  function automatic bit idle();
    return answer_words.size() == 0;
  endfunction

  // Wait until every request is answered or given up
  task automatic wait_answers();
    while (answer_words.size() > 0 && !abort_requested) @(posedge usb_clk);
  endtask

  // Judge the received rate against the case's floor
  function automatic void judge_rate();
    if (required_rate_mb_s <= 0) return;
    if (lowest_rate_mb_s < 0)
      report_error($realtime, "usb", $sformatf("no DMA command finished, so the rate floor of %0.1f MB/s cannot be judged",
                   required_rate_mb_s));
    else if (lowest_rate_mb_s < required_rate_mb_s)
      report_error($realtime, "usb", $sformatf("host received %0.1f MB/s, below %0.1f MB/s", lowest_rate_mb_s,
                   required_rate_mb_s));
    else
      report_note($realtime, "usb", $sformatf("host received at least %0.1f MB/s in every DMA command (floor %0.1f MB/s)",
                  lowest_rate_mb_s, required_rate_mb_s));
  endfunction

  initial lowest_rate_mb_s = -1.0;

  // Queue words that the bridge takes when it is ready, without waiting
  task automatic push_words(bit [31:0] first, bit [31:0] second, int count);
    to_device.push_back(first);
    if (count > 1) to_device.push_back(second);
    words_pushed += count;
  endtask

  // Wait until every pushed word is taken, at most the response limit
  task automatic wait_taken(output bit taken);
    int waited;
    waited = 0;
    while (words_taken < words_pushed && waited < RESPONSE_LIMIT_CYCLES && !abort_requested) begin
      @(posedge usb_clk);
      waited++;
    end
    taken = words_taken >= words_pushed;
    if (!taken)
      report_error($realtime, "usb", $sformatf("host words not taken by the bridge within %0d cycles", RESPONSE_LIMIT_CYCLES));
  endtask

  // Collect the words of a DMA read, until all have come, the limit has passed or cut is raised
  bit dma_cut;
  bit [31:0] dma_words [$];

  task automatic dma_collect(int count, int limit_cycles);
    int waited;
    dma_words_waiting += count;
    dma_words.delete();
    waited = 0;
    while (dma_words.size() < count && waited < limit_cycles && !dma_cut && !abort_requested) begin
      @(posedge usb_clk);
      waited++;
      while (from_device.size() > 0 && dma_words.size() < count) dma_words.push_back(from_device.pop_front());
    end
    dma_words_waiting = 0;
  endtask

endmodule
