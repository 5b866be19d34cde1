// SDRAM command engine

module sdram_engine #(
    parameter int PORTS = 6,
    parameter int POWER_UP_CYCLES = 25_000,
    parameter int REFRESH_INTERVAL = 960,
    parameter int DEFAULT_READ_LATENCY = 11,
    parameter logic [31:0] PATTERN_A = 32'hC3A5_5A3C
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [PORTS-1:0] hold,

    input  logic             offer_valid,
    input  logic [2:0]       offer_port,
    input  logic             offer_write,
    input  logic [23:0]      offer_address,
    input  logic [5:0]       offer_length,
    output logic             offer_taken,
    output logic             free,

    output logic             cke,
    output logic             cs_n,
    output logic             ras_n,
    output logic             cas_n,
    output logic             we_n,
    output logic [1:0]       ba,
    output logic [12:0]      a,
    output logic             dqm_high,
    output logic             fetch_valid,
    output logic [2:0]       fetch_source,
    output logic             read_valid,
    output logic [2:0]       read_port,

    input  logic [31:0]      captured,
    output logic [3:0]       read_latency,
    output logic             init_done,
    output logic             calibration_error,
    output logic [31:0]      refresh_count
);

    // Assumed SDRAM timing, in cycles of 8 ns
    localparam int T_RCD = 3;
    localparam int T_RP = 3;
    localparam int T_RAS = 6;
    localparam int T_RC = 8;
    localparam int T_WR = 2;
    localparam int T_RFC = 9;
    localparam int T_MRD = 2;
    localparam int T_RRD = 2;
    localparam int READ_TO_WRITE = 6;
    localparam int INIT_REFRESHES = 8;
    localparam int RESTART_CYCLES = 16;

    // Mode word for burst length 1 and CAS latency 3
    localparam logic [12:0] MODE_WORD = 13'h0030;

    localparam logic [1:0]  CAL_BANK = 2'd3;
    localparam logic [12:0] CAL_ROW = 13'h1FFF;
    localparam logic [31:0] PATTERN_B = ~PATTERN_A;
    localparam logic [2:0]  SOURCE_A = 3'd6;
    localparam logic [2:0]  SOURCE_B = 3'd7;
    localparam int WATCH_LIMIT = 17;

    // Calibration constants
    // Wait for the write echo to pass before the read-back, because the input registers also capture the
    // controller's own write data.
    localparam int ECHO_CYCLES = 15;

    // Commands as {cs_n, ras_n, cas_n, we_n}
    localparam logic [3:0] CMD_DESELECT = 4'b1111;
    localparam logic [3:0] CMD_ACTIVE = 4'b0011;
    localparam logic [3:0] CMD_READ = 4'b0101;
    localparam logic [3:0] CMD_WRITE = 4'b0100;
    localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
    localparam logic [3:0] CMD_REFRESH = 4'b0001;
    localparam logic [3:0] CMD_MODE = 4'b0000;

    typedef enum logic [3:0] {
        POWER_WAIT,
        INIT_REFRESH,
        INIT_MODE,
        CAL_ACTIVATE,
        CAL_WRITE_A,
        CAL_WRITE_B,
        CAL_READ_A,
        CAL_READ_B,
        CAL_WATCH,
        CAL_CLOSE,
        IDLE,
        PRECHARGE,
        ACTIVATE,
        ACCESS,
        REFRESH_CLOSE,
        REFRESH
    } state_t;

    state_t state;
    logic [14:0] power_count;
    logic        power_done;
    logic [3:0]  wait_count;
    logic [3:0]  refresh_left;
    logic [4:0]  watch;
    logic        seen_a;
    logic        match_a;
    logic        match_b;
    logic        powered_up;
    logic [9:0]  refresh_timer;
    logic [1:0]  refresh_owed;
    logic [3:0]  command;

    // Bank state and command ages
    logic [3:0]       bank_open;
    logic [3:0][12:0] bank_row;
    logic [3:0][3:0]  since_activate;
    logic [3:0][3:0]  since_precharge;
    logic [3:0][3:0]  since_write;
    logic [1:0]       since_any_activate;
    logic [2:0]       since_read;

    // Timing flags for the coming cycle
    logic [3:0]       can_activate;
    logic [3:0]       can_precharge;
    logic [3:0]       can_access;
    logic             activate_spaced;
    logic             turned_around;

    // Command being split at row ends
    // Lengths count words minus one, as cmd_len does.
    logic        split_valid;
    logic        split_known;
    logic [2:0]  split_port;
    logic        split_write;
    logic [23:0] split_address;
    logic [5:0]  split_length;
    logic        split_crosses;
    logic [5:0]  split_excess;

    // Next segment and its row state
    logic        head_valid;
    logic [2:0]  head_port;
    logic        head_write;
    logic [1:0]  head_bank;
    logic [12:0] head_row;
    logic [8:0]  head_column;
    logic [5:0]  head_length;
    logic        head_known;
    logic        head_open;
    logic        head_hit;

    // Segment on the bus
    logic [2:0]  active_port;
    logic        active_write;
    logic [1:0]  active_bank;
    logic [12:0] active_row;
    logic [8:0]  active_column;
    logic [5:0]  active_length;

    // Port hold per stage
    // These flags lag the port hold by a cycle. That only delays dropping a held port's command, and the data path
    // masks or discards its words by the hold itself.
    logic        split_held;
    logic        head_held;
    logic        active_held;

    logic        head_load;
    logic        head_take;
    logic        head_drop;
    logic        head_start;
    logic        bank_change;
    logic        precharge_issue;
    logic        activate_issue;
    logic        close_all_issue;
    logic        banks_closable;
    logic        precharge_ready;
    logic        activate_ready;
    logic        access_allowed;
    logic        access_issue;
    logic        chain;

    initial powered_up = 1'b0;

    // Stage handshakes
    assign offer_taken = offer_valid && init_done && !split_valid;
    assign free = !split_valid && !head_valid;

    assign head_load = split_valid && split_known && !split_held && !head_valid;
    assign head_drop = head_valid && head_held;

    // Command decisions
    assign banks_closable = &can_precharge;
    assign precharge_ready = can_precharge[head_bank];
    assign activate_ready = can_activate[head_bank] && activate_spaced;
    assign access_allowed = can_access[active_bank] && (!active_write || turned_around);
    assign access_issue = state == ACCESS && !active_held && access_allowed;
    assign head_start = wait_count == '0 && refresh_owed == 2'd0
        && head_valid && head_known && !head_held;

    // Chain only on an open row without a turnaround
    assign chain = head_valid && head_known && head_hit && !head_held
        && refresh_owed == 2'd0 && !(head_write && !active_write);

    assign head_take = (state == IDLE && head_start && head_hit)
        || (state == ACTIVATE && !head_drop && activate_ready)
        || (access_issue && active_length == '0 && chain);
    assign precharge_issue = state == PRECHARGE && !head_drop && precharge_ready;
    assign activate_issue = state == ACTIVATE && !head_drop && activate_ready;
    assign close_all_issue = (state == REFRESH_CLOSE && banks_closable && wait_count == '0)
        || (state == POWER_WAIT && power_done) || state == CAL_CLOSE;
    assign bank_change = precharge_issue || activate_issue || close_all_issue;

    // Drive the address in every cycle of a state, whether or not its command goes out, to keep the command
    // decision off the address path.
    always_ff @(posedge clk) begin
        command <= CMD_DESELECT;
        fetch_valid <= 1'b0;
        read_valid <= 1'b0;

        match_a <= (captured == PATTERN_A);
        match_b <= (captured == PATTERN_B);

        // Advance timers
        for (int b = 0; b < 4; b++) begin
            if (since_activate[b] != 4'hF) since_activate[b] <= since_activate[b] + 1'b1;
            if (since_precharge[b] != 4'hF) since_precharge[b] <= since_precharge[b] + 1'b1;
            if (since_write[b] != 4'hF) since_write[b] <= since_write[b] + 1'b1;
        end
        if (since_any_activate != 2'h3) since_any_activate <= since_any_activate + 1'b1;
        if (since_read != 3'h7) since_read <= since_read + 1'b1;
        if (wait_count != '0) wait_count <= wait_count - 1'b1;
        if (power_count != '0) power_count <= power_count - 1'b1;
        power_done <= power_count == '0;

        // Work out timing flags
        // Register each flag one cycle ahead so that a command decision reads one flip-flop per bank. A command
        // issued now restarts its age at one, which is below every limit, so it clears the flag at once.
        for (int b = 0; b < 4; b++) begin
            can_activate[b] <= !(activate_issue && head_bank == 2'(b))
                && !(precharge_issue && head_bank == 2'(b)) && !close_all_issue
                && since_precharge[b] >= 4'(T_RP - 1) && since_activate[b] >= 4'(T_RC - 1);
            can_precharge[b] <= !(activate_issue && head_bank == 2'(b))
                && !(access_issue && active_write && active_bank == 2'(b))
                && since_activate[b] >= 4'(T_RAS - 1) && since_write[b] >= 4'(T_WR - 1);
            can_access[b] <= !(activate_issue && head_bank == 2'(b))
                && since_activate[b] >= 4'(T_RCD - 1);
        end
        activate_spaced <= !activate_issue && since_any_activate >= 2'(T_RRD - 1);
        turned_around <= !(access_issue && !active_write) && since_read >= 3'(READ_TO_WRITE - 1);

        // Count refresh intervals
        if (!init_done || refresh_timer == '0) refresh_timer <= 10'(REFRESH_INTERVAL - 1);
        else refresh_timer <= refresh_timer - 1'b1;
        if (init_done && refresh_timer == '0 && refresh_owed != 2'h3) refresh_owed <= refresh_owed + 1'b1;

        case (state)
            POWER_WAIT: begin
                a[10] <= 1'b1;
                if (power_done) begin
                    command <= CMD_PRECHARGE;
                    for (int b = 0; b < 4; b++) since_precharge[b] <= 4'd1;
                    wait_count <= 4'(T_RP - 1);
                    refresh_left <= 4'(INIT_REFRESHES);
                    state <= INIT_REFRESH;
                end
            end

            INIT_REFRESH: begin
                if (wait_count == '0) begin
                    command <= CMD_REFRESH;
                    refresh_count <= refresh_count + 1'b1;
                    wait_count <= 4'(T_RFC - 1);
                    refresh_left <= refresh_left - 1'b1;
                    if (refresh_left == 4'd1) state <= INIT_MODE;
                end
            end

            INIT_MODE: begin
                ba <= 2'b00;
                a <= MODE_WORD;
                if (wait_count == '0) begin
                    command <= CMD_MODE;
                    wait_count <= 4'(T_MRD - 1);
                    state <= CAL_ACTIVATE;
                end
            end

            // Calibrate the read capture
            // Write two patterns to the last two words of the memory, which no region uses, and count the cycles
            // until they come back in order.
            CAL_ACTIVATE: begin
                ba <= CAL_BANK;
                a <= CAL_ROW;
                if (wait_count == '0) begin
                    command <= CMD_ACTIVE;
                    wait_count <= 4'(T_RCD - 1);
                    state <= CAL_WRITE_A;
                end
            end

            CAL_WRITE_A: begin
                a <= 13'd511;
                if (wait_count == '0) begin
                    command <= CMD_WRITE;
                    dqm_high <= 1'b0;
                    fetch_valid <= 1'b1;
                    fetch_source <= SOURCE_A;
                    state <= CAL_WRITE_B;
                end
            end

            CAL_WRITE_B: begin
                command <= CMD_WRITE;
                a <= 13'd510;
                fetch_valid <= 1'b1;
                fetch_source <= SOURCE_B;
                wait_count <= 4'(ECHO_CYCLES);
                state <= CAL_READ_A;
            end

            CAL_READ_A: begin
                a <= 13'd511;
                if (wait_count == '0) begin
                    command <= CMD_READ;
                    watch <= '0;
                    state <= CAL_READ_B;
                end
            end

            CAL_READ_B: begin
                command <= CMD_READ;
                a <= 13'd510;
                watch <= watch + 1'b1;
                seen_a <= 1'b0;
                state <= CAL_WATCH;
            end

            // The match flags lag the watch count by one cycle, and the first pattern by one more.
            CAL_WATCH: begin
                watch <= watch + 1'b1;
                seen_a <= match_a;
                if (seen_a && match_b) begin
                    read_latency <= 4'(watch - 2'd2);
                    state <= CAL_CLOSE;
                end else if (watch == 5'(WATCH_LIMIT)) begin
                    calibration_error <= 1'b1;
                    state <= CAL_CLOSE;
                end
            end

            CAL_CLOSE: begin
                command <= CMD_PRECHARGE;
                a[10] <= 1'b1;
                for (int b = 0; b < 4; b++) since_precharge[b] <= 4'd1;
                wait_count <= 4'(T_RP - 1);
                init_done <= 1'b1;
                powered_up <= 1'b1;
                state <= IDLE;
            end

            IDLE: begin
                if (wait_count == '0 && refresh_owed != 2'd0) state <= REFRESH_CLOSE;
                else if (head_start && head_hit) state <= ACCESS;
                else if (head_start && head_open) state <= PRECHARGE;
                else if (head_start) state <= ACTIVATE;
            end

            PRECHARGE: begin
                ba <= head_bank;
                a[10] <= 1'b0;
                if (head_drop) begin
                    state <= IDLE;
                end else if (precharge_issue) begin
                    command <= CMD_PRECHARGE;
                    bank_open[head_bank] <= 1'b0;
                    since_precharge[head_bank] <= 4'd1;
                    state <= ACTIVATE;
                end
            end

            ACTIVATE: begin
                ba <= head_bank;
                a <= head_row;
                if (head_drop) begin
                    state <= IDLE;
                end else if (activate_issue) begin
                    command <= CMD_ACTIVE;
                    bank_open[head_bank] <= 1'b1;
                    bank_row[head_bank] <= head_row;
                    since_activate[head_bank] <= 4'd1;
                    since_any_activate <= 2'd1;
                    state <= ACCESS;
                end
            end

            ACCESS: begin
                ba <= active_bank;
                a <= {4'b0000, active_column};
                if (active_held) begin
                    state <= IDLE;
                end else if (access_issue) begin
                    command <= active_write ? CMD_WRITE : CMD_READ;
                    active_column <= active_column + 1'b1;
                    active_length <= active_length - 1'b1;
                    if (active_write) begin
                        since_write[active_bank] <= 4'd1;
                        fetch_valid <= 1'b1;
                        fetch_source <= active_port;
                    end else begin
                        since_read <= 3'd1;
                        read_valid <= 1'b1;
                        read_port <= active_port;
                    end
                    if (active_length == '0 && !chain) state <= IDLE;
                end
            end

            REFRESH_CLOSE: begin
                a[10] <= 1'b1;
                if (banks_closable && wait_count == '0) begin
                    command <= CMD_PRECHARGE;
                    bank_open <= '0;
                    for (int b = 0; b < 4; b++) since_precharge[b] <= 4'd1;
                    wait_count <= 4'(T_RP - 1);
                    state <= REFRESH;
                end
            end

            REFRESH: begin
                if (wait_count == '0) begin
                    command <= CMD_REFRESH;
                    refresh_count <= refresh_count + 1'b1;
                    refresh_owed <= refresh_owed - 1'b1
                        + 2'(init_done && refresh_timer == '0 && refresh_owed != 2'h3);
                    wait_count <= 4'(T_RFC - 1);
                    state <= IDLE;
                end
            end
        endcase

        // Start the next segment
        if (head_take) begin
            active_port <= head_port;
            active_write <= head_write;
            active_bank <= head_bank;
            active_row <= head_row;
            active_column <= head_column;
            active_length <= head_length;
        end

        // Split commands at row ends
        // A command crosses a row end when its end column reaches 512. Its first part ends at column 511, and the
        // rest starts the next row with the low bits of the end column as its length, so it never crosses again.
        split_known <= split_valid;
        if (offer_taken) begin
            split_valid <= 1'b1;
            split_port <= offer_port;
            split_write <= offer_write;
            split_address <= offer_address;
            split_length <= offer_length;
        end else if (split_valid && split_held) begin
            split_valid <= 1'b0;
        end else if (head_load) begin
            if (split_crosses) begin
                split_address <= {split_address[23:9] + 1'b1, 9'd0};
                split_length <= split_excess;
                split_crosses <= 1'b0;
            end else begin
                split_valid <= 1'b0;
            end
        end else if (split_valid && !split_known) begin
            split_crosses <= {1'b0, split_address[8:0]} + {4'b0000, split_length} >= 10'd512;
            split_excess <= split_address[5:0] + split_length;
        end

        if (head_load) begin
            head_valid <= 1'b1;
            head_port <= split_port;
            head_write <= split_write;
            head_bank <= split_address[10:9];
            head_row <= split_address[23:11];
            head_column <= split_address[8:0];
            head_length <= split_crosses ? ~split_address[5:0] : split_length;
        end else if (head_take || head_drop) begin
            head_valid <= 1'b0;
        end

        // Follow the hold of each stage
        // Take the hold of the incoming port when a stage loads, so that a flag never belongs to the previous command.
        split_held <= offer_taken ? hold[offer_port] : hold[split_port];
        head_held <= head_load ? hold[split_port] : hold[head_port];
        active_held <= head_take ? hold[head_port] : hold[active_port];

        // Classify the next segment
        // The result is a cycle old when used. It is marked unknown for one cycle after any bank change, and the
        // check below confirms it in simulation.
        head_open <= bank_open[head_bank];
        head_hit <= bank_open[head_bank] && bank_row[head_bank] == head_row;
        head_known <= head_valid && !head_load && !head_take && !head_drop && !bank_change;

        if (rst) begin
            state <= POWER_WAIT;
            power_count <= powered_up ? 15'(RESTART_CYCLES - 1) : 15'(POWER_UP_CYCLES - 1);
            power_done <= 1'b0;
            wait_count <= '0;
            command <= CMD_DESELECT;
            ba <= '0;
            a <= '0;
            cke <= 1'b0;
            fetch_source <= '0;
            read_port <= '0;
            dqm_high <= 1'b1;
            fetch_valid <= 1'b0;
            read_valid <= 1'b0;
            read_latency <= 4'(DEFAULT_READ_LATENCY);
            init_done <= 1'b0;
            calibration_error <= 1'b0;
            refresh_count <= '0;
            refresh_owed <= '0;
            bank_open <= '0;
            for (int b = 0; b < 4; b++) begin
                since_activate[b] <= 4'hF;
                since_precharge[b] <= 4'hF;
                since_write[b] <= 4'hF;
            end
            since_any_activate <= 2'h3;
            since_read <= 3'h7;
            can_activate <= '1;
            can_precharge <= '1;
            can_access <= '1;
            activate_spaced <= 1'b1;
            turned_around <= 1'b1;
            split_valid <= 1'b0;
            split_known <= 1'b0;
            head_valid <= 1'b0;
            head_known <= 1'b0;
            head_port <= '0;
            head_bank <= '0;
            head_row <= '0;
            active_port <= '0;
            active_write <= 1'b0;
            active_bank <= '0;
        end else begin
            cke <= 1'b1;
        end
    end

    assign {cs_n, ras_n, cas_n, we_n} = command;

`ifndef SYNTHESIS
    // Check the row classification
    always @(posedge clk) begin
        if (!rst && head_valid && head_known
                && head_hit != (bank_open[head_bank] && bank_row[head_bank] == head_row))
            $error("%m: stale row classification for bank %0d", head_bank);
        if (!rst && access_issue && !(bank_open[active_bank] && bank_row[active_bank] == active_row))
            $error("%m: access to bank %0d without its row open", active_bank);
    end
`endif

endmodule
