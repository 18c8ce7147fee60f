// Index unit

module hge_slice_index
  import hge_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     enable,
  input  logic                                     scaled_valid,
  input  logic [1:0]                               scaled_level,
  input  logic                                     scaled_last,
  input  logic [SLOT_W-1:0]                        scaled_slot,
  input  logic [1:0]                               scaled_scale,
  input  logic                                     scaled_dense,
  input  logic [HASH_LOG_W-1:0]                    scaled_hash_log,
  input  logic [2:0][COORD_W-2:0]                  corner,
  input  logic [2:0][7:0]                          fraction,
  output logic                                     request_valid,
  output logic [1:0]                               request_level,
  output logic                                     request_last,
  output logic [SLOT_W-1:0]                        request_slot,
  output logic [2:0]                               request_parity,
  output logic [2:0][7:0]                          request_fraction,
  output logic [NUM_BANKS-1:0][5:0]                request_word,
  output logic [NUM_BANKS-1:0][ENTRY_SELECT_W-1:0] request_entry
);

  typedef logic [BANK_INDEX_W-1:0] index_t;

  index_t [2:0] half;
  index_t [2:0] term_low;
  index_t [2:0] term_high;
  index_t       mask;

  logic         index_dense;
  index_t       index_mask;
  index_t [2:0] index_low;
  index_t [2:0] index_high;

  // halve the lower corner
  for (genvar axis = 0; axis < 3; axis++) begin : g_half
    assign half[axis] = corner[axis][BANK_INDEX_W:1];
  end

  // form the per-axis terms of a dense or hashed index
  always_comb begin
    term_low[0] = half[0];
    term_high[0] = half[0] + index_t'(1);
    if (scaled_dense) begin
      case (scaled_scale)
        2'd0: begin
          term_low[1] = half[1];
          term_high[1] = half[1] + index_t'(1);
          term_low[2] = half[2];
          term_high[2] = half[2] + index_t'(1);
        end
        2'd1: begin
          term_low[1] = index_t'(half[1] * index_t'(2));
          term_high[1] = index_t'(half[1] * index_t'(2) + index_t'(2));
          term_low[2] = index_t'(half[2] * index_t'(4));
          term_high[2] = index_t'(half[2] * index_t'(4) + index_t'(4));
        end
        2'd2: begin
          term_low[1] = index_t'(half[1] * index_t'(3));
          term_high[1] = index_t'(half[1] * index_t'(3) + index_t'(3));
          term_low[2] = index_t'(half[2] * index_t'(9));
          term_high[2] = index_t'(half[2] * index_t'(9) + index_t'(9));
        end
        default: begin
          term_low[1] = index_t'(half[1] * index_t'(5));
          term_high[1] = index_t'(half[1] * index_t'(5) + index_t'(5));
          term_low[2] = index_t'(half[2] * index_t'(25));
          term_high[2] = index_t'(half[2] * index_t'(25) + index_t'(25));
        end
      endcase
    end else begin
      term_low[1] = index_t'(half[1] * HASH_PRIME_Y[BANK_INDEX_W-1:0]);
      term_high[1] = index_t'(half[1] * HASH_PRIME_Y[BANK_INDEX_W-1:0] + HASH_PRIME_Y[BANK_INDEX_W-1:0]);
      term_low[2] = index_t'(half[2] * HASH_PRIME_Z[BANK_INDEX_W-1:0]);
      term_high[2] = index_t'(half[2] * HASH_PRIME_Z[BANK_INDEX_W-1:0] + HASH_PRIME_Z[BANK_INDEX_W-1:0]);
    end
  end

  // keep t - 3 index bits of a hashed level
  always_comb begin
    if (scaled_dense || scaled_hash_log >= 4'(HASH_LOG_MAX)) begin
      mask = '1;
    end else if (scaled_hash_log <= 4'(HASH_LOG_MIN)) begin
      mask = '0;
    end else begin
      mask = index_t'(((BANK_INDEX_W+1)'(1) << (scaled_hash_log - 4'(HASH_LOG_MIN))) - (BANK_INDEX_W+1)'(1));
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
      index_t [2:0] term;
      index_t       bank_index;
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
      request_word[bank] = bank_index[BANK_INDEX_W-1:ENTRY_SELECT_W];
      request_entry[bank] = bank_index[ENTRY_SELECT_W-1:0];
    end
  end

endmodule
