// Accumulator bank

module accum_bank (
    input  logic        clk,
    input  logic [9:0]  read_address,
    input  logic        read_enable,
    output logic [17:0] read_data,
    input  logic        write_enable,
    input  logic [9:0]  write_address,
    input  logic [17:0] write_data
);

`ifdef SYNTHESIS

    // Instantiate the DP16KD directly, because Yosys never packs the output register
    // The read is taken on port A through its output register (REGMODE_A OUTREG), so read_data
    // is valid two edges after the address and leaves the EBR 0.72 ns after the clock instead
    // of 4.09 ns. The output register is never reset. The group zeroes unselected banks in
    // fabric, so the output of a read that met a write is never used.
    logic [13:0] port_a_address;
    logic [13:0] port_b_address;

    assign port_a_address = {read_address, 4'b0000};
    assign port_b_address = {write_address, 4'b0011};

    DP16KD #(
        .DATA_WIDTH_A(18),
        .DATA_WIDTH_B(18),
        .REGMODE_A("OUTREG"),
        .REGMODE_B("NOREG"),
        .RESETMODE("SYNC"),
        .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"),
        .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL"),
        .GSR("DISABLED")
    ) storage (
        .CLKA(clk), .CEA(read_enable), .OCEA(1'b1), .WEA(1'b0), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .ADA0(port_a_address[0]), .ADA1(port_a_address[1]), .ADA2(port_a_address[2]),
        .ADA3(port_a_address[3]), .ADA4(port_a_address[4]), .ADA5(port_a_address[5]),
        .ADA6(port_a_address[6]), .ADA7(port_a_address[7]), .ADA8(port_a_address[8]),
        .ADA9(port_a_address[9]), .ADA10(port_a_address[10]), .ADA11(port_a_address[11]),
        .ADA12(port_a_address[12]), .ADA13(port_a_address[13]),
        .DIA0(1'b0), .DIA1(1'b0), .DIA2(1'b0), .DIA3(1'b0), .DIA4(1'b0), .DIA5(1'b0),
        .DIA6(1'b0), .DIA7(1'b0), .DIA8(1'b0), .DIA9(1'b0), .DIA10(1'b0), .DIA11(1'b0),
        .DIA12(1'b0), .DIA13(1'b0), .DIA14(1'b0), .DIA15(1'b0), .DIA16(1'b0), .DIA17(1'b0),
        .DOA0(read_data[0]), .DOA1(read_data[1]), .DOA2(read_data[2]), .DOA3(read_data[3]),
        .DOA4(read_data[4]), .DOA5(read_data[5]), .DOA6(read_data[6]), .DOA7(read_data[7]),
        .DOA8(read_data[8]), .DOA9(read_data[9]), .DOA10(read_data[10]), .DOA11(read_data[11]),
        .DOA12(read_data[12]), .DOA13(read_data[13]), .DOA14(read_data[14]),
        .DOA15(read_data[15]), .DOA16(read_data[16]), .DOA17(read_data[17]),

        .CLKB(clk), .CEB(write_enable), .OCEB(1'b1), .WEB(write_enable), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADB0(port_b_address[0]), .ADB1(port_b_address[1]), .ADB2(port_b_address[2]),
        .ADB3(port_b_address[3]), .ADB4(port_b_address[4]), .ADB5(port_b_address[5]),
        .ADB6(port_b_address[6]), .ADB7(port_b_address[7]), .ADB8(port_b_address[8]),
        .ADB9(port_b_address[9]), .ADB10(port_b_address[10]), .ADB11(port_b_address[11]),
        .ADB12(port_b_address[12]), .ADB13(port_b_address[13]),
        .DIB0(write_data[0]), .DIB1(write_data[1]), .DIB2(write_data[2]), .DIB3(write_data[3]),
        .DIB4(write_data[4]), .DIB5(write_data[5]), .DIB6(write_data[6]), .DIB7(write_data[7]),
        .DIB8(write_data[8]), .DIB9(write_data[9]), .DIB10(write_data[10]),
        .DIB11(write_data[11]), .DIB12(write_data[12]), .DIB13(write_data[13]),
        .DIB14(write_data[14]), .DIB15(write_data[15]), .DIB16(write_data[16]),
        .DIB17(write_data[17]),
        .DOB0(), .DOB1(), .DOB2(), .DOB3(), .DOB4(), .DOB5(), .DOB6(), .DOB7(), .DOB8(),
        .DOB9(), .DOB10(), .DOB11(), .DOB12(), .DOB13(), .DOB14(), .DOB15(), .DOB16(), .DOB17()
    );

`else

    logic [17:0] storage [1024];
    logic [17:0] latch;

    // Return a poison value on a read that meets a write to the same address,
    // because the EBR gives undefined data there and only forwarding may cover it.
    localparam logic [17:0] COLLISION = 18'h2DEAD;

    // Hold the latch when the port is not enabled, as the EBR does
    always_ff @(posedge clk) begin
        if (write_enable) storage[write_address] <= write_data;
        if (read_enable && write_enable && write_address == read_address) latch <= COLLISION;
        else if (read_enable)                                             latch <= storage[read_address];
    end

    // Register the latch every cycle
    always_ff @(posedge clk) read_data <= latch;

`endif

endmodule
