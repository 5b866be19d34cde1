// Lane line store

module lane_line_store
  import lane_pkg::*;
(
    input  logic            clk,
    input  logic            rst,
    input  logic            flush,

    input  logic            lw_valid,
    input  logic            lw_side,
    input  logic            lw_last,
    input  logic [63:0]     lw_data,
    output logic [1:0]      line_start,

    input  logic [1:0][8:0]  read_address,
    output logic [1:0][35:0] read_word_a,
    output logic [1:0][35:0] read_word_b
);

  // Pack four samples into the low bits of the 9-bit fields
  function automatic logic [35:0] pack_samples(input logic [31:0] samples);
    return {1'b0, samples[31:24], 1'b0, samples[23:16], 1'b0, samples[15:8], 1'b0, samples[7:0]};
  endfunction

  for (genvar side = 0; side < 2; side++) begin : g_side

    logic [6:0]  word_index;
    logic [1:0]  slot;
    logic        second_pending;
    logic [8:0]  second_address;
    logic [47:0] saved_samples;
    logic [8:0]  first_address;
    logic        write_now;

    logic        write_a;
    logic        write_b;
    logic [8:0]  address_a;
    logic [8:0]  address_b;
    logic [35:0] data_a;
    logic [35:0] data_b;

    // Reads never address a slot that is being written, so no collision logic is needed.
    (* no_rw_check *) logic [35:0] memory_a [512];
    (* no_rw_check *) logic [35:0] memory_b [512];

    assign write_now        = lw_valid && (lw_side == 1'(side));
    assign first_address    = slot_base(slot) + {1'b0, word_index, 1'b0};
    assign line_start[side] = write_now && (word_index == 7'd0);

    // Track word and slot of the line being written
    always_ff @(posedge clk) begin
      if (rst || flush) begin
        word_index     <= '0;
        slot           <= '0;
        second_pending <= 1'b0;
      end else begin
        second_pending <= write_now;
        if (write_now) begin
          second_address <= first_address;
          saved_samples  <= lw_data[63:16];
          if (lw_last) begin
            word_index <= '0;
            slot       <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
          end else begin
            word_index <= word_index + 7'd1;
          end
        end
      end
    end

    // Split each line word into two writes per EBR
    // A word 2m and B word 2m-1 go first, A word 2m+1 and B word 2m on the
    // next cycle. B word 2m-1 takes its low half from the previous line word,
    // so B word 159 (samples 638 to 641) is never written. No pair with
    // i <= 638 reads it.
    always_comb begin
      if (write_now) begin
        write_a   = 1'b1;
        address_a = first_address;
        data_a    = pack_samples(lw_data[31:0]);
        write_b   = (word_index != 7'd0);
        address_b = first_address - 9'd1;
        data_b    = pack_samples({lw_data[15:0], saved_samples[47:32]});
      end else begin
        write_a   = second_pending;
        address_a = second_address + 9'd1;
        data_a    = pack_samples(saved_samples[47:16]);
        write_b   = second_pending;
        address_b = second_address;
        data_b    = pack_samples(saved_samples[31:0]);
      end
    end

    // Write ports
    always_ff @(posedge clk) begin
      if (write_a) memory_a[address_a] <= data_a;
    end

    always_ff @(posedge clk) begin
      if (write_b) memory_b[address_b] <= data_b;
    end

    // Read ports
    always_ff @(posedge clk) begin
      read_word_a[side] <= memory_a[read_address[side]];
      read_word_b[side] <= memory_b[read_address[side]];
    end

  end

endmodule
