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
    accum_pkg::request_t register_stage;
    accum_pkg::request_t data_stage;
    logic                write_valid;
    logic                write_clear;
    logic [2:0]          write_bank;
    logic [9:0]          write_address;
    logic [17:0]         write_sum;
    logic                retire_valid;
    logic [17:0]         retire_sum;

    logic              write_hit;
    logic              retire_hit;
    logic              last_hit;
    logic [BANKS-1:0]  read_enable;
    logic [BANKS-1:0]  write_enable;
    logic [17:0]       bank_data [BANKS];
    logic [BANKS-1:0]  register_select;
    logic [BANKS-1:0]  data_select;
    logic              register_write_hit;
    logic              register_retire_hit;
    logic              register_last_hit;
    logic              forwarding;
    logic [17:0]       write_forward_value;
    logic [17:0]       retire_forward_value;
    logic [17:0]       last_forward_value;
    logic [17:0]       sum;

    // Move requests through RD, RG, DT, WR, RT and LT
    always_ff @(posedge clk) begin
        if (rst) begin
            read_stage.valid     <= 1'b0;
            register_stage.valid <= 1'b0;
            data_stage.valid     <= 1'b0;
            write_valid          <= 1'b0;
            retire_valid         <= 1'b0;
        end else begin
            read_stage.valid     <= request.valid;
            register_stage.valid <= read_stage.valid;
            data_stage.valid     <= register_stage.valid;
            write_valid          <= data_stage.valid;
            retire_valid         <= write_valid;
        end
        {read_stage.drain, read_stage.clear, read_stage.bank, read_stage.address, read_stage.q}
            <= {request.drain, request.clear, request.bank, request.address, request.q};
        {register_stage.drain, register_stage.clear, register_stage.bank, register_stage.address,
         register_stage.q}
            <= {read_stage.drain, read_stage.clear, read_stage.bank, read_stage.address, read_stage.q};
        {data_stage.drain, data_stage.clear, data_stage.bank, data_stage.address, data_stage.q}
            <= {register_stage.drain, register_stage.clear, register_stage.bank, register_stage.address,
                register_stage.q};
        {write_clear, write_bank, write_address} <= {data_stage.clear, data_stage.bank, data_stage.address};
        retire_sum <= write_sum;
    end

    // Compare RD with the requests that will be in WR, RT and LT when it reaches DT
    // A clear writes zero to the address in all five banks, so it matches in any bank.
    assign write_hit  = register_stage.valid && (register_stage.clear || register_stage.bank == read_stage.bank)
                        && register_stage.address == read_stage.address;
    assign retire_hit = data_stage.valid && (data_stage.clear || data_stage.bank == read_stage.bank)
                        && data_stage.address == read_stage.address;
    assign last_hit   = write_valid && (write_clear || write_bank == read_stage.bank)
                        && write_address == read_stage.address;

    // Read the target bank even on a match, to keep the compares off the EBR enable
    always_comb begin
        for (int b = 0; b < BANKS; b++)
            read_enable[b] = read_stage.valid && !read_stage.clear && read_stage.bank == 3'(b);
    end

    // Carry the read selects and the hits to RG, and the selects on to DT
    always_ff @(posedge clk) begin
        if (rst) begin
            register_select     <= '0;
            data_select         <= '0;
            register_write_hit  <= 1'b0;
            register_retire_hit <= 1'b0;
            register_last_hit   <= 1'b0;
            forwarding          <= 1'b0;
            write_enable        <= '0;
        end else begin
            register_select     <= (write_hit || retire_hit || last_hit) ? '0 : read_enable;
            data_select         <= register_select;
            register_write_hit  <= read_stage.valid && write_hit;
            register_retire_hit <= read_stage.valid && !write_hit && retire_hit;
            register_last_hit   <= read_stage.valid && !write_hit && !retire_hit && last_hit;
            forwarding          <= register_write_hit || register_retire_hit || register_last_hit;
            for (int b = 0; b < BANKS; b++)
                write_enable[b] <= data_stage.valid && (data_stage.clear || data_stage.bank == 3'(b));
        end
    end

    // Banks: read in RD, output register in RG, write in WR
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

    // Forward the youngest write first
    // Each forwarded sum sits in a copy that is zero unless selected, and the bank outputs are
    // masked with the read selects carried to DT, which are zero on a match. The copies are
    // built in RG, so only the mask and the OR of the five banks lie between the EBR output
    // register and the adder. LT covers the read that met the WR write on the same edge, whose
    // EBR data is undefined.
    logic [17:0] bank_read;
    logic [17:0] forward_value;
    logic [17:0] addend;

    always_comb begin
        bank_read = '0;
        for (int b = 0; b < BANKS; b++) bank_read = bank_read | (bank_data[b] & {18{data_select[b]}});
    end

    // Select the addend with the registered forwarding flag
    // Without the select, synthesis merges the two additions into one three-operand sum
    // whose compressor LUTs sit on the EBR path.
    assign forward_value = write_forward_value | retire_forward_value | last_forward_value;
    assign addend        = forwarding ? forward_value + 18'(data_stage.q) : 18'(data_stage.q);
    assign sum           = bank_read + addend;

    // Add, or write zero for a drain read and a clear
    always_ff @(posedge clk) begin
        if (data_stage.drain || data_stage.clear) write_sum <= '0;
        else                                      write_sum <= sum;

        if (!register_write_hit || data_stage.drain || data_stage.clear) write_forward_value <= '0;
        else                                                               write_forward_value <= sum;
        if (!register_retire_hit) retire_forward_value <= '0;
        else                      retire_forward_value <= write_sum;
        if (!register_last_hit) last_forward_value <= '0;
        else                    last_forward_value <= retire_sum;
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
    logic        last_valid;
    logic        retire_clear;
    logic        last_clear;
    logic        forward_retire;
    logic        forward_last;
    logic [17:0] last_sum;
    logic        request_in_pipeline;

    always_ff @(posedge clk) begin
        last_valid     <= !rst && retire_valid;
        retire_clear   <= write_clear;
        last_clear     <= retire_clear;
        forward_retire <= !rst && register_retire_hit;
        forward_last   <= !rst && register_last_hit;
        last_sum       <= retire_sum;
    end

    assign request_in_pipeline = (register_stage.valid && !register_stage.clear)
                                 || (data_stage.valid && !data_stage.clear) || (write_valid && !write_clear)
                                 || (retire_valid && !retire_clear) || (last_valid && !last_clear);

    always_ff @(posedge clk) begin
        if (!rst && read_stage.valid && read_stage.clear && request_in_pipeline)
            $error("%m: bank clear while a request is in the group pipeline");
        if (!rst && forward_retire && retire_sum != retire_forward_value)
            $error("%m: RT forwarding copy differs from the RT sum");
        if (!rst && forward_last && last_sum != last_forward_value)
            $error("%m: LT forwarding copy differs from the LT sum");
        if (!rst && data_stage.valid && data_stage.drain && data_stage.q != 13'd0)
            $error("%m: drain read with a nonzero addend");
    end

    // Count the operands taken from each forwarding source
    logic        data_write_hit;
    logic        data_retire_hit;
    logic        data_last_hit;
    int unsigned write_forwards;
    int unsigned retire_forwards;
    int unsigned last_forwards;

    initial begin
        write_forwards  = 0;
        retire_forwards = 0;
        last_forwards   = 0;
    end

    always_ff @(posedge clk) begin
        data_write_hit  <= !rst && register_write_hit;
        data_retire_hit <= !rst && register_retire_hit;
        data_last_hit   <= !rst && register_last_hit;
        if (data_write_hit)  write_forwards  <= write_forwards + 1;
        if (data_retire_hit) retire_forwards <= retire_forwards + 1;
        if (data_last_hit)   last_forwards   <= last_forwards + 1;
    end

    final begin
        if ($test$plusargs("forward_counts"))
            $display("%m: operands forwarded from WR %0d, RT %0d, LT %0d",
                     write_forwards, retire_forwards, last_forwards);
    end
`endif

endmodule
