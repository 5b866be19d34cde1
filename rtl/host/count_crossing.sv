// Event counter crossing

module count_crossing #(
    parameter int WIDTH = 16
) (
    input  logic             source_clock,
    input  logic             source_reset,
    input  logic             increment,

    input  logic             destination_clock,
    output logic [WIDTH-1:0] count
);
    logic [WIDTH-1:0] binary;
    logic [WIDTH-1:0] gray;
    logic [WIDTH-1:0] gray_seen;

    // Count in binary, send in Gray code
    always_ff @(posedge source_clock) begin
        if (source_reset) begin
            binary <= '0;
            gray <= '0;
        end else if (increment) begin
            binary <= binary + 1'b1;
            gray <= (binary + 1'b1) ^ ((binary + 1'b1) >> 1);
        end
    end

    level_synchronizer #(.WIDTH(WIDTH)) gray_sync (
        .clock(destination_clock),
        .level_in(gray),
        .level_out(gray_seen)
    );

    // Convert back to binary
    for (genvar i = 0; i < WIDTH; i++) begin : bit_value
        assign count[i] = ^(gray_seen >> i);
    end
endmodule
