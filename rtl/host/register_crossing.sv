// Register access crossing

module register_crossing (
    input  logic        usb_clock,
    input  logic        usb_reset,
    input  logic        core_in_reset,
    input  logic        request_valid,
    input  logic        request_write,
    input  logic [15:0] request_addr,
    input  logic [31:0] request_wdata,
    output logic        request_done,
    output logic [31:0] request_rdata,

    input  logic        core_clock,
    input  logic        core_reset,
    output logic        host_valid,
    output logic        host_write,
    output logic [15:0] host_addr,
    output logic [31:0] host_wdata,
    input  logic        host_ready,
    input  logic [31:0] host_rdata,
    output logic        quiet
);
    // Four-phase handshake levels
    logic        request;
    logic        acknowledge;
    logic        request_seen;
    logic        acknowledge_seen;
    logic        core_held;

    // Words held stable while their level is high
    logic        held_write;
    logic [15:0] held_addr;
    logic [31:0] held_wdata;
    logic [31:0] held_rdata;

    level_synchronizer #(.WIDTH(2)) to_usb (
        .clock(usb_clock),
        .level_in({core_in_reset, acknowledge}),
        .level_out({core_held, acknowledge_seen})
    );

    level_synchronizer #(.WIDTH(1)) to_core (
        .clock(core_clock),
        .level_in(request),
        .level_out(request_seen)
    );

    // Issue again an access that a core reset cuts short. The first attempt either never reached a
    // block, because the bus is held from a core reset write until the reset, or the reset cleared it.
    typedef enum logic [1:0] {IDLE, RAISE, ISSUED} usb_state_t;
    usb_state_t usb_state;

    always_ff @(posedge usb_clock) begin
        if (usb_reset) begin
            usb_state <= IDLE;
            request <= 1'b0;
            request_done <= 1'b0;
            request_rdata <= '0;
            held_write <= 1'b0;
            held_addr <= '0;
            held_wdata <= '0;
        end else begin
            request_done <= 1'b0;
            case (usb_state)
                IDLE: begin
                    if (request_valid && !request_done && !core_held && !acknowledge_seen) begin
                        held_write <= request_write;
                        held_addr <= request_addr;
                        held_wdata <= request_wdata;
                        usb_state <= RAISE;
                    end
                end

                // Raise the request one cycle after the words, so they settle first
                RAISE: begin
                    if (!core_held && !acknowledge_seen) begin
                        request <= 1'b1;
                        usb_state <= ISSUED;
                    end
                end

                ISSUED: begin
                    if (acknowledge_seen) begin
                        request <= 1'b0;
                        request_rdata <= held_rdata;
                        request_done <= 1'b1;
                        usb_state <= IDLE;
                    end else if (core_held) begin
                        request <= 1'b0;
                        usb_state <= RAISE;
                    end
                end

                default: usb_state <= IDLE;
            endcase
        end
    end

    // Core side of the handshake
    typedef enum logic [1:0] {WAITING, ACCESS, DONE} core_state_t;
    core_state_t core_state;

    assign quiet = core_state == WAITING && !request_seen;

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            core_state <= WAITING;
            acknowledge <= 1'b0;
            host_valid <= 1'b0;
            host_write <= 1'b0;
            host_addr <= '0;
            host_wdata <= '0;
            held_rdata <= '0;
        end else begin
            case (core_state)
                WAITING: begin
                    if (request_seen) begin
                        host_valid <= 1'b1;
                        host_write <= held_write;
                        host_addr <= held_addr;
                        host_wdata <= held_wdata;
                        core_state <= ACCESS;
                    end
                end

                ACCESS: begin
                    if (host_ready) begin
                        host_valid <= 1'b0;
                        held_rdata <= host_rdata;
                        acknowledge <= 1'b1;
                        core_state <= DONE;
                    end
                end

                DONE: begin
                    if (!request_seen) begin
                        acknowledge <= 1'b0;
                        core_state <= WAITING;
                    end
                end

                default: core_state <= WAITING;
            endcase
        end
    end
endmodule
