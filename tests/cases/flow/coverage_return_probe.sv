// Line coverage of return arms

module coverage_return_probe;
    logic       clk = 1'b0;
    logic [1:0] select = 2'd0;
    logic [3:0] from_assign;
    logic [3:0] from_process;

    // Arm 0 assigns the function name, the other arms return
    function automatic logic [3:0] decode(input logic [1:0] value);
        case (value)
            2'd0:    decode = 4'd1;
            2'd1:    return 4'd2;
            default: return 4'd8;
        endcase
    endfunction

    assign from_assign = decode(select);

    always_ff @(posedge clk) begin
        from_process <= decode(select);
        select       <= select + 2'd1;
    end

    initial begin
        repeat (20) #1 clk = ~clk;
        $display("coverage_return_probe: %0d %0d", from_assign, from_process);
        $finish;
    end
endmodule
