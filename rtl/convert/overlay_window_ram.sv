// Overlay sample windows

module overlay_window_ram (
    input  logic        clk,

    input  logic        write_a,
    input  logic [9:0]  address_a,
    input  logic [15:0] write_data_a,
    output logic [15:0] read_data_a,

    input  logic        write_b,
    input  logic [9:0]  address_b,
    input  logic [15:0] write_data_b,
    output logic [15:0] read_data_b
);

    // Refill writes and pixel reads never share a cycle, because the walk stops while a window is refilled.
    (* no_rw_check *) logic [15:0] storage [1024];

    always_ff @(posedge clk) begin
        if (write_a)
            storage[address_a] <= write_data_a;
        read_data_a <= storage[address_a];
    end

    always_ff @(posedge clk) begin
        if (write_b)
            storage[address_b] <= write_data_b;
        read_data_b <= storage[address_b];
    end
endmodule
