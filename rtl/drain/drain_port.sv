// Drain SDRAM writer

module drain_port (
    input  logic        clk,
    input  logic        rst,

    output logic        reserve_ready,
    input  logic        reserve,
    input  logic        job_push,
    input  logic        job_header,
    input  logic [23:0] job_address,
    input  logic [1:0]  job_status,
    input  logic [15:0] job_set,
    input  logic [3:0]  job_angles,
    input  logic        job_config,
    input  logic [7:0]  job_lines,
    input  logic [31:0] job_sequence,
    input  logic        word_push,
    input  logic [31:0] word,
    output logic        empty,

    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic        cmd_write,
    output logic [23:0] cmd_addr,
    output logic [5:0]  cmd_len,
    output logic        wr_valid,
    input  logic        wr_ready,
    output logic [31:0] wr_data,
    input  logic        port_lost
);

    localparam int WORDS = 32;
    localparam int JOBS = 8;

    typedef struct packed {
        logic        header;
        logic [23:0] address;
        logic [1:0]  status;
        logic [15:0] set_number;
        logic [3:0]  angles;
        logic        configuration;
        logic [7:0]  lines;
        logic [31:0] sequence_number;
    } job_t;

    // Job queue
    job_t       jobs [JOBS];
    job_t       job;
    logic [2:0] job_write;
    logic [2:0] job_read;
    logic [3:0] job_count;
    logic       job_pop;

    always_ff @(posedge clk) begin
        if (job_push) jobs[job_write] <= {job_header, job_address, job_status, job_set, job_angles,
                                          job_config, job_lines, job_sequence};
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            job_write <= '0;
            job_read  <= '0;
            job_count <= '0;
        end else begin
            if (job_push) job_write <= job_write + 3'd1;
            if (job_pop)  job_read  <= job_read + 3'd1;
            job_count <= job_count + 4'(job_push) - 4'(job_pop);
        end
    end

    assign job = jobs[job_read];

    // Word queue with space reserved per row before its reads are issued
    logic [31:0] words [WORDS];
    logic [4:0]  word_write;
    logic [4:0]  word_read;
    logic [5:0]  word_count;
    logic [5:0]  committed;
    logic        word_pop;

    always_ff @(posedge clk) begin
        if (word_push) words[word_write] <= word;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            word_write <= '0;
            word_read  <= '0;
            word_count <= '0;
            committed  <= '0;
        end else begin
            if (word_push) word_write <= word_write + 5'd1;
            if (word_pop)  word_read  <= word_read + 5'd1;
            word_count <= word_count + 6'(word_push) - 6'(word_pop);
            committed  <= committed + (reserve ? 6'd8 : 6'd0) - 6'(word_pop);
        end
    end

    assign reserve_ready = committed <= 6'(WORDS - 8) && job_count <= 4'(JOBS - 2);

    // Send each job as one command of eight words
    // While the port is lost, jobs and words are taken and dropped, so the
    // drain keeps reading and clearing at full rate.
    typedef enum logic [1:0] {IDLE, COMMAND, DATA} state_t;

    state_t     state;
    logic [2:0] index;
    logic       job_valid;
    logic [31:0] header_word;

    assign job_valid = job_count != 4'd0;

    always_comb begin
        case (index)
            3'd0:    header_word = {16'h0000, 8'h01, 6'd0, job.status};
            3'd1:    header_word = {16'd0, job.set_number};
            3'd2:    header_word = {8'd0, job.lines, 7'd0, job.configuration, 4'd0, job.angles};
            3'd3:    header_word = job.sequence_number;
            default: header_word = '0;
        endcase
    end

    assign cmd_write = 1'b1;
    assign cmd_len   = 6'd7;
    assign cmd_addr  = job.address;
    assign cmd_valid = state == COMMAND && !port_lost;
    assign wr_valid  = state == DATA && !port_lost && (job.header || word_count != 6'd0);
    assign wr_data   = job.header ? header_word : words[word_read];

    logic word_done;

    assign word_done = state == DATA && (job.header || word_count != 6'd0) && (port_lost || wr_ready);
    assign word_pop  = word_done && !job.header;
    assign job_pop   = word_done && index == 3'd7;

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            index <= '0;
        end else begin
            case (state)
                IDLE: if (job_valid) state <= COMMAND;
                COMMAND: begin
                    index <= '0;
                    if (port_lost || cmd_ready) state <= DATA;
                end
                DATA: begin
                    if (word_done) index <= index + 3'd1;
                    if (job_pop)   state <= IDLE;
                end
                default: state <= IDLE;
            endcase
        end
    end

    assign empty = state == IDLE && !job_valid && word_count == 6'd0 && committed == 6'd0;

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (!rst && job_push && job_count == 4'(JOBS)) $error("%m: job queue overflow");
        if (!rst && word_push && word_count == 6'(WORDS)) $error("%m: word queue overflow");
        if (!rst && reserve && !reserve_ready) $error("%m: reserve without space");
    end
`endif

endmodule
