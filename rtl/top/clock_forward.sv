// Clock forwarding output

module clock_forward (
    input  logic clock,
    output logic pin
);
`ifdef SYNTHESIS
    // D0 low and D1 high, so the pin rises on the falling edge of the clock
    ODDRX1F forward (
        .SCLK(clock),
        .RST(1'b0),
        .D0(1'b0),
        .D1(1'b1),
        .Q(pin)
    );
`else
    assign pin = ~clock;
`endif
endmodule
