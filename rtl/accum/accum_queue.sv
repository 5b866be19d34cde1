// Lane request queue

module accum_queue (
    input  logic        clk,
    input  logic        rst,
    input  logic        flush,
    input  logic        flush_epoch,

    input  logic        rq_valid,
    output logic        rq_credit,
    input  logic        rq_null,
    input  logic        rq_last,
    input  logic        rq_epoch,
    input  logic [8:0]  rq_x,
    input  logic [8:0]  rq_z,
    input  logic [12:0] rq_q,

    output logic        head_valid,
    output logic        head_null,
    output logic        head_last,
    output logic        head_epoch,
    output logic [23:0] head_group,
    output logic [2:0]  head_bank,
    output logic [9:0]  head_address,
    output logic [3:0]  head_stripe,
    output logic [12:0] head_q,
    input  logic        pop
);

    localparam int DEPTH = 16;

    typedef struct packed {
        logic        null_request;
        logic        last;
        logic        epoch;
        logic [4:0]  group;
        logic [2:0]  bank;
        logic [9:0]  address;
        logic [3:0]  stripe;
        logic [12:0] q;
    } entry_t;

    entry_t      decoded;
    logic        decoded_valid;
    entry_t      storage [DEPTH];
    entry_t      head;
    entry_t      second;
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [4:0]  count;
    logic [4:0]  owed_credits;
    logic [4:0]  dropped;

    // Split x and z into group, bank and address
    always_ff @(posedge clk) begin
        if (rst || flush) decoded_valid <= 1'b0;
        else              decoded_valid <= rq_valid;
        decoded.null_request <= rq_null;
        decoded.last         <= rq_last;
        decoded.epoch        <= rq_epoch;
        decoded.group        <= {accum_pkg::column_of(rq_x), rq_z[0]};
        decoded.bank         <= accum_pkg::bank_of(rq_z);
        decoded.address      <= {accum_pkg::block_of(rq_x), accum_pkg::row_of(rq_z)};
        decoded.stripe       <= rq_x[8:5];
        decoded.q            <= rq_q;
    end

    // Store behind a registered head
    // The second entry is read from a registered pointer, so the grant only
    // selects between registers when it loads the next head.
    logic push;

    assign push   = decoded_valid && !flush;
    assign second = storage[read_pointer + 4'd1];

    always_ff @(posedge clk) begin
        if (push) storage[write_pointer] <= decoded;
    end

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            if (push) write_pointer <= write_pointer + 4'd1;
            if (pop)  read_pointer  <= read_pointer + 4'd1;
            count <= count + 5'(push) - 5'(pop);
        end

        if (push && (count == 5'd0 || (count == 5'd1 && pop))) head <= decoded;
        else if (pop && count >= 5'd2)                           head <= second;
    end

    // Return one credit a cycle, a grant ahead of a flushed entry
    assign dropped = flush ? count + 5'(decoded_valid) + 5'(rq_valid) : 5'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            rq_credit    <= 1'b0;
            owed_credits <= '0;
        end else begin
            rq_credit    <= pop || owed_credits != 5'd0;
            owed_credits <= owed_credits + dropped - 5'(!pop && owed_credits != 5'd0);
        end
    end

    assign head_valid   = count != 5'd0;
    assign head_null    = head.null_request;
    assign head_last    = head.last;
    assign head_epoch   = head.epoch;
    assign head_bank    = head.bank;
    assign head_address = head.address;
    assign head_stripe  = head.stripe;
    assign head_q       = head.q;

    always_comb begin
        head_group = '0;
        head_group[head.group] = 1'b1;
    end

`ifdef SYNTHESIS
    // verilator lint_off UNUSEDSIGNAL
    logic unused_flush_epoch;
    assign unused_flush_epoch = flush_epoch;
    // verilator lint_on UNUSEDSIGNAL
`else
    logic older_queued;
    logic queued_epoch [DEPTH];

    always_ff @(posedge clk) begin
        if (push) queued_epoch[write_pointer] <= decoded.epoch;
    end

    always_comb begin
        older_queued = 1'b0;
        for (int i = 0; i < DEPTH; i++)
            if (5'(i) < count && queued_epoch[4'(read_pointer + 4'(i))] != flush_epoch)
                older_queued = 1'b1;
    end

    always_ff @(posedge clk) begin
        if (!rst && flush && older_queued)
            $error("%m: lane_flush drops a request of the older set");
        if (!rst && pop && !head_valid)
            $error("%m: pop from an empty queue");
        if (!rst && push && !pop && count == 5'(DEPTH))
            $error("%m: queue overflow, lane sent without credit");
    end
`endif

endmodule
