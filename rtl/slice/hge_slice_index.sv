// Index unit

module hge_slice_index
  import hge_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          enable,
  input  logic                          scaled_valid,
  input  logic [1:0]                    scaled_level,
  input  logic                          scaled_last,
  input  logic [SLOT_W-1:0]             scaled_slot,
  input  logic [1:0]                    scaled_scale,
  input  logic                          scaled_dense,
  input  logic [HASH_LOG_W-1:0]         scaled_hash_log,
  input  logic [2:0][COORD_W-2:0]       corner,
  input  logic [2:0][7:0]               fraction,
  output logic                          request_valid,
  output logic [1:0]                    request_level,
  output logic                          request_last,
  output logic [SLOT_W-1:0]             request_slot,
  output logic [2:0]                    request_parity,
  output logic [2:0][7:0]               request_fraction,
  output logic [NUM_BANKS-1:0][5:0]     request_word,
  output logic [NUM_BANKS-1:0][1:0]     request_entry
);

  logic [2:0][7:0] half;
  logic [2:0][7:0] term_low;
  logic [2:0][7:0] term_high;
  logic [7:0]      mask;

  logic            index_dense;
  logic [7:0]      index_mask;
  logic [2:0][7:0] index_low;
  logic [2:0][7:0] index_high;

  // halve the lower corner
  for (genvar axis = 0; axis < 3; axis++) begin : g_half
    assign half[axis] = corner[axis][8:1];
  end

  // form the per-axis terms of a dense or hashed index
  always_comb begin
    term_low[0] = half[0];
    term_high[0] = half[0] + 8'd1;
    if (scaled_dense) begin
      case (scaled_scale)
        2'd0: begin
          term_low[1] = half[1];
          term_high[1] = half[1] + 8'd1;
          term_low[2] = half[2];
          term_high[2] = half[2] + 8'd1;
        end
        2'd1: begin
          term_low[1] = 8'(half[1] * 8'd2);
          term_high[1] = 8'(half[1] * 8'd2 + 8'd2);
          term_low[2] = 8'(half[2] * 8'd4);
          term_high[2] = 8'(half[2] * 8'd4 + 8'd4);
        end
        2'd2: begin
          term_low[1] = 8'(half[1] * 8'd3);
          term_high[1] = 8'(half[1] * 8'd3 + 8'd3);
          term_low[2] = 8'(half[2] * 8'd9);
          term_high[2] = 8'(half[2] * 8'd9 + 8'd9);
        end
        default: begin
          term_low[1] = 8'(half[1] * 8'd5);
          term_high[1] = 8'(half[1] * 8'd5 + 8'd5);
          term_low[2] = 8'(half[2] * 8'd25);
          term_high[2] = 8'(half[2] * 8'd25 + 8'd25);
        end
      endcase
    end else begin
      term_low[1] = 8'(half[1] * HASH_PRIME_Y[7:0]);
      term_high[1] = 8'(half[1] * HASH_PRIME_Y[7:0] + HASH_PRIME_Y[7:0]);
      term_low[2] = 8'(half[2] * HASH_PRIME_Z[7:0]);
      term_high[2] = 8'(half[2] * HASH_PRIME_Z[7:0] + HASH_PRIME_Z[7:0]);
    end
  end

  // keep t - 3 index bits of a hashed level
  always_comb begin
    if (scaled_dense || scaled_hash_log >= 4'(HASH_LOG_MAX)) begin
      mask = 8'hff;
    end else if (scaled_hash_log <= 4'(HASH_LOG_MIN)) begin
      mask = 8'h00;
    end else begin
      mask = 8'((9'd1 << (scaled_hash_log - 4'(HASH_LOG_MIN))) - 9'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (enable) begin
      request_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      request_level <= scaled_level;
      request_last <= scaled_last;
      request_slot <= scaled_slot;
      request_fraction <= fraction;
      index_dense <= scaled_dense;
      index_mask <= mask;
      index_low <= term_low;
      index_high <= term_high;
      for (int axis = 0; axis < 3; axis++) begin
        request_parity[axis] <= corner[axis][0];
      end
    end
  end

  // combine the terms for the corner held by each bank
  // Bank bit 0 picks the upper corner on an axis when it differs from the lower corner's parity,
  // and the halved coordinate then moves up only if the lower corner is odd.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic [2:0][7:0] term;
      logic [7:0]      bank_index;
      for (int axis = 0; axis < 3; axis++) begin
        if (request_parity[axis] && !bank[axis]) begin
          term[axis] = index_high[axis];
        end else begin
          term[axis] = index_low[axis];
        end
      end
      if (index_dense) begin
        bank_index = term[0] + term[1] + term[2];
      end else begin
        bank_index = (term[0] ^ term[1] ^ term[2]) & index_mask;
      end
      request_word[bank] = bank_index[7:2];
      request_entry[bank] = bank_index[1:0];
    end
  end

endmodule
