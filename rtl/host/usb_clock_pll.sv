// USB clock deskew PLL

module usb_clock_pll #(
    parameter int LEAD_EIGHTHS = 3
) (
    input  logic clock_pin,
    output logic clock,
    output logic locked
);
    timeunit 1ns;
    timeprecision 1ps;

    if (LEAD_EIGHTHS < 0 || LEAD_EIGHTHS > 7) begin : lead_range
        $error("usb_clock_pll: lead outside 0 to 7 eighths");
    end

`ifdef SYNTHESIS
    // Lead of the register clock on the pin, in eighths of the 600 MHz VCO period (0.208 ns)
    localparam int LAG_EIGHTHS = 6 * 8 - LEAD_EIGHTHS;

    logic feedback_output;
    logic feedback;
    logic pll_output;

    // Feed back from CLKOP on a primary clock network of its own, so the loop aligns that network with the pin
    // The loop cancels any phase of its own feedback output, so the register clock is CLKOS, set a lead ahead.
    // nextpnr keeps a CLKFB load on the raw PLL output when it promotes a net itself, which routes the feedback
    // through fabric. The explicit DCCA puts CLKFB on the primary clock network instead.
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
        .CLKI_DIV(1),
        .CLKFB_DIV(1),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(6),
        .CLKOP_CPHASE(5),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(6),
        .CLKOS_CPHASE(5 + LAG_EIGHTHS / 8),
        .CLKOS_FPHASE(LAG_EIGHTHS % 8)
    ) pll (
        .CLKI(clock_pin),
        .CLKFB(feedback),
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
        .CLKOP(feedback_output),
        .CLKOS(pll_output),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    DCCA feedback_tree (
        .CLKI(feedback_output),
        .CE(1'b1),
        .CLKO(feedback)
    );

    DCCA tree (
        .CLKI(pll_output),
        .CE(1'b1),
        .CLKO(clock)
    );
`else
    // Pass the pin clock through once it has run steadily, which is what a deskewed loop delivers
    // The lead is left out here, because every pin path keeps positive slack with it and the cycles stay the same.
    // The watchdog delay comes from the measured period, so the zero-delay lint is turned off here.
    // verilator lint_off ZERODLY
    realtime last_edge;
    realtime input_period;
    int      stable_edges;

    initial begin
        locked = 1'b0;
        last_edge = 0.0;
        input_period = 0.0;
        stable_edges = 0;
    end

    // Measure the input period and lock after 64 steady edges
    initial forever begin
        realtime period;
        @(posedge clock_pin);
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
            @(posedge clock_pin);
        end
    end

    // verilator lint_on ZERODLY

    assign clock = clock_pin && locked;
`endif
endmodule
