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

    // Yosys maps this onto one DP16KD in 1,024 x 18 mode, read on one port and written on the other
    // A read that is not enabled resets the output latch to zero, so the group ORs its five banks.
    // Mark a read that meets a write as undefined. Otherwise synthesis adds a write-data bypass
    // in front of the output, which the forwarding in the group makes useless and which would
    // sit on the read-add path.
    (* no_rw_check *) logic [17:0] storage [1024];

    always_ff @(posedge clk) begin
        if (write_enable) storage[write_address] <= write_data;
        if (!read_enable) read_data <= '0;
        else              read_data <= storage[read_address];
    end

`else

    logic [17:0] storage [1024];

    // Return a poison value on a read that meets a write to the same address,
    // because the EBR gives undefined data there and only forwarding may cover it.
    localparam logic [17:0] COLLISION = 18'h2DEAD;

    always_ff @(posedge clk) begin
        if (write_enable) storage[write_address] <= write_data;
        if (!read_enable)                                        read_data <= '0;
        else if (write_enable && write_address == read_address)  read_data <= COLLISION;
        else                                                     read_data <= storage[read_address];
    end

`endif

endmodule
