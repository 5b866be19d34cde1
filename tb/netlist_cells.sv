// ECP5 primitive stand-ins for the netlist run
`timescale 1ns/1ps

// I/O buffer
// Read before the Yosys models, because their TRELLIS_IO compares the tristate input with z, which the
// simulator cannot build. The first of two declarations of a module is the one kept.
module TRELLIS_IO (
    inout  B,
    input  I,
    input  T,
    output O
);
    parameter DIR = "INPUT";

    if (DIR == "INPUT") begin : input_buffer
        assign O = B;
    end else if (DIR == "OUTPUT") begin : output_buffer
        assign B = T ? 1'bz : I;
        assign O = 1'b0;
    end else if (DIR == "BIDIR") begin : bidirectional_buffer
        assign B = T ? 1'bz : I;
        assign O = B;
    end else begin : unknown_direction
        initial $fatal(1, "TRELLIS_IO stand-in %m: direction %s is not modelled", DIR);
    end
endmodule

// Block RAM
// The Yosys library declares DP16KD without a body, so this model is read first and takes its place.
// Model the modes that the netlist uses and stop at any other, so that an unmodelled mode never passes silently.
// Every width is laid out on rows of 18 bits, and a wider word takes the rows of consecutive narrower words.
module DP16KD (
    input  CLKA, CEA, OCEA, WEA, RSTA, CSA0, CSA1, CSA2,
    input  ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
    input  DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8, DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
    output DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8, DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
    input  CLKB, CEB, OCEB, WEB, RSTB, CSB0, CSB1, CSB2,
    input  ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
    input  DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8, DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
    output DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8, DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);
    parameter integer DATA_WIDTH_A = 18;
    parameter integer DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter ADA0MUX = "ADA0", ADA1MUX = "ADA1", ADA2MUX = "ADA2", ADA3MUX = "ADA3", ADA4MUX = "ADA4", ADA5MUX = "ADA5";
    parameter ADA6MUX = "ADA6", ADA7MUX = "ADA7", ADA8MUX = "ADA8", ADA9MUX = "ADA9", ADA10MUX = "ADA10", ADA11MUX = "ADA11";
    parameter ADA12MUX = "ADA12", ADA13MUX = "ADA13", DIA0MUX = "DIA0", DIA1MUX = "DIA1", DIA2MUX = "DIA2", DIA3MUX = "DIA3";
    parameter DIA4MUX = "DIA4", DIA5MUX = "DIA5", DIA6MUX = "DIA6", DIA7MUX = "DIA7", DIA8MUX = "DIA8", DIA9MUX = "DIA9";
    parameter DIA10MUX = "DIA10", DIA11MUX = "DIA11", DIA12MUX = "DIA12", DIA13MUX = "DIA13", DIA14MUX = "DIA14", DIA15MUX = "DIA15";
    parameter DIA16MUX = "DIA16", DIA17MUX = "DIA17", DOA0MUX = "DOA0", DOA1MUX = "DOA1", DOA2MUX = "DOA2", DOA3MUX = "DOA3";
    parameter DOA4MUX = "DOA4", DOA5MUX = "DOA5", DOA6MUX = "DOA6", DOA7MUX = "DOA7", DOA8MUX = "DOA8", DOA9MUX = "DOA9";
    parameter DOA10MUX = "DOA10", DOA11MUX = "DOA11", DOA12MUX = "DOA12", DOA13MUX = "DOA13", DOA14MUX = "DOA14", DOA15MUX = "DOA15";
    parameter DOA16MUX = "DOA16", DOA17MUX = "DOA17", CSA0MUX = "CSA0", CSA1MUX = "CSA1", CSA2MUX = "CSA2", CEAMUX = "CEA";
    parameter OCEAMUX = "OCEA", RSTAMUX = "RSTA", WEAMUX = "WEA", ADB0MUX = "ADB0", ADB1MUX = "ADB1", ADB2MUX = "ADB2";
    parameter ADB3MUX = "ADB3", ADB4MUX = "ADB4", ADB5MUX = "ADB5", ADB6MUX = "ADB6", ADB7MUX = "ADB7", ADB8MUX = "ADB8";
    parameter ADB9MUX = "ADB9", ADB10MUX = "ADB10", ADB11MUX = "ADB11", ADB12MUX = "ADB12", ADB13MUX = "ADB13", DIB0MUX = "DIB0";
    parameter DIB1MUX = "DIB1", DIB2MUX = "DIB2", DIB3MUX = "DIB3", DIB4MUX = "DIB4", DIB5MUX = "DIB5", DIB6MUX = "DIB6";
    parameter DIB7MUX = "DIB7", DIB8MUX = "DIB8", DIB9MUX = "DIB9", DIB10MUX = "DIB10", DIB11MUX = "DIB11", DIB12MUX = "DIB12";
    parameter DIB13MUX = "DIB13", DIB14MUX = "DIB14", DIB15MUX = "DIB15", DIB16MUX = "DIB16", DIB17MUX = "DIB17", DOB0MUX = "DOB0";
    parameter DOB1MUX = "DOB1", DOB2MUX = "DOB2", DOB3MUX = "DOB3", DOB4MUX = "DOB4", DOB5MUX = "DOB5", DOB6MUX = "DOB6";
    parameter DOB7MUX = "DOB7", DOB8MUX = "DOB8", DOB9MUX = "DOB9", DOB10MUX = "DOB10", DOB11MUX = "DOB11", DOB12MUX = "DOB12";
    parameter DOB13MUX = "DOB13", DOB14MUX = "DOB14", DOB15MUX = "DOB15", DOB16MUX = "DOB16", DOB17MUX = "DOB17", CSB0MUX = "CSB0";
    parameter CSB1MUX = "CSB1", CSB2MUX = "CSB2", CEBMUX = "CEB", OCEBMUX = "OCEB", RSTBMUX = "RSTB", WEBMUX = "WEB";
    parameter GSR = "ENABLED";
    parameter integer WID = 0;
    parameter INIT_DATA = "STATIC";
    parameter logic [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0;
    parameter logic [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0;
    parameter logic [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0;
    parameter logic [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0;
    parameter logic [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0;
    parameter logic [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0;
    parameter logic [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0;
    parameter logic [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0;
    parameter logic [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0;
    parameter logic [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0;
    parameter logic [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0;
    parameter logic [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0;
    parameter logic [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0;
    parameter logic [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0;
    parameter logic [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0;
    parameter logic [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0;

    localparam bit WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

    // Refuse what the model does not cover
    initial begin
        if (!(DATA_WIDTH_A inside {9, 18, 36}) || !(DATA_WIDTH_B inside {9, 18, 36}))
            $fatal(1, "DP16KD stand-in %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (WIDE && DATA_WIDTH_A != 36)
            $fatal(1, "DP16KD stand-in %m: a 36-bit port must be the write port A");
        if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "DP16KD stand-in %m: chip select decoding is not modelled");
        if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB" || CEAMUX != "CEA" || CEBMUX != "CEB" || WEAMUX != "WEA" ||
            WEBMUX != "WEB" || OCEAMUX != "OCEA" || OCEBMUX != "OCEB" || RSTAMUX != "RSTA" || RSTBMUX != "RSTB")
            $fatal(1, "DP16KD stand-in %m: inverted control pins are not modelled");
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "DP16KD stand-in %m: reset mode %s is not modelled", RESETMODE);
        if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
            $fatal(1, "DP16KD stand-in %m: register modes %s and %s are not modelled", REGMODE_A, REGMODE_B);
    end

    logic [17:0] rows [1024];

    function automatic void load(input logic [7:0] block, input logic [319:0] value);
        for (int row = 0; row < 16; row++)
            rows[block * 16 + row] = value[row * 20 +: 18];
    endfunction

    initial begin
        load(8'h00, INITVAL_00); load(8'h01, INITVAL_01); load(8'h02, INITVAL_02); load(8'h03, INITVAL_03);
        load(8'h04, INITVAL_04); load(8'h05, INITVAL_05); load(8'h06, INITVAL_06); load(8'h07, INITVAL_07);
        load(8'h08, INITVAL_08); load(8'h09, INITVAL_09); load(8'h0A, INITVAL_0A); load(8'h0B, INITVAL_0B);
        load(8'h0C, INITVAL_0C); load(8'h0D, INITVAL_0D); load(8'h0E, INITVAL_0E); load(8'h0F, INITVAL_0F);
        load(8'h10, INITVAL_10); load(8'h11, INITVAL_11); load(8'h12, INITVAL_12); load(8'h13, INITVAL_13);
        load(8'h14, INITVAL_14); load(8'h15, INITVAL_15); load(8'h16, INITVAL_16); load(8'h17, INITVAL_17);
        load(8'h18, INITVAL_18); load(8'h19, INITVAL_19); load(8'h1A, INITVAL_1A); load(8'h1B, INITVAL_1B);
        load(8'h1C, INITVAL_1C); load(8'h1D, INITVAL_1D); load(8'h1E, INITVAL_1E); load(8'h1F, INITVAL_1F);
        load(8'h20, INITVAL_20); load(8'h21, INITVAL_21); load(8'h22, INITVAL_22); load(8'h23, INITVAL_23);
        load(8'h24, INITVAL_24); load(8'h25, INITVAL_25); load(8'h26, INITVAL_26); load(8'h27, INITVAL_27);
        load(8'h28, INITVAL_28); load(8'h29, INITVAL_29); load(8'h2A, INITVAL_2A); load(8'h2B, INITVAL_2B);
        load(8'h2C, INITVAL_2C); load(8'h2D, INITVAL_2D); load(8'h2E, INITVAL_2E); load(8'h2F, INITVAL_2F);
        load(8'h30, INITVAL_30); load(8'h31, INITVAL_31); load(8'h32, INITVAL_32); load(8'h33, INITVAL_33);
        load(8'h34, INITVAL_34); load(8'h35, INITVAL_35); load(8'h36, INITVAL_36); load(8'h37, INITVAL_37);
        load(8'h38, INITVAL_38); load(8'h39, INITVAL_39); load(8'h3A, INITVAL_3A); load(8'h3B, INITVAL_3B);
        load(8'h3C, INITVAL_3C); load(8'h3D, INITVAL_3D); load(8'h3E, INITVAL_3E); load(8'h3F, INITVAL_3F);
    end

    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire selected_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire selected_b = {CSB2, CSB1, CSB0} == 3'b000;

    logic [17:0] latch_a = '0;
    logic [17:0] latch_b = '0;
    logic [17:0] latch_low = '0;
    logic [17:0] output_a = '0;
    logic [17:0] output_b = '0;
    logic [17:0] output_low = '0;

    // Read one word of a port's width, low bits first
    function automatic logic [35:0] read_word(input int width, input logic [13:0] address);
        case (width)
            9:  return 36'(rows[address[13:4]][address[3] * 9 +: 9]);
            18: return 36'(rows[address[13:4]]);
            default: return {rows[{address[13:5], 1'b1}], rows[{address[13:5], 1'b0}]};
        endcase
    endfunction

    // Write one word under the byte enables that the low address bits carry at 18 and 36 bits
    function automatic void write_word(input int width, input logic [13:0] address, input logic [35:0] data);
        case (width)
            9: rows[address[13:4]][address[3] * 9 +: 9] = data[8:0];
            18: for (int part = 0; part < 2; part++)
                if (address[part]) rows[address[13:4]][part * 9 +: 9] = data[part * 9 +: 9];
            default: for (int part = 0; part < 4; part++)
                if (address[part]) rows[{address[13:5], 1'(part / 2)}][(part % 2) * 9 +: 9] = data[part * 9 +: 9];
        endcase
    endfunction

    // Port A, or the 36-bit write port
    logic [17:0] old_a;

    always @(posedge CLKA) begin
        old_a = 18'(read_word(DATA_WIDTH_A, address_a));
        if (CEA && selected_a && WEA)
            write_word(DATA_WIDTH_A, address_a, WIDE ? {data_b, data_a} : 36'(data_a));
        if (RSTA) begin
            latch_a <= '0;
        end else if (CEA && selected_a && !WIDE) begin
            if (!WEA || WRITEMODE_A == "WRITETHROUGH")
                latch_a <= 18'(read_word(DATA_WIDTH_A, address_a));
            else if (WRITEMODE_A == "READBEFOREWRITE")
                latch_a <= old_a;
        end
        if (RSTA) output_a <= '0;
        else if (OCEA) output_a <= latch_a;
    end

    // Port B, or the 36-bit read port
    logic [35:0] old_b;

    always @(posedge CLKB) begin
        old_b = read_word(DATA_WIDTH_B, address_b);
        if (CEB && selected_b && WEB && !WIDE)
            write_word(DATA_WIDTH_B, address_b, 36'(data_b));
        if (RSTB) begin
            latch_b <= '0;
            latch_low <= '0;
        end else if (CEB && selected_b) begin
            if (WIDE) begin
                latch_b <= DATA_WIDTH_B == 36 ? old_b[35:18] : old_b[17:0];
                latch_low <= old_b[17:0];
            end else if (!WEB || WRITEMODE_B == "WRITETHROUGH") begin
                latch_b <= 18'(read_word(DATA_WIDTH_B, address_b));
            end else if (WRITEMODE_B == "READBEFOREWRITE") begin
                latch_b <= old_b[17:0];
            end
        end
        if (RSTB) begin
            output_b <= '0;
            output_low <= '0;
        end else if (OCEB) begin
            output_b <= latch_b;
            output_low <= latch_low;
        end
    end

    // Clear the output registers at once in the asynchronous reset mode
    always @(posedge RSTA) begin
        if (RESETMODE == "ASYNC") begin
            latch_a <= '0;
            output_a <= '0;
        end
    end

    always @(posedge RSTB) begin
        if (RESETMODE == "ASYNC") begin
            latch_b <= '0;
            latch_low <= '0;
            output_b <= '0;
            output_low <= '0;
        end
    end

    // A 36-bit read gives its low half on port A
    wire [17:0] out_a = WIDE ? (REGMODE_B == "OUTREG" ? output_low : latch_low)
                             : (REGMODE_A == "OUTREG" ? output_a : latch_a);
    wire [17:0] out_b = REGMODE_B == "OUTREG" ? output_b : latch_b;
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;
endmodule

// Multiplier
// Only the combinational form that synth_ecp5 maps is modelled, so any pipeline register stops the run.
module MULT18X18D (
    input  A0, A1, A2, A3, A4, A5, A6, A7, A8, A9, A10, A11, A12, A13, A14, A15, A16, A17,
    input  B0, B1, B2, B3, B4, B5, B6, B7, B8, B9, B10, B11, B12, B13, B14, B15, B16, B17,
    input  C0, C1, C2, C3, C4, C5, C6, C7, C8, C9, C10, C11, C12, C13, C14, C15, C16, C17,
    input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  CLK0, CLK1, CLK2, CLK3, CE0, CE1, CE2, CE3, RST0, RST1, RST2, RST3,
    input  SRIA0, SRIA1, SRIA2, SRIA3, SRIA4, SRIA5, SRIA6, SRIA7, SRIA8, SRIA9, SRIA10, SRIA11, SRIA12, SRIA13, SRIA14, SRIA15, SRIA16, SRIA17,
    input  SRIB0, SRIB1, SRIB2, SRIB3, SRIB4, SRIB5, SRIB6, SRIB7, SRIB8, SRIB9, SRIB10, SRIB11, SRIB12, SRIB13, SRIB14, SRIB15, SRIB16, SRIB17,
    output SROA0, SROA1, SROA2, SROA3, SROA4, SROA5, SROA6, SROA7, SROA8, SROA9, SROA10, SROA11, SROA12, SROA13, SROA14, SROA15, SROA16, SROA17,
    output SROB0, SROB1, SROB2, SROB3, SROB4, SROB5, SROB6, SROB7, SROB8, SROB9, SROB10, SROB11, SROB12, SROB13, SROB14, SROB15, SROB16, SROB17,
    output ROA0, ROA1, ROA2, ROA3, ROA4, ROA5, ROA6, ROA7, ROA8, ROA9, ROA10, ROA11, ROA12, ROA13, ROA14, ROA15, ROA16, ROA17,
    output ROB0, ROB1, ROB2, ROB3, ROB4, ROB5, ROB6, ROB7, ROB8, ROB9, ROB10, ROB11, ROB12, ROB13, ROB14, ROB15, ROB16, ROB17,
    output ROC0, ROC1, ROC2, ROC3, ROC4, ROC5, ROC6, ROC7, ROC8, ROC9, ROC10, ROC11, ROC12, ROC13, ROC14, ROC15, ROC16, ROC17,
    output P0, P1, P2, P3, P4, P5, P6, P7, P8, P9, P10, P11, P12, P13, P14, P15, P16, P17, P18, P19, P20, P21, P22, P23, P24, P25, P26, P27, P28, P29, P30, P31, P32, P33, P34, P35,
    output SIGNEDP
);
    parameter REG_INPUTA_CLK = "NONE";
    parameter REG_INPUTA_CE = "CE0";
    parameter REG_INPUTA_RST = "RST0";
    parameter REG_INPUTB_CLK = "NONE";
    parameter REG_INPUTB_CE = "CE0";
    parameter REG_INPUTB_RST = "RST0";
    parameter REG_INPUTC_CLK = "NONE";
    parameter REG_INPUTC_CE = "CE0";
    parameter REG_INPUTC_RST = "RST0";
    parameter REG_PIPELINE_CLK = "NONE";
    parameter REG_PIPELINE_CE = "CE0";
    parameter REG_PIPELINE_RST = "RST0";
    parameter REG_OUTPUT_CLK = "NONE";
    parameter REG_OUTPUT_CE = "CE0";
    parameter REG_OUTPUT_RST = "RST0";
    parameter CLK0_DIV = "ENABLED";
    parameter CLK1_DIV = "ENABLED";
    parameter CLK2_DIV = "ENABLED";
    parameter CLK3_DIV = "ENABLED";
    parameter HIGHSPEED_CLK = "NONE";
    parameter GSR = "ENABLED";
    parameter CAS_MATCH_REG = "FALSE";
    parameter SOURCEB_MODE = "B_SHIFT";
    parameter MULT_BYPASS = "DISABLED";
    parameter RESETMODE = "SYNC";

    initial begin
        if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE" ||
            REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE" || MULT_BYPASS != "DISABLED")
            $fatal(1, "MULT18X18D stand-in %m: registers and bypass are not modelled");
    end

    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
    wire signed [36:0] wide_a = {{19{SIGNEDA & a[17]}}, a};
    wire signed [36:0] wide_b = {{19{SIGNEDB & b[17]}}, b};
    wire signed [73:0] product = wide_a * wide_b;

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];
    assign SIGNEDP = SIGNEDA | SIGNEDB;
    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a;
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b;
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = '0;
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a;
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b;
endmodule

// PLL
// Follow the PLL model of clock_pll and usb_clock_pll: lock after 64 steady input edges, drop lock when the
// input stops, and build the outputs from the measured input period. A loop with equal input and feedback
// dividers passes its input through, as a deskew loop delivers it.
module EHXPLLL (
    input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY, PLLWAKESYNC, RST,
    input  ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
    timeunit 1ns;
    timeprecision 1ps;

    parameter integer CLKI_DIV = 1;
    parameter integer CLKFB_DIV = 1;
    parameter integer CLKOP_DIV = 8;
    parameter integer CLKOS_DIV = 8;
    parameter integer CLKOS2_DIV = 8;
    parameter integer CLKOS3_DIV = 8;
    parameter CLKOP_ENABLE = "ENABLED";
    parameter CLKOS_ENABLE = "DISABLED";
    parameter CLKOS2_ENABLE = "DISABLED";
    parameter CLKOS3_ENABLE = "DISABLED";
    parameter integer CLKOP_CPHASE = 0;
    parameter integer CLKOS_CPHASE = 0;
    parameter integer CLKOS2_CPHASE = 0;
    parameter integer CLKOS3_CPHASE = 0;
    parameter integer CLKOP_FPHASE = 0;
    parameter integer CLKOS_FPHASE = 0;
    parameter integer CLKOS2_FPHASE = 0;
    parameter integer CLKOS3_FPHASE = 0;
    parameter FEEDBK_PATH = "CLKOP";
    parameter CLKOP_TRIM_POL = "RISING";
    parameter integer CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL = "RISING";
    parameter integer CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA = "DIVA";
    parameter OUTDIVIDER_MUXB = "DIVB";
    parameter OUTDIVIDER_MUXC = "DIVC";
    parameter OUTDIVIDER_MUXD = "DIVD";
    parameter integer PLL_LOCK_MODE = 0;
    parameter integer PLL_LOCK_DELAY = 200;
    parameter STDBY_ENABLE = "DISABLED";
    parameter REFIN_RESET = "DISABLED";
    parameter SYNC_ENABLE = "DISABLED";
    parameter INT_LOCK_STICKY = "ENABLED";
    parameter DPHASE_SOURCE = "DISABLED";
    parameter PLLRST_ENA = "DISABLED";
    parameter INTFB_WAKE = "DISABLED";

    localparam bit PASS_THROUGH = CLKI_DIV == CLKFB_DIV;
    localparam int PHASE_EIGHTHS = (CLKOS_CPHASE - CLKOP_CPHASE) * 8 + CLKOS_FPHASE - CLKOP_FPHASE;

    initial begin
        if (FEEDBK_PATH != "CLKOP" || CLKOS2_ENABLE != "DISABLED" || CLKOS3_ENABLE != "DISABLED")
            $fatal(1, "EHXPLLL stand-in %m: only feedback from CLKOP and the CLKOP and CLKOS outputs are modelled");
        if (CLKOS_ENABLE == "ENABLED" && (CLKOS_DIV != CLKOP_DIV || PHASE_EIGHTHS < 0))
            $fatal(1, "EHXPLLL stand-in %m: CLKOS must share the CLKOP divider and lag it");
    end

    // verilator lint_off ZERODLY
    realtime last_edge;
    realtime input_period;
    int      stable_edges;
    logic    generated;

    initial begin
        generated = 1'b0;
        CLKOS = 1'b0;
        LOCK = 1'b0;
        last_edge = 0.0;
        input_period = 0.0;
        stable_edges = 0;
    end

    assign CLKOS2 = 1'b0;
    assign CLKOS3 = 1'b0;
    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = CLKOP;

    // Measure the input period
    initial forever begin
        realtime period;
        @(posedge CLKI);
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
            LOCK = 1'b1;
    end

    // Drop lock when the input stops
    initial forever begin
        if (input_period > 0.0) begin
            #(input_period);
            if ($realtime - last_edge > 4.0 * input_period) begin
                LOCK = 1'b0;
                stable_edges = 0;
            end
        end else begin
            @(posedge CLKI);
        end
    end

    // Generate the primary output from the measured period
    initial forever begin
        if (LOCK) begin
            #(input_period * CLKI_DIV / CLKFB_DIV / 2.0);
            generated = ~generated;
        end else begin
            generated = 1'b0;
            @(posedge LOCK);
        end
    end

    assign CLKOP = PASS_THROUGH ? CLKI && LOCK : generated;

    // Delay a copy of the primary output by the secondary phase, one thread per edge
    function automatic realtime secondary_delay();
        return input_period * CLKI_DIV / CLKFB_DIV * PHASE_EIGHTHS / (8.0 * CLKOP_DIV);
    endfunction

    // Leave a disabled output low, because its phase settings may give a negative delay
    // verilator lint_off BLKSEQ
    if (CLKOS_ENABLE == "ENABLED") begin : secondary_output
        always @(posedge CLKOP) begin
            fork
                begin
                    #(secondary_delay());
                    CLKOS = 1'b1;
                end
            join_none
        end

        always @(negedge CLKOP) begin
            fork
                begin
                    #(secondary_delay());
                    CLKOS = 1'b0;
                end
            join_none
        end
    end
    // verilator lint_on BLKSEQ
    // verilator lint_on ZERODLY
endmodule

// Global clock buffer
module DCCA (
    input  CLKI,
    input  CE,
    output CLKO
);
    assign CLKO = CLKI & CE;
endmodule

// Edge clock synchronizer
module ECLKSYNCB (
    input  ECLKI,
    input  STOP,
    output ECLKO
);
    assign ECLKO = ECLKI & ~STOP;
endmodule

// Edge clock divider
module CLKDIVF (
    input  CLKI,
    input  RST,
    input  ALIGNWD,
    output CDIVX
);
    parameter GSR = "DISABLED";
    parameter DIV = "2.0";

    initial if (DIV != "2.0") $fatal(1, "CLKDIVF stand-in %m: only division by two is modelled");

    logic divided = 1'b0;

    always @(posedge CLKI or posedge RST) begin
        if (RST) divided <= 1'b0;
        else divided <= ~divided;
    end

    assign CDIVX = divided;
endmodule

// Input DDR with 1:4 gearing, as link_iddrx2f models it
module IDDRX2F (
    input  D,
    input  SCLK,
    input  ECLK,
    input  RST,
    input  ALIGNWD,
    output Q0, Q1, Q2, Q3
);
    parameter GSR = "ENABLED";

    logic       rising_bit = 1'b0;
    logic [3:0] history = 4'b0000;
    logic [3:0] word = 4'b0000;

    always @(posedge ECLK) rising_bit <= D;

    // Shift on the falling edge only, so the slow clock edge never races the shift
    always @(negedge ECLK) history <= {D, rising_bit, history[3:2]};

    always @(posedge SCLK or posedge RST) begin
        if (RST) word <= 4'b0000;
        else word <= history;
    end

    assign {Q3, Q2, Q1, Q0} = word;
endmodule

// Output DDR
module ODDRX1F (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output Q
);
    parameter GSR = "ENABLED";

    logic first = 1'b0;
    logic second = 1'b0;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= D0;
            second <= D1;
        end
    end

    assign Q = SCLK ? first : second;
endmodule

// Dynamic input delay, as link_delayf models it
module DELAYF (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output logic Z,
    output CFLAG
);
    timeunit 1ps;
    timeprecision 1ps;

    parameter DEL_MODE = "USER_DEFINED";
    parameter integer DEL_VALUE = 0;

    localparam int TAP_PICOSECONDS = 25;
    localparam int TAP_MAXIMUM = 127;
    localparam int SLOTS = 16;

    int   tap = DEL_VALUE;
    time  due [SLOTS];
    logic level [SLOTS];
    int   written;
    int   applied;

    initial Z = 1'b0;

    assign CFLAG = (DIRECTION && tap == 0) || (!DIRECTION && tap == TAP_MAXIMUM);

    // Step on the rising edge of MOVE, DIRECTION high shortens
    always @(negedge LOADN or posedge MOVE) begin
        if (!LOADN) tap <= DEL_VALUE;
        else if (DIRECTION && tap > 0) tap <= tap - 1;
        else if (!DIRECTION && tap < TAP_MAXIMUM) tap <= tap + 1;
    end

    // Queue every input change with the delay in force when it arrives
    always @(A) begin
        due[written % SLOTS] = $time + time'(tap * TAP_PICOSECONDS);
        level[written % SLOTS] = A;
        written++;
    end

    // Apply the changes in order from one process, so that no change is reordered or lost
    initial begin
        forever begin
            wait (applied != written);
            /* verilator lint_off ZERODLY */
            if (due[applied % SLOTS] > $time) #(due[applied % SLOTS] - $time);
            /* verilator lint_on ZERODLY */
            Z = level[applied % SLOTS];
            applied++;
        end
    end
endmodule
