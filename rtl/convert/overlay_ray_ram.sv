// Overlay ray memory

module overlay_ray_ram (
    input  logic        clk,

    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [35:0] write_data,

    input  logic        read_enable,
    input  logic [8:0]  read_address,
    output logic [35:0] read_data
);

    (* no_rw_check *) logic [35:0] storage [512];

    always_ff @(posedge clk) begin
        if (write_enable)
            storage[write_address] <= write_data;
    end

    always_ff @(posedge clk) begin
        if (read_enable)
            read_data <= storage[read_address];
    end
endmodule
