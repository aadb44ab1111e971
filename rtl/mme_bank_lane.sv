// Bank lane input and alignment

module mme_bank_lane (
  input  logic        clk,
  input  logic        reset_n,

  // Lane pins
  input  logic        in_valid,
  input  logic        in_write,
  input  logic        in_fwd,
  input  logic        in_sup,
  input  logic [2:0]  in_sub,
  input  logic [7:0]  in_row,
  input  logic [2:0]  in_lane,
  input  logic [1:0]  in_width,
  input  logic [63:0] in_wdata,

  // Steering stage
  output logic [7:0]  hit,
  output logic [7:0]  access,
  output logic [7:0]  supersede,
  output logic        full_write,
  output logic [7:0]  row,
  output logic [63:0] wdata,

  // Merge stage
  output logic [7:0]  read_select,
  output logic [7:0]  merge_select,
  output logic [7:0]  forward_select,
  output logic [7:0]  merge_row,
  output logic [63:0] aligned_data,
  output logic [7:0]  byte_mask
);

  logic       valid;
  logic       write;
  logic       forward;
  logic       sup;
  logic [2:0] sub;
  logic [2:0] lane;
  logic [1:0] width;
  logic       narrow_write;
  logic [7:0] width_mask;

  // Register the lane at the pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    write <= in_write;
    forward <= in_fwd;
    sup <= in_sup;
    sub <= in_sub;
    row <= in_row;
    lane <= in_lane;
    width <= in_width;
    wdata <= in_wdata;
  end

  // Decode the sub-bank
  assign full_write = write && (width == 2'd3);
  assign narrow_write = write && (width != 2'd3);

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      hit[s] = valid && (sub == s[2:0]);
    end
  end

  // Skip the SRAM read when the word comes from the write buffer
  assign access = hit & {8{full_write || !forward}};
  assign supersede = hit & {8{sup}};

  // Build the byte mask of a narrow write
  always_comb begin
    case (width)
      2'd0:    width_mask = 8'h01;
      2'd1:    width_mask = 8'h03;
      default: width_mask = 8'h0f;
    endcase
  end

  // Load the merge stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_select <= 8'd0;
      merge_select <= 8'd0;
    end else begin
      read_select <= hit & {8{!write}};
      merge_select <= hit & {8{narrow_write}};
    end
  end

  always_ff @(posedge clk) begin
    forward_select <= hit & {8{forward}};
    merge_row <= row;
    aligned_data <= wdata << {lane, 3'b000};
    byte_mask <= width_mask << lane;
  end

endmodule
