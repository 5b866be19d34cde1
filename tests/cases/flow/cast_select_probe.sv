// Cast of a shifted packed-array element

module cast_select_probe (
    input  logic [1:0][11:0][7:0] positions,
    input  logic                  configuration,
    output logic [7:0]            stripe_11
);
    // Form of the release byte select before db9ab2c
    assign stripe_11 = 8'(positions[configuration] >> (8 * 11));

`ifndef SYNTHESIS
    logic [1:0][11:0][7:0] stimulus;
    logic                  select;

    initial begin
        stimulus = '0;
        stimulus[1][11] = 8'd16;
        select = 1'b1;
        #1 $display("cast_select_probe: stripe 11 reads %0d, written 16",
                    8'(stimulus[select] >> (8 * 11)));
        $display("cast_select_probe: stripe 11 of the concatenated word reads %0d, written 16",
                 8'({stimulus[select]} >> (8 * 11)));
        $finish;
    end
`endif
endmodule
