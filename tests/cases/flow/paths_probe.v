// Path report probe

module paths_probe (
    input  wire        clk,
    input  wire        clk2,
    input  wire [7:0]  din,
    input  wire [3:0]  sel,
    output reg  [15:0] dout,
    output reg  [7:0]  dout2
);
    reg [7:0]  a, b, c, late;
    reg [31:0] count;
    reg [15:0] product;
    reg [7:0]  block [0:1023];
    reg [7:0]  small [0:15];
    reg [9:0]  write_address, read_address;
    reg [7:0]  read_data, small_data;
    reg [63:0] shift;
    reg [7:0]  picked;
    reg [7:0]  slow;

    // Registers, adders, a multiplier, block and distributed RAM, wide muxes
    always @(posedge clk) begin
        a <= din;
        b <= a ^ {b[6:0], b[7]};
        c <= b + a;
        count <= count + {24'd0, c};
        product <= a * b;
        shift <= {shift[55:0], c};
        picked <= shift[{sel, c[1:0]} +: 8];
        block[write_address] <= c;
        write_address <= write_address + 1;
        read_address <= count[9:0];
        read_data <= block[read_address];
        small[c[3:0]] <= b;
        small_data <= small[a[3:0]];
        dout <= product + {read_data, picked} + count[31:16] + {8'd0, small_data} + {8'd0, late};
    end

    // Half-cycle path to a falling-edge register
    always @(negedge clk)
        late <= c + b;

    // Second clock, crossing from the first
    always @(posedge clk2) begin
        slow <= {slow[6:0], dout[0]} ^ din;
        dout2 <= slow + dout[15:8];
    end
endmodule
