// Handshake word sender

module word_handshake_send #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             enable,
    input  logic [WIDTH-1:0] value,
    output logic             request,
    input  logic             acknowledge,
    output logic [WIDTH-1:0] word
);

    logic [1:0] acknowledge_sync;

    always_ff @(posedge clk) begin
        if (rst) acknowledge_sync <= '0;
        else     acknowledge_sync <= {acknowledge_sync[0], acknowledge};
    end

    // Raise the request only after the previous acknowledge has fallen
    always_ff @(posedge clk) begin
        if (rst) begin
            request <= 1'b0;
        end else if (!request && !acknowledge_sync[1] && enable) begin
            request <= 1'b1;
        end else if (request && acknowledge_sync[1]) begin
            request <= 1'b0;
        end
    end

    // Keep the word out of reset, so a reset in mid-handshake never changes it
    // while the receiver may be sampling.
    always_ff @(posedge clk) begin
        if (!request && !acknowledge_sync[1] && enable) word <= value;
    end

endmodule
