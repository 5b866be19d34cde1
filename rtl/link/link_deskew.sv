// Lane deskew on the start column

module link_deskew
  import link_pkg::*;
#(
  parameter int SKEW_LIMIT = 24
) (
  input  logic                  link_clk,
  input  logic                  link_rst,
  input  logic                  lanes_aligned,
  input  logic [LANES-1:0]      code_valid,
  input  logic [LANES-1:0][9:0] code,
  input  logic [LANES-1:0]      code_start,
  input  logic [LANES-1:0]      code_stop,
  output logic                  column_valid,
  output logic [LANES-1:0][9:0] column,
  output logic                  line_abort,
  output logic                  skew_error
);

  localparam int DEPTH = 16;
  localparam int WAIT_BITS = $clog2(SKEW_LIMIT + 1);

  typedef enum logic {
    HUNT,
    LINE
  } state_t;

  state_t                state;
  logic [WAIT_BITS-1:0]  wait_count;
  logic [LANES-1:0]      empty;
  logic [LANES-1:0]      nearly_full;
  logic [LANES-1:0]      head_start;
  logic [LANES-1:0]      head_stop;
  logic [LANES-1:0]      pop;
  logic [LANES-1:0][9:0] head;
  logic [LANES-1:0]      between;
  logic [LANES-1:0]      started;

  // Lane FIFOs with a registered head, so the pop decision starts from flops rather
  // than from the distributed RAM read.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [11:0] storage [DEPTH];
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [4:0]  stored;
    logic        write;
    logic        fetch;
    logic        head_empty;
    logic [11:0] head_entry;

    assign write = code_valid[lane] && stored != 5'(DEPTH);
    assign empty[lane] = head_empty;
    assign fetch = stored != 5'd0 && (head_empty || pop[lane]);
    assign nearly_full[lane] = stored >= 5'(DEPTH - 2);

    always_ff @(posedge link_clk) begin
      if (write) storage[write_pointer] <= {code_stop[lane], code_start[lane], code[lane]};
    end

    always_ff @(posedge link_clk or posedge link_rst) begin
      if (link_rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
        stored <= '0;
        head_empty <= 1'b1;
      end else if (!lanes_aligned) begin
        write_pointer <= '0;
        read_pointer <= '0;
        stored <= '0;
        head_empty <= 1'b1;
      end else begin
        if (write) write_pointer <= write_pointer + 1'b1;
        if (fetch) read_pointer <= read_pointer + 1'b1;
        if (write && !fetch) stored <= stored + 1'b1;
        else if (!write && fetch) stored <= stored - 1'b1;
        if (fetch) head_empty <= 1'b0;
        else if (pop[lane]) head_empty <= 1'b1;
      end
    end

    always_ff @(posedge link_clk) begin
      if (fetch) head_entry <= storage[read_pointer];
    end

    assign head[lane] = head_entry[9:0];
    assign head_stop[lane] = head_entry[11];
    assign head_start[lane] = !empty[lane] && head_entry[10];
  end

  // pop decision
  logic [LANES-1:0] holding;
  logic all_ready;
  logic all_start;
  logic take_column;
  logic give_up;

  // A lane that is not between lines is still passing the line the deskew gave up on, so it
  // holds no start column.
  assign holding = head_start & between;
  assign all_ready = empty == '0;
  assign all_start = holding == '1;

  // Take a column at most every other cycle, which leaves two cycles for each column
  // downstream. The lanes deliver 0.4 columns a cycle, and the FIFOs absorb the difference.
  assign take_column = !column_valid && (state == HUNT ? all_start : all_ready);
  assign give_up = state == HUNT && !all_start && holding != '0
                && wait_count == WAIT_BITS'(SKEW_LIMIT - 1);

  always_comb begin
    if (take_column) pop = '1;
    else if (state == HUNT) pop = ~empty & (~holding | {LANES{give_up}});
    else pop = '0;
  end

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      state <= HUNT;
      wait_count <= '0;
      between <= '1;
      started <= '0;
      column_valid <= 1'b0;
      line_abort <= 1'b0;
      skew_error <= 1'b0;
    end else begin
      column_valid <= lanes_aligned && take_column;
      line_abort <= 1'b0;
      skew_error <= 1'b0;

      if (!lanes_aligned) begin
        if (state == LINE) line_abort <= 1'b1;
        state <= HUNT;
        wait_count <= '0;
        between <= '1;
        started <= '0;
      end else if (state == HUNT) begin
        // hold the lanes that show a start until every lane does
        if (all_start) begin
          if (take_column) state <= LINE;
          wait_count <= '0;
        end else if (holding != '0) begin
          wait_count <= wait_count + 1'b1;
        end else begin
          wait_count <= '0;
        end

        // Give up on a line once, then pass every lane to the end of that line. A lane
        // still showing idles must first pass a start or data code.
        for (int lane = 0; lane < LANES; lane++) begin
          if (pop[lane] && !between[lane]) begin
            if (!head_stop[lane]) started[lane] <= 1'b1;
            else if (started[lane]) between[lane] <= 1'b1;
          end
        end

        if (give_up) begin
          wait_count <= '0;
          if (between == '1) begin
            skew_error <= 1'b1;
            between <= '0;
            started <= ~empty & ~head_stop;
          end else begin
            // A lane is still in the lost line while the next start column waits. Drop that
            // start as well, and the next line is counted when its own hunt gives up.
            between <= '1;
          end
        end
      end else begin
        // pop in lock step until the end or an idle column
        if (take_column) begin
          if (head_stop != '0) state <= HUNT;
        end else if (!all_ready && nearly_full != '0) begin
          line_abort <= 1'b1;
          state <= HUNT;
        end
      end
    end
  end

  always_ff @(posedge link_clk) begin
    if (take_column) column <= head;
  end

endmodule
