// Global registers

module global_registers #(
    parameter logic [31:0] IDENTITY = 32'h5354_5231,
    parameter int HEARTBEAT_BIT = 25,
    parameter int ACTIVITY_CYCLES = 4_500_000
) (
    input  logic        clock,
    input  logic        reset,

    input  logic        rb_valid,
    input  logic        rb_write,
    input  logic [15:0] rb_addr,
    input  logic [31:0] rb_wdata,
    output logic        rb_ready,
    output logic [31:0] rb_rdata,

    input  logic        link_up,
    input  logic        core_pll_locked,
    input  logic        sdram_pll_locked,
    input  logic        pixel_pll_locked,
    input  logic        usb_pll_locked,
    input  logic        bank_clear_done,
    input  logic [31:0] dma_status,
    input  logic [31:0] dma_refused_count,
    input  logic [15:0] unknown_command_count,
    input  logic [15:0] bus_timeout_count,
    input  logic        bus_answer_owed,

    input  logic        bus_quiet,
    input  logic        bus_access,
    output logic        bus_hold,
    output logic [3:0]  software_reset_request,
    input  logic [3:0]  software_reset_ack,

    output logic [3:0]  led
);
    localparam logic [31:0] UNMAPPED = 32'hDEAD_BEEF;

    // Synchronize the PLL locks and the reset acknowledge
    logic [2:0] locked;
    logic       usb_locked;
    logic [3:0] ack;

    level_synchronizer #(.WIDTH(8)) status_sync (
        .clock(clock),
        .level_in({usb_pll_locked, pixel_pll_locked, sdram_pll_locked, core_pll_locked, software_reset_ack}),
        .level_out({usb_locked, locked, ack})
    );

    // Send software resets once the host holds the acknowledge of the write
    logic [3:0] reset_pending;
    logic       reset_request_start;

    assign reset_request_start = reset_pending != 0 && software_reset_request == 0 && ack == 0 && bus_quiet;

    always_ff @(posedge clock) begin
        if (reset)
            software_reset_request <= '0;
        else if (reset_request_start)
            software_reset_request <= reset_pending;
        else if ((ack & software_reset_request) == software_reset_request)
            software_reset_request <= '0;
    end

    // Register access
    logic       access;
    logic [3:0] reset_written;
    logic [3:0] led_override;
    logic       led_override_enable;

    assign access = rb_valid && !rb_ready;
    assign reset_written = access && rb_write && rb_addr[7:0] == 8'h08 ? rb_wdata[3:0] : 4'b0;

    always_ff @(posedge clock) begin
        if (reset) begin
            rb_ready <= 1'b0;
            rb_rdata <= '0;
            reset_pending <= '0;
            led_override <= '0;
            led_override_enable <= 1'b0;
        end else begin
            rb_ready <= access;
            reset_pending <= (reset_request_start ? 4'b0 : reset_pending) | reset_written;
            if (access) begin
                case (rb_addr[7:0])
                    8'h00: rb_rdata <= IDENTITY;
                    8'h04: rb_rdata <= {25'b0, bus_answer_owed, usb_locked, bank_clear_done, locked, link_up};
                    8'h08: rb_rdata <= '0;
                    8'h0C: begin
                        rb_rdata <= {23'b0, led_override_enable, 4'b0, led_override};
                        if (rb_write) begin
                            led_override <= rb_wdata[3:0];
                            led_override_enable <= rb_wdata[8];
                        end
                    end
                    8'h10: rb_rdata <= dma_status;
                    8'h14: rb_rdata <= dma_refused_count;
                    8'h18: rb_rdata <= {unknown_command_count, bus_timeout_count};
                    default: rb_rdata <= UNMAPPED;
                endcase
            end
        end
    end

    // Block new accesses from a core reset write until the reset arrives
    assign bus_hold = reset_pending[1] || software_reset_request[1];

    logic unused_bits;
    assign unused_bits = ^{rb_addr[15:8], rb_wdata[31:9], rb_wdata[7:4]};

    // Status LEDs
    logic [HEARTBEAT_BIT:0]              heartbeat;
    logic [$clog2(ACTIVITY_CYCLES)-1:0]  activity;

    always_ff @(posedge clock) begin
        if (reset) begin
            heartbeat <= '0;
            activity <= '0;
        end else begin
            heartbeat <= heartbeat + 1'b1;
            if (bus_access)
                activity <= ACTIVITY_CYCLES[$bits(activity)-1:0];
            else if (activity != 0)
                activity <= activity - 1'b1;
        end
    end

    always_ff @(posedge clock) begin
        if (reset)
            led <= '0;
        else if (led_override_enable)
            led <= led_override;
        else
            led <= {activity != 0, &locked, link_up, heartbeat[HEARTBEAT_BIT]};
    end
endmodule
