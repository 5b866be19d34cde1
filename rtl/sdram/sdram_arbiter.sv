// Six-port fixed-priority arbiter

module sdram_arbiter #(
    parameter int PORTS = 6,
    parameter bit [PORTS-1:0] PORT_WRITE = 6'b010110
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic [PORTS-1:0]       ready,
    input  logic [PORTS-1:0][23:0] address,
    input  logic [PORTS-1:0][5:0]  length,
    output logic [PORTS-1:0]       grant,
    output logic                   offer_valid,
    output logic [2:0]             offer_port,
    output logic                   offer_write,
    output logic [23:0]            offer_address,
    output logic [5:0]             offer_length,
    input  logic                   offer_taken,
    output logic [PORTS-1:0][31:0] command_count
);

    logic [PORTS-1:0] candidates;
    logic [PORTS-1:0] choice;
    logic             choice_valid;
    logic [2:0]       port;
    logic [23:0]      selected_address;
    logic [5:0]       selected_length;

    // Grant the lowest-numbered ready port while no command is on its way
    assign candidates = (offer_valid || choice_valid) ? '0 : ready;

    always_comb begin
        for (int p = 0; p < PORTS; p++) grant[p] = candidates[p] && (candidates & ((PORTS)'(1) << p) - 1'b1) == '0;
    end

    // Select the granted command one cycle later
    // Registering the one-hot choice keeps the priority logic and the select in separate cycles. The port still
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

    // Count commands per port
    always_ff @(posedge clk) begin
        for (int p = 0; p < PORTS; p++) begin
            if (rst) command_count[p] <= '0;
            else if (grant[p]) command_count[p] <= command_count[p] + 1'b1;
        end
    end

endmodule
