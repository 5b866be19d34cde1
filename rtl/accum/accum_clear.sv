// Bank clear engine

module accum_clear #(
    parameter int QUIET_CYCLES = 8,
    parameter int LANDING_CYCLES = 4
) (
    input  logic            clk,
    input  logic            rst,

    input  logic            abort_valid,
    input  logic            abort_epoch,
    input  logic [31:0]     abort_touched,
    input  logic [1:0][31:0] touched_by_epoch,
    input  logic [1:0]      pending,
    input  logic [1:0][3:0] passed,
    input  logic            granted,

    output logic            pause,
    output logic [31:0]     dirty,
    output logic            clear_write,
    output logic [9:0]      clear_address,

    output logic            bank_clear_done,
    output logic            clear_done,
    output logic            block_cleared,
    output logic            bank_idle
);

    typedef enum logic [2:0] {FULL, LANDING, IDLE, QUIET, BLOCK} state_t;

    state_t     state;
    logic [9:0] counter;
    logic [4:0] block;
    logic       older_epoch;
    logic       outstanding;
    logic [$clog2(QUIET_CYCLES+1)-1:0] quiet;

    // Count cycles without a grant in flight
    always_ff @(posedge clk) begin
        if (rst || granted)                      quiet <= '0;
        else if (quiet != $bits(quiet)'(QUIET_CYCLES)) quiet <= quiet + 1'b1;
    end

    assign bank_idle = quiet == $bits(quiet)'(QUIET_CYCLES);

    // Mark the block clean with its last write
    logic [31:0] cleared;

    always_comb begin
        cleared = '0;
        if (state == BLOCK && counter == 10'd31) cleared[block] = 1'b1;
    end

    // Blocks whose stripes the older set's drain has passed, one cycle late
    logic [31:0] drained;

    always_ff @(posedge clk) begin
        for (int b = 0; b < 32; b++) begin
            logic [3:0] last_stripe;
            last_stripe = 4'((12 * b + 11) / 32);
            drained[b] <= !pending[older_epoch] || passed[older_epoch] > last_stripe;
        end
    end

    // Pick the next block two cycles ahead, first within groups of eight and then among the groups
    // The choice lags the dirty mask by two cycles and the drain by three. Decisions are at least 32 cycles
    // apart, the block in progress is masked out, and no decision is taken within three cycles of an abort, so a
    // stale choice never names a block that is clean, in progress or not yet drained. The drain only moves
    // forward while a clear is owed, because the next set starts after clear_done.
    logic [31:0]      candidates;
    logic [3:0]       group_any;
    logic [3:0][2:0]  group_first;
    logic             choice_valid;
    logic [4:0]       choice;
    logic [2:0]       abort_history;
    logic             abort_recent;

    always_comb begin
        candidates = dirty & drained;
        if (state == BLOCK) candidates[block] = 1'b0;
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < 4; g++) begin
            group_any[g] <= |candidates[8 * g +: 8];
            for (int b = 7; b >= 0; b--)
                if (candidates[8 * g + b]) group_first[g] <= 3'(b);
        end

        choice_valid <= |group_any;
        for (int g = 3; g >= 0; g--)
            if (group_any[g]) choice <= {2'(g), group_first[g]};

        abort_history <= {abort_history[1:0], abort_valid};
        if (rst) begin
            group_any     <= '0;
            choice_valid  <= 1'b0;
            abort_history <= '0;
        end
    end

    assign abort_recent = abort_valid || |abort_history;

    always_ff @(posedge clk) begin
        if (rst) begin
            state           <= FULL;
            counter         <= '0;
            block           <= '0;
            dirty           <= '0;
            older_epoch     <= 1'b0;
            outstanding     <= 1'b0;
            pause           <= 1'b1;
            clear_write     <= 1'b0;
            bank_clear_done <= 1'b0;
            clear_done      <= 1'b0;
            block_cleared   <= 1'b0;
        end else begin
            clear_done    <= 1'b0;
            block_cleared <= 1'b0;
            clear_write   <= 1'b0;

            dirty <= (dirty & ~cleared) | (abort_valid ? abort_touched | touched_by_epoch[abort_epoch] : '0);
            if (abort_valid) begin
                older_epoch <= !abort_epoch;
                outstanding <= 1'b1;
            end

            case (state)
                // Zero every address of every bank after reset
                FULL: begin
                    clear_write   <= 1'b1;
                    clear_address <= counter;
                    counter       <= counter + 10'd1;
                    if (counter == 10'd1023) begin
                        state   <= LANDING;
                        counter <= '0;
                    end
                end

                // Let the last writes land before the sequencer may start
                LANDING: begin
                    counter <= counter + 10'd1;
                    if (counter == 10'(LANDING_CYCLES)) begin
                        state           <= IDLE;
                        pause           <= 1'b0;
                        bank_clear_done <= 1'b1;
                    end
                end

                IDLE: begin
                    if (choice_valid && !abort_recent) begin
                        state   <= QUIET;
                        block   <= choice;
                        pause   <= 1'b1;
                        counter <= '0;
                    end else if (outstanding && dirty == '0 && !abort_valid) begin
                        outstanding <= 1'b0;
                        clear_done  <= 1'b1;
                    end
                end

                // Wait until no request is left in any group pipeline
                // Count from the pause itself, because a grant in the cycle that
                // raised it is not yet visible to the idle counter.
                QUIET: begin
                    counter <= counter + 10'd1;
                    if (counter == 10'(QUIET_CYCLES)) begin
                        state   <= BLOCK;
                        counter <= '0;
                    end
                end

                // Write zero to the 32 addresses of the block in all banks
                BLOCK: begin
                    clear_write   <= 1'b1;
                    clear_address <= {block, counter[4:0]};
                    counter       <= counter + 10'd1;
                    if (counter == 10'd31) begin
                        block_cleared <= 1'b1;

                        // Keep the pause and go straight on to the next block, so only the first block
                        // waits for the pipelines. Dropping the pause for a cycle would let a grant through
                        // and cost another quiet count, ten cycles a block over the 32 that a block needs.
                        if (choice_valid && !abort_recent) begin
                            block   <= choice;
                            counter <= '0;
                        end else begin
                            state <= IDLE;
                            pause <= 1'b0;
                        end
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
