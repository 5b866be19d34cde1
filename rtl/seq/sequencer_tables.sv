// Configuration tables and commit checks

module sequencer_tables (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 board_rst,

    // Register window, one access at a time
    input  logic                 access_start,
    input  logic                 access_write,
    input  logic                 access_config,
    input  logic [12:0]          access_offset,
    input  logic [31:0]          access_wdata,
    output logic                 access_done,
    output logic [31:0]          access_rdata,

    // Committed header words
    output logic [1:0]           config_valid,
    output logic [1:0]           config_written,
    output logic [1:0][3:0]      config_angles,
    output logic [1:0][7:0]      config_lines,
    output logic [1:0][15:0]     config_pitch,
    output logic [1:0][15:0]     config_gain,
    output logic [1:0][11:0][7:0] config_release,
    output logic [1:0][7:0]      config_pa_first,
    output logic [1:0][15:0]     config_pa_pitch,

    // Strip fetch
    input  logic                 fetch_start,
    input  logic                 fetch_config,
    input  logic [7:0]           fetch_position,
    input  logic [3:0]           fetch_angle,
    output logic                 fetch_done,
    output logic [80:0]          fetch_left,
    output logic [80:0]          fetch_right,
    output logic [15:0]          fetch_cos,
    output logic [15:0]          fetch_sin,
    output logic [8:0]           fetch_weight,

    // Ray reads for the overlay converter, which yield to every other reader
    input  logic                 ray_read,
    input  logic                 ray_config,
    input  logic [7:0]           ray_position,
    input  logic [1:0]           ray_field,
    output logic                 ray_granted,
    output logic                 ray_returned,
    output logic [35:0]          ray_data,
    output logic                 ray_config_valid,
    output logic [7:0]           ray_config_lines
);
    // Entry map of each configuration's memory
    localparam logic [9:0] DIRECTION_BASE = 10'd384;
    localparam logic [9:0] ROTATION_BASE = 10'd576;
    localparam logic [9:0] CURVE_BASE = 10'd512;

    typedef enum logic [3:0] {
        KIND_UNMAPPED,
        KIND_SHAPE,
        KIND_PITCH,
        KIND_GAIN,
        KIND_STATUS,
        KIND_PA_FIRST,
        KIND_PA_PITCH,
        KIND_RELEASE,
        KIND_OX,
        KIND_OZ,
        KIND_DIRECTION,
        KIND_TAPER,
        KIND_ROTATION,
        KIND_WEIGHT,
        KIND_CURVE
    } kind_t;

    // Header words held in flops, cleared only by the board reset
    logic [1:0]            curve_mode;
    logic [1:0]            status_valid;
    logic [1:0]            status_rejected;
    logic [1:0][7:0]       status_reason;

    // Decode the held request
    logic        access_held_write;
    logic        access_held_config;
    logic [12:0] access_held_offset;
    logic [31:0] access_held_wdata;
    kind_t       kind_next;
    logic [9:0]  entry_next;
    logic [3:0]  lanes_next;
    logic [35:0] entry_data_next;
    kind_t       kind;
    logic [9:0]  entry;
    logic [3:0]  lanes;
    logic [35:0] entry_data;
    logic [3:0]  stripe;
    logic [7:0]  position;
    logic [4:0]  angle_index;
    logic [8:0]  curve_word;
    logic        curve_gain;
    logic [1:0]  curve_field;

    logic [12:0] offset;
    logic [31:0] value;

    assign offset = access_held_offset;
    assign value = access_held_wdata;
    assign position = offset[11:4];
    assign stripe = offset[5:2];
    assign angle_index = offset[7:3] - 5'd8;
    assign curve_word = offset[10:2];
    assign curve_gain = offset[10:4] >= 7'd120;
    assign curve_field = offset[3:2];

    always_comb begin
        kind_next = KIND_UNMAPPED;
        entry_next = '0;
        lanes_next = 4'b1111;
        entry_data_next = '0;
        if (offset[12]) begin
            if (position < 8'd192) begin
                unique case (offset[3:2])
                    2'd0: begin
                        kind_next = KIND_OX;
                        entry_next = {1'b0, position, 1'b0};
                        lanes_next = 4'b0111;
                        entry_data_next[19:0] = value[19:0];
                    end
                    2'd1: begin
                        kind_next = KIND_OZ;
                        entry_next = {1'b0, position, 1'b1};
                        lanes_next = 4'b0111;
                        entry_data_next[19:0] = value[19:0];
                    end
                    2'd2: begin
                        kind_next = KIND_DIRECTION;
                        entry_next = DIRECTION_BASE + 10'(position);
                        entry_data_next[15:0] = value[15:0];
                        entry_data_next[33:18] = value[31:16];
                    end
                    default: begin
                        kind_next = KIND_TAPER;
                        entry_next = {1'b0, position, 1'b0};
                        lanes_next = 4'b1000;
                        entry_data_next[35:27] = value[8:0];
                    end
                endcase
            end
        end else if (offset[11]) begin
            kind_next = KIND_UNMAPPED;
        end else if (offset[10:9] != 2'd0) begin
            if (curve_field != 2'd3) begin
                kind_next = KIND_CURVE;
                entry_next = CURVE_BASE + 10'(curve_word);
                unique case (curve_field)
                    2'd0: entry_data_next[8:0] = value[8:0];
                    2'd1: entry_data_next[23:0] = curve_gain ? value[23:0] : {7'd0, value[16:0]};
                    default: entry_data_next[24:0] = curve_gain ? value[24:0] : {7'd0, value[17:0]};
                endcase
            end
        end else if (offset[8]) begin
            if (offset[7:6] == 2'd0 && stripe < 4'd12)
                kind_next = KIND_RELEASE;
        end else if (offset[7:6] != 2'd0) begin
            if (angle_index < 5'd11) begin
                entry_next = ROTATION_BASE + {4'd0, angle_index, offset[2]};
                if (offset[2]) begin
                    kind_next = KIND_WEIGHT;
                    entry_data_next[8:0] = value[8:0];
                end else begin
                    kind_next = KIND_ROTATION;
                    entry_data_next[15:0] = value[15:0];
                    entry_data_next[33:18] = value[31:16];
                end
            end
        end else begin
            unique case (offset[5:2])
                4'h0: kind_next = KIND_SHAPE;
                4'h1: kind_next = KIND_PITCH;
                4'h2: kind_next = KIND_GAIN;
                4'h3: kind_next = KIND_STATUS;
                4'h4: kind_next = KIND_PA_FIRST;
                4'h5: kind_next = KIND_PA_PITCH;
                default: kind_next = KIND_UNMAPPED;
            endcase
        end
    end

    // Register the decode ahead of the access
    always_ff @(posedge clk) begin
        kind <= kind_next;
        entry <= entry_next;
        lanes <= lanes_next;
        entry_data <= entry_data_next;
    end

    logic in_memory;
    assign in_memory = kind >= KIND_OX;

    // Memories, one pair of EBRs per configuration
    logic [1:0][3:0]  write_lanes;
    logic [9:0]       write_address;
    logic [35:0]      write_data;
    logic [1:0]       read_enable;
    logic [1:0][9:0]  read_address;
    logic [1:0][35:0] read_data;

    for (genvar c = 0; c < 2; c++) begin : memories
        sequencer_table_ram ram (
            .clk(clk),
            .write_lanes(write_lanes[c]),
            .write_address(write_address),
            .write_data(write_data),
            .read_enable(read_enable[c]),
            .read_address(read_address[c]),
            .read_data(read_data[c])
        );
    end

    // Strip fetch, which always owns the read port of its configuration
    logic       fetch_requested;
    logic       fetch_running;
    logic [2:0] fetch_step;
    logic       fetch_returning;
    logic [2:0] fetch_return_step;
    logic       fetch_selected;
    logic [7:0] fetch_left_position;
    logic [9:0] fetch_entry;

    assign fetch_left_position = fetch_position - 8'd1;

    always_comb begin
        unique case (fetch_step)
            3'd0: fetch_entry = {1'b0, fetch_left_position, 1'b0};
            3'd1: fetch_entry = {1'b0, fetch_left_position, 1'b1};
            3'd2: fetch_entry = DIRECTION_BASE + 10'(fetch_left_position);
            3'd3: fetch_entry = {1'b0, fetch_position, 1'b0};
            3'd4: fetch_entry = {1'b0, fetch_position, 1'b1};
            3'd5: fetch_entry = DIRECTION_BASE + 10'(fetch_position);
            3'd6: fetch_entry = ROTATION_BASE + {5'd0, fetch_angle, 1'b0};
            default: fetch_entry = ROTATION_BASE + {5'd0, fetch_angle, 1'b1};
        endcase
    end

    // Start the fetch a cycle after its request, which keeps the sequencer's line decode off these flops.
    // The position, angle and configuration hold until fetch_done, because the line cannot end before it
    // unless the set is aborted. A request replaces a fetch still running, so its returns are dropped.
    always_ff @(posedge clk) begin
        if (rst) begin
            fetch_requested <= 1'b0;
            fetch_running <= 1'b0;
            fetch_step <= '0;
            fetch_returning <= 1'b0;
            fetch_done <= 1'b0;
        end else begin
            fetch_requested <= fetch_start;
            fetch_done <= fetch_returning && fetch_return_step == 3'd7 && !fetch_requested;
            fetch_returning <= fetch_running && !fetch_requested;
            fetch_return_step <= fetch_step;
            if (fetch_requested) begin
                fetch_running <= 1'b1;
                fetch_step <= '0;
                fetch_selected <= fetch_config;
            end else if (fetch_running) begin
                fetch_step <= fetch_step + 3'd1;
                if (fetch_step == 3'd7)
                    fetch_running <= 1'b0;
            end
        end
    end

    // Gather the two rays and the angle words
    logic [35:0] fetched;
    assign fetched = read_data[fetch_selected];

    always_ff @(posedge clk) begin
        if (fetch_returning) begin
            unique case (fetch_return_step)
                3'd0: begin
                    fetch_left[80:61] <= fetched[19:0];
                    fetch_left[8:0] <= fetched[35:27];
                end
                3'd1: fetch_left[60:41] <= fetched[19:0];
                3'd2: fetch_left[40:9] <= {fetched[15:0], fetched[33:18]};
                3'd3: begin
                    fetch_right[80:61] <= fetched[19:0];
                    fetch_right[8:0] <= fetched[35:27];
                end
                3'd4: fetch_right[60:41] <= fetched[19:0];
                3'd5: fetch_right[40:9] <= {fetched[15:0], fetched[33:18]};
                3'd6: begin
                    fetch_cos <= fetched[15:0];
                    fetch_sin <= fetched[33:18];
                end
                default: fetch_weight <= fetched[8:0];
            endcase
        end
    end

    // Commit check sequence
    typedef enum logic [3:0] {
        COMMIT_IDLE,
        COMMIT_START,
        COMMIT_SCAN,
        COMMIT_SCAN_LAST,
        COMMIT_DIRECTIONS,
        COMMIT_ANGLE,
        COMMIT_FIRST_RAY,
        COMMIT_LAST_RAY,
        COMMIT_FINAL
    } commit_state_t;

    commit_state_t commit_state;
    logic          commit_config;
    logic          commit_busy;
    logic          commit_start;
    logic          commit_finish;
    logic          commit_pass;
    logic [7:0]    commit_reason;
    logic          commit_granted;
    logic          commit_read;
    logic [9:0]    commit_entry;
    logic          commit_arriving;
    logic [2:0]    commit_arriving_tag;
    logic          commit_returning;
    logic [2:0]    commit_return_tag;
    logic [2:0]    commit_issue_tag;
    logic [9:0]    scan_entry;
    logic          scan_tapers;
    logic [7:0]    scan_left;
    logic [7:0]    scan_lines;
    logic [3:0]    last_angle;
    logic [7:0]    last_line;
    logic [9:0]    last_direction;
    logic          release_late;
    logic          scan_bad;
    logic [3:0]    angle;
    logic [15:0]   first_ex;
    logic [15:0]   first_ez;
    logic [15:0]   last_ex;
    logic [15:0]   last_ez;
    logic [15:0]   angle_cos;
    logic [15:0]   angle_sin;
    logic          tilt_start;
    logic          tilt_done;
    logic          tilt_ok;
    logic [1:0]    directions_issued;
    logic          angle_issued;

    // The status flops take the result one cycle after the state machine ends, so busy covers that cycle
    logic commit_active;

    assign commit_busy = commit_state != COMMIT_IDLE;
    assign commit_active = commit_busy || commit_finish;
    assign commit_granted = !(fetch_running && fetch_selected == commit_config);

    logic [3:0] shape_angles;
    logic [7:0] shape_lines;

    assign shape_angles = config_angles[commit_config];
    assign shape_lines = config_lines[commit_config];

    // Check reasons 1 to 3 and 5, 7, 8 from the flops
    logic shape_bad;
    logic lines_bad;
    logic pitch_bad;
    logic release_bad;
    logic curve_bad;
    logic pa_first_bad;

    always_comb begin
        shape_bad = shape_angles < 4'd5 || shape_angles > 4'd11;
        lines_bad = shape_lines < 8'd2 || shape_lines > 8'd192;
        pitch_bad = config_pitch[commit_config] == 16'd0;
        release_bad = 1'b0;
        for (int s = 0; s < 12; s++)
            if (8'({config_release[commit_config]} >> (8 * s)) > last_line)
                release_bad = 1'b1;
        curve_bad = curve_mode[commit_config];
        pa_first_bad = config_pa_first[commit_config] > 8'd64;
    end

    assign last_direction = DIRECTION_BASE + 10'(last_line);

    // Choose the entry and tag of each commit read
    localparam logic [2:0] TAG_WEIGHT = 3'd0;
    localparam logic [2:0] TAG_TAPER = 3'd1;
    localparam logic [2:0] TAG_FIRST = 3'd2;
    localparam logic [2:0] TAG_LAST = 3'd3;
    localparam logic [2:0] TAG_ROTATION = 3'd4;

    always_comb begin
        commit_read = 1'b0;
        commit_entry = '0;
        commit_issue_tag = TAG_WEIGHT;
        unique case (commit_state)
            COMMIT_SCAN: begin
                commit_read = 1'b1;
                commit_entry = scan_entry;
                commit_issue_tag = scan_tapers ? TAG_TAPER : TAG_WEIGHT;
            end
            COMMIT_DIRECTIONS: begin
                commit_read = directions_issued != 2'd2;
                commit_entry = directions_issued[0] ? last_direction : DIRECTION_BASE;
                commit_issue_tag = directions_issued[0] ? TAG_LAST : TAG_FIRST;
            end
            COMMIT_ANGLE: begin
                commit_read = !angle_issued;
                commit_entry = ROTATION_BASE + {5'd0, angle, 1'b0};
                commit_issue_tag = TAG_ROTATION;
            end
            default: ;
        endcase
    end

    logic        commit_issue;
    logic [35:0] commit_data;
    logic [8:0]  returned_field;

    assign commit_issue = commit_read && commit_granted;

    // Register the EBR output before any check, because its clock-to-output time takes half the cycle
    always_ff @(posedge clk) begin
        commit_data <= read_data[commit_config];
    end
    assign returned_field = commit_return_tag == TAG_WEIGHT ? commit_data[8:0] : commit_data[35:27];

    always_ff @(posedge clk) begin
        if (rst) begin
            commit_state <= COMMIT_IDLE;
            commit_finish <= 1'b0;
            commit_arriving <= 1'b0;
            commit_returning <= 1'b0;
            tilt_start <= 1'b0;
        end else begin
            commit_finish <= 1'b0;
            tilt_start <= 1'b0;
            commit_arriving <= commit_issue;
            commit_arriving_tag <= commit_issue_tag;
            commit_returning <= commit_arriving;
            commit_return_tag <= commit_arriving_tag;
            unique case (commit_state)
                COMMIT_IDLE: begin
                    if (commit_start)
                        commit_state <= COMMIT_START;
                end

                // Latch the sizes, so the scan compares only against its own counters
                COMMIT_START: begin
                    scan_entry <= ROTATION_BASE + 10'd1;
                    scan_tapers <= 1'b0;
                    scan_left <= 8'(shape_angles);
                    scan_lines <= shape_lines;
                    last_angle <= shape_angles - 4'd1;
                    last_line <= shape_lines - 8'd1;
                    scan_bad <= 1'b0;
                    directions_issued <= '0;
                    angle_issued <= 1'b0;
                    angle <= '0;
                    if (shape_bad || lines_bad || pitch_bad) begin
                        commit_pass <= 1'b0;
                        commit_reason <= shape_bad ? 8'd1 : lines_bad ? 8'd2 : 8'd3;
                        commit_finish <= 1'b1;
                        commit_state <= COMMIT_IDLE;
                    end else begin
                        commit_state <= COMMIT_SCAN;
                    end
                end

                // Scan every weight and taper
                COMMIT_SCAN: begin
                    release_late <= release_bad;
                    if (commit_issue) begin
                        scan_entry <= scan_entry + 10'd2;
                        scan_left <= scan_left - 8'd1;
                        if (scan_left == 8'd1) begin
                            if (scan_tapers) begin
                                commit_state <= COMMIT_SCAN_LAST;
                            end else begin
                                scan_tapers <= 1'b1;
                                scan_entry <= '0;
                                scan_left <= scan_lines;
                            end
                        end
                    end
                    if (commit_returning && returned_field > 9'd256)
                        scan_bad <= 1'b1;
                end

                COMMIT_SCAN_LAST: begin
                    if (commit_returning && returned_field > 9'd256)
                        scan_bad <= 1'b1;
                    if (!commit_returning && !commit_arriving) begin
                        if (scan_bad || release_late) begin
                            commit_pass <= 1'b0;
                            commit_reason <= scan_bad ? 8'd4 : 8'd5;
                            commit_finish <= 1'b1;
                            commit_state <= COMMIT_IDLE;
                        end else begin
                            commit_state <= COMMIT_DIRECTIONS;
                        end
                    end
                end

                // Read the first and last ray directions
                COMMIT_DIRECTIONS: begin
                    if (commit_issue)
                        directions_issued <= directions_issued + 2'd1;
                    if (commit_returning && commit_return_tag == TAG_FIRST) begin
                        first_ex <= commit_data[15:0];
                        first_ez <= commit_data[33:18];
                    end
                    if (commit_returning && commit_return_tag == TAG_LAST) begin
                        last_ex <= commit_data[15:0];
                        last_ez <= commit_data[33:18];
                        commit_state <= COMMIT_ANGLE;
                    end
                end

                // Rotate both rays by every angle
                COMMIT_ANGLE: begin
                    if (commit_issue)
                        angle_issued <= 1'b1;
                    if (commit_returning && commit_return_tag == TAG_ROTATION) begin
                        angle_issued <= 1'b0;
                        angle_cos <= commit_data[15:0];
                        angle_sin <= commit_data[33:18];
                        tilt_start <= 1'b1;
                        commit_state <= COMMIT_FIRST_RAY;
                    end
                end

                COMMIT_FIRST_RAY: begin
                    if (tilt_done) begin
                        if (!tilt_ok) begin
                            commit_pass <= 1'b0;
                            commit_reason <= 8'd6;
                            commit_finish <= 1'b1;
                            commit_state <= COMMIT_IDLE;
                        end else begin
                            tilt_start <= 1'b1;
                            commit_state <= COMMIT_LAST_RAY;
                        end
                    end
                end

                COMMIT_LAST_RAY: begin
                    if (tilt_done) begin
                        if (!tilt_ok) begin
                            commit_pass <= 1'b0;
                            commit_reason <= 8'd6;
                            commit_finish <= 1'b1;
                            commit_state <= COMMIT_IDLE;
                        end else if (angle == last_angle) begin
                            commit_state <= COMMIT_FINAL;
                        end else begin
                            angle <= angle + 4'd1;
                            commit_state <= COMMIT_ANGLE;
                        end
                    end
                end

                COMMIT_FINAL: begin
                    commit_pass <= !curve_bad && !pa_first_bad;
                    commit_reason <= curve_bad ? 8'd7 : pa_first_bad ? 8'd8 : 8'd0;
                    commit_finish <= 1'b1;
                    commit_state <= COMMIT_IDLE;
                end

                default: commit_state <= COMMIT_IDLE;
            endcase
        end
    end

    // Tilt of the first and last ray
    sequencer_tilt_check tilt (
        .clk(clk),
        .rst(rst),
        .start(tilt_start),
        .ray_ex(commit_state == COMMIT_LAST_RAY ? last_ex : first_ex),
        .ray_ez(commit_state == COMMIT_LAST_RAY ? last_ez : first_ez),
        .rotation_cos(angle_cos),
        .rotation_sin(angle_sin),
        .done(tilt_done),
        .ray_ok(tilt_ok)
    );

    // Register access sequence
    typedef enum logic [2:0] {
        ACCESS_IDLE,
        ACCESS_DECODE,
        ACCESS_WAIT,
        ACCESS_READ,
        ACCESS_RETURN,
        ACCESS_FORMAT
    } access_state_t;

    access_state_t access_state;
    logic [35:0]   access_raw;
    logic          access_go;
    logic          access_granted;

    logic decode_write;
    logic decode_config;

    assign decode_write = access_held_write;
    assign decode_config = access_held_config;

    assign access_granted = !(fetch_running && fetch_selected == decode_config);

    // Decide access_go a cycle ahead from the next state, commit and request
    // Status reads go ahead during a commit, so the busy bit can be seen. The flop keeps the commit's state
    // decode off the clock enables of the header words. While the next state is the wait, no commit starts in
    // this cycle, so the next commit_active is commit_busy and commit_config keeps its value.
    // A commit write waits for a check of either configuration, because one check runs at a time and its
    // result goes to commit_config, which the new commit would overwrite.
    logic wait_next;
    logic config_next;
    logic write_next;
    logic commit_next;

    assign wait_next = access_state == ACCESS_DECODE || (access_state == ACCESS_WAIT && !access_go);
    assign config_next = access_start ? access_config : access_held_config;
    assign write_next = access_start ? access_write : access_held_write;
    assign commit_next = write_next && kind_next == KIND_STATUS && value[0];

    always_ff @(posedge clk) begin
        if (rst)
            access_go <= 1'b0;
        else
            access_go <= wait_next && !(commit_busy && commit_next)
                         && (!(commit_busy && commit_config == config_next)
                             || (kind_next == KIND_STATUS && !write_next));
    end

    // Check the flop against its sources
`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (!rst && access_go != (access_state == ACCESS_WAIT
                                  && !(commit_active && decode_write && kind == KIND_STATUS && value[0])
                                  && (!(commit_active && commit_config == decode_config)
                                      || (kind == KIND_STATUS && !decode_write))))
            $error("%m: access_go differs from its sources");
        if (!rst && commit_start && commit_active)
            $error("%m: commit started while a check runs");
    end
`endif

    always_ff @(posedge clk) begin
        if (access_start) begin
            access_held_write <= access_write;
            access_held_config <= access_config;
            access_held_offset <= access_offset;
            access_held_wdata <= access_wdata;
        end
    end

    logic [9:0] ray_entry;
    logic       ray_arriving;
    logic       ray_arriving_config;
    logic       ray_request;
    logic       ray_request_config;
    logic [7:0] ray_request_position;
    logic [1:0] ray_request_field;
    logic       ray_granted_last;

    // Write port and table read port selection
    always_comb begin
        write_lanes = '0;
        write_address = entry;
        write_data = entry_data;
        if (access_go && decode_write && in_memory)
            write_lanes[decode_config] = lanes;

        for (int c = 0; c < 2; c++) begin
            read_enable[c] = 1'b0;
            read_address[c] = entry;
            if (fetch_running && fetch_selected == 1'(c)) begin
                read_enable[c] = 1'b1;
                read_address[c] = fetch_entry;
            end else if (commit_busy && commit_config == 1'(c)) begin
                read_enable[c] = commit_issue;
                read_address[c] = commit_entry;
            end else if (access_state == ACCESS_READ && decode_config == 1'(c)) begin
                read_enable[c] = 1'b1;
            end else if (ray_granted && ray_request_config == 1'(c)) begin
                read_enable[c] = 1'b1;
                read_address[c] = ray_entry;
            end
        end
    end

    // Overlay converter reads: ox, oz, then the direction word of one ray
    // The request is registered here and granted at most every other cycle, so the converter's request and the
    // grant never share a cycle across the die. The converter holds a request until its grant, so a registered
    // request that follows no grant is still the converter's current one.
    always_ff @(posedge clk) begin
        ray_request          <= ray_read && !rst;
        ray_request_config   <= ray_config;
        ray_request_position <= ray_position;
        ray_request_field    <= ray_field;
        ray_granted_last     <= ray_granted && !rst;
    end

    assign ray_entry = ray_request_field == 2'd2 ? DIRECTION_BASE + 10'(ray_request_position)
                                                 : {1'b0, ray_request_position, ray_request_field[0]};
    assign ray_granted = ray_request && !ray_granted_last
                      && !(fetch_running && fetch_selected == ray_request_config)
                      && !(commit_busy && commit_config == ray_request_config)
                      && !(access_state == ACCESS_READ && decode_config == ray_request_config);
    assign ray_config_valid = status_valid[ray_config];
    assign ray_config_lines = config_lines[ray_config];

    always_ff @(posedge clk) begin
        if (rst) begin
            ray_arriving <= 1'b0;
            ray_returned <= 1'b0;
        end else begin
            ray_arriving <= ray_granted;
            ray_returned <= ray_arriving;
        end
        ray_arriving_config <= ray_request_config;
        ray_data <= read_data[ray_arriving_config];
    end

    // Format a table word for a read
    function automatic logic [31:0] format_entry(input kind_t word_kind, input logic [35:0] stored,
                                                 input logic gain, input logic [1:0] field);
        logic [31:0] word;
        unique case (word_kind)
            KIND_OX, KIND_OZ: word = 32'(signed'(stored[19:0]));
            KIND_DIRECTION, KIND_ROTATION: word = {stored[33:18], stored[15:0]};
            KIND_TAPER: word = {23'd0, stored[35:27]};
            KIND_WEIGHT: word = {23'd0, stored[8:0]};
            default: begin
                if (field == 2'd2)
                    word = gain ? 32'(signed'(stored[24:0])) : 32'(signed'(stored[17:0]));
                else
                    word = stored[31:0];
            end
        endcase
        return word;
    endfunction

    logic [31:0] flop_word;

    always_comb begin
        unique case (kind)
            KIND_SHAPE: flop_word = {15'd0, curve_mode[decode_config], config_lines[decode_config], 4'd0,
                                     config_angles[decode_config]};
            KIND_PITCH: flop_word = {16'd0, config_pitch[decode_config]};
            KIND_GAIN: flop_word = {16'd0, config_gain[decode_config]};
            KIND_STATUS: flop_word = {16'd0, status_reason[decode_config], 5'd0,
                                      commit_active && commit_config == decode_config,
                                      status_rejected[decode_config], status_valid[decode_config]};
            KIND_PA_FIRST: flop_word = {24'd0, config_pa_first[decode_config]};
            KIND_PA_PITCH: flop_word = {16'd0, config_pa_pitch[decode_config]};
            KIND_RELEASE: flop_word = {24'd0, 8'({config_release[decode_config]} >> {stripe, 3'd0})};
            default: flop_word = 32'hDEAD_BEEF;
        endcase
    end

    logic table_word_written;
    logic commit_written;

    assign table_word_written = access_go && decode_write && kind != KIND_UNMAPPED && kind != KIND_STATUS;
    assign commit_written = access_go && decode_write && kind == KIND_STATUS && value[0];
    assign commit_start = commit_written;

    always_ff @(posedge clk) begin
        if (rst) begin
            access_state <= ACCESS_IDLE;
            access_done <= 1'b0;
        end else begin
            access_done <= 1'b0;
            unique case (access_state)
                ACCESS_IDLE: begin
                    if (access_start)
                        access_state <= ACCESS_DECODE;
                end
                ACCESS_DECODE: access_state <= ACCESS_WAIT;
                ACCESS_WAIT: begin
                    if (access_go) begin
                        if (!decode_write && in_memory) begin
                            access_state <= ACCESS_READ;
                        end else begin
                            access_rdata <= decode_write ? 32'd0 : flop_word;
                            access_done <= 1'b1;
                            access_state <= ACCESS_IDLE;
                        end
                    end
                end
                ACCESS_READ: begin
                    if (access_granted)
                        access_state <= ACCESS_RETURN;
                end
                ACCESS_RETURN: begin
                    access_raw <= read_data[decode_config];
                    access_state <= ACCESS_FORMAT;
                end
                ACCESS_FORMAT: begin
                    access_rdata <= format_entry(kind, access_raw, curve_gain, curve_field);
                    access_done <= 1'b1;
                    access_state <= ACCESS_IDLE;
                end
                default: access_state <= ACCESS_IDLE;
            endcase
        end
    end

    // Keep the commit target
    always_ff @(posedge clk) begin
        if (commit_start)
            commit_config <= decode_config;
    end

    // Header flops and status, cleared only by the board reset
    always_ff @(posedge clk) begin
        if (board_rst) begin
            curve_mode <= '0;
            config_angles <= '0;
            config_lines <= '0;
            config_pitch <= '0;
            config_gain <= '0;
            config_release <= '0;
            config_pa_first <= '0;
            config_pa_pitch <= '0;
            status_valid <= '0;
            status_rejected <= '0;
            status_reason <= '0;
        end else begin
            if (access_go && decode_write) begin
                unique case (kind)
                    KIND_SHAPE: begin
                        config_angles[decode_config] <= value[3:0];
                        config_lines[decode_config] <= value[15:8];
                        curve_mode[decode_config] <= value[16];
                    end
                    KIND_PITCH: config_pitch[decode_config] <= value[15:0];
                    KIND_GAIN: config_gain[decode_config] <= value[15:0];
                    KIND_PA_FIRST: config_pa_first[decode_config] <= value[7:0];
                    KIND_PA_PITCH: config_pa_pitch[decode_config] <= value[15:0];
                    KIND_RELEASE: if (decode_config) config_release[1][stripe] <= value[7:0]; else config_release[0][stripe] <= value[7:0];
                    default: ;
                endcase
            end

            // Clear the status on a table write or a commit
            if (table_word_written || commit_written) begin
                status_valid[decode_config] <= 1'b0;
                status_rejected[decode_config] <= 1'b0;
                status_reason[decode_config] <= '0;
            end

            if (commit_finish) begin
                status_valid[commit_config] <= commit_pass;
                status_rejected[commit_config] <= !commit_pass;
                status_reason[commit_config] <= commit_reason;
            end
        end
    end

    assign config_valid = status_valid;

    always_comb begin
        config_written = '0;
        if (table_word_written || commit_written)
            config_written[decode_config] = 1'b1;
    end

    logic unused_bits;
    assign unused_bits = ^{offset[1:0], commit_data[17:16]};
endmodule
