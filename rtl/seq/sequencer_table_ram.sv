// Configuration table memory

module sequencer_table_ram (
    input  logic        clk,

    input  logic [3:0]  write_lanes,
    input  logic [9:0]  write_address,
    input  logic [35:0] write_data,

    input  logic        read_enable,
    input  logic [9:0]  read_address,
    output logic [35:0] read_data
);

    // Reads and writes of one entry never meet except when a table is rewritten while it is used,
    // and the configuration is then invalid, so collision logic is left out.
    (* no_rw_check *) logic [35:0] storage [1024];

    // Write 9-bit lanes
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++)
            if (write_lanes[lane])
                storage[write_address][9*lane +: 9] <= write_data[9*lane +: 9];
    end

    always_ff @(posedge clk) begin
        if (read_enable)
            read_data <= storage[read_address];
    end
endmodule
