// SDR SDRAM model, 512 Mbit x32
`timescale 1ps/1ps

module sdram_model #(
  parameter int CAS_LATENCY = 3,
  parameter int T_RCD = 3,
  parameter int T_RP = 3,
  parameter int T_RAS = 6,
  parameter int T_RC = 8,
  parameter int T_WR = 2,
  parameter int T_RFC = 9,
  parameter int T_MRD = 2,
  parameter int POWER_UP_CYCLES = 25000,
  parameter real REFRESH_INTERVAL_CYCLES = 976.5625,
  parameter int REFRESH_DEBT_LIMIT = 9,
  parameter real ACCESS_PS = 5400.0,
  parameter real OUTPUT_HOLD_PS = 2700.0,
  parameter real INPUT_SETUP_PS = 1500.0,
  parameter real INPUT_HOLD_PS = 800.0,
  parameter real WRITE_DATA_DELAY_PS = 0.0
) (
  input  wire        clk,
  input  wire        cke,
  input  wire        cs_n,
  input  wire        ras_n,
  input  wire        cas_n,
  input  wire        we_n,
  input  wire [1:0]  ba,
  input  wire [12:0] a,
  input  wire [3:0]  dqm,
  inout  wire [31:0] dq,

  // Write beats for the publish checker
  output bit         write_toggle,
  output bit [23:0]  write_word
);
  import tb_pkg::*;

  localparam int SCHEDULE = 32;

  // Memory, one entry per 32-bit word in logical word-address order
  bit [31:0] memory [0:16777215];

  // Row, bank and column to logical word address
  bit bank_in_high_bits;
  function automatic bit [23:0] word_address(bit [1:0] bank, bit [12:0] row, bit [8:0] column);
    return bank_in_high_bits ? {bank, row, column} : {row, bank, column};
  endfunction

  function automatic bit [31:0] peek(bit [23:0] word);
    return memory[word];
  endfunction

  // Mode register
  bit mode_loaded;
  int burst_length;
  bit burst_interleaved;
  bit single_write;

  // Bank state
  bit bank_active [4];
  bit [12:0] bank_row [4];
  longint activate_cycle [4];
  longint precharge_cycle [4];
  longint last_write_cycle [4];

  // Device state
  longint cycle;
  longint last_refresh_cycle;
  longint last_mode_cycle;
  longint first_refresh_cycle;
  longint refresh_count;
  bit precharged_all;
  bit power_down;
  longint power_down_cycle;
  int init_refreshes;
  int reported_refresh_debt;

  // Data cycles over all cycles after the mode register is loaded
  longint data_cycles;
  longint counted_cycles;
  longint window_data_cycles;
  longint window_cycles;
  bit wrote_at_edge;

  // Write burst in progress
  int write_beats_left;
  bit [1:0] write_bank;
  bit [8:0] write_column;
  int write_beat;

  // Read data due at each future edge
  bit read_due [SCHEDULE];
  bit [23:0] read_address [SCHEDULE];
  bit [1:0] read_bank [SCHEDULE];
  bit [3:0] dqm_history [4];

  // Data output, per byte
  bit [3:0] drive_enable;
  bit drive_unknown;
  bit [31:0] drive_value;
  for (genvar i = 0; i < 4; i++) begin : byte_driver
    assign dq[8 * i +: 8] = drive_enable[i] ? (drive_unknown ? 8'hxx : drive_value[8 * i +: 8]) : 8'hzz;
  end

  // Write data as they arrive at the device, when the bench delays the other pins but not the shared bus
  wire [31:0] dq_arriving;
  assign #(WRITE_DATA_DELAY_PS) dq_arriving = dq;

  // Input timing and levels, checked once reset is released, and unknown levels once the SDRAM domain has left reset
  bit checking;
  bit unknown_checking;
  realtime last_cke_change;
  realtime last_select_change;
  realtime last_command_change;
  realtime last_dq_change;
  realtime last_rise;
  bit last_rise_enabled;
  bit last_rise_selected;
  bit unknown_reported;
  realtime last_write_edge;
  bit write_edge_pending;

  initial begin
    string map;
    bank_in_high_bits = 0;
    if ($value$plusargs("sdram_map=%s", map)) begin
      if (map == "brc") bank_in_high_bits = 1;
      else if (map != "rbc") report_error(0, "sdram", {"unknown +sdram_map=", map, ", use rbc or brc"});
    end
    for (int b = 0; b < 4; b++) begin
      activate_cycle[b] = -1000;
      precharge_cycle[b] = -1000;
      last_write_cycle[b] = -1000;
    end
    last_refresh_cycle = -1000;
    last_mode_cycle = -1000;
    first_refresh_cycle = -1;
  end

  // Track input changes for setup and hold
  function automatic void check_hold(string pins);
    if (checking && $realtime - last_rise < INPUT_HOLD_PS)
      report_error($realtime, "sdram", $sformatf("%s changed %0.0f ps after the clock edge, hold is %0.0f ps",
                   pins, $realtime - last_rise, INPUT_HOLD_PS));
  endfunction

  always @(cke) begin
    last_cke_change = $realtime;
    check_hold("sdram_cke");
  end

  // The device ignores the other pins at an edge where CKE is low
  always @(cs_n or dqm) begin
    last_select_change = $realtime;
    if (last_rise_enabled) check_hold("sdram_cs_n or sdram_dqm");
  end

  always @(ras_n or cas_n or we_n or ba or a) begin
    last_command_change = $realtime;
    if (last_rise_selected) check_hold("command or address");
  end

  always @(dq_arriving) begin
    last_dq_change = $realtime;
    if (checking && write_edge_pending && $realtime - last_write_edge < INPUT_HOLD_PS)
      report_error($realtime, "sdram", $sformatf("write data changed %0.0f ps after the clock edge, hold is %0.0f ps",
                   $realtime - last_write_edge, INPUT_HOLD_PS));
  end

  function automatic string bank_text(int bank);
    return $sformatf("bank %0d", bank);
  endfunction

  function automatic void violation(string message);
    report_error($realtime, "sdram", $sformatf("cycle %0d: %s", cycle, message));
  endfunction

  // Wait the given cycles after a command, else report it
  function automatic void require_gap(longint since, int cycles, string name, string what);
    if (cycle - since < cycles)
      violation($sformatf("%s violated: %s %0d cycles after, needs %0d", name, what, cycle - since, cycles));
  endfunction

  // Column of beat n within the programmed burst
  function automatic bit [8:0] burst_column(bit [8:0] start, int beat, int length);
    bit [8:0] mask;
    mask = length[8:0] - 9'd1;
    if (burst_interleaved) return (start & ~mask) | ((start ^ beat[8:0]) & mask);
    return (start & ~mask) | ((start + beat[8:0]) & mask);
  endfunction

  // Drop read data due from an edge on, for one bank or for all
  function automatic void cancel_reads(longint from_cycle, bit every_bank, bit [1:0] bank);
    for (longint c = from_cycle; c < cycle + SCHEDULE; c++)
      if (every_bank || read_bank[c % SCHEDULE] == bank) read_due[c % SCHEDULE] = 0;
  endfunction

  function automatic bit all_idle();
    return !(bank_active[0] || bank_active[1] || bank_active[2] || bank_active[3]);
  endfunction

  always @(posedge clk) begin
    bit [2:0] command;
    bit [1:0] bank;
    bit [12:0] address;
    bit [3:0] mask;
    bit [1:0] first_bank;
    bit [1:0] last_bank;
    real debt;
    bit [23:0] next_address;
    bit next_due;
    bit [3:0] next_mask;
    bit ends_burst;

    // Clock and input sampling
    if (checking && $realtime - last_rise < ACCESS_PS + 500.0)
      violation($sformatf("sdram_clk period %0.0f ps is too short for this model", $realtime - last_rise));
    last_rise = $realtime;
    cycle++;
    write_edge_pending = 0;
    bank = ba;
    address = a;
    mask = dqm;
    dqm_history[cycle % 4] = mask;
    command = {ras_n, cas_n, we_n};

    // Report unknown command pins once per spell
    if (unknown_checking && (has_unknown({cke, cs_n, dqm}) || (cs_n === 1'b0 && has_unknown({ras_n, cas_n, we_n, ba, a})))) begin
      if (!unknown_reported)
        violation($sformatf("unknown level on the command pins: cke %b cs_n %b ras_n %b cas_n %b we_n %b ba %b a %b dqm %b",
                  cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm));
      unknown_reported = 1;
    end else begin
      unknown_reported = 0;
    end
    if (checking && $realtime - last_cke_change < INPUT_SETUP_PS)
      violation($sformatf("sdram_cke changed %0.0f ps before the clock edge, setup is %0.0f ps",
                $realtime - last_cke_change, INPUT_SETUP_PS));
    last_rise_enabled = (cke === 1'b1);
    if (checking && last_rise_enabled && $realtime - last_select_change < INPUT_SETUP_PS)
      violation($sformatf("sdram_cs_n or sdram_dqm changed %0.0f ps before the clock edge, setup is %0.0f ps",
                $realtime - last_select_change, INPUT_SETUP_PS));
    last_rise_selected = last_rise_enabled && (cs_n === 1'b0);
    if (checking && last_rise_selected && $realtime - last_command_change < INPUT_SETUP_PS)
      violation($sformatf("command or address changed %0.0f ps before the clock edge, setup is %0.0f ps",
                $realtime - last_command_change, INPUT_SETUP_PS));

    // Auto precharge completes at its scheduled edge
    for (int b = 0; b < 4; b++)
      if (bank_active[b] && precharge_cycle[b] > activate_cycle[b] && cycle >= precharge_cycle[b])
        bank_active[b] = 0;

    // Power-down while CKE is low, clock suspend is not modelled
    if (cke !== 1'b1) begin
      if (mode_loaded && !power_down) begin
        if (write_beats_left > 0 || read_due[(cycle + 1) % SCHEDULE])
          violation("sdram_cke low during a burst, clock suspend is not modelled");
        power_down = 1;
        power_down_cycle = cycle;
      end
    end else begin
      if (power_down) begin
        report_note($realtime, "sdram", $sformatf("power-down for %0d cycles", cycle - power_down_cycle));
        power_down = 0;
      end

      // Write beat of a burst in progress, unless this command ends it
      ends_burst = (cs_n === 1'b0) && (command == 3'b101 || command == 3'b100 || command == 3'b110
                   || (command == 3'b010 && (address[10] || bank == write_bank)));
      if (write_beats_left > 0 && !ends_burst) begin
        write_beat_at_edge(write_bank, burst_column(write_column, write_beat, burst_length), mask);
        write_beat++;
        write_beats_left--;
      end else begin
        write_beats_left = 0;
      end

      if (cs_n === 1'b0 && command != 3'b111) begin

        // Timing after power-up, refresh and mode register set
        if (cycle <= POWER_UP_CYCLES)
          violation($sformatf("command %b before the 200 us power-up wait (%0d of %0d cycles)", command, cycle, POWER_UP_CYCLES));
        require_gap(last_refresh_cycle, T_RFC, "tRFC", "command after AUTO REFRESH");
        require_gap(last_mode_cycle, T_MRD, "tMRD", "command after LOAD MODE REGISTER");

        case (command)

          // ACTIVE
          3'b011: begin
            if (!mode_loaded || init_refreshes < 2 || !precharged_all)
              violation("ACTIVE before the initialization sequence (PRECHARGE ALL, two AUTO REFRESH, LOAD MODE REGISTER)");
            if (bank_active[bank])
              violation($sformatf("ACTIVE to %s, which has row %0d open", bank_text(bank), bank_row[bank]));
            require_gap(precharge_cycle[bank], T_RP, "tRP", {"ACTIVE after PRECHARGE of ", bank_text(bank)});
            require_gap(activate_cycle[bank], T_RC, "tRC", {"ACTIVE after ACTIVE of ", bank_text(bank)});
            bank_active[bank] = 1;
            bank_row[bank] = address;
            activate_cycle[bank] = cycle;
          end

          // READ
          3'b101: begin
            if (!bank_active[bank]) begin
              violation($sformatf("READ to idle %s", bank_text(bank)));
            end else begin
              require_gap(activate_cycle[bank], T_RCD, "tRCD", {"READ after ACTIVE of ", bank_text(bank)});
              cancel_reads(cycle + CAS_LATENCY, 1, bank);
              for (int i = 0; i < burst_length; i++) begin
                read_due[(cycle + CAS_LATENCY + i) % SCHEDULE] = 1;
                read_bank[(cycle + CAS_LATENCY + i) % SCHEDULE] = bank;
                read_address[(cycle + CAS_LATENCY + i) % SCHEDULE] =
                  word_address(bank, bank_row[bank], burst_column(address[8:0], i, burst_length));
              end
              if (address[10]) schedule_auto_precharge(bank, cycle + burst_length);
            end
          end

          // WRITE
          3'b100: begin
            if (!bank_active[bank]) begin
              violation($sformatf("WRITE to idle %s", bank_text(bank)));
            end else begin
              require_gap(activate_cycle[bank], T_RCD, "tRCD", {"WRITE after ACTIVE of ", bank_text(bank)});
              if (read_due[cycle % SCHEDULE] && dqm_history[(cycle + 2) % 4] != 4'hF)
                violation("WRITE while read data is on sdram_dq, DQM did not mask it two cycles before");
              cancel_reads(cycle, 1, bank);
              write_bank = bank;
              write_column = address[8:0];
              write_beat = 0;
              write_beats_left = single_write ? 1 : burst_length;
              write_beat_at_edge(write_bank, burst_column(write_column, 0, burst_length), mask);
              write_beat = 1;
              write_beats_left--;
              if (address[10]) schedule_auto_precharge(bank, cycle + (single_write ? 1 : burst_length) - 1 + T_WR);
            end
          end

          // PRECHARGE, one bank or all
          3'b010: begin
            first_bank = address[10] ? 2'd0 : bank;
            last_bank = address[10] ? 2'd3 : bank;
            for (int b = first_bank; b <= last_bank; b++) begin
              if (bank_active[b]) begin
                require_gap(activate_cycle[b], T_RAS, "tRAS", {"PRECHARGE after ACTIVE of ", bank_text(b)});
                require_gap(last_write_cycle[b], T_WR, "tWR", {"PRECHARGE after the last write data of ", bank_text(b)});
                bank_active[b] = 0;
                precharge_cycle[b] = cycle;
              end
            end
            if (address[10]) precharged_all = 1;
            cancel_reads(cycle + CAS_LATENCY, address[10], bank);
          end

          // AUTO REFRESH
          3'b001: begin
            if (!all_idle()) violation("AUTO REFRESH with a bank active");
            for (int b = 0; b < 4; b++)
              require_gap(precharge_cycle[b], T_RP, "tRP", {"AUTO REFRESH after PRECHARGE of ", bank_text(b)});
            if (!precharged_all) violation("AUTO REFRESH before the first PRECHARGE ALL");
            last_refresh_cycle = cycle;
            if (first_refresh_cycle < 0) first_refresh_cycle = cycle;
            refresh_count++;
            if (!mode_loaded || init_refreshes < 2) init_refreshes++;
          end

          // LOAD MODE REGISTER
          3'b000: begin
            if (!all_idle()) violation("LOAD MODE REGISTER with a bank active");
            for (int b = 0; b < 4; b++)
              require_gap(precharge_cycle[b], T_RP, "tRP", {"LOAD MODE REGISTER after PRECHARGE of ", bank_text(b)});
            load_mode(address, bank);
            last_mode_cycle = cycle;
          end

          // BURST TERMINATE
          3'b110: begin
            cancel_reads(cycle + CAS_LATENCY, 1, 2'd0);
          end

          default: ;
        endcase
      end
    end

    // Refresh rate, with at most REFRESH_DEBT_LIMIT intervals owed or banked
    if (first_refresh_cycle >= 0) begin
      debt = (cycle - first_refresh_cycle) / REFRESH_INTERVAL_CYCLES + 1.0 - refresh_count;
      if (debt < -REFRESH_DEBT_LIMIT) begin
        refresh_count = refresh_count - 1;
        debt = debt + 1.0;
      end
      if (debt > REFRESH_DEBT_LIMIT && reported_refresh_debt == 0) begin
        violation($sformatf("refresh rate: %0.1f refresh intervals owed, the limit is %0d", debt, REFRESH_DEBT_LIMIT));
        reported_refresh_debt = 1;
      end
      if (debt <= REFRESH_DEBT_LIMIT - 1) reported_refresh_debt = 0;
    end

    // Count a data cycle for a write beat or read data at this edge
    if (mode_loaded) begin
      counted_cycles++;
      if (wrote_at_edge || read_due[cycle % SCHEDULE]) data_cycles++;
      if (measure_window) begin
        window_cycles++;
        if (wrote_at_edge || read_due[cycle % SCHEDULE]) window_data_cycles++;
      end
    end
    wrote_at_edge = 0;

    // Read data for the next edge, masked by DQM two cycles before it
    next_due = read_due[(cycle + 1) % SCHEDULE];
    next_address = read_address[(cycle + 1) % SCHEDULE];
    next_mask = dqm_history[(cycle + 3) % 4];
    read_due[cycle % SCHEDULE] = 0;

    // Hold the current data, then drive the next after the access time
    #(OUTPUT_HOLD_PS);
    if (next_due) begin
      drive_unknown = 1;
      drive_enable = ~next_mask;
    end else begin
      drive_enable = 0;
    end
    #(ACCESS_PS - OUTPUT_HOLD_PS);
    if (next_due) begin
      drive_value = memory[next_address];
      drive_unknown = 0;
    end
  end

  // Store one write beat, bytes with DQM high are kept
  task automatic write_beat_at_edge(bit [1:0] bank, bit [8:0] column, bit [3:0] mask);
    bit [23:0] word;
    bit [31:0] data;
    bit [31:0] merged;

    word = word_address(bank, bank_row[bank], column);
    data = dq_arriving;
    if (checking && $realtime - last_dq_change < INPUT_SETUP_PS)
      violation($sformatf("write data changed %0.0f ps before the clock edge, setup is %0.0f ps",
                $realtime - last_dq_change, INPUT_SETUP_PS));
    for (int i = 0; i < 4; i++) begin
      if (!mask[i] && has_unknown(dq_arriving[8 * i +: 8]))
        violation($sformatf("unknown bits on sdram_dq byte %0d during a write", i));
    end
    merged = memory[word];
    for (int i = 0; i < 4; i++)
      if (!mask[i]) merged[8 * i +: 8] = data[8 * i +: 8];
    memory[word] = merged;
    last_write_cycle[bank] = cycle;
    last_write_edge = $realtime;
    write_edge_pending = 1;
    wrote_at_edge = 1;

    write_word = word;
    write_toggle = ~write_toggle;
  endtask

  // Close the bank at the given edge, no earlier than tRAS allows
  function automatic void schedule_auto_precharge(bit [1:0] bank, longint at_cycle);
    if (at_cycle < activate_cycle[bank] + T_RAS) at_cycle = activate_cycle[bank] + T_RAS;
    precharge_cycle[bank] = at_cycle;
  endfunction

  // Decode the mode register
  function automatic void load_mode(bit [12:0] value, bit [1:0] bank);
    int latency;
    string order;
    string write_mode;
    latency = value[6:4];
    burst_interleaved = value[3];
    single_write = value[9];
    case (value[2:0])
      3'd0: burst_length = 1;
      3'd1: burst_length = 2;
      3'd2: burst_length = 4;
      3'd3: burst_length = 8;
      default: begin
        violation($sformatf("burst length code %0d is reserved or, for full page, not modelled", value[2:0]));
        burst_length = 1;
      end
    endcase
    if (latency != CAS_LATENCY) violation($sformatf("CAS latency %0d programmed, the device runs %0d", latency, CAS_LATENCY));
    if (value[8:7] != 0 || value[12:10] != 0 || bank != 0)
      violation($sformatf("reserved mode register bits set: ba %b a %b", bank, value));
    order = burst_interleaved ? "interleaved" : "sequential";
    write_mode = single_write ? "single" : "programmed";
    report_note($realtime, "sdram", $sformatf("mode register: burst length %0d %s, CAS latency %0d, write bursts %s",
                burst_length, order, latency, write_mode));
    mode_loaded = 1;
  endfunction

endmodule
