// Overlay ray setup and row walk

module overlay_walk
  import lane_pkg::*;
(
    input  logic        clk,
    input  logic        rst,
    input  logic        abandon,

    // Conversion job
    input  logic        start,
    input  logic [6:0]  start_slot,
    input  logic [7:0]  start_first,
    input  logic [15:0] start_pitch,
    output logic        busy,
    output logic        walking,
    output logic        refused,
    output logic        walked,

    // Table reads
    output logic        table_read,
    output logic [7:0]  table_position,
    output logic [1:0]  table_field,
    input  logic        table_granted,
    input  logic        table_returned,
    input  logic [35:0] table_data,
    input  logic        table_valid,
    input  logic [7:0]  table_lines,

    // SDRAM port 3
    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic [23:0] cmd_addr,
    output logic [5:0]  cmd_len,
    input  logic        rd_valid,
    input  logic [31:0] rd_data,

    // Overlay words in row order
    output logic        word_valid,
    input  logic        word_ready,
    output logic [31:0] word_data,
    output logic [15:0] refill_count
);

    localparam logic [23:0] RAW_BASE    = 24'd14776320;
    localparam logic [8:0]  LAST_EDGE   = 9'd384;
    localparam logic [7:0]  LAST_WINDOW = 8'd152;
    localparam logic [7:0]  NO_WINDOW   = 8'd255;

    typedef enum logic [2:0] {
        WALK_IDLE, WALK_CHECK, WALK_FETCH, WALK_SETUP, WALK_RESULT, WALK_STORE, WALK_ROWS
    } walk_state_t;

    walk_state_t state;
    logic        stop;

    assign stop = rst || abandon;
    assign busy    = state != WALK_IDLE;
    assign walking = state == WALK_ROWS;

    // Hold the job
    logic [7:0]  first;
    logic [15:0] pitch;
    logic [6:0]  last_ray;
    logic [23:0] raw_slot_base;

    // Keep two constant words and the edge of the current row for every ray
    logic        ray_write;
    logic [8:0]  ray_write_address;
    logic [35:0] ray_write_data;
    logic        ray_read;
    logic [8:0]  ray_read_address;
    logic [35:0] ray_read_data;

    overlay_ray_ram rays (
        .clk(clk),
        .write_enable(ray_write),
        .write_address(ray_write_address),
        .write_data(ray_write_data),
        .read_enable(ray_read),
        .read_address(ray_read_address),
        .read_data(ray_read_data)
    );

    // Window base of every ray, in words from the start of its line
    logic [7:0] window_base [128];
    logic       base_write;
    logic [6:0] base_write_ray;
    logic [7:0] base_write_value;

    always_ff @(posedge clk) begin
        if (base_write)
            window_base[base_write_ray] <= base_write_value;
    end

    // Fetch each PA ray and set it up alone
    logic [6:0]  setup_ray;
    logic [1:0]  fetch_issued;
    logic [1:0]  fetch_returned;
    logic [19:0] ray_ox;
    logic [19:0] ray_oz;
    logic [15:0] ray_ex;
    logic [15:0] ray_ez;
    logic [1:0]  store_word;
    logic        setup_start;
    logic        setup_done;
    logic        setup_tilt_ok;
    logic [8:0]  setup_edge;
    logic signed [DISTANCE_WIDTH-1:0] setup_d;
    logic signed [DEPTH_WIDTH-1:0]    setup_r;
    logic [21:0] setup_rx;
    logic [21:0] setup_rz;
    logic [14:0] setup_dz;

    assign table_read     = state == WALK_FETCH && fetch_issued != 2'd3;
    assign table_position = first + 8'(setup_ray);
    assign table_field    = fetch_issued;
    assign setup_start    = state == WALK_SETUP;

    overlay_ray_setup setup (
        .clk(clk),
        .rst(stop || state == WALK_IDLE),
        .start(setup_start),
        .pitch(pitch),
        .ray({ray_ox, ray_oz, ray_ex, ray_ez}),
        .done(setup_done),
        .tilt_ok(setup_tilt_ok),
        .edge_x(setup_edge),
        .d_edge(setup_d),
        .r_edge(setup_r),
        .rx(setup_rx),
        .rz(setup_rz)
    );

    logic unused_table;
    assign unused_table = ^{table_data[35:34], table_data[17:16], table_data[33:20], setup_rx[21], setup_rz[21],
                            ray_ex[15]};

    // Pack Rx with Dx/4, Rz with Dz/4, and the edge column with d and r there
    // Within the tilt limit |ex| < 2^14 and 0 < ez < 2^15, so Dx/4 = ez and Dz/4 = -ex fit 15 bits.
    logic [3:0][35:0] setup_words;

    assign setup_dz       = 15'(-$signed(ray_ex));
    assign setup_words[0] = {setup_rx[20:0], ray_ez[14:0]};
    assign setup_words[1] = {setup_rz[20:0], setup_dz};
    assign setup_words[2] = {setup_edge, setup_d[26:0]};
    assign setup_words[3] = {3'd0, setup_d[27], setup_r};

    // A ray beyond the tilt limit, or one that does not point into the grid, stops the conversion
    logic ray_bad;
    assign ray_bad = !setup_tilt_ok || ray_ez[15] || ray_ez == 16'd0;

    always_ff @(posedge clk) begin
        if (stop) begin
            state   <= WALK_IDLE;
            refused <= 1'b0;
        end else begin
            refused <= 1'b0;
            unique case (state)
                WALK_IDLE: begin
                    if (start) begin
                        first         <= start_first;
                        pitch         <= start_pitch;
                        raw_slot_base <= RAW_BASE + {3'd0, start_slot, 14'd0} + {5'd0, start_slot, 12'd0};
                        state         <= WALK_CHECK;
                    end
                end

                // Use the rays pa_first to U - 1, at most 128
                WALK_CHECK: begin
                    setup_ray      <= '0;
                    fetch_issued   <= '0;
                    fetch_returned <= '0;
                    if (!table_valid || {1'b0, table_lines} <= {1'b0, first} + 9'd1) begin
                        refused <= 1'b1;
                        state   <= WALK_IDLE;
                    end else begin
                        last_ray <= ({1'b0, table_lines} - {1'b0, first} > 9'd128) ? 7'd127
                                    : 7'(table_lines - first - 8'd1);
                        state    <= WALK_FETCH;
                    end
                end

                WALK_FETCH: begin
                    if (table_read && table_granted)
                        fetch_issued <= fetch_issued + 2'd1;
                    // Take only the words of this fetch, because a read granted as a stop arrived can still return
                    if (table_returned && fetch_returned != fetch_issued) begin
                        fetch_returned <= fetch_returned + 2'd1;
                        unique case (fetch_returned)
                            2'd0:    ray_ox <= table_data[19:0];
                            2'd1:    ray_oz <= table_data[19:0];
                            default: begin
                                ray_ex <= table_data[15:0];
                                ray_ez <= table_data[33:18];
                                state  <= WALK_SETUP;
                            end
                        endcase
                    end
                end

                WALK_SETUP: state <= WALK_RESULT;

                WALK_RESULT: begin
                    store_word <= '0;
                    if (setup_done)
                        state <= WALK_STORE;
                end

                WALK_STORE: begin
                    store_word <= store_word + 2'd1;
                    if (ray_bad) begin
                        refused <= 1'b1;
                        state   <= WALK_IDLE;
                    end else if (store_word == 2'd3) begin
                        fetch_issued   <= '0;
                        fetch_returned <= '0;
                        setup_ray      <= setup_ray + 7'd1;
                        state          <= walk_state_t'(setup_ray == last_ray ? WALK_ROWS : WALK_FETCH);
                    end
                end

                WALK_ROWS: begin
                    if (walked)
                        state <= WALK_IDLE;
                end

                default: state <= WALK_IDLE;
            endcase

            // A table write during the setup makes the copy unusable
            if (state != WALK_IDLE && state != WALK_CHECK && state != WALK_ROWS && !table_valid) begin
                refused <= 1'b1;
                state   <= WALK_IDLE;
            end
        end
    end

    // Read the four words of each ray, row after row
    // At most three rays are between the read and the strip stage, one in each of the gather, step and
    // record registers.
    logic       pass_active;
    logic [6:0] pass_ray;
    logic [1:0] pass_word;
    logic [8:0] pass_row;
    logic [1:0] in_flight;
    logic       pass_issue;
    logic       record_take;

    assign pass_issue       = pass_active && (pass_word != 2'd0 || in_flight != 2'd3);
    assign ray_read         = pass_issue;
    assign ray_read_address = {pass_ray, pass_word};

    always_ff @(posedge clk) begin
        if (stop || state != WALK_ROWS) begin
            pass_active <= state == WALK_STORE && store_word == 2'd3 && setup_ray == last_ray && !ray_bad
                           && table_valid && !stop;
            pass_ray    <= '0;
            pass_word   <= '0;
            pass_row    <= '0;
            in_flight   <= '0;
        end else begin
            in_flight <= in_flight + 2'(pass_issue && pass_word == 2'd0) - 2'(record_take);
            if (pass_issue) begin
                pass_word <= pass_word + 2'd1;
                if (pass_word == 2'd3) begin
                    pass_ray <= pass_ray == last_ray ? 7'd0 : pass_ray + 7'd1;
                    if (pass_ray == last_ray) begin
                        pass_row <= pass_row + 9'd1;
                        if (pass_row == LAST_ROW)
                            pass_active <= 1'b0;
                    end
                end
            end
        end
    end

    // Gather the words of one ray
    logic        returning;
    logic [1:0]  returning_word;
    logic [6:0]  returning_ray;
    logic [8:0]  returning_row;
    logic        loaded;
    logic [6:0]  load_ray;
    logic [8:0]  load_row;
    logic signed [20:0] load_rx;
    logic [20:0] load_rz;
    logic [14:0] load_dx;
    logic signed [14:0] load_dz;
    logic [8:0]  load_edge;
    logic signed [DISTANCE_WIDTH-1:0] load_d;
    logic signed [DEPTH_WIDTH-1:0]    load_r;
    logic        gather_move;

    always_ff @(posedge clk) begin
        if (stop || state != WALK_ROWS) begin
            returning <= 1'b0;
            loaded    <= 1'b0;
        end else begin
            returning      <= pass_issue;
            returning_word <= pass_word;
            returning_ray  <= pass_ray;
            returning_row  <= pass_row;
            if (returning && returning_word == 2'd3)
                loaded <= 1'b1;
            else if (gather_move)
                loaded <= 1'b0;
        end
        if (returning) begin
            unique case (returning_word)
                2'd0: begin
                    load_ray <= returning_ray;
                    load_row <= returning_row;
                    load_rx  <= ray_read_data[35:15];
                    load_dx  <= ray_read_data[14:0];
                end
                2'd1: begin
                    load_rz <= ray_read_data[35:15];
                    load_dz <= ray_read_data[14:0];
                end
                2'd2: begin
                    load_edge    <= ray_read_data[35:27];
                    load_d[26:0] <= ray_read_data[26:0];
                end
                default: begin
                    load_d[27] <= ray_read_data[32];
                    load_r     <= ray_read_data[31:0];
                end
            endcase
        end
    end

    logic unused_read;
    assign unused_read = ^ray_read_data[35:33];

    // Add the row steps of d and r, except on row 0
    logic        stepped;
    logic        step_move;
    logic [6:0]  step_ray;
    logic [8:0]  step_row;
    logic [8:0]  step_edge;
    logic [16:0] step_dx;
    logic signed [20:0] step_rx;
    logic signed [DISTANCE_WIDTH-1:0] step_d;
    logic signed [DEPTH_WIDTH-1:0]    step_r;

    assign gather_move = loaded && (!stepped || step_move);

    always_ff @(posedge clk) begin
        if (stop || state != WALK_ROWS)
            stepped <= 1'b0;
        else if (gather_move)
            stepped <= 1'b1;
        else if (step_move)
            stepped <= 1'b0;
        if (gather_move) begin
            step_ray  <= load_ray;
            step_row  <= load_row;
            step_edge <= load_edge;
            step_dx   <= {load_dx, 2'b00};
            step_rx   <= load_rx;
            step_d    <= load_d + (load_row == 9'd0 ? '0 : DISTANCE_WIDTH'($signed({load_dz, 2'b00})));
            step_r    <= load_r + (load_row == 9'd0 ? '0 : DEPTH_WIDTH'({1'b0, load_rz}));
        end
    end

    // Move the edge by at most one column, as the lanes do
    logic signed [DISTANCE_WIDTH-1:0] candidate_back;
    logic signed [DISTANCE_WIDTH-1:0] candidate_ahead;
    logic        edge_back;
    logic        edge_ahead;
    logic [8:0]  next_edge;
    logic signed [DISTANCE_WIDTH-1:0] next_d;
    logic signed [DEPTH_WIDTH-1:0]    next_r;

    assign candidate_back  = step_d - DISTANCE_WIDTH'({1'b0, step_dx});
    assign candidate_ahead = step_d + DISTANCE_WIDTH'({1'b0, step_dx});
    assign edge_back       = step_row != 9'd0 && !candidate_back[DISTANCE_WIDTH-1] && step_edge != 9'd0;
    assign edge_ahead      = step_row != 9'd0 && !edge_back && step_d[DISTANCE_WIDTH-1] && step_edge != LAST_EDGE;
    assign next_edge       = edge_back ? step_edge - 9'd1 : edge_ahead ? step_edge + 9'd1 : step_edge;
    assign next_d          = edge_back ? candidate_back : edge_ahead ? candidate_ahead : step_d;
    assign next_r          = step_r + (edge_back ? -DEPTH_WIDTH'(step_rx) : edge_ahead ? DEPTH_WIDTH'(step_rx) : '0);

    // Record the edge and write it back for the next row
    logic        record_valid;
    logic [6:0]  record_ray;
    logic [8:0]  record_row;
    logic [8:0]  record_edge;
    logic signed [DISTANCE_WIDTH-1:0] record_d;
    logic signed [DEPTH_WIDTH-1:0]    record_r;
    logic [16:0] record_dx;
    logic signed [20:0] record_rx;
    logic        write_back;

    assign step_move = stepped && (!record_valid || record_take);

    always_ff @(posedge clk) begin
        if (stop || state != WALK_ROWS) begin
            record_valid <= 1'b0;
            write_back   <= 1'b0;
        end else begin
            write_back <= step_move;
            if (step_move)
                record_valid <= 1'b1;
            else if (record_take)
                record_valid <= 1'b0;
        end
        if (step_move) begin
            record_ray  <= step_ray;
            record_row  <= step_row;
            record_edge <= next_edge;
            record_d    <= next_d;
            record_r    <= next_r;
            record_dx   <= step_dx;
            record_rx   <= step_rx;
        end
    end

    // Ray memory writes from the setup and the row pass
    always_comb begin
        ray_write         = 1'b0;
        ray_write_address = {setup_ray, store_word};
        ray_write_data    = setup_words[store_word];
        if (state == WALK_STORE && !ray_bad) begin
            ray_write = 1'b1;
        end else if (step_move) begin
            ray_write         = 1'b1;
            ray_write_address = {step_ray, 2'd2};
            ray_write_data    = {next_edge, next_d[26:0]};
        end else if (write_back) begin
            ray_write         = 1'b1;
            ray_write_address = {record_ray, 2'd3};
            ray_write_data    = {3'd0, record_d[27], record_r};
        end
    end

    // Window refill
    logic [6:0]  refill_ray;
    logic [7:0]  refill_base;
    logic [2:0]  refill_word;
    logic        refill_left;
    logic [7:0]  refill_pair_word;
    logic        refill_done;
    logic [7:0]  refill_target;

    // Pair each ray with the one before it
    // A command zero-fills up to column a and then walks the member pixels up to column b.
    typedef enum logic [1:0] {STRIP_SIZE, STRIP_PRODUCT, STRIP_OUT, STRIP_END} strip_state_t;

    strip_state_t strip_state;
    logic [8:0]  previous_edge;
    logic signed [DISTANCE_WIDTH-1:0] previous_d;
    logic signed [DEPTH_WIDTH-1:0]    previous_r;
    logic [16:0] previous_dx;
    logic signed [20:0] previous_rx;
    logic [8:0]  width;
    logic [25:0] width_dx;
    logic signed [30:0] width_rx;
    logic        command_free;

    // Command to the pixel issue
    logic        command_valid;
    logic        command_take;
    logic        command_member;
    logic        command_row_end;
    logic [8:0]  command_row;
    logic [8:0]  command_zero_to;
    logic [8:0]  command_end;
    logic [6:0]  command_right;
    logic [7:0]  command_base_right;
    logic signed [DISTANCE_WIDTH-1:0] command_dl;
    logic signed [DISTANCE_WIDTH-1:0] command_dr;
    logic signed [DEPTH_WIDTH-1:0]    command_rl;
    logic signed [DEPTH_WIDTH-1:0]    command_rr;
    logic [16:0] command_dx_left;
    logic [16:0] command_dx_right;
    logic signed [20:0] command_rx_left;
    logic signed [20:0] command_rx_right;

    assign command_free = !command_valid || command_take;
    assign record_take  = strip_state == STRIP_OUT && command_free;

    always_ff @(posedge clk) begin
        if (stop || state != WALK_ROWS) begin
            strip_state   <= STRIP_SIZE;
            command_valid <= 1'b0;
        end else begin
            if (command_take)
                command_valid <= 1'b0;

            // Follow a refill of the waiting command's right ray
            if (command_valid && !command_take && refill_done && refill_ray == command_right)
                command_base_right <= refill_base;

            unique case (strip_state)
                // Width of the strip in this row, zero when the rays are out of order
                STRIP_SIZE: begin
                    if (record_valid) begin
                        width       <= record_edge > previous_edge ? record_edge - previous_edge : 9'd0;
                        strip_state <= STRIP_PRODUCT;
                    end
                end

                STRIP_PRODUCT: begin
                    width_dx    <= 26'(width) * 26'(record_dx);
                    width_rx    <= $signed({22'd0, width}) * 31'(record_rx);
                    strip_state <= STRIP_OUT;
                end

                STRIP_OUT: begin
                    if (command_free) begin
                        command_valid    <= 1'b1;
                        command_member   <= record_ray != 7'd0;
                        command_row_end  <= 1'b0;
                        command_row      <= record_row;
                        command_zero_to  <= record_ray == 7'd0 ? record_edge : previous_edge;
                        command_end      <= record_edge;
                        command_right    <= record_ray;
                        command_base_right <= refill_done && refill_ray == record_ray ? refill_base
                                              : window_base[record_ray];
                        command_dl       <= previous_d;
                        command_rl       <= previous_r;
                        command_dr       <= record_d - DISTANCE_WIDTH'(width_dx);
                        command_rr       <= record_r - DEPTH_WIDTH'(width_rx);
                        command_dx_left  <= previous_dx;
                        command_rx_left  <= previous_rx;
                        command_dx_right <= record_dx;
                        command_rx_right <= record_rx;
                        previous_edge    <= record_edge;
                        previous_d       <= record_d;
                        previous_r       <= record_r;
                        previous_dx      <= record_dx;
                        previous_rx      <= record_rx;
                        strip_state      <= strip_state_t'(record_ray == last_ray ? STRIP_END : STRIP_SIZE);
                    end
                end

                // Zero-fill the rest of the row
                STRIP_END: begin
                    if (command_free) begin
                        command_valid   <= 1'b1;
                        command_member  <= 1'b0;
                        command_row_end <= 1'b1;
                        command_zero_to <= LAST_EDGE;
                        command_end     <= LAST_EDGE;
                        strip_state     <= STRIP_SIZE;
                    end
                end

                default: strip_state <= STRIP_SIZE;
            endcase
        end
    end

    // Issue the pixels
    typedef enum logic [2:0] {
        ISSUE_LOAD, ISSUE_RUN, ISSUE_REFILL_PLACE, ISSUE_REFILL_COMMAND, ISSUE_REFILL_DATA
    } issue_state_t;

    issue_state_t issue_state;
    logic        run_member;
    logic        run_row_end;
    logic [8:0]  run_row;
    logic [8:0]  run_x;
    logic [8:0]  run_zero_to;
    logic [8:0]  run_end;
    logic [6:0]  run_left;
    logic [6:0]  run_right;
    logic [7:0]  base_left;
    logic [7:0]  base_right;
    logic signed [DISTANCE_WIDTH-1:0] run_dl;
    logic signed [DISTANCE_WIDTH-1:0] run_dr;
    logic signed [DEPTH_WIDTH-1:0]    run_rl;
    logic signed [DEPTH_WIDTH-1:0]    run_rr;
    logic signed [DISTANCE_WIDTH-1:0] run_dx_left;
    logic signed [DISTANCE_WIDTH-1:0] run_dx_right;
    logic signed [DEPTH_WIDTH-1:0]    run_rx_left;
    logic signed [DEPTH_WIDTH-1:0]    run_rx_right;
    logic [7:0]  credit;
    logic        word_pop;

    // Check 0 <= i <= 638 on both rays, and that the pair lies in each window
    // Every flag below belongs to the pixel in the registers. The flags are formed a cycle ahead from the
    // loaded, stepped or refilled values, which keeps the compares off the issue path.
    logic [1:0]       in_range;
    logic [1:0]       in_window;
    logic [1:0][9:0]  sample;
    logic             zero_more;
    logic             member_more;

    function automatic logic depth_in_range(input logic signed [DEPTH_WIDTH-1:0] depth);
        return !depth[DEPTH_WIDTH-1] && (depth[DEPTH_WIDTH-1:16] <= (DEPTH_WIDTH-16)'(LAST_PAIR));
    endfunction

    // A window holds the pairs that start from its first sample to 30 samples above it
    function automatic logic pair_in_window(input logic [9:0] index, input logic [7:0] window);
        logic [10:0] offset;
        offset = {1'b0, index} - {1'b0, window, 2'b00};
        return window != NO_WINDOW && !offset[10] && offset <= 11'd30;
    endfunction

    logic zero_phase;
    logic pixel_valid;
    logic need_refill;
    logic issue;
    logic run_done;

    assign zero_phase   = issue_state == ISSUE_RUN && zero_more;
    assign pixel_valid  = &in_range;
    assign need_refill  = issue_state == ISSUE_RUN && !zero_more && run_member && member_more
                          && pixel_valid && !(&in_window);
    assign issue        = issue_state == ISSUE_RUN && credit != 8'd0 && !need_refill
                          && (zero_more || (run_member && member_more));
    assign run_done     = issue_state == ISSUE_RUN && !zero_more && !(run_member && member_more);
    assign command_take = command_valid && (issue_state == ISSUE_LOAD || run_done);

    // Form the flags of the next pixel
    logic signed [DEPTH_WIDTH-1:0] stepped_rl;
    logic signed [DEPTH_WIDTH-1:0] stepped_rr;
    logic [8:0]                    load_x;
    logic [9:0]                    next_x;

    assign stepped_rl = run_rl + run_rx_left;
    assign stepped_rr = run_rr + run_rx_right;
    assign load_x     = run_done && run_row_end ? 9'd0 : run_x;
    assign next_x     = {1'b0, run_x} + 10'd1;

    always_ff @(posedge clk) begin
        if (command_take) begin
            zero_more   <= load_x < command_zero_to;
            member_more <= load_x < command_end;
            if (!command_row_end) begin
                in_range  <= {depth_in_range(command_rr), depth_in_range(command_rl)};
                sample    <= {command_rr[25:16], command_rl[25:16]};
                in_window <= {pair_in_window(command_rr[25:16], command_base_right),
                              pair_in_window(command_rl[25:16], base_right)};
            end
        end else if (issue) begin
            zero_more   <= next_x < {1'b0, run_zero_to};
            member_more <= next_x < {1'b0, run_end};
            if (!zero_phase) begin
                in_range  <= {depth_in_range(stepped_rr), depth_in_range(stepped_rl)};
                sample    <= {stepped_rr[25:16], stepped_rl[25:16]};
                in_window <= {pair_in_window(stepped_rr[25:16], base_right),
                              pair_in_window(stepped_rl[25:16], base_left)};
            end
        end else if (refill_done) begin
            if (refill_left)
                in_window[0] <= pair_in_window(sample[0], refill_base);
            else
                in_window[1] <= pair_in_window(sample[1], refill_base);
        end
        if (stop || state != WALK_ROWS) begin
            zero_more   <= 1'b0;
            member_more <= 1'b0;
        end
    end

    // Refill a window with the eight words from the word that holds s[i], kept within the line
    assign refill_target = refill_pair_word > LAST_WINDOW ? LAST_WINDOW : refill_pair_word;

    assign refill_done = issue_state == ISSUE_REFILL_DATA && rd_valid && refill_word == 3'd7;
    assign cmd_valid   = issue_state == ISSUE_REFILL_COMMAND;
    assign cmd_addr    = raw_slot_base + {10'd0, refill_ray, 7'd0} + {12'd0, refill_ray, 5'd0} + {16'd0, refill_base};
    assign cmd_len     = 6'd7;

    always_ff @(posedge clk) begin
        if (stop || state != WALK_ROWS) begin
            issue_state <= ISSUE_LOAD;
            walked      <= 1'b0;
            credit      <= 8'd124;
        end else begin
            walked <= 1'b0;
            credit <= credit - 8'(issue) + (word_pop ? 8'd4 : 8'd0);
            unique case (issue_state)
                ISSUE_LOAD, ISSUE_RUN: begin
                    if (issue_state == ISSUE_RUN && run_done) begin
                        if (run_row_end && run_row == LAST_ROW)
                            walked <= 1'b1;
                    end
                    if (command_take) begin
                        issue_state <= ISSUE_RUN;
                        run_member  <= command_member && load_x <= command_zero_to;
                        run_row_end <= command_row_end;
                        run_row     <= command_row;
                        run_zero_to <= command_zero_to;
                        run_end     <= command_end;
                        if (!command_row_end) begin
                            run_left     <= run_right;
                            run_right    <= command_right;
                            base_left    <= base_right;
                            base_right   <= command_base_right;
                            run_dl       <= command_dl;
                            run_dr       <= command_dr;
                            run_rl       <= command_rl;
                            run_rr       <= command_rr;
                            run_dx_left  <= DISTANCE_WIDTH'({1'b0, command_dx_left});
                            run_dx_right <= DISTANCE_WIDTH'({1'b0, command_dx_right});
                            run_rx_left  <= DEPTH_WIDTH'(command_rx_left);
                            run_rx_right <= DEPTH_WIDTH'(command_rx_right);
                        end
                    end else if (issue_state == ISSUE_RUN && run_done) begin
                        issue_state <= ISSUE_LOAD;
                    end else if (need_refill) begin
                        refill_left      <= !in_window[0];
                        refill_ray       <= !in_window[0] ? run_left : run_right;
                        refill_pair_word <= !in_window[0] ? sample[0][9:2] : sample[1][9:2];
                        issue_state      <= ISSUE_REFILL_PLACE;
                    end
                end

                ISSUE_REFILL_PLACE: begin
                    refill_base <= refill_target;
                    issue_state <= ISSUE_REFILL_COMMAND;
                end

                ISSUE_REFILL_COMMAND: begin
                    refill_word <= '0;
                    if (cmd_ready)
                        issue_state <= ISSUE_REFILL_DATA;
                end

                ISSUE_REFILL_DATA: begin
                    if (rd_valid) begin
                        refill_word <= refill_word + 3'd1;
                        if (refill_word == 3'd7) begin
                            if (refill_left)
                                base_left <= refill_base;
                            else
                                base_right <= refill_base;
                            issue_state <= ISSUE_RUN;
                        end
                    end
                end

                default: issue_state <= ISSUE_LOAD;
            endcase

            // Step the pixel
            if (issue) begin
                run_x <= run_x + 9'd1;
                if (!zero_phase) begin
                    run_dl <= run_dl + run_dx_left;
                    run_dr <= run_dr + run_dx_right;
                    run_rl <= stepped_rl;
                    run_rr <= stepped_rr;
                end
            end
        end

        // Start each row at column 0
        if (stop || state != WALK_ROWS || (run_done && run_row_end))
            run_x <= '0;
    end

    // Record the new window base
    assign base_write       = issue_state == ISSUE_REFILL_DATA && rd_valid && refill_word == 3'd7
                              || state == WALK_STORE;
    assign base_write_ray   = state == WALK_STORE ? setup_ray : refill_ray;
    assign base_write_value = state == WALK_STORE ? NO_WINDOW : refill_base;

    always_ff @(posedge clk) begin
        if (rst)
            refill_count <= '0;
        else if (start && state == WALK_IDLE)
            refill_count <= '0;
        else if (cmd_valid && cmd_ready)
            refill_count <= refill_count + 16'd1;
    end

    // Windows, memory 0 for the even rays and memory 1 for the odd rays
    logic [1:0][9:0]  pixel_address_a;
    logic [1:0][9:0]  pixel_address_b;
    logic [1:0][15:0] window_data_a;
    logic [1:0][15:0] window_data_b;
    logic [3:0]       refill_entry;
    logic             refill_write;

    assign refill_entry = {refill_base[2:0], 1'b0} + {refill_word[2:0], 1'b0};
    assign refill_write = issue_state == ISSUE_REFILL_DATA && rd_valid;

    for (genvar memory = 0; memory < 2; memory++) begin : g_window
        logic write;
        assign write = refill_write && refill_ray[0] == 1'(memory);

        overlay_window_ram window (
            .clk(clk),
            .write_a(write),
            .address_a(refill_write ? {refill_ray[6:1], refill_entry} : pixel_address_a[memory]),
            .write_data_a(rd_data[15:0]),
            .read_data_a(window_data_a[memory]),
            .write_b(write),
            .address_b(refill_write ? {refill_ray[6:1], refill_entry + 4'd1} : pixel_address_b[memory]),
            .write_data_b(rd_data[31:16]),
            .read_data_b(window_data_b[memory])
        );
    end

    // Pixel pipeline
    logic       pixel_exit;
    logic [7:0] pixel_value;

    overlay_pixel pixels (
        .clk(clk),
        .rst(rst),
        .flush(abandon),
        .issue(issue),
        .issue_zero(zero_phase || !pixel_valid),
        .left_odd(run_left[0]),
        .pixel_dl(run_dl),
        .pixel_dr(run_dr),
        .pixel_rl(run_rl),
        .pixel_rr(run_rr),
        .ray_left(run_left),
        .ray_right(run_right),
        .read_address_a(pixel_address_a),
        .read_address_b(pixel_address_b),
        .read_data_a(window_data_a),
        .read_data_b(window_data_b),
        .exit_valid(pixel_exit),
        .exit_value(pixel_value)
    );

    // Pack four pixels a word, x order in byte order
    logic [1:0]  pack_count;
    logic [23:0] pack_low;
    logic        pack_push;
    logic [31:0] pack_word;

    always_ff @(posedge clk) begin
        if (stop) begin
            pack_count <= '0;
            pack_push  <= 1'b0;
        end else begin
            pack_push <= pixel_exit && pack_count == 2'd3;
            if (pixel_exit) begin
                pack_count <= pack_count + 2'd1;
                unique case (pack_count)
                    2'd0: pack_low[7:0]   <= pixel_value;
                    2'd1: pack_low[15:8]  <= pixel_value;
                    2'd2: pack_low[23:16] <= pixel_value;
                    default: pack_word    <= {pixel_value, pack_low};
                endcase
            end
        end
    end

    // Queue the words for the overlay port
    logic [31:0] queue [32];
    logic [5:0]  queue_head;
    logic [5:0]  queue_tail;

    always_ff @(posedge clk) begin
        if (pack_push)
            queue[queue_tail[4:0]] <= pack_word;
    end

    always_ff @(posedge clk) begin
        if (stop) begin
            queue_head <= '0;
            queue_tail <= '0;
        end else begin
            if (pack_push)
                queue_tail <= queue_tail + 6'd1;
            if (word_pop)
                queue_head <= queue_head + 6'd1;
        end
    end

    assign word_valid = queue_head != queue_tail;
    assign word_data  = queue[queue_head[4:0]];
    assign word_pop   = word_valid && word_ready;

endmodule
