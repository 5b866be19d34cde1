// Port read data FIFO

module sdram_read_fifo #(
    parameter int ADDRESS_BITS = 9
) (
    input  logic                  client_clk,
    input  logic                  client_hold,
    input  logic                  client_clear,
    output logic                  client_valid,
    output logic [31:0]           client_data,

    input  logic                  clk,
    input  logic                  clear,
    output logic [ADDRESS_BITS:0] unreserved,
    input  logic                  reserve,
    input  logic [6:0]            reserve_words,
    input  logic                  push,
    input  logic [31:0]           push_data
);

    localparam int DEPTH = 1 << ADDRESS_BITS;

    logic [31:0]           memory [DEPTH];
    logic [ADDRESS_BITS:0] write_pointer;
    logic [ADDRESS_BITS:0] write_gray;
    logic [ADDRESS_BITS:0] write_next;
    logic [ADDRESS_BITS:0] reserve_pointer;
    logic [ADDRESS_BITS:0] read_seen;
    logic [ADDRESS_BITS:0] read_pointer;
    logic [ADDRESS_BITS:0] read_gray;
    logic [ADDRESS_BITS:0] read_next;
    logic [ADDRESS_BITS:0] write_seen;
    logic                  pop;
    logic                  stored;
    logic [ADDRESS_BITS:0] waiting;
    logic                  popped;
    logic [31:0]           memory_out;
    logic                  delivered;

    initial begin
        write_pointer = '0;
        write_gray = '0;
        reserve_pointer = '0;
        unreserved = '0;
        read_pointer = '0;
        read_gray = '0;
        popped = 1'b0;
        stored = 1'b0;
        delivered = 1'b0;
    end

    // SDRAM side
    // Register the count, which a later grant can only have lowered by a reservation that the port still masks
    always_ff @(posedge clk) unreserved <= (ADDRESS_BITS+1)'(DEPTH) - (reserve_pointer - read_seen);
    assign write_next = write_pointer + (ADDRESS_BITS+1)'(push);

    always_ff @(posedge clk) begin
        if (push) memory[write_pointer[ADDRESS_BITS-1:0]] <= push_data;
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            reserve_pointer <= '0;
            write_pointer <= '0;
            write_gray <= '0;
        end else begin
            if (reserve) reserve_pointer <= reserve_pointer + (ADDRESS_BITS+1)'(reserve_words);
            write_pointer <= write_next;
            write_gray <= write_next ^ (write_next >> 1);
        end
    end

    sdram_gray_sync #(.WIDTH(ADDRESS_BITS + 1)) read_to_sdram (
        .clk(clk), .clear(clear), .gray(read_gray), .binary(read_seen)
    );

    // Client side
    sdram_gray_sync #(.WIDTH(ADDRESS_BITS + 1)) write_to_client (
        .clk(client_clk), .clear(client_clear), .gray(write_gray), .binary(write_seen)
    );

    assign pop = !client_hold && stored;
    assign read_next = read_pointer + (ADDRESS_BITS+1)'(pop);

    // Work out whether a word is stored for the next cycle
    // The write pointer seen here only moves forward, so a flag from this cycle's view is safe one cycle later.
    // Both outcomes of a pop are prepared, to keep the pop itself off the count.
    assign waiting = write_seen - read_pointer;

    always_ff @(posedge client_clk) begin
        stored <= !client_clear && (pop ? waiting > (ADDRESS_BITS+1)'(1) : waiting != '0);
    end

    always_ff @(posedge client_clk) begin
        if (client_clear) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else begin
            read_pointer <= read_next;
            read_gray <= read_next ^ (read_next >> 1);
        end
    end

    // Register the block RAM output once more, so that the client sees a flip-flop on its data
    always_ff @(posedge client_clk) begin
        if (pop) memory_out <= memory[read_pointer[ADDRESS_BITS-1:0]];
        popped <= pop;
        client_data <= memory_out;
        delivered <= popped;
    end

    // Withhold a word that arrives as the port is lost
    assign client_valid = delivered && !client_hold;

endmodule
