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

    input  logic        transmit_hold,
    input  logic        transmit_valid,
    input  logic [31:0] transmit_data,
    output logic        transmit_ready
);
    localparam int COUNT_BITS = $clog2(RECEIVE_DEPTH + 1);
    localparam int INDEX_BITS = $clog2(RECEIVE_DEPTH);

    // Stop reading with room for the three words that can still arrive after RD# is raised
    localparam int SKID_WORDS = 4;

    // Pin state requested by the control logic
    logic        oe_n;
    logic        rd_n;
    logic        drive;
    logic        send;
    logic [31:0] data_next;

    // Pin state as held in the I/O registers, and the flags sampled from the pins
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
        drive = 1'b0;
        rd_n_at_pin = 1'b1;
        drive_at_pin = 1'b0;
    end

    // Register every pin in its I/O cell
    // WR# and the data registers load straight from the send decision, so the bridge's answer to one word is known
    // before the next word is launched. Every bus pin has its own tristate register, because the I/O cell register
    // can only drive its own pad.
    for (genvar i = 0; i < 32; i++) begin : data_pin
        logic tristate_bit;

        usb_bidir_pin pin (.pad(usb_data[i]), .out(data_at_pin[i]), .tristate(tristate_bit), .in(data_from_pin[i]));
        usb_input_register capture (.clock(clock), .d(data_from_pin[i]), .q(data_in[i]));
        usb_output_register #(.INIT(1'b0)) launch (.clock(clock), .d(data_next[i]), .q(data_at_pin[i]));
        usb_output_register #(.INIT(1'b1)) enable (.clock(clock), .d(!drive), .q(tristate_bit));
    end

    for (genvar i = 0; i < 4; i++) begin : enable_pin
        logic tristate_bit;
        logic unused_in;

        usb_bidir_pin pin (.pad(usb_be[i]), .out(1'b1), .tristate(tristate_bit), .in(unused_in));
        usb_output_register #(.INIT(1'b1)) enable (.clock(clock), .d(!drive), .q(tristate_bit));
    end

    usb_input_register rxf_register (.clock(clock), .d(usb_rxf_n), .q(rxf_n));
    usb_input_register txe_register (.clock(clock), .d(usb_txe_n), .q(txe_n));

    // Raise the strobes at the first edge of a reset
    // The strobe registers have no reset and load the decision made in the cycle before, so without the gate a
    // word or a read decided before the reset would reach the pins in its first cycle.
    usb_output_register #(.INIT(1'b1)) oe_register (.clock(clock), .d(oe_n || reset), .q(usb_oe_n));
    usb_output_register #(.INIT(1'b1)) rd_register (.clock(clock), .d(rd_n || reset), .q(usb_rd_n));
    usb_output_register #(.INIT(1'b1)) wr_register (.clock(clock), .d(!send || reset), .q(usb_wr_n));

    // Mirror the I/O registers that the control logic needs to know
    // The bus enable is not reset, so it falls one edge after drive, as in normal operation. The reset asserts
    // asynchronously and one register can see it an edge later than another, so a usb_wr_n launched at the edge
    // where it arrives still finds the bus driven, and no word goes out without its data and byte enables.
    always_ff @(posedge clock) begin
        rd_n_at_pin <= rd_n || reset;
        drive_at_pin <= drive;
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

    // Transmit words
    // A word launched in one cycle is judged at the next edge, and TXE# from that edge is seen one cycle later.
    // WR# is therefore pulsed at most every other cycle, and a word that met TXE# high is launched again before
    // any later word, so the bridge takes every word once and in order (200 MB/s at most).
    typedef enum logic [1:0] {READ, TURN, WRITE} state_t;
    state_t      state;
    logic        next_valid;
    logic [31:0] next_data;
    logic        sent_now;
    logic        sent_before;
    logic [31:0] data_now;
    logic        dropped;
    logic        send_new;
    logic        room;

    assign room = count <= COUNT_BITS'(RECEIVE_DEPTH - SKID_WORDS);
    assign dropped = sent_before && txe_n;
    assign send = state == WRITE && drive_at_pin && !sent_now && (dropped || next_valid);
    assign send_new = send && !dropped;
    assign data_next = send_new ? next_data : data_now;
    assign transmit_ready = !next_valid;

    always_ff @(posedge clock) begin
        if (reset) begin
            next_valid <= 1'b0;
            sent_now <= 1'b0;
            sent_before <= 1'b0;
        end else begin
            if (send_new)
                next_valid <= 1'b0;
            else if (transmit_valid)
                next_valid <= 1'b1;
            sent_now <= send;
            sent_before <= sent_now;
        end
    end

    always_ff @(posedge clock) begin
        if (transmit_valid && transmit_ready)
            next_data <= transmit_data;
        data_now <= data_next;
    end

    // Bus direction and read strobes
    always_ff @(posedge clock) begin
        if (reset) begin
            state <= READ;
            oe_n <= 1'b1;
            rd_n <= 1'b1;
            drive <= 1'b0;
        end else begin
            case (state)
                READ: begin
                    if (transmit_hold || transmit_valid) begin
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
                    state <= WRITE;
                end

                // Release the bus once the last word is known to be taken
                WRITE: begin
                    if (!transmit_hold && !transmit_valid && !next_valid && !sent_now && !dropped) begin
                        drive <= 1'b0;
                        state <= READ;
                    end
                end

                default: state <= READ;
            endcase
        end
    end

`ifndef SYNTHESIS
    // Check that the bus is driven in every cycle with usb_wr_n low
    always @(posedge clock) begin
        if (usb_wr_n === 1'b0 && !drive_at_pin)
            $error("%m: usb_wr_n low with usb_data and usb_be released");
    end
`endif
endmodule
