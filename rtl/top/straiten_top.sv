// Straiten compounding engine

module straiten_top #(
    parameter int SDRAM_CLOCK_PHASE = 144,
    parameter int POWER_ON_CYCLES = 256
) (
    input  logic        link_clk_p,
    input  logic [7:0]  link_data_p,
    output logic        link_fc_p,

    input  logic        osc25_clk,
    input  logic        osc27_clk,
    input  logic        reset_n,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq,

    input  logic        usb_clk,
    inout  wire  [31:0] usb_data,
    inout  wire  [3:0]  usb_be,
    input  logic        usb_txe_n,
    input  logic        usb_rxf_n,
    output logic        usb_wr_n,
    output logic        usb_rd_n,
    output logic        usb_oe_n,
    output logic        usb_reset_n,
    output logic        usb_wakeup_n,

    output logic        vid_clk,
    output logic [23:0] vid_rgb,
    output logic        vid_hsync,
    output logic        vid_vsync,
    output logic        vid_de,
    inout  wire         vid_scl,
    inout  wire         vid_sda,

    output logic [3:0]  led
);
    localparam int LANES = 6;

    // Register blocks by address bits 10:8
    localparam int GLOBAL = 0;
    localparam int LINK = 1;
    localparam int SEQUENCER = 2;
    localparam int DRAIN = 3;
    localparam int SDRAM = 4;
    localparam int VIDEO = 5;
    localparam int PA = 6;
    localparam int BLOCKS = 7;
    localparam logic [BLOCKS-1:0] PRESENT = 7'b111_1111;

    // Clocks
    logic core_clk;
    logic core_pll_locked;
    logic sdram_clock;
    logic sdram_clock_shift;
    logic sdram_pll_locked;
    logic pixel_clk;
    logic pixel_pll_locked;
    logic link_clk;
    logic usb_clock;
    logic usb_pll_locked;
    logic core_pll_unused;
    logic pixel_pll_unused;

    clock_pll #(
        .INPUT_MHZ(25.0),
        .CLKI_DIV(5),
        .CLKFB_DIV(18),
        .CLKOP_DIV(7)
    ) core_pll (
        .clock_in(osc25_clk),
        .primary(core_clk),
        .secondary(core_pll_unused),
        .locked(core_pll_locked)
    );

    clock_pll #(
        .INPUT_MHZ(25.0),
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .CLKOP_DIV(5),
        .CLKOS_PHASE(SDRAM_CLOCK_PHASE)
    ) sdram_pll (
        .clock_in(osc25_clk),
        .primary(sdram_clock),
        .secondary(sdram_clock_shift),
        .locked(sdram_pll_locked)
    );

    clock_pll #(
        .INPUT_MHZ(27.0),
        .CLKI_DIV(4),
        .CLKFB_DIV(11),
        .CLKOP_DIV(8)
    ) pixel_pll (
        .clock_in(osc27_clk),
        .primary(pixel_clk),
        .secondary(pixel_pll_unused),
        .locked(pixel_pll_locked)
    );

    usb_clock_pll usb_pll (
        .clock_pin(usb_clk),
        .clock(usb_clock),
        .locked(usb_pll_locked)
    );

    // Resets, with one core reset copy per unit
    localparam int CORE_BUS = 0;
    localparam int CORE_LINK = 1;
    localparam int CORE_SEQUENCER = 2;
    localparam int CORE_LANES = 3;
    localparam int CORE_BANKS = CORE_LANES + LANES;
    localparam int CORE_DRAIN = CORE_BANKS + 1;
    localparam int CORE_SDRAM = CORE_DRAIN + 1;
    localparam int CORE_VIDEO = CORE_SDRAM + 1;
    localparam int CORE_CONVERT = CORE_VIDEO + 1;
    localparam int CORE_COPIES = CORE_CONVERT + 1;

    logic [CORE_COPIES-1:0] core_reset;
    logic                   core_board_reset;
    logic                   link_reset;
    logic                   sdram_reset;
    logic                   pixel_reset;
    logic                   usb_reset;
    logic                   core_hold;
    logic                   link_reset_request;
    logic [3:0]             software_reset_request;
    logic [3:0]             software_reset_ack;

    reset_controller #(
        .POWER_ON_CYCLES(POWER_ON_CYCLES),
        .CORE_COPIES(CORE_COPIES)
    ) resets (
        .oscillator_clock(osc25_clk),
        .reset_pin_n(reset_n),
        .core_pll_locked(core_pll_locked),
        .sdram_pll_locked(sdram_pll_locked),
        .pixel_pll_locked(pixel_pll_locked),
        .usb_pll_locked(usb_pll_locked),
        .link_reset_request(link_reset_request),
        .software_reset_request(software_reset_request),
        .software_reset_ack(software_reset_ack),
        .link_clock(link_clk),
        .core_clock(core_clk),
        .sdram_clock(sdram_clock),
        .pixel_clock(pixel_clk),
        .usb_clock(usb_clock),
        .link_reset(link_reset),
        .core_reset(core_reset),
        .core_board_reset(core_board_reset),
        .sdram_reset(sdram_reset),
        .pixel_reset(pixel_reset),
        .usb_reset(usb_reset),
        .core_hold(core_hold),
        .usb_device_reset_n(usb_reset_n)
    );

    // Register bus
    logic                          host_valid;
    logic                          host_write;
    logic [15:0]                   host_addr;
    logic [31:0]                   host_wdata;
    logic                          host_ready;
    logic [31:0]                   host_rdata;
    logic                          bus_quiet;
    logic                          bus_hold;
    logic                          bus_access;
    logic [15:0]                   bus_timeout_count;
    logic                          bus_answer_owed;
    logic [BLOCKS-1:0]             rb_valid;
    logic                          rb_write;
    logic [15:0]                   rb_addr;
    logic [31:0]                   rb_wdata;
    logic [BLOCKS-1:0]             rb_ready;
    logic [BLOCKS-1:0][31:0]       rb_rdata;

    register_decode #(
        .BLOCKS(BLOCKS),
        .PRESENT(PRESENT)
    ) decode (
        .clock(core_clk),
        .reset(core_reset[CORE_BUS]),
        .host_valid(host_valid),
        .host_write(host_write),
        .host_addr(host_addr),
        .host_wdata(host_wdata),
        .host_ready(host_ready),
        .host_rdata(host_rdata),
        .hold(bus_hold),
        .rb_valid(rb_valid),
        .rb_write(rb_write),
        .rb_addr(rb_addr),
        .rb_wdata(rb_wdata),
        .rb_ready(rb_ready),
        .rb_rdata(rb_rdata),
        .access(bus_access),
        .timeout_count(bus_timeout_count),
        .answer_owed(bus_answer_owed)
    );

    // Host bridge and its SDRAM port
    logic [31:0] dma_status;
    logic [31:0] dma_refused_count;
    logic [15:0] unknown_command_count;
    logic        host_cmd_valid;
    logic        host_cmd_ready;
    logic        host_cmd_write;
    logic [23:0] host_cmd_addr;
    logic [5:0]  host_cmd_len;
    logic        host_rd_valid;
    logic [31:0] host_rd_data;
    logic        host_port_lost;
    logic        host_port_idle;

    host_bridge host (
        .usb_clk(usb_clock),
        .usb_reset(usb_reset),
        .usb_data(usb_data),
        .usb_be(usb_be),
        .usb_txe_n(usb_txe_n),
        .usb_rxf_n(usb_rxf_n),
        .usb_wr_n(usb_wr_n),
        .usb_rd_n(usb_rd_n),
        .usb_oe_n(usb_oe_n),
        .host_cmd_valid(host_cmd_valid),
        .host_cmd_ready(host_cmd_ready),
        .host_cmd_write(host_cmd_write),
        .host_cmd_addr(host_cmd_addr),
        .host_cmd_len(host_cmd_len),
        .host_rd_valid(host_rd_valid),
        .host_rd_data(host_rd_data),
        .host_port_lost(host_port_lost),
        .core_clk(core_clk),
        .core_reset(core_reset[CORE_BUS]),
        .core_in_reset(core_hold),
        .host_valid(host_valid),
        .host_write(host_write),
        .host_addr(host_addr),
        .host_wdata(host_wdata),
        .host_ready(host_ready),
        .host_rdata(host_rdata),
        .bus_quiet(bus_quiet),
        .dma_status(dma_status),
        .dma_refused_count(dma_refused_count),
        .unknown_command_count(unknown_command_count)
    );

    assign usb_wakeup_n = 1'b1;

    // Global registers
    logic link_up;
    logic bank_clear_done;

    global_registers globals (
        .clock(core_clk),
        .reset(core_reset[CORE_BUS]),
        .rb_valid(rb_valid[GLOBAL]),
        .rb_write(rb_write),
        .rb_addr(rb_addr),
        .rb_wdata(rb_wdata),
        .rb_ready(rb_ready[GLOBAL]),
        .rb_rdata(rb_rdata[GLOBAL]),
        .link_up(link_up),
        .core_pll_locked(core_pll_locked),
        .sdram_pll_locked(sdram_pll_locked),
        .pixel_pll_locked(pixel_pll_locked),
        .usb_pll_locked(usb_pll_locked),
        .bank_clear_done(bank_clear_done),
        .dma_status(dma_status),
        .dma_refused_count(dma_refused_count),
        .unknown_command_count(unknown_command_count),
        .bus_timeout_count(bus_timeout_count),
        .bus_answer_owed(bus_answer_owed),
        .bus_quiet(bus_quiet),
        .bus_access(bus_access),
        .bus_hold(bus_hold),
        .software_reset_request(software_reset_request),
        .software_reset_ack(software_reset_ack),
        .led(led)
    );

    // Link receiver
    logic        line_valid;
    logic        line_ready;
    logic [63:0] line_data;
    logic        line_first;
    logic        line_last;

    link_receiver link (
        .link_clk_p(link_clk_p),
        .link_data_p(link_data_p),
        .link_fc_p(link_fc_p),
        .link_clk(link_clk),
        .link_rst(link_reset),
        .core_clk(core_clk),
        .core_rst(core_reset[CORE_LINK]),
        .line_valid(line_valid),
        .line_ready(line_ready),
        .line_data(line_data),
        .line_first(line_first),
        .line_last(line_last),
        .link_up(link_up),
        .link_reset_request(link_reset_request),
        .rb_valid(rb_valid[LINK]),
        .rb_write(rb_write),
        .rb_addr(rb_addr),
        .rb_wdata(rb_wdata),
        .rb_ready(rb_ready[LINK]),
        .rb_rdata(rb_rdata[LINK])
    );

    // Sequencer to lanes
    logic [LANES-1:0]        lw_valid;
    logic [LANES-1:0]        lw_side;
    logic                    lw_last;
    logic [63:0]             lw_data;
    logic [LANES-1:0]        lw_space_left;
    logic [LANES-1:0]        lw_space_right;
    logic [LANES-1:0]        sc_valid;
    logic [LANES-1:0]        sc_ready;
    logic                    sc_epoch;
    logic [3:0]              sc_angle;
    logic [7:0]              sc_u;
    logic [15:0]             sc_cos;
    logic [15:0]             sc_sin;
    logic [8:0]              sc_weight;
    logic [15:0]             sc_pitch;
    logic [80:0]             sc_left;
    logic [80:0]             sc_right;
    logic [LANES-1:0]        lane_flush;
    logic                    bank_flush;
    logic [LANES-1:0][1:0]   lane_error;

    // Lanes to accumulation banks
    logic [LANES-1:0]        rq_valid;
    logic [LANES-1:0]        rq_credit;
    logic [LANES-1:0]        rq_null;
    logic [LANES-1:0]        rq_last;
    logic [LANES-1:0]        rq_epoch;
    logic [LANES-1:0][8:0]   rq_x;
    logic [LANES-1:0][8:0]   rq_z;
    logic [LANES-1:0][12:0]  rq_q;

    // Set protocol between sequencer, banks and drain
    logic                    set_start;
    logic                    set_epoch;
    logic                    strip_done;
    logic [2:0]              strip_done_lane;
    logic                    strip_done_epoch;
    logic [1:0]              release_error;
    logic [31:0]             touched;
    logic                    lane_held;
    logic [1:0]              epoch_pending;
    logic                    clear_done;
    logic                    dc_valid;
    logic                    dc_taken;
    logic                    dc_epoch;
    logic [3:0]              dc_stripe;
    logic [15:0]             dc_set;
    logic [3:0]              dc_angles;
    logic                    dc_config;
    logic [7:0]              dc_lines;
    logic [15:0]             dc_gain;
    logic                    da_valid;
    logic                    da_taken;
    logic                    da_epoch;
    logic [31:0]             da_touched;
    logic                    drain_release;
    logic                    drain_release_epoch;
    logic [3:0]              drain_release_stripe;

    // Drain to accumulation banks
    logic                    dr_valid;
    logic                    dr_ready;
    logic [8:0]              dr_x;
    logic [8:0]              dr_z;
    logic                    dr_epoch;
    logic                    dr_stripe_last;
    logic                    dr_data_valid;
    logic [3:0][17:0]        dr_data;
    logic                    abort_valid;
    logic                    abort_epoch;
    logic [31:0]             abort_touched;
    logic                    block_cleared;
    logic                    bank_idle;
    logic                    clear_running;

    // PA raw port of the SDRAM controller
    logic        raw_cmd_valid;
    logic        raw_cmd_ready;
    logic        raw_cmd_write;
    logic [23:0] raw_cmd_addr;
    logic [5:0]  raw_cmd_len;
    logic        raw_wr_valid;
    logic        raw_wr_ready;
    logic [31:0] raw_wr_data;
    logic        raw_port_lost;
    logic        raw_port_idle;

    // PA publish to the overlay converter
    logic        raw_publish;
    logic [6:0]  raw_publish_slot;
    logic [15:0] raw_publish_frame;
    logic        raw_publish_config;
    logic [31:0] raw_publish_sequence;
    logic [1:0][7:0]  pa_first;
    logic [1:0][15:0] pa_pitch;
    logic        pa_counters_clear;
    logic [1:0]  overlay_buffer;
    logic [31:0] overlay_publish_count;
    logic [31:0] conversions_cancelled;

    // Ray reads of the overlay converter
    logic        ray_read;
    logic        ray_config;
    logic [7:0]  ray_position;
    logic [1:0]  ray_field;
    logic        ray_granted;
    logic        ray_returned;
    logic [35:0] ray_data;
    logic        ray_config_valid;
    logic [7:0]  ray_config_lines;

    set_sequencer sequencer (
        .clk(core_clk),
        .rst(core_reset[CORE_SEQUENCER]),
        .board_rst(core_board_reset),
        .line_valid(line_valid),
        .line_ready(line_ready),
        .line_data(line_data),
        .line_first(line_first),
        .line_last(line_last),
        .link_up(link_up),
        .lw_valid(lw_valid),
        .lw_side(lw_side),
        .lw_last(lw_last),
        .lw_data(lw_data),
        .lw_space_left(lw_space_left),
        .lw_space_right(lw_space_right),
        .sc_valid(sc_valid),
        .sc_ready(sc_ready),
        .sc_epoch(sc_epoch),
        .sc_angle(sc_angle),
        .sc_u(sc_u),
        .sc_cos(sc_cos),
        .sc_sin(sc_sin),
        .sc_weight(sc_weight),
        .sc_pitch(sc_pitch),
        .sc_left(sc_left),
        .sc_right(sc_right),
        .lane_flush(lane_flush),
        .lane_error(lane_error),
        .set_start(set_start),
        .set_epoch(set_epoch),
        .bank_flush(bank_flush),
        .strip_done(strip_done),
        .strip_done_lane(strip_done_lane),
        .strip_done_epoch(strip_done_epoch),
        .release_error(release_error),
        .touched(touched),
        .epoch_pending(epoch_pending),
        .request_held(lane_held),
        .dc_valid(dc_valid),
        .dc_taken(dc_taken),
        .dc_epoch(dc_epoch),
        .dc_stripe(dc_stripe),
        .dc_set(dc_set),
        .dc_angles(dc_angles),
        .dc_config(dc_config),
        .dc_lines(dc_lines),
        .dc_gain(dc_gain),
        .da_valid(da_valid),
        .da_taken(da_taken),
        .da_epoch(da_epoch),
        .da_touched(da_touched),
        .clear_done(clear_done),
        .bank_clear_done(bank_clear_done),
        .raw_cmd_valid(raw_cmd_valid),
        .raw_cmd_ready(raw_cmd_ready),
        .raw_cmd_write(raw_cmd_write),
        .raw_cmd_addr(raw_cmd_addr),
        .raw_cmd_len(raw_cmd_len),
        .raw_wr_valid(raw_wr_valid),
        .raw_wr_ready(raw_wr_ready),
        .raw_wr_data(raw_wr_data),
        .raw_port_lost(raw_port_lost),
        .raw_publish(raw_publish),
        .raw_publish_slot(raw_publish_slot),
        .raw_publish_frame(raw_publish_frame),
        .raw_publish_config(raw_publish_config),
        .raw_publish_sequence(raw_publish_sequence),
        .pa_first(pa_first),
        .pa_pitch(pa_pitch),
        .overlay_buffer(overlay_buffer),
        .overlay_publish_count(overlay_publish_count),
        .conversions_cancelled(conversions_cancelled),
        .pa_counters_clear(pa_counters_clear),
        .raw_port_idle(raw_port_idle),
        .ray_read(ray_read),
        .ray_config(ray_config),
        .ray_position(ray_position),
        .ray_field(ray_field),
        .ray_granted(ray_granted),
        .ray_returned(ray_returned),
        .ray_data(ray_data),
        .ray_config_valid(ray_config_valid),
        .ray_config_lines(ray_config_lines),
        .rb_valid(rb_valid[SEQUENCER]),
        .rb_pa_valid(rb_valid[PA]),
        .rb_write(rb_write),
        .rb_addr(rb_addr),
        .rb_wdata(rb_wdata),
        .rb_ready(rb_ready[SEQUENCER]),
        .rb_rdata(rb_rdata[SEQUENCER]),
        .rb_pa_ready(rb_ready[PA]),
        .rb_pa_rdata(rb_rdata[PA])
    );

    for (genvar n = 0; n < LANES; n++) begin : lanes
        lane resampler (
            .clk(core_clk),
            .rst(core_reset[CORE_LANES + n]),
            .lw_valid(lw_valid[n]),
            .lw_side(lw_side[n]),
            .lw_last(lw_last),
            .lw_data(lw_data),
            .lw_space_left(lw_space_left[n]),
            .lw_space_right(lw_space_right[n]),
            .sc_valid(sc_valid[n]),
            .sc_ready(sc_ready[n]),
            .sc_epoch(sc_epoch),
            .sc_angle(sc_angle),
            .sc_u(sc_u),
            .sc_cos(sc_cos),
            .sc_sin(sc_sin),
            .sc_weight(sc_weight),
            .sc_pitch(sc_pitch),
            .sc_left(sc_left),
            .sc_right(sc_right),
            .lane_flush(lane_flush[n]),
            .lane_error(lane_error[n]),
            .rq_valid(rq_valid[n]),
            .rq_credit(rq_credit[n]),
            .rq_null(rq_null[n]),
            .rq_last(rq_last[n]),
            .rq_epoch(rq_epoch[n]),
            .rq_x(rq_x[n]),
            .rq_z(rq_z[n]),
            .rq_q(rq_q[n])
        );
    end

    accumulation_banks banks (
        .clk(core_clk),
        .rst(core_reset[CORE_BANKS]),
        .rq_valid(rq_valid),
        .rq_credit(rq_credit),
        .rq_null(rq_null),
        .rq_last(rq_last),
        .rq_epoch(rq_epoch),
        .rq_x(rq_x),
        .rq_z(rq_z),
        .rq_q(rq_q),
        .set_start(set_start),
        .set_epoch(set_epoch),
        .lane_flush(bank_flush),
        .drain_release(drain_release),
        .drain_release_epoch(drain_release_epoch),
        .drain_release_stripe(drain_release_stripe),
        .strip_done(strip_done),
        .strip_done_lane(strip_done_lane),
        .strip_done_epoch(strip_done_epoch),
        .release_error(release_error),
        .touched(touched),
        .lane_held(lane_held),
        .epoch_pending(epoch_pending),
        .dr_valid(dr_valid),
        .dr_ready(dr_ready),
        .dr_x(dr_x),
        .dr_z(dr_z),
        .dr_epoch(dr_epoch),
        .dr_stripe_last(dr_stripe_last),
        .dr_data_valid(dr_data_valid),
        .dr_data(dr_data),
        .abort_valid(abort_valid),
        .abort_epoch(abort_epoch),
        .abort_touched(abort_touched),
        .clear_done(clear_done),
        .bank_clear_done(bank_clear_done),
        .block_cleared(block_cleared),
        .bank_idle(bank_idle),
        .clear_running(clear_running)
    );

    // Drain port of the SDRAM controller
    logic        drain_cmd_valid;
    logic        drain_cmd_ready;
    logic        drain_cmd_write;
    logic [23:0] drain_cmd_addr;
    logic [5:0]  drain_cmd_len;
    logic        drain_wr_valid;
    logic        drain_wr_ready;
    logic [31:0] drain_wr_data;
    logic        drain_port_lost;
    logic        drain_port_idle;

    // Publish notices between the drain and the pixel domain
    logic        cine_notice_request;
    logic        cine_notice_acknowledge;
    logic [8:0]  cine_notice_slot;
    logic [31:0] cine_notice_sequence;
    logic        video_held_request;
    logic        video_held_acknowledge;
    logic [8:0]  video_held_slot;
    logic [31:0] video_held_sequence;
    logic [8:0]  video_shown_slot;
    logic [8:0]  drain_shown_slot;

    drain_unit drain (
        .clk(core_clk),
        .rst(core_reset[CORE_DRAIN]),
        .board_rst(core_board_reset),
        .dc_valid(dc_valid),
        .dc_taken(dc_taken),
        .dc_epoch(dc_epoch),
        .dc_stripe(dc_stripe),
        .dc_set(dc_set),
        .dc_angles(dc_angles),
        .dc_config(dc_config),
        .dc_lines(dc_lines),
        .dc_gain(dc_gain),
        .da_valid(da_valid),
        .da_taken(da_taken),
        .da_epoch(da_epoch),
        .da_touched(da_touched),
        .release_valid(drain_release),
        .release_epoch(drain_release_epoch),
        .release_stripe(drain_release_stripe),
        .dr_valid(dr_valid),
        .dr_ready(dr_ready),
        .dr_x(dr_x),
        .dr_z(dr_z),
        .dr_epoch(dr_epoch),
        .dr_stripe_last(dr_stripe_last),
        .dr_data_valid(dr_data_valid),
        .dr_data(dr_data),
        .abort_valid(abort_valid),
        .abort_epoch(abort_epoch),
        .abort_touched(abort_touched),
        .block_cleared(block_cleared),
        .cmd_valid(drain_cmd_valid),
        .cmd_ready(drain_cmd_ready),
        .cmd_write(drain_cmd_write),
        .cmd_addr(drain_cmd_addr),
        .cmd_len(drain_cmd_len),
        .wr_valid(drain_wr_valid),
        .wr_ready(drain_wr_ready),
        .wr_data(drain_wr_data),
        .port_lost(drain_port_lost),
        .port_idle(drain_port_idle),
        .cine_notice_request(cine_notice_request),
        .cine_notice_acknowledge(cine_notice_acknowledge),
        .cine_notice_slot(cine_notice_slot),
        .cine_notice_sequence(cine_notice_sequence),
        .video_held_request(video_held_request),
        .video_held_acknowledge(video_held_acknowledge),
        .video_held_slot(video_held_slot),
        .video_held_sequence(video_held_sequence),
        .video_shown_slot(video_shown_slot),
        .shown_slot(drain_shown_slot),
        .rb_valid(rb_valid[DRAIN]),
        .rb_write(rb_write),
        .rb_addr(rb_addr),
        .rb_wdata(rb_wdata),
        .rb_ready(rb_ready[DRAIN]),
        .rb_rdata(rb_rdata[DRAIN])
    );

    // Overlay notices between the converter and the pixel domain
    logic        overlay_notice_request;
    logic        overlay_notice_acknowledge;
    logic [1:0]  overlay_notice_buffer;
    logic [31:0] overlay_notice_sequence;
    logic        overlay_held_request;
    logic        overlay_held_acknowledge;
    logic [1:0]  video_held_overlay;
    logic [31:0] video_held_overlay_sequence;
    logic [1:0]  video_shown_overlay;

    // Video port of the SDRAM controller
    logic        video_cmd_valid;
    logic        video_cmd_ready;
    logic        video_cmd_write;
    logic [23:0] video_cmd_addr;
    logic [5:0]  video_cmd_len;
    logic        video_rd_valid;
    logic [31:0] video_rd_data;
    logic        video_port_lost;
    logic        video_port_idle;

    video_unit video (
        .core_clk(core_clk),
        .core_rst(core_reset[CORE_VIDEO]),
        .pixel_clk(pixel_clk),
        .pixel_rst(pixel_reset),
        .rb_valid(rb_valid[VIDEO]),
        .rb_write(rb_write),
        .rb_addr(rb_addr),
        .rb_wdata(rb_wdata),
        .rb_ready(rb_ready[VIDEO]),
        .rb_rdata(rb_rdata[VIDEO]),
        .cine_notice_request(cine_notice_request),
        .cine_notice_acknowledge(cine_notice_acknowledge),
        .cine_notice_slot(cine_notice_slot),
        .cine_notice_sequence(cine_notice_sequence),
        .video_held_request(video_held_request),
        .video_held_acknowledge(video_held_acknowledge),
        .video_held_slot(video_held_slot),
        .video_held_sequence(video_held_sequence),
        .video_shown_slot(video_shown_slot),
        .overlay_notice_request(overlay_notice_request),
        .overlay_notice_acknowledge(overlay_notice_acknowledge),
        .overlay_notice_buffer(overlay_notice_buffer),
        .overlay_notice_sequence(overlay_notice_sequence),
        .overlay_held_request(overlay_held_request),
        .overlay_held_acknowledge(overlay_held_acknowledge),
        .video_held_overlay(video_held_overlay),
        .video_held_overlay_sequence(video_held_overlay_sequence),
        .video_shown_overlay(video_shown_overlay),
        .cmd_valid(video_cmd_valid),
        .cmd_ready(video_cmd_ready),
        .cmd_write(video_cmd_write),
        .cmd_addr(video_cmd_addr),
        .cmd_len(video_cmd_len),
        .rd_valid(video_rd_valid),
        .rd_data(video_rd_data),
        .port_lost(video_port_lost),
        .port_idle(video_port_idle),
        .vid_clk(vid_clk),
        .vid_rgb(vid_rgb),
        .vid_hsync(vid_hsync),
        .vid_vsync(vid_vsync),
        .vid_de(vid_de)
    );

    // Overlay converter on SDRAM ports 3 and 4
    logic        convert_cmd_valid;
    logic        convert_cmd_ready;
    logic        convert_cmd_write;
    logic [23:0] convert_cmd_addr;
    logic [5:0]  convert_cmd_len;
    logic        convert_rd_valid;
    logic [31:0] convert_rd_data;
    logic        convert_port_lost;
    logic        convert_port_idle;
    logic        overlay_cmd_valid;
    logic        overlay_cmd_ready;
    logic        overlay_cmd_write;
    logic [23:0] overlay_cmd_addr;
    logic [5:0]  overlay_cmd_len;
    logic        overlay_wr_valid;
    logic        overlay_wr_ready;
    logic [31:0] overlay_wr_data;
    logic        overlay_port_lost;
    logic        overlay_port_idle;

    logic [15:0] overlay_refill_count;

    overlay_converter converter (
        .clk(core_clk),
        .rst(core_reset[CORE_CONVERT]),
        .board_rst(core_board_reset),
        .raw_publish(raw_publish),
        .raw_publish_slot(raw_publish_slot),
        .raw_publish_frame(raw_publish_frame),
        .raw_publish_config(raw_publish_config),
        .pa_first(pa_first),
        .pa_pitch(pa_pitch),
        .table_read(ray_read),
        .table_config(ray_config),
        .table_position(ray_position),
        .table_field(ray_field),
        .table_granted(ray_granted),
        .table_returned(ray_returned),
        .table_data(ray_data),
        .table_valid(ray_config_valid),
        .table_lines(ray_config_lines),
        .convert_cmd_valid(convert_cmd_valid),
        .convert_cmd_ready(convert_cmd_ready),
        .convert_cmd_write(convert_cmd_write),
        .convert_cmd_addr(convert_cmd_addr),
        .convert_cmd_len(convert_cmd_len),
        .convert_rd_valid(convert_rd_valid),
        .convert_rd_data(convert_rd_data),
        .convert_port_lost(convert_port_lost),
        .overlay_cmd_valid(overlay_cmd_valid),
        .overlay_cmd_ready(overlay_cmd_ready),
        .overlay_cmd_write(overlay_cmd_write),
        .overlay_cmd_addr(overlay_cmd_addr),
        .overlay_cmd_len(overlay_cmd_len),
        .overlay_wr_valid(overlay_wr_valid),
        .overlay_wr_ready(overlay_wr_ready),
        .overlay_wr_data(overlay_wr_data),
        .overlay_port_lost(overlay_port_lost),
        .overlay_port_idle(overlay_port_idle),
        .overlay_notice_request(overlay_notice_request),
        .overlay_notice_acknowledge(overlay_notice_acknowledge),
        .overlay_notice_buffer(overlay_notice_buffer),
        .overlay_notice_sequence(overlay_notice_sequence),
        .overlay_held_request(overlay_held_request),
        .overlay_held_acknowledge(overlay_held_acknowledge),
        .video_held_overlay(video_held_overlay),
        .video_held_overlay_sequence(video_held_overlay_sequence),
        .video_shown_overlay(video_shown_overlay),
        .overlay_buffer(overlay_buffer),
        .overlay_publish_count(overlay_publish_count),
        .conversions_cancelled(conversions_cancelled),
        .counters_clear(pa_counters_clear),
        .refill_count(overlay_refill_count)
    );

    sdram_controller sdram (
        .clk(sdram_clock),
        .sdram_clk_shift(sdram_clock_shift),
        .rst(sdram_reset),
        .pixel_clk(pixel_clk),
        .pixel_rst(pixel_reset),
        .core_clk(core_clk),
        .core_rst(core_reset[CORE_SDRAM]),
        .usb_clk(usb_clock),
        .usb_rst(usb_reset),

        .video_cmd_valid(video_cmd_valid),
        .video_cmd_ready(video_cmd_ready),
        .video_cmd_write(video_cmd_write),
        .video_cmd_addr(video_cmd_addr),
        .video_cmd_len(video_cmd_len),
        .video_rd_valid(video_rd_valid),
        .video_rd_data(video_rd_data),
        .video_port_lost(video_port_lost),
        .video_port_idle(video_port_idle),

        .raw_cmd_valid(raw_cmd_valid),
        .raw_cmd_ready(raw_cmd_ready),
        .raw_cmd_write(raw_cmd_write),
        .raw_cmd_addr(raw_cmd_addr),
        .raw_cmd_len(raw_cmd_len),
        .raw_wr_valid(raw_wr_valid),
        .raw_wr_ready(raw_wr_ready),
        .raw_wr_data(raw_wr_data),
        .raw_port_lost(raw_port_lost),
        .raw_port_idle(raw_port_idle),

        .drain_cmd_valid(drain_cmd_valid),
        .drain_cmd_ready(drain_cmd_ready),
        .drain_cmd_write(drain_cmd_write),
        .drain_cmd_addr(drain_cmd_addr),
        .drain_cmd_len(drain_cmd_len),
        .drain_wr_valid(drain_wr_valid),
        .drain_wr_ready(drain_wr_ready),
        .drain_wr_data(drain_wr_data),
        .drain_port_lost(drain_port_lost),
        .drain_port_idle(drain_port_idle),

        .convert_cmd_valid(convert_cmd_valid),
        .convert_cmd_ready(convert_cmd_ready),
        .convert_cmd_write(convert_cmd_write),
        .convert_cmd_addr(convert_cmd_addr),
        .convert_cmd_len(convert_cmd_len),
        .convert_rd_valid(convert_rd_valid),
        .convert_rd_data(convert_rd_data),
        .convert_port_lost(convert_port_lost),
        .convert_port_idle(convert_port_idle),

        .overlay_cmd_valid(overlay_cmd_valid),
        .overlay_cmd_ready(overlay_cmd_ready),
        .overlay_cmd_write(overlay_cmd_write),
        .overlay_cmd_addr(overlay_cmd_addr),
        .overlay_cmd_len(overlay_cmd_len),
        .overlay_wr_valid(overlay_wr_valid),
        .overlay_wr_ready(overlay_wr_ready),
        .overlay_wr_data(overlay_wr_data),
        .overlay_port_lost(overlay_port_lost),
        .overlay_port_idle(overlay_port_idle),

        .host_cmd_valid(host_cmd_valid),
        .host_cmd_ready(host_cmd_ready),
        .host_cmd_write(host_cmd_write),
        .host_cmd_addr(host_cmd_addr),
        .host_cmd_len(host_cmd_len),
        .host_rd_valid(host_rd_valid),
        .host_rd_data(host_rd_data),
        .host_port_lost(host_port_lost),
        .host_port_idle(host_port_idle),

        .rb_valid(rb_valid[SDRAM]),
        .rb_write(rb_write),
        .rb_addr(rb_addr),
        .rb_wdata(rb_wdata),
        .rb_ready(rb_ready[SDRAM]),
        .rb_rdata(rb_rdata[SDRAM]),

        .sdram_clk(sdram_clk),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm),
        .sdram_dq(sdram_dq)
    );

    // Outputs for the units that are not built yet, and status that no register shows yet
    logic unused_outputs;
    assign unused_outputs = ^{bank_idle, clear_running, raw_publish_sequence, drain_shown_slot,
                              convert_port_idle, overlay_refill_count, host_port_idle};

    // Leave vid_scl and vid_sda undriven, so they stay inputs and the pull-ups hold the bus idle
endmodule
