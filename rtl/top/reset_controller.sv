// Reset controller

module reset_controller #(
    parameter int POWER_ON_CYCLES = 256,
    parameter int LOCK_CYCLES = 256,
    parameter int SOFTWARE_RESET_CYCLES = 64,
    parameter int CORE_COPIES = 1
) (
    input  logic       oscillator_clock,
    input  logic       reset_pin_n,

    input  logic       core_pll_locked,
    input  logic       sdram_pll_locked,
    input  logic       pixel_pll_locked,
    input  logic       usb_pll_locked,
    input  logic       link_reset_request,
    input  logic [3:0] software_reset_request,
    output logic [3:0] software_reset_ack,

    input  logic       link_clock,
    input  logic       core_clock,
    input  logic       sdram_clock,
    input  logic       pixel_clock,
    input  logic       usb_clock,
    output logic       link_reset,
    output logic [CORE_COPIES-1:0] core_reset,
    output logic       core_board_reset,
    output logic       sdram_reset,
    output logic       pixel_reset,
    output logic       usb_reset,

    output logic       core_hold,
    output logic       usb_device_reset_n
);
    localparam int LINK = 0;
    localparam int CORE = 1;
    localparam int SDRAM = 2;
    localparam int PIXEL = 3;

    // Synchronize the asynchronous sources
    logic       pin_n;
    logic [3:0] locked;
    logic       link_request;
    logic [3:0] software_request;

    level_synchronizer #(.WIDTH(10)) source_sync (
        .clock(oscillator_clock),
        .level_in({reset_pin_n, usb_pll_locked, pixel_pll_locked, sdram_pll_locked, core_pll_locked,
                   link_reset_request, software_reset_request}),
        .level_out({pin_n, locked, link_request, software_request})
    );

    // Hold everything after configuration and while the pin is low
    logic [$clog2(POWER_ON_CYCLES+1)-1:0] power_on_count;
    logic board_reset;

    initial begin
        power_on_count = '0;
        board_reset = 1'b1;
    end

    always_ff @(posedge oscillator_clock) begin
        if (!pin_n) begin
            power_on_count <= '0;
            board_reset <= 1'b1;
        end else if (power_on_count != $bits(power_on_count)'(POWER_ON_CYCLES)) begin
            power_on_count <= power_on_count + 1'b1;
            board_reset <= 1'b1;
        end else begin
            board_reset <= 1'b0;
        end
    end

    // Require each PLL to stay locked before its domain leaves reset
    logic [3:0] pll_good;

    for (genvar p = 0; p < 4; p++) begin : lock_filter
        logic [$clog2(LOCK_CYCLES+1)-1:0] count;

        always_ff @(posedge oscillator_clock) begin
            if (board_reset || !locked[p]) begin
                count <= '0;
                pll_good[p] <= 1'b0;
            end else if (count != $bits(count)'(LOCK_CYCLES)) begin
                count <= count + 1'b1;
            end else begin
                pll_good[p] <= 1'b1;
            end
        end
    end

    // Stretch each new software request to its reset pulse
    logic [3:0] software_previous;
    logic [3:0] software_active;

    assign software_reset_ack = software_previous;

    for (genvar d = 0; d < 4; d++) begin : software_pulse
        logic [$clog2(SOFTWARE_RESET_CYCLES+1)-1:0] remaining;

        always_ff @(posedge oscillator_clock) begin
            if (board_reset) begin
                remaining <= '0;
                software_previous[d] <= 1'b0;
            end else begin
                software_previous[d] <= software_request[d];
                if (software_request[d] && !software_previous[d])
                    remaining <= $bits(remaining)'(SOFTWARE_RESET_CYCLES);
                else if (remaining != 0)
                    remaining <= remaining - 1'b1;
            end
        end

        assign software_active[d] = remaining != 0;
    end

    // Combine the sources per domain
    logic link_hold;
    logic sdram_hold;
    logic pixel_hold;
    logic usb_hold;

    logic board_hold;

    initial begin
        board_hold = 1'b1;
        link_hold = 1'b1;
        core_hold = 1'b1;
        sdram_hold = 1'b1;
        pixel_hold = 1'b1;
        usb_hold = 1'b1;
        usb_device_reset_n = 1'b0;
    end

    always_ff @(posedge oscillator_clock) begin
        link_hold <= board_reset || software_active[LINK] || link_request;
        core_hold <= board_reset || software_active[CORE] || !pll_good[0];
        sdram_hold <= board_reset || software_active[SDRAM] || !pll_good[1];
        pixel_hold <= board_reset || software_active[PIXEL] || !pll_good[2];
        usb_hold <= board_reset || !pll_good[3];
        board_hold <= board_reset;
        usb_device_reset_n <= !board_reset;
    end

    // Release each domain in its own clock
    domain_reset_sync link_sync (.clock(link_clock), .reset_request(link_hold), .reset(link_reset));
    domain_reset_sync #(.COPIES(CORE_COPIES)) core_sync (.clock(core_clock), .reset_request(core_hold), .reset(core_reset));
    domain_reset_sync core_board_sync (.clock(core_clock), .reset_request(board_hold), .reset(core_board_reset));
    domain_reset_sync sdram_sync (.clock(sdram_clock), .reset_request(sdram_hold), .reset(sdram_reset));
    domain_reset_sync pixel_sync (.clock(pixel_clock), .reset_request(pixel_hold), .reset(pixel_reset));
    domain_reset_sync usb_sync (.clock(usb_clock), .reset_request(usb_hold), .reset(usb_reset));
endmodule
