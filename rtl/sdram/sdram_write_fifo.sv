// Port write data FIFO

module sdram_write_fifo #(
    parameter int ADDRESS_BITS = 9
) (
    input  logic                  client_clk,
    input  logic                  client_hold,
    input  logic                  client_clear,
    input  logic                  client_valid,
    output logic                  client_ready,
    output logic                  client_empty,
    input  logic [31:0]           client_data,

    input  logic                  clk,
    input  logic                  clear,
    output logic [ADDRESS_BITS:0] unclaimed,
    input  logic                  claim,
    input  logic [6:0]            claim_words,
    input  logic                  fetch,
    output logic [31:0]           data
);

    localparam int DEPTH = 1 << ADDRESS_BITS;

    logic [31:0]           memory [DEPTH];
    logic [31:0]           memory_out;
    logic [31:0]           staged;
    logic [ADDRESS_BITS:0] write_pointer;
    logic [ADDRESS_BITS:0] write_gray;
    logic [ADDRESS_BITS:0] read_seen;
    logic [ADDRESS_BITS:0] write_next;
    logic [ADDRESS_BITS:0] read_pointer;
    logic [ADDRESS_BITS:0] read_gray;
    logic [ADDRESS_BITS:0] read_next;
    logic [ADDRESS_BITS:0] claim_pointer;
    logic [ADDRESS_BITS:0] write_seen;
    logic                  push;
    logic                  room;
    logic [ADDRESS_BITS:0] filled;

    initial begin
        write_pointer = '0;
        room = 1'b1;
        write_gray = '0;
        read_pointer = '0;
        read_gray = '0;
        claim_pointer = '0;
        unclaimed = '0;
    end

    // Client side
    assign client_ready = !client_hold && room;
    assign push = client_valid && client_ready;
    assign write_next = write_pointer + (ADDRESS_BITS+1)'(push);

    // Work out the room for the next cycle
    // The read pointer seen here only moves forward, so a flag from this cycle's view is safe one cycle later.
    // Both outcomes of a push are prepared, to keep the push itself off the count.
    assign filled = write_pointer - read_seen;

    always_ff @(posedge client_clk) begin
        room <= client_clear || (push ? filled < (ADDRESS_BITS+1)'(DEPTH - 1) : filled != (ADDRESS_BITS+1)'(DEPTH));
    end

    always_ff @(posedge client_clk) begin
        if (push) memory[write_pointer[ADDRESS_BITS-1:0]] <= client_data;
    end

    always_ff @(posedge client_clk) begin
        if (client_clear) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else begin
            write_pointer <= write_next;
            write_gray <= write_next ^ (write_next >> 1);
        end
    end

    // Report empty only from the pointer seen on this side, which lags the SDRAM side
    always_ff @(posedge client_clk) begin
        client_empty <= client_clear || (write_pointer == read_seen && !push);
    end

    sdram_gray_sync #(.WIDTH(ADDRESS_BITS + 1)) read_to_client (
        .clk(client_clk), .clear(client_clear), .gray(read_gray), .binary(read_seen)
    );

    // SDRAM side
    sdram_gray_sync #(.WIDTH(ADDRESS_BITS + 1)) write_to_sdram (
        .clk(clk), .clear(clear), .gray(write_gray), .binary(write_seen)
    );

    // Register the count, which a later grant can only have lowered by a claim that the port still masks
    always_ff @(posedge clk) unclaimed <= write_seen - claim_pointer;
    assign read_next = read_pointer + (ADDRESS_BITS+1)'(fetch);

    always_ff @(posedge clk) begin
        if (clear) begin
            claim_pointer <= '0;
            read_pointer <= '0;
            read_gray <= '0;
        end else begin
            if (claim) claim_pointer <= claim_pointer + (ADDRESS_BITS+1)'(claim_words);
            read_pointer <= read_next;
            read_gray <= read_next ^ (read_next >> 1);
        end
    end

    // Fetch one word, then register it twice
    // The block RAM output has no register of its own, and its clock-to-output delay takes most of a cycle.
    always_ff @(posedge clk) begin
        if (fetch) memory_out <= memory[read_pointer[ADDRESS_BITS-1:0]];
        staged <= memory_out;
        data <= staged;
    end

endmodule
