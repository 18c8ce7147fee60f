// March C- engine for the reorder buffer

module hge_reorder_bist #(
  parameter int MACROS = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,

  output logic                   active,
  output logic                   write_enable,
  output logic [5:0]             write_address,
  output logic                   write_bit,
  output logic                   read_enable,
  output logic [5:0]             read_address,
  input  logic [MACROS-1:0][63:0] read_data,

  output logic                   done,
  output logic [MACROS-1:0]      fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       sequencing;
  logic       element_gap;
  logic [2:0] element;
  logic [5:0] address;
  logic       element_reads;
  logic       element_writes;
  logic       element_down;
  logic       element_read_value;
  logic       element_write_value;
  logic       last_address;
  logic [5:0] first_address;

  logic       op_valid;
  logic       op_writes;
  logic       op_read_value;
  logic       op_write_value;
  logic       check;
  logic       expect_bit;

  // Decode the March C- element
  always_comb begin
    unique case (element)
      3'd0:    {element_reads, element_writes, element_down, element_read_value, element_write_value} = 5'b01000;
      3'd1:    {element_reads, element_writes, element_down, element_read_value, element_write_value} = 5'b11001;
      3'd2:    {element_reads, element_writes, element_down, element_read_value, element_write_value} = 5'b11010;
      3'd3:    {element_reads, element_writes, element_down, element_read_value, element_write_value} = 5'b11101;
      3'd4:    {element_reads, element_writes, element_down, element_read_value, element_write_value} = 5'b11110;
      default: {element_reads, element_writes, element_down, element_read_value, element_write_value} = 5'b10000;
    endcase
  end

  assign last_address = element_down ? (address == 6'd0) : (address == 6'd63);
  assign first_address = (element == 3'd2 || element == 3'd3) ? 6'd63 : 6'd0;

  // Step through addresses and elements
  // Leave one idle cycle after each element, because the next element can read the word
  // that the trailing write of this one is still writing.
  always_ff @(posedge clk) begin
    if (rst) begin
      sequencing <= 1'b0;
      element_gap <= 1'b0;
      element <= 3'd0;
      address <= 6'd0;
    end else if (start) begin
      sequencing <= 1'b1;
      element_gap <= 1'b0;
      element <= 3'd0;
      address <= 6'd0;
    end else if (sequencing) begin
      if (element_gap) begin
        element_gap <= 1'b0;
      end else if (last_address) begin
        element_gap <= 1'b1;
        address <= first_address;
        element <= element + 3'd1;
        sequencing <= (element != LAST_ELEMENT);
      end else if (element_down) begin
        address <= address - 6'd1;
      end else begin
        address <= address + 6'd1;
      end
    end
  end

  // Issue the read, then the write one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      read_enable <= 1'b0;
      write_enable <= 1'b0;
      check <= 1'b0;
    end else begin
      op_valid <= sequencing && !element_gap;
      read_enable <= sequencing && !element_gap && element_reads;
      write_enable <= op_valid && op_writes;
      check <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= address;
    op_writes <= element_writes;
    op_read_value <= element_read_value;
    op_write_value <= element_write_value;
    write_address <= read_address;
    write_bit <= op_write_value;
    expect_bit <= op_read_value;
  end

  // Compare every macro against the background
  // Reduce each word to all-ones and any-one before the expected bit is applied, so that
  // expect_bit drives eight gates and not 512.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      fail <= '0;
    end else if (check) begin
      for (int m = 0; m < MACROS; m++) begin
        if (expect_bit ? !(&read_data[m]) : (|read_data[m])) begin
          fail[m] <= 1'b1;
        end
      end
    end
  end

  // Finish once the pipeline is empty
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      done <= 1'b0;
    end else if (active && !sequencing && !op_valid && !write_enable && !check) begin
      active <= 1'b0;
      done <= 1'b1;
    end
  end

endmodule
