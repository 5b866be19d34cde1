// Video registers

module video_registers (
    input  logic        clk,
    input  logic        rst,

    input  logic        rb_valid,
    input  logic        rb_write,
    input  logic [15:0] rb_addr,
    input  logic [31:0] rb_wdata,
    output logic        rb_ready,
    output logic [31:0] rb_rdata,

    output logic        settings_request,
    input  logic        settings_acknowledge,
    output logic [42:0] settings_word,

    input  logic        status_request,
    output logic        status_acknowledge,
    input  logic [42:0] status_word,

    output logic        colour_write,
    output logic [7:0]  colour_index,
    output logic [31:0] colour_write_data,
    input  logic [31:0] colour_read_data
);

    localparam logic [9:0] X0_MAX = 10'd512;
    localparam logic [6:0] Y0_MAX = 7'd80;

    logic [1:0]  control;
    logic [9:0]  x0;
    logic [6:0]  y0;
    logic [23:0] background;
    logic        write_strobe;

    // verilator lint_off UNUSEDSIGNAL
    logic unused_bus_bits;
    assign unused_bus_bits = ^{rb_addr[15:8], rb_addr[1:0]};
    // verilator lint_on UNUSEDSIGNAL

    assign write_strobe = rb_valid && rb_write && !rb_ready;

    // Hold the settings, clamping the offset as it is written
    always_ff @(posedge clk) begin
        if (rst) begin
            control <= 2'b01;
            x0 <= 10'd256;
            y0 <= 7'd40;
            background <= '0;
            colour_index <= '0;
        end else if (write_strobe) begin
            case (rb_addr[7:0])
                8'h00: control <= rb_wdata[1:0];
                8'h04: begin
                    x0 <= (rb_wdata[9:0] > X0_MAX) ? X0_MAX : rb_wdata[9:0];
                    y0 <= (rb_wdata[22:16] > Y0_MAX) ? Y0_MAX : rb_wdata[22:16];
                end
                8'h08: background <= rb_wdata[23:0];
                8'h10: colour_index <= rb_wdata[7:0];
                8'h14: colour_index <= colour_index + 8'd1;
                default: ;
            endcase
        end
    end

    assign colour_write = write_strobe && rb_addr[7:0] == 8'h14;
    assign colour_write_data = rb_wdata;

    // Send the settings to the pixel domain, again after every acknowledge
    word_handshake_send #(.WIDTH(43)) settings_sender (
        .clk(clk),
        .rst(rst),
        .enable(1'b1),
        .value({control, y0, x0, background}),
        .request(settings_request),
        .acknowledge(settings_acknowledge),
        .word(settings_word)
    );

    // Receive the shown slots and the frame count
    logic [31:0] frames_sent;
    logic [1:0]  shown_overlay;
    logic [8:0]  shown_slot;
    logic        status_valid;
    logic [42:0] status_value;

    word_handshake_receive #(.WIDTH(43)) status_receiver (
        .clk(clk),
        .rst(rst),
        .request(status_request),
        .word(status_word),
        .acknowledge(status_acknowledge),
        .valid(status_valid),
        .value(status_value)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            frames_sent <= '0;
            shown_overlay <= 2'd3;
            shown_slot <= 9'd511;
        end else if (status_valid) begin
            {frames_sent, shown_overlay, shown_slot} <= status_value;
        end
    end

    // Answer one cycle after the access
    logic [31:0] read_value;

    always_comb begin
        case (rb_addr[7:0])
            8'h00:   read_value = {30'd0, control};
            8'h04:   read_value = {9'd0, y0, 6'd0, x0};
            8'h08:   read_value = {8'd0, background};
            8'h10:   read_value = {24'd0, colour_index};
            8'h14:   read_value = colour_read_data;
            8'h18:   read_value = {14'd0, shown_overlay, 7'd0, shown_slot};
            8'h1C:   read_value = frames_sent;
            default: read_value = 32'hDEAD_BEEF;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            rb_ready <= 1'b0;
            rb_rdata <= '0;
        end else begin
            rb_ready <= rb_valid && !rb_ready;
            rb_rdata <= (rb_valid && !rb_ready && !rb_write) ? read_value : '0;
        end
    end

endmodule
