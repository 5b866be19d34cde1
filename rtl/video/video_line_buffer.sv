// Video line buffer

module video_line_buffer (
    input  logic        clk,
    input  logic        write,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data,
    input  logic [10:0] read_address,
    output logic [7:0]  read_data
);

    // Write whole SDRAM words and read single samples, which Yosys maps to one EBR in 512 x 36 write mode
    logic [7:0] memory [2048];

    always_ff @(posedge clk) begin
        if (write)
            for (int b = 0; b < 4; b++)
                memory[{write_address, 2'(b)}] <= write_data[8*b +: 8];
        read_data <= memory[read_address];
    end

endmodule
