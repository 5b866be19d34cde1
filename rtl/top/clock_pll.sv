// Clock PLL

module clock_pll #(
    parameter real INPUT_MHZ = 25.0,
    parameter int  CLKI_DIV = 1,
    parameter int  CLKFB_DIV = 4,
    parameter int  CLKOP_DIV = 5,
    parameter int  CLKOS_PHASE = 0
) (
    input  logic clock_in,
    output logic primary,
    output logic secondary,
    output logic locked
);
    timeunit 1ns;
    timeprecision 1ps;

    localparam real VCO_MHZ = INPUT_MHZ * CLKFB_DIV * CLKOP_DIV / CLKI_DIV;
    localparam real PFD_MHZ = INPUT_MHZ / CLKI_DIV;

    // Phase of the secondary output in eighths of a VCO cycle
    localparam int PHASE_EIGHTHS = (CLKOS_PHASE * CLKOP_DIV * 8 + 180) / 360;

    // Check the ECP5 PLL ranges at elaboration
    if (VCO_MHZ < 400.0 || VCO_MHZ > 800.0) begin : vco_range
        $error("clock_pll: VCO at %f MHz is outside 400 to 800 MHz", VCO_MHZ);
    end
    if (PFD_MHZ < 3.125 || PFD_MHZ > 400.0) begin : pfd_range
        $error("clock_pll: phase detector at %f MHz is outside 3.125 to 400 MHz", PFD_MHZ);
    end
    if (CLKI_DIV < 1 || CLKI_DIV > 128 || CLKFB_DIV < 1 || CLKFB_DIV > 128 || CLKOP_DIV < 1 || CLKOP_DIV > 128) begin : divider_range
        $error("clock_pll: divider outside 1 to 128");
    end
    if (CLKOS_PHASE < 0 || CLKOS_PHASE >= 360) begin : phase_range
        $error("clock_pll: secondary phase outside 0 to 359 degrees");
    end

`ifdef SYNTHESIS
    // Set the loop filter attributes explicitly, because nextpnr writes zero for any that is missing
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(CLKI_DIV),
        .CLKFB_DIV(CLKFB_DIV),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(CLKOP_DIV),
        .CLKOP_CPHASE(CLKOP_DIV - 1),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(CLKOP_DIV),
        .CLKOS_CPHASE(CLKOP_DIV - 1 + PHASE_EIGHTHS / 8),
        .CLKOS_FPHASE(PHASE_EIGHTHS % 8)
    ) pll (
        .CLKI(clock_in),
        .CLKFB(primary),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(primary),
        .CLKOS(secondary),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );
`else
    // Turn off the zero-delay lint here, because the delays come from the measured input period
    // verilator lint_off ZERODLY
    realtime last_edge;
    realtime input_period;
    int      stable_edges;

    initial begin
        primary = 1'b0;
        secondary = 1'b0;
        locked = 1'b0;
        last_edge = 0.0;
        input_period = 0.0;
        stable_edges = 0;
    end

    // Measure the input period
    initial forever begin
        realtime period;
        @(posedge clock_in);
        period = $realtime - last_edge;
        if (last_edge > 0.0 && input_period > 0.0 &&
            period > 0.99 * input_period && period < 1.01 * input_period) begin
            if (stable_edges < 64)
                stable_edges = stable_edges + 1;
        end else begin
            stable_edges = 0;
        end
        if (last_edge > 0.0)
            input_period = period;
        last_edge = $realtime;
        if (stable_edges == 64)
            locked = 1'b1;
    end

    // Drop lock when the input stops
    initial forever begin
        if (input_period > 0.0) begin
            #(input_period);
            if ($realtime - last_edge > 4.0 * input_period) begin
                locked = 1'b0;
                stable_edges = 0;
            end
        end else begin
            @(posedge clock_in);
        end
    end

    // Generate the primary output from the measured period
    initial forever begin
        if (locked) begin
            #(input_period * CLKI_DIV / CLKFB_DIV / 2.0);
            primary = ~primary;
        end else begin
            primary = 1'b0;
            @(posedge locked);
        end
    end

    // Delay a copy of the primary output by the secondary phase
    // Each edge is scheduled in its own thread, because a delayed nonblocking assignment in Verilator suspends the process and drops edges that arrive within the delay.
    function automatic realtime secondary_delay();
        return input_period * CLKI_DIV / CLKFB_DIV * PHASE_EIGHTHS / (8.0 * CLKOP_DIV);
    endfunction

    // verilator lint_off BLKSEQ
    always @(posedge primary) begin
        fork
            begin
                #(secondary_delay());
                secondary = 1'b1;
            end
        join_none
    end

    always @(negedge primary) begin
        fork
            begin
                #(secondary_delay());
                secondary = 1'b0;
            end
        join_none
    end
    // verilator lint_on BLKSEQ
    // verilator lint_on ZERODLY
`endif
endmodule
