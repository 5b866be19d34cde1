// SDRAM pin registers

module sdram_phy (
    input  logic        clk,
    input  logic        clk_shift,

    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [12:0] a,
    input  logic [3:0]  dqm,
    input  logic [31:0] dq_out,
    input  logic        dq_tristate,
    output logic [31:0] dq_in,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq
);

    // Clock pin
    sdram_clock_output clock_pin (.clk(clk_shift), .pad(sdram_clk));

    // Command and address pins
    sdram_output_flop #(.INIT(1'b0)) cke_pin   (.clk(clk), .d(cke),   .q(sdram_cke));
    sdram_output_flop #(.INIT(1'b1)) cs_pin    (.clk(clk), .d(cs_n),  .q(sdram_cs_n));
    sdram_output_flop #(.INIT(1'b1)) ras_pin   (.clk(clk), .d(ras_n), .q(sdram_ras_n));
    sdram_output_flop #(.INIT(1'b1)) cas_pin   (.clk(clk), .d(cas_n), .q(sdram_cas_n));
    sdram_output_flop #(.INIT(1'b1)) we_pin    (.clk(clk), .d(we_n),  .q(sdram_we_n));

    for (genvar i = 0; i < 2; i++) begin : g_ba
        sdram_output_flop #(.INIT(1'b0)) pin (.clk(clk), .d(ba[i]), .q(sdram_ba[i]));
    end

    for (genvar i = 0; i < 13; i++) begin : g_a
        sdram_output_flop #(.INIT(1'b0)) pin (.clk(clk), .d(a[i]), .q(sdram_a[i]));
    end

    for (genvar i = 0; i < 4; i++) begin : g_dqm
        sdram_output_flop #(.INIT(1'b1)) pin (.clk(clk), .d(dqm[i]), .q(sdram_dqm[i]));
    end

    // Data pins
    // Give every bit its own tristate register, because the I/O cell register can only drive its own pad.
    for (genvar i = 0; i < 32; i++) begin : g_dq
        logic output_bit;
        logic tristate_bit;
        logic input_bit;

        sdram_output_flop #(.INIT(1'b0)) out_flop (.clk(clk), .d(dq_out[i]), .q(output_bit));
        sdram_output_flop #(.INIT(1'b1)) tristate_flop (.clk(clk), .d(dq_tristate), .q(tristate_bit));
        sdram_bidir_buffer buffer (.pad(sdram_dq[i]), .out(output_bit), .tristate(tristate_bit), .in(input_bit));
        sdram_input_flop in_flop (.clk(clk), .d(input_bit), .q(dq_in[i]));
    end

endmodule
