// Read-return queue and read output buffer
module mme_seq_rdq (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       issue_read,
  input  logic             older_read,
  input  logic [1:0][11:0] issue_meta,
  input  logic [1:0][63:0] return_west,
  input  logic [1:0][63:0] return_east,
  output logic [2:0]       free_one_next,
  output logic [2:0]       free_two_next,
  input  logic             rd_ready,
  output logic             rd_valid,
  output logic [143:0]     rd_data
);

  localparam int ENTRIES = 16;

  // Words return in the fifth cycle after issue
  localparam int RETURN_STAGES = 5;

  logic [11:0] meta_q [ENTRIES];
  logic [63:0] word_q [ENTRIES];
  logic [ENTRIES-1:0] has_word_q;
  logic [3:0]  alloc_q;
  logic [3:0]  alloc_next_q;
  logic [3:0]  head_q;
  logic [3:0]  head_next_q;
  logic [3:0]  lookup_q;
  logic [3:0]  lookup_next_q;
  logic [1:0][11:0] head_meta_q;
  logic [3:0]  head_third_q;
  logic [3:0]  head_fourth_q;
  logic [3:0][11:0] oldest_meta;
  logic [4:0]  occupancy_q;
  logic [RETURN_STAGES-1:0][1:0]      stage_valid_q;
  logic [RETURN_STAGES-1:0][1:0][3:0] stage_index_q;
  logic        full_q;
  logic [143:0] spare_q;

  logic [1:0][63:0] return_word;
  logic        form;
  logic        pair;
  logic [4:0]  popped;
  logic [4:0]  remaining;
  logic [4:0]  occupancy_next;
  logic [4:0][1:0] free_after;
  logic [1:0][71:0] slot;
  logic [143:0] beat;

  // Extract a memory's bytes from its word
  function automatic logic [63:0] extract(input logic [63:0] word, input logic [2:0] lane, input logic [1:0] width);
    logic [31:0] shifted;
    shifted = 32'(word >> {lane, 3'b000});
    case (width)
      2'd0: extract = {56'b0, shifted[7:0]};
      2'd1: extract = {48'b0, shifted[15:0]};
      2'd2: extract = {32'b0, shifted[31:0]};
      default: extract = word;
    endcase
  endfunction

  // Allocate entries at issue; write the next operations' fields ahead into free entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if ((occupancy_q <= 5'd15) && (alloc_q == 4'(i))) begin
        meta_q[i] <= older_read ? issue_meta[0] : issue_meta[1];
      end
      if ((occupancy_q <= 5'd14) && older_read && (alloc_next_q == 4'(i))) begin
        meta_q[i] <= issue_meta[1];
      end
    end
  end

  // Track each read until its word returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[RETURN_STAGES-2:0], issue_read};
    end
  end

  always_ff @(posedge clk) begin
    stage_index_q[0][0] <= alloc_q;
    stage_index_q[0][1] <= older_read ? alloc_next_q : alloc_q;
    for (int stage = 1; stage < RETURN_STAGES; stage++) begin
      stage_index_q[stage] <= stage_index_q[stage - 1];
    end
  end

  // Store returned words
  assign return_word[0] = return_west[0] | return_east[0];
  assign return_word[1] = return_west[1] | return_east[1];

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (stage_valid_q[RETURN_STAGES-1][lane] && (stage_index_q[RETURN_STAGES-1][lane] == 4'(i))) begin
          word_q[i] <= return_word[lane];
        end
      end
    end
  end

  // Output stage: the oldest entry, and the next one if its word is also here
  assign form = ~full_q & has_word_q[lookup_q];
  assign pair = form & has_word_q[lookup_next_q];

  assign slot[0] = form ? {1'b1, head_meta_q[0][11:5], extract(word_q[head_q], head_meta_q[0][2:0], head_meta_q[0][4:3])} : 72'b0;
  assign slot[1] = pair ? {1'b1, head_meta_q[1][11:5], extract(word_q[head_next_q], head_meta_q[1][2:0], head_meta_q[1][4:3])} : 72'b0;
  assign beat = {slot[1], slot[0]};

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_word_q <= '0;
      alloc_q <= 4'd0;
      alloc_next_q <= 4'd1;
      head_q <= 4'd0;
      head_next_q <= 4'd1;
      occupancy_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (stage_valid_q[RETURN_STAGES-1][lane] && (stage_index_q[RETURN_STAGES-1][lane] == 4'(i))) begin
            has_word_q[i] <= 1'b1;
          end
        end
        if ((form && (head_q == 4'(i))) || (pair && (head_next_q == 4'(i)))) begin
          has_word_q[i] <= 1'b0;
        end
      end
      alloc_q <= alloc_q + {2'b00, issue_read[1]} + {2'b00, issue_read[0]};
      alloc_next_q <= alloc_next_q + {2'b00, issue_read[1]} + {2'b00, issue_read[0]};
      head_q <= head_q + {2'b00, pair} + {2'b00, form};
      head_next_q <= head_next_q + {2'b00, pair} + {2'b00, form};
      occupancy_q <= occupancy_next;
    end
  end

  // Copy the head pointers for the word-present lookup, away from the data multiplexers
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_q <= 4'd0;
      lookup_next_q <= 4'd1;
    end else begin
      lookup_q <= lookup_q + {2'b00, pair} + {2'b00, form};
      lookup_next_q <= lookup_next_q + {2'b00, pair} + {2'b00, form};
    end
  end

  assign popped = {3'b000, pair} + {3'b000, form};

  // Copy the fields of the two oldest entries a cycle ahead, so that lane and width reach the byte select
  // from flops. Fields are final from the end of the issue cycle, five cycles before the word can leave.
  assign oldest_meta[0] = meta_q[head_q];
  assign oldest_meta[1] = meta_q[head_next_q];
  assign oldest_meta[2] = meta_q[head_third_q];
  assign oldest_meta[3] = meta_q[head_fourth_q];

  always_ff @(posedge clk) begin
    if (pair) begin
      head_meta_q[0] <= oldest_meta[2];
      head_meta_q[1] <= oldest_meta[3];
    end else if (form) begin
      head_meta_q[0] <= oldest_meta[1];
      head_meta_q[1] <= oldest_meta[2];
    end else begin
      head_meta_q[0] <= oldest_meta[0];
      head_meta_q[1] <= oldest_meta[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_third_q <= 4'd2;
      head_fourth_q <= 4'd3;
    end else begin
      head_third_q <= head_third_q + {2'b00, pair} + {2'b00, form};
      head_fourth_q <= head_fourth_q + {2'b00, pair} + {2'b00, form};
    end
  end
  assign remaining = occupancy_q - popped;
  assign occupancy_next = remaining + {3'b000, issue_read[1]} + {3'b000, issue_read[0]};

  // Free entries in the next cycle for each change of the occupancy (reads issued minus entries popped, plus 2)
  for (genvar change = 0; change < 5; change++) begin : g_free_after
    assign free_after[change][0] = {1'b0, occupancy_q} + 6'(change) <= 6'd17;
    assign free_after[change][1] = {1'b0, occupancy_q} + 6'(change) <= 6'd16;
  end

  // Select by the entries popped now, then leave the choice by reads issued to the decision
  for (genvar reads = 0; reads < 3; reads++) begin : g_free_next
    assign free_one_next[reads] = pair ? free_after[reads][0] : form ? free_after[reads + 1][0] : free_after[reads + 2][0];
    assign free_two_next[reads] = pair ? free_after[reads][1] : form ? free_after[reads + 1][1] : free_after[reads + 2][1];
  end

  // Output buffer: rd_data is the older beat and reads zero while empty, the spare holds a second beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (!rd_valid | rd_ready) begin
      rd_data <= full_q ? spare_q : beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!full_q) begin
      spare_q <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      full_q <= 1'b0;
    end else begin
      case ({rd_valid & rd_ready, form})
        2'b01: begin
          full_q <= rd_valid;
          rd_valid <= 1'b1;
        end
        2'b10: begin
          full_q <= 1'b0;
          rd_valid <= full_q;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
