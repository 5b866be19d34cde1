// Register bus decode

module register_decode #(
    parameter int BLOCKS = 7,
    parameter logic [BLOCKS-1:0] PRESENT = '1,
    parameter int TABLES = 2,
    parameter int TIMEOUT_CYCLES = 1024
) (
    input  logic                    clock,
    input  logic                    reset,

    input  logic                    host_valid,
    input  logic                    host_write,
    input  logic [15:0]             host_addr,
    input  logic [31:0]             host_wdata,
    output logic                    host_ready,
    output logic [31:0]             host_rdata,
    input  logic                    hold,

    output logic [BLOCKS-1:0]       rb_valid,
    output logic                    rb_write,
    output logic [15:0]             rb_addr,
    output logic [31:0]             rb_wdata,
    input  logic [BLOCKS-1:0]       rb_ready,
    input  logic [BLOCKS-1:0][31:0] rb_rdata,

    output logic                    access,
    output logic [15:0]             timeout_count,
    output logic                    answer_owed
);
    localparam logic [31:0] UNMAPPED = 32'hDEAD_BEEF;

    // Decode the address page to a one-hot block select
    logic [BLOCKS-1:0]                   hit;
    logic [BLOCKS-1:0]                   target;
    logic [BLOCKS-1:0]                   owed;
    logic                                busy;
    logic [$clog2(TIMEOUT_CYCLES+1)-1:0] timer;
    logic                                block_ready;
    logic [31:0]                         block_rdata;

    always_comb begin
        hit = '0;
        if (host_addr[15:13] == 3'd1 || host_addr[15:13] == 3'd2)
            hit[TABLES] = 1'b1;
        else if (host_addr[15:11] == 5'd0)
            for (int i = 0; i < BLOCKS; i++)
                hit[i] = host_addr[10:8] == 3'(i);
        hit = hit & PRESENT;
    end

    assign access = host_valid && !host_ready && !busy && !hold;

    // Select the answer with the one-hot valid, which is cheaper than an indexed multiplexer
    assign block_ready = |(rb_valid & rb_ready);

    always_comb begin
        block_rdata = '0;
        for (int i = 0; i < BLOCKS; i++)
            if (rb_valid[i])
                block_rdata = block_rdata | rb_rdata[i];
    end

    // Answer from the block, or with the unmapped pattern when nothing or nobody answers
    logic timed_out;
    logic answer_block;
    logic answer_unmapped;
    logic hand_over;

    assign timed_out = timer == $bits(timer)'(TIMEOUT_CYCLES);
    assign answer_block = busy && block_ready;
    assign answer_unmapped = (access && hit == 0) || (busy && !block_ready && timed_out);

    // Hand a waiting access to its block once the block owes no earlier answer
    assign hand_over = busy && rb_valid == 0 && (target & owed) == 0;

    always_ff @(posedge clock) begin
        if (answer_block || answer_unmapped)
            host_rdata <= answer_block ? block_rdata : UNMAPPED;
        if (access) begin
            rb_write <= host_write;
            rb_addr <= host_addr;
            rb_wdata <= host_wdata;
            target <= hit;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            busy <= 1'b0;
            timer <= '0;
            rb_valid <= '0;
            host_ready <= 1'b0;
            timeout_count <= '0;
        end else begin
            host_ready <= answer_block || answer_unmapped;
            if (access && hit != 0) begin
                busy <= 1'b1;
                timer <= '0;
                rb_valid <= hit & ~owed;
            end else if (answer_block || answer_unmapped) begin
                busy <= 1'b0;
                rb_valid <= '0;
            end else if (busy) begin
                timer <= timer + 1'b1;
                if (hand_over)
                    rb_valid <= target;
            end
            if (busy && timed_out && !block_ready)
                timeout_count <= timeout_count + 1'b1;
        end
    end

    // Keep a block that timed out owing its answer, and discard that answer when it comes.
    // A block that owes an answer is handed no access, so every answer taken belongs to the access in progress.
    always_ff @(posedge clock) begin
        if (reset)
            owed <= '0;
        else
            owed <= (owed & ~rb_ready) | (busy && timed_out && !block_ready ? rb_valid : '0);
    end

    assign answer_owed = owed != 0;

`ifndef SYNTHESIS
    // Check that each answer taken is the block's answer to the access it was handed
    logic [BLOCKS-1:0] valid_last;
    logic [BLOCKS-1:0] handed_now;
    int unsigned       handed [BLOCKS];
    int unsigned       answered [BLOCKS];

    assign handed_now = rb_valid & ~valid_last;

    always_ff @(posedge clock) begin
        if (reset) begin
            valid_last <= '0;
            for (int i = 0; i < BLOCKS; i++) begin
                handed[i] <= 0;
                answered[i] <= 0;
            end
        end else begin
            valid_last <= rb_valid;
            for (int i = 0; i < BLOCKS; i++) begin
                if (rb_ready[i] && answered[i] == handed[i] + 32'(handed_now[i]))
                    $error("%m: block %0d answered with no access outstanding", i);
                if (rb_ready[i] && rb_valid[i] && answered[i] + 1 != handed[i] + 32'(handed_now[i]))
                    $error("%m: answer %0d of block %0d taken for its access %0d",
                           answered[i] + 1, i, handed[i] + 32'(handed_now[i]));
                handed[i] <= handed[i] + 32'(handed_now[i]);
                if (rb_ready[i])
                    answered[i] <= answered[i] + 1;
            end
        end
    end
`endif
endmodule
