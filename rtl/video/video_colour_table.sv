// Video colour table

module video_colour_table (
    input  logic        core_clk,
    input  logic        write,
    input  logic [7:0]  index,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,

    input  logic        pixel_clk,
    input  logic [7:0]  pixel_index,
    output logic [31:0] pixel_data
);

    // Two DP16KD of 1,024 x 18 bits, because a true dual-port EBR is at most 18 bits wide on each side
    logic [31:0] memory [256];

    always_ff @(posedge core_clk) begin
        if (write) memory[index] <= write_data;
        read_data <= memory[index];
    end

    always_ff @(posedge pixel_clk) pixel_data <= memory[pixel_index];

endmodule
