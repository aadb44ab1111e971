// Decode and word address
module mme_seq_decode (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic [3:0]       queue_count,
  input  logic [1:0][11:0] queue_entry,
  input  logic [4:0]       operand_unread,
  input  logic [1:0][12:0] operand_offset,
  input  logic [2:0]       pending_count,
  output logic [1:0]       take_count,
  output logic [1:0]       desc_ce,
  output logic [1:0][5:0]  desc_addr,
  input  logic [1:0][27:0] desc_rdata,
  output logic [1:0]       new_valid,
  output logic [1:0][12:0] new_word,
  output logic [1:0]       new_write,
  output logic [1:0][1:0]  new_width,
  output logic [1:0][2:0]  new_lane,
  output logic [1:0][5:0]  new_id,
  output logic [1:0]       new_end,
  output logic [1:0]       new_final
);

  logic [1:0]       stage_valid_q;
  logic [1:0]       stage_write_q;
  logic [1:0][5:0]  stage_id_q;
  logic [1:0][2:0]  stage_slice_q;
  logic [1:0]       stage_end_q;
  logic [1:0]       stage_final_q;
  logic [1:0][12:0] stage_offset_q;

  logic [3:0] committed;
  logic       take_one;
  logic       take_two;

  // Take up to two operations, limited by the queues and the room left in the pre-issue queue
  assign committed = {1'b0, pending_count} + {3'b000, stage_valid_q[0]} + {3'b000, stage_valid_q[1]};
  assign take_one = ~flush & (queue_count >= 4'd1) & (operand_unread >= 5'd1) & (committed <= 4'd5);
  assign take_two = ~flush & (queue_count >= 4'd2) & (operand_unread >= 5'd2) & (committed <= 4'd4);
  assign take_count = {take_two, take_one & ~take_two};

  // Descriptor lookups, older operation through copy 0
  assign desc_ce = {take_two, take_one};
  assign desc_addr[0] = queue_entry[0][6:1];
  assign desc_addr[1] = queue_entry[1][6:1];

  // Decode stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 2'b00;
    end else begin
      stage_valid_q <= {take_two, take_one};
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_stage
    always_ff @(posedge clk) begin
      stage_write_q[i] <= queue_entry[i][0];
      stage_id_q[i] <= queue_entry[i][6:1];
      stage_slice_q[i] <= queue_entry[i][9:7];
      stage_end_q[i] <= queue_entry[i][10];
      stage_final_q[i] <= queue_entry[i][11];
      stage_offset_q[i] <= operand_offset[i];
    end
  end

  // Compute word addresses
  for (genvar i = 0; i < 2; i++) begin : g_word
    assign new_word[i] = desc_rdata[i][12:0] + (stage_offset_q[i] << desc_rdata[i][14:13]) + {10'b0, stage_slice_q[i]};
    assign new_lane[i] = desc_rdata[i][17:15];
    assign new_width[i] = desc_rdata[i][19:18];
  end

  // Drop the operations taken in the stop cycle
  assign new_valid = stage_valid_q & ~{2{flush}};
  assign new_write = stage_write_q;
  assign new_id = stage_id_q;
  assign new_end = stage_end_q;
  assign new_final = stage_final_q;

endmodule
