// MBIST control

module hge_mbist_control
  import hge_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               start,
  input  logic                               datapath_idle,

  output logic                               launch,
  input  logic [NUM_SLICES-1:0]              slice_done,
  input  logic [NUM_SLICES-1:0][NUM_BANKS-1:0] slice_fail,
  input  logic                               engine_done,
  input  logic [2*NUM_SLICES-1:0]            engine_fail,

  output logic                               running,
  output logic                               done,
  output logic [MBIST_MACROS-1:0]            fail
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    TEST
  } bist_state_t;

  bist_state_t state;
  logic        finished;

  // Ignore the done flags in the launch cycle, where they still hold the previous run's value.
  // Every engine clears its own at the launch edge.
  assign finished = !launch && engine_done && (&slice_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      launch <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      launch <= 1'b0;
      unique case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            running <= 1'b1;
            done <= 1'b0;
            fail <= '0;
          end
        end
        DRAIN: begin
          if (datapath_idle) begin
            state <= TEST;
            launch <= 1'b1;
          end
        end
        default: begin
          if (finished) begin
            state <= IDLE;
            running <= 1'b0;
            done <= 1'b1;
            fail <= {engine_fail, slice_fail};
          end
        end
      endcase
    end
  end

endmodule
