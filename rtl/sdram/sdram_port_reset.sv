// Port reset handshake

module sdram_port_reset #(
    parameter int DRAIN_CYCLES = 32
) (
    input  logic client_clk,
    input  logic client_rst,
    output logic client_hold,
    output logic client_clear,

    input  logic clk,
    input  logic rst,
    output logic hold,
    output logic clear
);

    typedef enum logic [1:0] {
        RUN,
        HOLD,
        RELEASE
    } state_t;

    localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);

    logic   client_request;
    logic   client_acknowledge;
    logic   request;
    logic   acknowledge;
    state_t state;
    state_t state_next;
    logic [DRAIN_BITS-1:0] drain;

    initial begin
        client_request = 1'b1;
        state = HOLD;
        drain = DRAIN_BITS'(DRAIN_CYCLES);
        hold = 1'b1;
        clear = 1'b0;
    end

    // Client side
    sdram_sync_bit #(.INIT(1'b1)) hold_to_client (
        .clk(client_clk), .in(hold), .out(client_acknowledge)
    );

    always_ff @(posedge client_clk) begin
        if (client_rst) client_request <= 1'b1;
        else if (client_acknowledge) client_request <= 1'b0;
    end

    // Clear the client pointers only once the SDRAM side holds, so that neither side sees the other's pointers jump.
    assign client_hold = client_rst | client_request | client_acknowledge;
    assign client_clear = client_acknowledge;

    // SDRAM side
    sdram_sync_bit #(.INIT(1'b1)) request_to_sdram (
        .clk(clk), .in(client_request), .out(request)
    );

    sdram_sync_bit #(.INIT(1'b1)) acknowledge_to_sdram (
        .clk(clk), .in(client_acknowledge), .out(acknowledge)
    );

    // Start a new hold only after the client has seen the previous release, so that a stale acknowledge is never
    // taken.
    always_comb begin
        state_next = state;
        case (state)
            RUN: if (rst || request) state_next = HOLD;
            HOLD: if (!rst && !request && acknowledge && drain == '0) state_next = RELEASE;
            default: if (!acknowledge) state_next = RUN;
        endcase
    end

    always_ff @(posedge clk) begin
        state <= state_next;
        if (state != HOLD || rst || request || !acknowledge) drain <= DRAIN_BITS'(DRAIN_CYCLES);
        else if (drain != '0) drain <= drain - 1'b1;
    end

    // Register both outputs, since each of them fans out to every pointer of the port
    always_ff @(posedge clk) begin
        hold <= (state_next == HOLD);
        clear <= (state_next == HOLD) && acknowledge;
    end

endmodule
