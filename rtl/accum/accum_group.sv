// Bank group read-modify-write

module accum_group (
    input  logic                 clk,
    input  logic                 rst,

    input  accum_pkg::request_t  request,

    output logic                 return_valid,
    output logic [17:0]          return_value
);

    localparam int BANKS = 5;

    accum_pkg::request_t read_stage;
    accum_pkg::request_t data_stage;
    logic                write_valid;
    logic                write_clear;
    logic [2:0]          write_bank;
    logic [9:0]          write_address;

    logic              write_hit;
    logic              retire_hit;
    logic [BANKS-1:0]  read_enable;
    logic [BANKS-1:0]  write_enable;
    logic [17:0]       bank_data [BANKS];
    logic              forwarding;
    logic [17:0]       write_forward_value;
    logic [17:0]       retire_forward_value;
    logic [17:0]       sum;
    logic [17:0]       write_sum;

    // Move requests through RD, DT, WR and RT
    always_ff @(posedge clk) begin
        if (rst) begin
            read_stage.valid   <= 1'b0;
            data_stage.valid   <= 1'b0;
            write_valid        <= 1'b0;
        end else begin
            read_stage.valid   <= request.valid;
            data_stage.valid   <= read_stage.valid;
            write_valid        <= data_stage.valid;
        end
        {read_stage.drain, read_stage.clear, read_stage.bank, read_stage.address, read_stage.q}
            <= {request.drain, request.clear, request.bank, request.address, request.q};
        {data_stage.drain, data_stage.clear, data_stage.bank, data_stage.address, data_stage.q}
            <= {read_stage.drain, read_stage.clear, read_stage.bank, read_stage.address, read_stage.q};
        {write_clear, write_bank, write_address}    <= {data_stage.clear, data_stage.bank, data_stage.address};
    end

    // Compare RD with the requests that will be in WR and RT next cycle
    // A clear writes zero to the address in all five banks, so it matches in any bank.
    assign write_hit  = data_stage.valid && (data_stage.clear || data_stage.bank == read_stage.bank)
                        && data_stage.address == read_stage.address;
    assign retire_hit = write_valid && (write_clear || write_bank == read_stage.bank)
                        && write_address == read_stage.address;

    always_comb begin
        for (int b = 0; b < BANKS; b++)
            read_enable[b] = read_stage.valid && !read_stage.clear && read_stage.bank == 3'(b)
                             && !write_hit && !retire_hit;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            forwarding   <= 1'b0;
            write_enable <= '0;
        end else begin
            forwarding <= write_hit || retire_hit;
            for (int b = 0; b < BANKS; b++)
                write_enable[b] <= data_stage.valid && (data_stage.clear || data_stage.bank == 3'(b));
        end
    end

    // Banks: read in RD, write in WR
    for (genvar b = 0; b < BANKS; b++) begin : banks
        accum_bank bank (
            .clk(clk),
            .read_address(read_stage.address),
            .read_enable(read_enable[b]),
            .read_data(bank_data[b]),
            .write_enable(write_enable[b]),
            .write_address(write_address),
            .write_data(write_sum)
        );
    end

    // Forward the younger write first
    // The forwarded sums sit in copies that are zero unless selected, and the banks that are
    // not read return zero. The copies are added to q while the EBR output settles, so only
    // the OR of the five banks lies between the EBR and the adder. RT covers the read that
    // met the WR write on the same edge, whose EBR data is undefined.
    logic [17:0] bank_read;
    logic [17:0] forward_value;
    logic [17:0] addend;

    always_comb begin
        bank_read = '0;
        for (int b = 0; b < BANKS; b++) bank_read = bank_read | bank_data[b];
    end

    // Select the addend with the registered forwarding flag
    // Without the select, synthesis merges the two additions into one three-operand sum
    // whose compressor LUTs sit on the EBR path.
    assign forward_value = write_forward_value | retire_forward_value;
    assign addend        = forwarding ? forward_value + 18'(data_stage.q) : 18'(data_stage.q);
    assign sum           = bank_read + addend;

    // Add, or write zero for a drain read and a clear
    always_ff @(posedge clk) begin
        if (data_stage.drain || data_stage.clear) write_sum <= '0;
        else                                      write_sum <= sum;

        if (!write_hit || data_stage.drain || data_stage.clear) write_forward_value <= '0;
        else                                                    write_forward_value <= sum;
        if (write_hit || !retire_hit) retire_forward_value <= '0;
        else                          retire_forward_value <= write_sum;
    end

    // Return the drained value
    // A drain read carries q = 0, so its sum is the operand.
    always_ff @(posedge clk) begin
        if (rst) return_valid <= 1'b0;
        else     return_valid <= data_stage.valid && data_stage.drain;
        if (data_stage.valid && data_stage.drain) return_value <= sum;
        else                                      return_value <= '0;
    end

`ifndef SYNTHESIS
    logic        retire_valid;
    logic        retire_clear;
    logic        forward_retire;
    logic [17:0] retire_sum;
    logic        request_in_pipeline;

    always_ff @(posedge clk) begin
        retire_valid   <= !rst && write_valid;
        retire_clear   <= write_clear;
        forward_retire <= !rst && !write_hit && retire_hit;
        retire_sum     <= write_sum;
    end

    assign request_in_pipeline = (data_stage.valid && !data_stage.clear) || (write_valid && !write_clear)
                                 || (retire_valid && !retire_clear);

    always_ff @(posedge clk) begin
        if (!rst && read_stage.valid && read_stage.clear && request_in_pipeline)
            $error("%m: bank clear while a request is in the group pipeline");
        if (!rst && forward_retire && retire_sum != retire_forward_value)
            $error("%m: RT forwarding copy differs from the RT sum");
        if (!rst && data_stage.valid && data_stage.drain && data_stage.q != 13'd0)
            $error("%m: drain read with a nonzero addend");
    end
`endif

endmodule
