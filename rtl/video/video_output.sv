// Video output registers

module video_output (
    input  logic        clk,
    input  logic        rst,
    input  logic [23:0] rgb_next,
    input  logic        de_next,
    input  logic        hsync_next,
    input  logic        vsync_next,
    output logic        vid_clk,
    output logic [23:0] vid_rgb,
    output logic        vid_hsync,
    output logic        vid_vsync,
    output logic        vid_de
);

    // Keep the last flops in the I/O cells, which nextpnr does for flops marked syn_useioff.
    // The out-of-context timing run has no I/O cells, so plain flops stand in there.
`ifdef VIDEO_OUT_OF_CONTEXT
    logic [23:0] rgb_q;
    logic        hsync_q;
    logic        vsync_q;
    logic        de_q;
`else
    (* syn_useioff = 1 *) logic [23:0] rgb_q;
    (* syn_useioff = 1 *) logic        hsync_q;
    (* syn_useioff = 1 *) logic        vsync_q;
    (* syn_useioff = 1 *) logic        de_q;
`endif

    always_ff @(posedge clk) begin
        if (rst) begin
            rgb_q <= '0;
            hsync_q <= 1'b0;
            vsync_q <= 1'b0;
            de_q <= 1'b0;
        end else begin
            rgb_q <= rgb_next;
            hsync_q <= hsync_next;
            vsync_q <= vsync_next;
            de_q <= de_next;
        end
    end

    assign vid_rgb = rgb_q;
    assign vid_hsync = hsync_q;
    assign vid_vsync = vsync_q;
    assign vid_de = de_q;

    // Forward the inverted pixel clock, so vid_clk rises half a period after the data change
`ifdef VIDEO_OUT_OF_CONTEXT
    assign vid_clk = 1'b0;
`else
    clock_forward forward (
        .clock(clk),
        .pin(vid_clk)
    );
`endif

endmodule
