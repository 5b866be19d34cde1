// Register decode proof harness

module decode_harness #(
    parameter int BLOCKS = 3,
    parameter int TIMEOUT_CYCLES = 3
) (
    input  logic              clock,
    input  logic              reset_request,
    input  logic              host_valid,
    input  logic              host_write,
    input  logic [15:0]       host_addr,
    input  logic [31:0]       host_wdata,
    input  logic              hold,
    input  logic [BLOCKS-1:0] answer_now
);
    // Start in reset, and allow a reset at any later cycle
    logic started = 1'b0;
    logic reset;

    always_ff @(posedge clock)
        started <= 1'b1;

    assign reset = !started || reset_request;

    logic                    host_ready;
    logic [31:0]             host_rdata;
    logic [BLOCKS-1:0]       rb_valid;
    logic                    rb_write;
    logic [15:0]             rb_addr;
    logic [31:0]             rb_wdata;
    logic [BLOCKS-1:0]       rb_ready;
    logic [BLOCKS-1:0][31:0] rb_rdata;
    logic                    access;
    logic [15:0]             timeout_count;
    logic                    answer_owed;

    register_decode #(.BLOCKS(BLOCKS), .TABLES(BLOCKS - 1), .TIMEOUT_CYCLES(TIMEOUT_CYCLES)) decode (
        .clock(clock), .reset(reset),
        .host_valid(host_valid), .host_write(host_write), .host_addr(host_addr), .host_wdata(host_wdata),
        .host_ready(host_ready), .host_rdata(host_rdata), .hold(hold),
        .rb_valid(rb_valid), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ready(rb_ready), .rb_rdata(rb_rdata),
        .access(access), .timeout_count(timeout_count), .answer_owed(answer_owed)
    );

    // Number every access the decode takes
    logic [7:0] current;

    always_ff @(posedge clock) begin
        if (reset)
            current <= '0;
        else if (access)
            current <= current + 8'd1;
    end

    // Take an access only when idle, as the sequencer does, and answer it once at any later cycle
    logic [BLOCKS-1:0]      working;
    logic [BLOCKS-1:0][7:0] working_tag;
    logic [BLOCKS-1:0][7:0] answer_tag;

    for (genvar b = 0; b < BLOCKS; b++) begin : blocks
        always_ff @(posedge clock) begin
            if (reset) begin
                working[b] <= 1'b0;
                rb_ready[b] <= 1'b0;
            end else begin
                rb_ready[b] <= 1'b0;
                if (rb_valid[b] && !working[b] && !rb_ready[b]) begin
                    working[b] <= 1'b1;
                    working_tag[b] <= current;
                end else if (working[b] && answer_now[b]) begin
                    working[b] <= 1'b0;
                    rb_ready[b] <= 1'b1;
                    answer_tag[b] <= working_tag[b];
                end
            end
        end

        assign rb_rdata[b] = {24'd0, answer_tag[b]};
    end

    // Check that the host only ever reads the answer to its own access
    always_comb begin
        if (!reset) begin
            for (int b = 0; b < BLOCKS; b++)
                if (rb_valid[b] && rb_ready[b])
                    assert (answer_tag[b] == current);
            if (host_ready && host_rdata != 32'hDEAD_BEEF)
                assert (host_rdata == {24'd0, current});
            assert ($countones(rb_valid) <= 1);
        end
    end

    logic unused;
    assign unused = ^{rb_write, rb_addr, rb_wdata, timeout_count, answer_owed};
endmodule
