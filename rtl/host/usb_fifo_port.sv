// USB FIFO bridge port

module usb_fifo_port #(
    parameter int RECEIVE_DEPTH = 16
) (
    input  logic        clock,
    input  logic        reset,

    inout  wire  [31:0] usb_data,
    inout  wire  [3:0]  usb_be,
    input  logic        usb_txe_n,
    input  logic        usb_rxf_n,
    output logic        usb_wr_n,
    output logic        usb_rd_n,
    output logic        usb_oe_n,

    output logic        receive_valid,
    input  logic        receive_ready,
    output logic [31:0] receive_data,

    input  logic        transmit_valid,
    input  logic [31:0] transmit_data,
    output logic        transmit_done
);
    localparam int COUNT_BITS = $clog2(RECEIVE_DEPTH + 1);
    localparam int INDEX_BITS = $clog2(RECEIVE_DEPTH);

    // Stop reading with room for the three words that can still arrive after RD# is raised
    localparam int SKID_WORDS = 4;

    // Pin state requested by the control logic
    logic        oe_n;
    logic        rd_n;
    logic        wr_n;
    logic        drive;
    logic [31:0] data_out;

    // Pin state one cycle later, as held in the I/O registers
    logic        rd_n_at_pin;
    logic        drive_at_pin;
    logic [31:0] data_at_pin;
    logic [31:0] data_from_pin;
    logic [31:0] data_in;
    logic        rxf_n;
    logic        txe_n;

    // Power up with the strobes idle, because the I/O registers load them at the first edge before reset acts
    initial begin
        oe_n = 1'b1;
        rd_n = 1'b1;
        wr_n = 1'b1;
        drive = 1'b0;
        rd_n_at_pin = 1'b1;
        drive_at_pin = 1'b0;
    end

    // Register every pin in its I/O cell
    for (genvar i = 0; i < 32; i++) begin : data_pin
        usb_bidir_pin pin (.pad(usb_data[i]), .out(data_at_pin[i]), .tristate(!drive_at_pin), .in(data_from_pin[i]));
        usb_input_register capture (.clock(clock), .d(data_from_pin[i]), .q(data_in[i]));
        usb_output_register #(.INIT(1'b0)) launch (.clock(clock), .d(data_out[i]), .q(data_at_pin[i]));
    end

    for (genvar i = 0; i < 4; i++) begin : enable_pin
        logic unused_in;
        usb_bidir_pin pin (.pad(usb_be[i]), .out(1'b1), .tristate(!drive_at_pin), .in(unused_in));
    end

    usb_input_register rxf_register (.clock(clock), .d(usb_rxf_n), .q(rxf_n));
    usb_input_register txe_register (.clock(clock), .d(usb_txe_n), .q(txe_n));
    usb_output_register #(.INIT(1'b1)) oe_register (.clock(clock), .d(oe_n), .q(usb_oe_n));
    usb_output_register #(.INIT(1'b1)) rd_register (.clock(clock), .d(rd_n), .q(usb_rd_n));
    usb_output_register #(.INIT(1'b1)) wr_register (.clock(clock), .d(wr_n), .q(usb_wr_n));

    // Mirror the I/O registers that the control logic needs to know
    always_ff @(posedge clock) begin
        if (reset) begin
            rd_n_at_pin <= 1'b1;
            drive_at_pin <= 1'b0;
        end else begin
            rd_n_at_pin <= rd_n;
            drive_at_pin <= drive;
        end
    end

    // Receive buffer
    logic [31:0]           buffer [RECEIVE_DEPTH];
    logic [INDEX_BITS-1:0] write_index;
    logic [INDEX_BITS-1:0] read_index;
    logic [COUNT_BITS-1:0] count;
    logic                  read_was_low;
    logic                  push;
    logic                  pop;

    // A word was taken at the last edge if RD# was low before it and RXF# was low at it
    assign push = read_was_low && !rxf_n;
    assign pop = receive_valid && receive_ready;
    assign receive_valid = count != 0;
    assign receive_data = buffer[read_index];

    always_ff @(posedge clock) begin
        if (push)
            buffer[write_index] <= data_in;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            write_index <= '0;
            read_index <= '0;
            count <= '0;
            read_was_low <= 1'b0;
        end else begin
            read_was_low <= !rd_n_at_pin;
            if (push)
                write_index <= write_index + 1'b1;
            if (pop)
                read_index <= read_index + 1'b1;
            count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
        end
    end

    // Bus direction and strobes
    typedef enum logic [2:0] {READ, TURN, WAIT, STROBE, SETTLE, RESULT} state_t;
    state_t state;
    logic   room;

    assign room = count <= COUNT_BITS'(RECEIVE_DEPTH - SKID_WORDS);

    always_ff @(posedge clock) begin
        if (reset) begin
            state <= READ;
            oe_n <= 1'b1;
            rd_n <= 1'b1;
            wr_n <= 1'b1;
            drive <= 1'b0;
            data_out <= '0;
            transmit_done <= 1'b0;
        end else begin
            transmit_done <= 1'b0;
            case (state)
                READ: begin
                    if (transmit_valid && !transmit_done) begin
                        oe_n <= 1'b1;
                        rd_n <= 1'b1;
                        state <= TURN;
                    end else if (!rxf_n && room) begin
                        oe_n <= 1'b0;
                        rd_n <= oe_n;
                    end else begin
                        oe_n <= 1'b1;
                        rd_n <= 1'b1;
                    end
                end

                // Drive the bus only after OE# has been high for a whole cycle
                TURN: begin
                    drive <= 1'b1;
                    data_out <= transmit_data;
                    state <= WAIT;
                end

                WAIT: begin
                    if (!txe_n) begin
                        wr_n <= 1'b0;
                        state <= STROBE;
                    end
                end

                // Hold WR# low at the pin for exactly one edge, so a word is never sent twice
                STROBE: begin
                    wr_n <= 1'b1;
                    state <= SETTLE;
                end

                SETTLE: state <= RESULT;

                // TXE# captured at that edge tells whether the bridge took the word
                RESULT: begin
                    if (!txe_n) begin
                        drive <= 1'b0;
                        transmit_done <= 1'b1;
                        state <= READ;
                    end else begin
                        state <= WAIT;
                    end
                end

                default: state <= READ;
            endcase
        end
    end
endmodule
