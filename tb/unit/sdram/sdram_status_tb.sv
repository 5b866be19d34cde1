// SDRAM status reset count testbench

module sdram_status_tb;

    localparam int PORTS = 6;

    logic clk = 1'b0;
    logic core_clk = 1'b0;

    always #4 clk = ~clk;
    always #5.3 core_clk = ~core_clk;

    logic        rst;
    logic        core_rst;
    logic        rb_valid;
    logic        rb_write;
    logic [15:0] rb_addr;
    logic [31:0] rb_wdata;
    logic        rb_ready;
    logic [31:0] rb_rdata;
    int          errors;

    sdram_status #(.PORTS(PORTS)) dut (
        .clk(clk), .rst(rst), .init_done(!rst), .calibration_error(1'b0), .read_latency(4'd5),
        .hold('0), .refresh_count(32'd0), .command_count('0),
        .core_clk(core_clk), .core_rst(core_rst), .rb_valid(rb_valid), .rb_write(rb_write),
        .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_ready(rb_ready), .rb_rdata(rb_rdata)
    );

    // Run one register access
    task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] value);
        @(posedge core_clk);
        rb_valid <= 1'b1;
        rb_write <= write;
        rb_addr  <= address;
        rb_wdata <= data;
        do @(posedge core_clk); while (!rb_ready);
        value = rb_rdata;
        rb_valid <= 1'b0;
        @(posedge core_clk);
    endtask

    task automatic expect_count(input int count, input string step);
        logic [31:0] value;
        repeat (20) @(posedge core_clk);
        access(1'b0, 16'h0408, 32'd0, value);
        if (value != 32'(count)) begin
            $display("status tb: ERROR %s: 0x0408 reads %0d, expected %0d", step, value, count);
            errors++;
        end else begin
            $display("status tb: %s: 0x0408 reads %0d", step, value);
        end
    endtask

    // Hold each reset for about as long as a software reset
    task automatic pulse(input logic sdram, input logic core);
        if (sdram) rst = 1'b1;
        if (core) core_rst = 1'b1;
        #2560;
        if (sdram) rst = 1'b0;
        if (core) core_rst = 1'b0;
    endtask

    initial begin
        logic [31:0] value;
        errors   = 0;
        rb_valid = 1'b0;
        rb_write = 1'b0;
        rb_addr  = '0;
        rb_wdata = '0;

        // Release the SDRAM domain 1 us after the core, the worst order of the board reset
        rst      = 1'b1;
        core_rst = 1'b1;
        #1000;
        @(posedge core_clk) core_rst <= 1'b0;
        #1000;
        @(posedge clk) rst <= 1'b0;
        expect_count(0, "after the board reset");

        pulse(1'b0, 1'b1);
        expect_count(0, "after a core-domain reset");

        pulse(1'b1, 1'b0);
        expect_count(1, "after an SDRAM-domain reset");

        pulse(1'b1, 1'b0);
        expect_count(2, "after a second SDRAM-domain reset");

        access(1'b1, 16'h040C, 32'd1, value);
        expect_count(0, "after the clear");

        pulse(1'b1, 1'b0);
        expect_count(1, "after an SDRAM-domain reset that follows the clear");

        pulse(1'b1, 1'b1);
        expect_count(0, "after both resets together");

        pulse(1'b1, 1'b0);
        expect_count(1, "after an SDRAM-domain reset that follows both");

        if (errors == 0) $display("status tb: PASS");
        else $display("status tb: FAIL, %0d errors", errors);
        $finish;
    end

    // Give up if an access never ends
    initial begin
        #200000;
        $display("status tb: FAIL, time-out");
        $finish;
    end

endmodule
