// Handshake word receiver

module word_handshake_receive #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             request,
    input  logic [WIDTH-1:0] word,
    output logic             acknowledge,
    output logic             valid,
    output logic [WIDTH-1:0] value
);

    logic [1:0] request_sync;

    always_ff @(posedge clk) begin
        if (rst) request_sync <= '0;
        else     request_sync <= {request_sync[0], request};
    end

    // Sample the word two flops after the request, then acknowledge
    always_ff @(posedge clk) begin
        if (rst) begin
            acknowledge <= 1'b0;
            valid       <= 1'b0;
        end else begin
            valid <= 1'b0;
            if (request_sync[1] && !acknowledge) begin
                acknowledge <= 1'b1;
                valid       <= 1'b1;
            end else if (!request_sync[1] && acknowledge) begin
                acknowledge <= 1'b0;
            end
        end
        if (request_sync[1] && !acknowledge) value <= word;
    end

endmodule
