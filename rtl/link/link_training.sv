// Lane input delay training

module link_training
  import link_pkg::*;
#(
  parameter int SETTLE_CYCLES = 8,
  parameter int MEASURE_PERIODS = 3,
  parameter int MINIMUM_EYE = 8,
  parameter int ALIGN_TIMEOUT = 4096
) (
  input  logic                           link_clk,
  input  logic                           link_rst,
  input  logic [LANES-1:0][3:0]          lane_bits,
  input  logic [LANES-1:0]               aligned,
  output logic [LANES-1:0]               delay_loadn,
  output logic [LANES-1:0]               delay_move,
  output logic [LANES-1:0]               delay_direction,
  output logic [LANES-1:0][TAP_BITS-1:0] window_end,
  output logic [LANES-1:0][TAP_BITS:0]   window_width,
  output logic                           trained
);

  localparam int TAP_LAST = (1 << TAP_BITS) - 1;
  localparam int MEASURE_CYCLES = 5 * MEASURE_PERIODS;
  localparam int WAIT_BITS = $clog2(SETTLE_CYCLES + MEASURE_CYCLES + 1);
  localparam int TIMEOUT_BITS = $clog2(ALIGN_TIMEOUT + 1);

  typedef enum logic [2:0] {
    LOAD,
    SETTLE,
    MEASURE,
    EVALUATE,
    CHECK,
    WALK,
    WALK_RELEASE,
    DONE
  } state_t;

  state_t                  state;
  logic [WAIT_BITS-1:0]    wait_count;
  logic [2:0]              phase;
  logic [TAP_BITS-1:0]     sweep_tap;
  logic [TIMEOUT_BITS-1:0] timeout;
  logic                    measure_end;
  logic                    last_tap;
  logic [LANES-1:0]        eye_too_small;
  logic [LANES-1:0]        moving;

  // The idle stream repeats every 20 bits, which is five words, so phase 0 of this counter
  // always meets the same part of the pattern.
  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) phase <= '0;
    else phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
  end

  assign measure_end = state == MEASURE && wait_count == WAIT_BITS'(MEASURE_CYCLES - 1);
  assign last_tap = sweep_tap == TAP_BITS'(TAP_LAST);

  // shared sweep
  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      state <= LOAD;
      wait_count <= '0;
      sweep_tap <= '0;
      timeout <= '0;
      trained <= 1'b0;
    end else begin
      case (state)
        // return every delay to tap 0
        LOAD: begin
          trained <= 1'b0;
          sweep_tap <= '0;
          wait_count <= wait_count + 1'b1;
          if (wait_count == 3) begin
            wait_count <= '0;
            state <= SETTLE;
          end
        end

        // flush samples taken while the delays moved, then start on phase 0
        SETTLE: begin
          if (wait_count != WAIT_BITS'(SETTLE_CYCLES)) begin
            wait_count <= wait_count + 1'b1;
          end else if (phase == 3'd0) begin
            wait_count <= '0;
            state <= MEASURE;
          end
        end

        MEASURE: begin
          wait_count <= wait_count + 1'b1;
          if (measure_end) begin
            wait_count <= '0;
            state <= EVALUATE;
          end
        end

        // The next tap is already moving, so a tap takes 25 cycles with the default
        // settings, five whole pattern periods, and the phase wait never adds a cycle.
        EVALUATE: begin
          if (!last_tap) begin
            sweep_tap <= sweep_tap + 1'b1;
            state <= SETTLE;
          end else begin
            state <= CHECK;
          end
        end

        // retry a sweep that found no usable window
        CHECK: begin
          if (eye_too_small != '0) state <= LOAD;
          else state <= WALK;
        end

        // Walk back from the last tap until every lane reaches the middle of its own
        // widest window.
        WALK: begin
          if (moving == '0) begin
            trained <= 1'b1;
            timeout <= '0;
            state <= DONE;
          end else begin
            state <= WALK_RELEASE;
          end
        end

        WALK_RELEASE: begin
          sweep_tap <= sweep_tap - 1'b1;
          state <= WALK;
        end

        // retrain when the lanes do not align in time
        DONE: begin
          if (aligned == '1) begin
            timeout <= '0;
          end else begin
            timeout <= timeout + 1'b1;
            if (timeout == TIMEOUT_BITS'(ALIGN_TIMEOUT)) begin
              wait_count <= '0;
              state <= LOAD;
            end
          end
        end

        default: state <= LOAD;
      endcase
    end
  end

  // per-lane window search
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [19:0]         history;
    logic                mismatch;
    logic [7:0]          run_signature;
    logic [TAP_BITS:0]   run_length;
    logic [TAP_BITS-1:0] best_end;
    logic [TAP_BITS:0]   best_length;
    logic [TAP_BITS-1:0] park_tap;
    logic                stable;
    logic [TAP_BITS:0]   next_length;
    logic                parked;
    logic                arrived;

    always_ff @(posedge link_clk) history <= {history[15:0], lane_bits[lane]};

    // A window is a run of taps that sample the pattern without change. Eight bits of the
    // pattern always hold a transition, so they show a one-bit slip of the sampling point.
    assign stable = !mismatch && lane_bits[lane] == history[19:16];
    assign next_length = !stable ? '0
                       : (run_length != '0 && history[7:0] == run_signature) ? run_length + 1'b1
                       : (TAP_BITS + 1)'(1);
    assign eye_too_small[lane] = best_length < (TAP_BITS + 1)'(MINIMUM_EYE);
    assign arrived = sweep_tap == park_tap;
    assign moving[lane] = !parked && !arrived;
    assign window_end[lane] = best_end;
    assign window_width[lane] = best_length;

    always_ff @(posedge link_clk or posedge link_rst) begin
      if (link_rst) begin
        mismatch <= 1'b0;
        parked <= 1'b0;
        run_signature <= '0;
        run_length <= '0;
        best_end <= '0;
        best_length <= '0;
        park_tap <= '0;
        delay_loadn[lane] <= 1'b0;
        delay_move[lane] <= 1'b0;
        delay_direction[lane] <= 1'b0;
      end else begin
        delay_move[lane] <= 1'b0;

        case (state)
          LOAD: begin
            delay_loadn[lane] <= wait_count == 3;
            delay_direction[lane] <= 1'b0;
            run_length <= '0;
            best_end <= '0;
            best_length <= '0;
          end

          SETTLE: mismatch <= 1'b0;

          // Compare every word with the word one pattern period earlier. Step to the next
          // tap on the last word, because the words still in flight were taken before the
          // move, and set the direction instead after the last tap, well before the walk.
          MEASURE: begin
            if (lane_bits[lane] != history[19:16]) mismatch <= 1'b1;
            if (measure_end) begin
              run_signature <= history[7:0];
              run_length <= next_length;
              if (!last_tap) delay_move[lane] <= 1'b1;
              else delay_direction[lane] <= 1'b1;
            end
          end

          // keep the widest run, a cycle later to keep the comparison off the run update
          EVALUATE: begin
            parked <= 1'b0;
            if (run_length > best_length) begin
              best_end <= sweep_tap;
              best_length <= run_length;
            end
          end

          // park half the widest window below its end
          CHECK: park_tap <= best_end - best_length[TAP_BITS:1];

          // Park for good on arrival, because the shared count runs on past this lane.
          WALK: begin
            if (moving[lane]) delay_move[lane] <= 1'b1;
            if (arrived) parked <= 1'b1;
          end

          default: ;
        endcase
      end
    end
  end

endmodule
