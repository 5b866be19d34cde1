// Six-port SDRAM arbiter

module sdram_arbiter #(
    parameter int PORTS = 6,
    parameter bit [PORTS-1:0] PORT_WRITE = 6'b010110,
    parameter logic [35:0] QUANTUM = {9'd61, 9'd9, 9'd12, 9'd174}
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic [PORTS-1:0]       ready,
    input  logic [PORTS-1:0][23:0] address,
    input  logic [PORTS-1:0][5:0]  length,
    input  logic                   engine_free,
    output logic [PORTS-1:0]       grant,
    output logic                   offer_valid,
    output logic [2:0]             offer_port,
    output logic                   offer_write,
    output logic [23:0]            offer_address,
    output logic [5:0]             offer_length,
    input  logic                   offer_taken,
    output logic [PORTS-1:0][31:0] command_count
);

    localparam int FIRST_SHARED = 2;

    logic             free;
    logic [3:0]       shared_ready;
    logic [3:0][5:0]  shared_length;
    logic [1:0]       turn;
    logic [1:0]       next_turn;
    logic [3:0][8:0]  credit;
    logic [8:0]       turn_credit;
    logic             turn_ready;
    logic             turn_positive;
    logic             contended;
    logic             turn_grant;
    logic             pass;
    logic [8:0]       turn_cost;
    logic             charge;
    logic [1:0]       charge_turn;
    logic [8:0]       charge_cost;
    logic [PORTS-1:0] choice;
    logic             choice_valid;
    logic [2:0]       port;
    logic [23:0]      selected_address;
    logic [5:0]       selected_length;

    // Decide only once the engine holds no command but the one on the bus
    // A command decided earlier would sit in the engine's queue, and every port above it would wait for it.
    assign free = !offer_valid && !choice_valid && engine_free;

    // Shared ports in deficit round robin
    // Credit is counted in SDRAM cycles, a command costing its words plus 8. The port on turn keeps the grant
    // while its credit is positive, and it is charged only while another shared port is waiting.
    assign shared_ready = ready[FIRST_SHARED +: 4];
    assign shared_length = length[FIRST_SHARED +: 4];
    assign next_turn = turn + 1'b1;
    assign turn_ready = shared_ready[turn];
    assign turn_credit = credit[turn];
    assign turn_positive = !turn_credit[8] && turn_credit != '0;
    assign contended = |(shared_ready & ~(4'b0001 << turn));
    assign turn_cost = {3'd0, shared_length[turn]} + 9'd9;

    always_comb begin
        grant = '0;
        turn_grant = 1'b0;
        pass = 1'b0;
        if (free) begin
            if (ready[0]) begin
                grant[0] = 1'b1;
            end else if (ready[1]) begin
                grant[1] = 1'b1;
            end else if (turn_ready && (turn_positive || !contended)) begin
                turn_grant = 1'b1;
            end else if (|shared_ready) begin
                pass = 1'b1;
            end
        end
        grant[FIRST_SHARED +: 4] = {3'b000, turn_grant} << turn;
    end

    // Charge the grant, or hand the turn on with the next port's quantum
    // The charge lands one cycle after the grant to keep the port's length off the credit adder. No decision
    // reads the credit in that cycle, because the choice register blocks it. A port that leaves its turn without
    // a command ready gives up its remaining credit but keeps a debt.
    always_ff @(posedge clk) begin
        charge <= turn_grant && contended;
        charge_turn <= turn;
        charge_cost <= turn_cost;
        for (int i = 0; i < 4; i++) begin
            if (charge && charge_turn == 2'(i)) credit[i] <= credit[i] - charge_cost;
            if (pass && turn == 2'(i) && !turn_ready && turn_positive) credit[i] <= '0;
            if (pass && next_turn == 2'(i) && shared_ready[i]) credit[i] <= credit[i] + QUANTUM[9 * i +: 9];
        end
        if (pass) turn <= next_turn;
        if (rst) begin
            charge <= 1'b0;
            credit <= '0;
            turn <= '0;
        end
    end

    // Select the granted command one cycle later
    // Registering the one-hot choice keeps the decision and the select in separate cycles. The port still
    // shows the granted command then, because it pops one cycle after its grant.
    always_comb begin
        port = '0;
        selected_address = '0;
        selected_length = '0;
        for (int p = 0; p < PORTS; p++) begin
            port = port | ({3{choice[p]}} & 3'(p));
            selected_address = selected_address | ({24{choice[p]}} & address[p]);
            selected_length = selected_length | ({6{choice[p]}} & length[p]);
        end
    end

    // Hold the command until the engine takes it
    always_ff @(posedge clk) begin
        choice <= grant;
        choice_valid <= |grant;
        if (choice_valid) begin
            offer_valid <= 1'b1;
            offer_port <= port;
            offer_write <= |(choice & PORT_WRITE);
            offer_address <= selected_address;
            offer_length <= selected_length;
        end else if (offer_taken) begin
            offer_valid <= 1'b0;
        end
        if (rst) begin
            choice_valid <= 1'b0;
            offer_valid <= 1'b0;
        end
    end

    // Count commands per port, one cycle after the grant
    // The counters sit with the status registers across the controller, so the grant is registered before it
    // reaches their enables and stays off the decision path.
    logic [PORTS-1:0] counted;

    always_ff @(posedge clk) begin
        counted <= rst ? '0 : grant;
        for (int p = 0; p < PORTS; p++) begin
            if (rst) command_count[p] <= '0;
            else if (counted[p]) command_count[p] <= command_count[p] + 1'b1;
        end
    end

`ifndef SYNTHESIS
    // Check that no decision meets a late charge
    always @(posedge clk) begin
        if (!rst && charge && (turn_grant || pass))
            $error("%m: shared-port decision in the cycle of a late charge");
    end
`endif

endmodule
