// Bank group forwarding testbench

module accum_group_tb;

    localparam int BANKS = 5;
    localparam int RANDOM_CYCLES = 200000;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = !clk;

    accum_pkg::request_t request;
    logic                return_valid;
    logic [17:0]         return_value;

    accum_group dut (
        .clk(clk),
        .rst(rst),
        .request(request),
        .return_valid(return_valid),
        .return_value(return_value)
    );

    // Reference sums and the drain values still to come back
    logic [17:0] reference [BANKS][1024];
    logic [17:0] expected [$];
    int          errors = 0;
    int          drains_checked = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) $display("%0t ns  ERROR %s", $time, text);
    endtask

    always @(posedge clk) begin
        if (!rst && return_valid) begin
            if (expected.size() == 0) begin
                fail("drain value returned without a drain read");
            end else begin
                if (return_value != expected[0])
                    fail($sformatf("drain returned %0d, expected %0d", return_value, expected[0]));
                void'(expected.pop_front());
                drains_checked++;
            end
        end
    end

    // Present one request for one cycle and update the reference
    task automatic send(input logic valid, input logic drain, input logic [2:0] bank,
                        input logic [9:0] address, input logic [12:0] q);
        request.valid   <= valid;
        request.drain   <= drain;
        request.clear   <= 1'b0;
        request.bank    <= bank;
        request.address <= address;
        request.q       <= drain ? 13'd0 : q;
        if (valid && drain) begin
            expected.push_back(reference[bank][address]);
            reference[bank][address] = '0;
        end else if (valid) begin
            reference[bank][address] = reference[bank][address] + 18'(q);
        end
        @(posedge clk);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) send(1'b0, 1'b0, 3'd0, 10'd0, 13'd0);
    endtask

    // Write zero to one address of every bank, as the clear engine does, with the pipeline empty
    task automatic clear(input logic [9:0] address);
        idle(8);
        request.valid   <= 1'b1;
        request.drain   <= 1'b0;
        request.clear   <= 1'b1;
        request.bank    <= 3'd0;
        request.address <= address;
        request.q       <= '0;
        for (int b = 0; b < BANKS; b++) reference[b][address] = '0;
        @(posedge clk);
    endtask

    // Replay one counterexample of the group model at a given distance, then drain the address
    task automatic same_address(input string name, input logic first_drain, input logic second_drain,
                                input int distance);
        int start_count;
        start_count = drains_checked;
        send(1'b1, 1'b0, 3'd2, 10'd7, 13'd100);
        send(1'b1, first_drain, 3'd2, 10'd7, 13'd11);
        idle(distance - 1);
        send(1'b1, second_drain, 3'd2, 10'd7, 13'd13);
        idle(3);
        send(1'b1, 1'b1, 3'd2, 10'd7, 13'd0);
        idle(12);
        $display("directed: %s at distance %0d, %0d drain values checked", name, distance, drains_checked - start_count);
    endtask

    int unsigned seed = 1;

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        void'($urandom(seed));
        for (int b = 0; b < BANKS; b++)
            for (int a = 0; a < 1024; a++) reference[b][a] = '0;
        request = '0;

        // Zero the addresses the test uses
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        for (int a = 0; a < 8; a++) clear(10'(a));
        idle(8);

        // Counterexamples of the group model, each at the distance of one forwarding source
        $display("directed: the counterexamples of the group model");
        for (int distance = 1; distance <= 4; distance++) begin
            same_address("update then drain", 1'b0, 1'b1, distance);
            same_address("update then update", 1'b0, 1'b0, distance);
            same_address("drain then update", 1'b1, 1'b0, distance);
            same_address("drain then drain", 1'b1, 1'b1, distance);
        end

        // A clear followed at once by updates of the same address in two banks
        clear(10'd3);
        send(1'b1, 1'b0, 3'd4, 10'd3, 13'd5);
        send(1'b1, 1'b0, 3'd1, 10'd3, 13'd6);
        send(1'b1, 1'b0, 3'd4, 10'd3, 13'd7);
        idle(2);
        send(1'b1, 1'b1, 3'd4, 10'd3, 13'd0);
        send(1'b1, 1'b1, 3'd1, 10'd3, 13'd0);
        idle(12);
        $display("directed: clear then updates, %0d drain values checked so far", drains_checked);

        // Random traffic on four addresses in two banks
        $display("random: %0d cycles, seed %0d", RANDOM_CYCLES, seed);
        for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
            int choice;
            choice = $urandom_range(0, 9);
            send(choice < 8, choice == 0, 3'($urandom_range(0, 1) * 3), 10'($urandom_range(0, 1) * 5),
                 13'($urandom_range(0, 8191)));
            if (cycle % 50000 == 49999) $display("random: %0d cycles, %0d drain values checked", cycle + 1, drains_checked);
        end

        // Drain every address the test touched
        for (int b = 0; b < BANKS; b++)
            for (int a = 0; a < 8; a++) begin
                send(1'b1, 1'b1, 3'(b), 10'(a), 13'd0);
                idle(2);
            end
        idle(16);

        if (expected.size() != 0) fail($sformatf("%0d drain values never returned", expected.size()));
        $display("operands forwarded from WR %0d, RT %0d, LT %0d",
                 dut.write_forwards, dut.retire_forwards, dut.last_forwards);
        if (dut.write_forwards == 0 || dut.retire_forwards == 0 || dut.last_forwards == 0)
            fail("a forwarding source was never used");
        $display("%0d drain values checked, %0d errors", drains_checked, errors);
        if (errors == 0) $display("1 passed, 0 failed");
        else             $display("0 passed, 1 failed");
        $finish;
    end

endmodule
