// Bank group read-modify-write

module accum_group (
    input  logic        clk,
    input  logic        rst,

    input  logic        request_valid,
    input  logic        request_drain,
    input  logic [1:0]  request_slot,
    input  logic [2:0]  request_bank,
    input  logic [9:0]  request_address,
    input  logic [12:0] request_q,

    input  logic        clear_write,
    input  logic [9:0]  clear_address,

    output logic        return_valid,
    output logic [1:0]  return_slot,
    output logic [17:0] return_value
);

    localparam int BANKS = 5;

    typedef struct packed {
        logic        valid;
        logic        drain;
        logic [1:0]  slot;
        logic [2:0]  bank;
        logic [9:0]  address;
        logic [12:0] q;
    } stage_t;

    stage_t      read_stage;
    stage_t      data_stage;
    logic        write_valid;
    logic [2:0]  write_bank;
    logic [9:0]  write_address_stage;
    logic        retire_valid;
    logic [2:0]  retire_bank;
    logic [9:0]  retire_address;
    logic [17:0] write_sum;
    logic [17:0] retire_sum;
    logic        clear_stage;
    logic [9:0]  clear_stage_address;

    logic [17:0] bank_data [BANKS];
    logic [17:0] operand;
    logic        write_match;
    logic        retire_match;

    // Move requests through RD, DT, WR and RT
    always_ff @(posedge clk) begin
        if (rst) begin
            read_stage.valid   <= 1'b0;
            data_stage.valid   <= 1'b0;
            write_valid        <= 1'b0;
            retire_valid       <= 1'b0;
            clear_stage        <= 1'b0;
        end else begin
            read_stage.valid   <= request_valid;
            data_stage.valid   <= read_stage.valid;
            write_valid        <= data_stage.valid;
            retire_valid       <= write_valid;
            clear_stage        <= clear_write;
        end
        {read_stage.drain, read_stage.slot, read_stage.bank, read_stage.address, read_stage.q}
            <= {request_drain, request_slot, request_bank, request_address, request_q};
        {data_stage.drain, data_stage.slot, data_stage.bank, data_stage.address, data_stage.q}
            <= {read_stage.drain, read_stage.slot, read_stage.bank, read_stage.address, read_stage.q};
        write_bank          <= data_stage.bank;
        write_address_stage <= data_stage.address;
        retire_bank         <= write_bank;
        retire_address      <= write_address_stage;
        clear_stage_address <= clear_address;
    end

    // Banks: read in RD, write in WR or from the clear engine
    for (genvar b = 0; b < BANKS; b++) begin : banks
        logic       write_enable;
        logic [9:0] write_address;

        assign write_enable  = clear_stage || (write_valid && write_bank == 3'(b));
        assign write_address = clear_stage ? clear_stage_address : write_address_stage;

        accum_bank bank (
            .clk(clk),
            .read_address(read_stage.address),
            .read_data(bank_data[b]),
            .write_enable(write_enable),
            .write_address(write_address),
            .write_data(clear_stage ? 18'd0 : write_sum)
        );
    end

    // Forward the younger write first
    // RT covers the read that met the WR write on the same edge, whose EBR data is undefined.
    assign write_match  = write_valid && write_bank == data_stage.bank
                          && write_address_stage == data_stage.address;
    assign retire_match = retire_valid && retire_bank == data_stage.bank
                          && retire_address == data_stage.address;

    always_comb begin
        if (write_match)       operand = write_sum;
        else if (retire_match) operand = retire_sum;
        else                   operand = bank_data[data_stage.bank];
    end

    // Add, or write zero behind a drain read
    always_ff @(posedge clk) begin
        write_sum  <= data_stage.drain ? 18'd0 : operand + 18'(data_stage.q);
        retire_sum <= write_sum;
    end

    // Return the drained value
    always_ff @(posedge clk) begin
        if (rst) return_valid <= 1'b0;
        else     return_valid <= data_stage.valid && data_stage.drain;
        return_slot  <= data_stage.slot;
        return_value <= operand;
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (!rst && clear_stage && (read_stage.valid || data_stage.valid || write_valid))
            $error("%m: bank clear while a request is in the group pipeline");
    end
`endif

endmodule
