// Lane request queue

module accum_queue (
    input  logic               clk,
    input  logic               rst,
    input  logic               flush,
    input  logic               flush_epoch,

    input  logic               rq_valid,
    output logic               rq_credit,
    input  logic               rq_null,
    input  logic               rq_last,
    input  logic               rq_epoch,
    input  logic [8:0]         rq_x,
    input  logic [8:0]         rq_z,
    input  logic [12:0]        rq_q,

    output accum_pkg::entry_t  head,
    output logic               head_valid,
    output accum_pkg::entry_t  second,
    output logic               second_valid,
    input  logic               pop
);

    localparam int DEPTH = 16;

    accum_pkg::entry_t decoded;
    logic              decoded_valid;
    accum_pkg::entry_t storage [DEPTH];
    logic [3:0]        write_pointer;
    logic [3:0]        read_pointer;
    logic [4:0]        stored;
    logic [4:0]        owed_credits;
    logic [4:0]        dropped;

    // Split x and z into group, bank and address
    always_ff @(posedge clk) begin
        if (rst || flush) decoded_valid <= 1'b0;
        else              decoded_valid <= rq_valid;
        decoded.null_request <= rq_null;
        decoded.last         <= rq_last;
        decoded.epoch        <= rq_epoch;
        decoded.column       <= accum_pkg::column_of(rq_x);
        decoded.parity       <= rq_z[0];
        decoded.bank         <= accum_pkg::bank_of(rq_z);
        decoded.address      <= {accum_pkg::block_of(rq_x), accum_pkg::row_of(rq_z)};
        decoded.stripe       <= rq_x[8:5];
        decoded.q            <= rq_q;
    end

    // Store every entry before it moves up
    logic push;
    logic advance;
    logic second_free;
    logic take;

    assign push        = decoded_valid && !flush;
    assign advance     = pop || !head_valid;
    assign second_free = advance || !second_valid;
    assign take        = second_free && stored != 5'd0;

    always_ff @(posedge clk) begin
        if (push) storage[write_pointer] <= decoded;
    end

    // Move the stored entry to second and second to head
    // Both registers only load, so a pop selects nothing wider than a clock enable.
    always_ff @(posedge clk) begin
        if (rst || flush) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            stored        <= '0;
            head_valid    <= 1'b0;
            second_valid  <= 1'b0;
        end else begin
            if (push)        write_pointer <= write_pointer + 4'd1;
            if (take)        read_pointer  <= read_pointer + 4'd1;
            stored <= stored + 5'(push) - 5'(take);
            if (advance)     head_valid    <= second_valid;
            if (second_free) second_valid  <= stored != 5'd0;
        end

        if (advance)     head   <= second;
        if (second_free) second <= storage[read_pointer];
    end

    // Return one credit a cycle, a grant ahead of a flushed entry
    assign dropped = flush ? stored + 5'(head_valid) + 5'(second_valid) + 5'(decoded_valid) + 5'(rq_valid)
                           : 5'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            rq_credit    <= 1'b0;
            owed_credits <= '0;
        end else begin
            rq_credit    <= pop || owed_credits != 5'd0;
            owed_credits <= owed_credits + dropped - 5'(!pop && owed_credits != 5'd0);
        end
    end

`ifdef SYNTHESIS
    // verilator lint_off UNUSEDSIGNAL
    logic unused_flush_epoch;
    assign unused_flush_epoch = flush_epoch;
    // verilator lint_on UNUSEDSIGNAL
`else
    logic       older_queued;
    logic [4:0] occupancy;
    logic       stored_epoch [DEPTH];

    always_ff @(posedge clk) begin
        if (push) stored_epoch[write_pointer] <= decoded.epoch;
    end

    always_comb begin
        older_queued = (head_valid && head.epoch != flush_epoch)
                       || (second_valid && second.epoch != flush_epoch)
                       || (decoded_valid && decoded.epoch != flush_epoch);
        for (int i = 0; i < DEPTH; i++)
            if (5'(i) < stored && stored_epoch[4'(read_pointer + 4'(i))] != flush_epoch) older_queued = 1'b1;
        occupancy = stored + 5'(head_valid) + 5'(second_valid) + 5'(decoded_valid);
    end

    always_ff @(posedge clk) begin
        if (!rst && flush && older_queued)
            $error("%m: lane_flush drops a request of the older set");
        if (!rst && pop && !head_valid)
            $error("%m: pop from an empty queue");
        if (!rst && pop && flush)
            $error("%m: pop in the flush cycle");
        if (!rst && occupancy > 5'(DEPTH))
            $error("%m: queue overflow, lane sent without credit");
    end
`endif

endmodule
