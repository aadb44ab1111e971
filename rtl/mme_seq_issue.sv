// Pre-issue queue, issue decision and launch registers
module mme_seq_issue (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run,
  input  logic [1:0]           new_valid,
  input  logic [1:0][12:0]     new_word,
  input  logic [1:0]           new_write,
  input  logic [1:0][1:0]      new_width,
  input  logic [1:0][2:0]      new_lane,
  input  logic [1:0][5:0]      new_id,
  input  logic [1:0]           new_end,
  input  logic [1:0]           new_final,
  input  logic [1:0][63:0]     operand_data,
  input  logic [2:0]           free_one_next,
  input  logic [2:0]           free_two_next,
  output logic [2:0]           pending_count,
  output logic [1:0]           issue_queue,
  output logic                 stop,
  output logic                 flush,
  output logic [1:0]           issue_read,
  output logic                 older_read,
  output logic [1:0][11:0]     issue_meta,
  output logic [1:0][1:0][1:0] launch_valid,
  output logic [1:0][1:0]      launch_write,
  output logic [1:0][1:0]      launch_forward,
  output logic [1:0][1:0]      launch_supersede,
  output logic [1:0][1:0][2:0] launch_sub,
  output logic [1:0][1:0][7:0] launch_row,
  output logic [1:0][1:0][2:0] launch_lane,
  output logic [1:0][1:0][1:0] launch_width,
  output logic [1:0][1:0][63:0] launch_data,
  output logic [1:0]           trace
);

  // Entry fields
  localparam int WORD = 0;
  localparam int WRITE = 13;
  localparam int WIDTH = 14;
  localparam int LANE = 16;
  localparam int ID = 19;
  localparam int LAST = 25;
  localparam int SAME = 26;
  localparam int FINAL = 27;
  localparam int ENTRY_BITS = 28;
  localparam int DEPTH = 6;

  // Decision copies: 0 and 1 the queue halves, 2 the operand and read-return queues, 3 launch and trace
  localparam int COPIES = 4;
  localparam int COPY_LOW = 0;
  localparam int COPY_HIGH = 1;
  localparam int COPY_QUEUE = 2;
  localparam int COPY_LAUNCH = 3;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_q;
  logic [2:0]                       count_q;
  logic [DEPTH-1:0]                 held_data_q;
  logic [DEPTH-1:0]                 held_flag_q;
  logic [1:0]                       record_valid_q;
  logic [1:0][12:0]                 record_word_q;
  logic                             run_q;

  logic [COPIES-1:0] ready0_q;
  logic [COPIES-1:0] ready1_q;
  logic [COPIES-1:0] read0_q;
  logic [COPIES-1:0] read1_q;
  logic [COPIES-1:0] free_one_q;
  logic [COPIES-1:0] free_two_q;

  logic [COPIES-1:0]      issue0;
  logic [COPIES-1:0]      issue1;
  logic [COPIES-1:0][2:0] shift;
  logic [COPIES-1:0][1:0] reads_issued;

  logic [1:0][ENTRY_BITS-1:0] arrival;
  logic [DEPTH-1:0]           entry_busy;
  logic [DEPTH-1:0]           entry_last;
  logic [DEPTH-1:0]           same_as_entry;
  logic [1:0]                 arrival_busy;
  logic [1:0]                 arrival_same;
  logic [7:0]                 total_held;
  logic [DEPTH-1:0]           held_next;
  logic [9:0]                 held_data;
  logic [9:0]                 held_flag;
  logic [7:0][ENTRY_BITS-1:0] combined;
  logic [7:0]                 combined_valid;
  logic [7:0]                 combined_busy;
  logic [7:0]                 combined_same;
  logic [7:0]                 combined_write;
  logic [2:0]                 combined_final;
  logic [2:0]                 stop_after;
  logic [2:0]                 count_total;
  logic [2:0]                 count_next;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_next;
  logic [2:0]                 ready0_next;
  logic [2:0]                 ready1_next;
  logic [2:0]                 read0_next;
  logic [2:0]                 read1_next;
  logic [1:0]                 record_match;
  logic [1:0]                 full_write;
  logic [1:0]                 narrow_write;

  // Match a sub-bank or word against the writes of the previous cycle
  function automatic logic busy_match(input logic [4:0] sub_bank, input logic [1:0] valid, input logic [1:0][12:0] word);
    busy_match = (valid[0] & (word[0][4:0] == sub_bank)) | (valid[1] & (word[1][4:0] == sub_bank));
  endfunction

  function automatic logic word_match(input logic [12:0] address, input logic [1:0] valid, input logic [1:0][12:0] word);
    word_match = (valid[0] & (word[0] == address)) | (valid[1] & (word[1] == address));
  endfunction

  // Issue decision, one copy for each group of loads
  for (genvar c = 0; c < COPIES; c++) begin : g_decision
    assign issue0[c] = ready0_q[c] & (~read0_q[c] | free_one_q[c]);
    assign issue1[c] = issue0[c] & ready1_q[c] & (~read1_q[c] | (read0_q[c] ? free_two_q[c] : free_one_q[c]));
    assign shift[c] = {issue1[c], issue0[c] & ~issue1[c], ~issue0[c]};
    assign reads_issued[c] = {1'b0, issue0[c] & read0_q[c]} + {1'b0, issue1[c] & read1_q[c]};
  end

  // Occupancy as a thermometer with two spare ones below entry 0: held[q + 2] is set when q < count
  assign held_data = {2'b00, held_data_q, 2'b11};
  assign held_flag = {2'b00, held_flag_q, 2'b11};

  // Compare each held entry and each new operation on its own, so that the occupancy only selects results
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry_compare
    assign entry_busy[i] = busy_match(entry_q[i][WORD +: 5], record_valid_q, record_word_q);
    assign entry_last[i] = held_flag[i + 2] & ~held_flag[i + 3];
    assign same_as_entry[i] = entry_last[i] & (new_word[0][4:0] == entry_q[i][WORD +: 5]);
  end

  for (genvar j = 0; j < 2; j++) begin : g_arrival_compare
    assign arrival_busy[j] = busy_match(new_word[j][4:0], record_valid_q, record_word_q);
  end

  assign arrival_same[0] = |same_as_entry;
  assign arrival_same[1] = new_word[1][4:0] == new_word[0][4:0];

  // New operations
  for (genvar i = 0; i < 2; i++) begin : g_arrival
    always_comb begin
      arrival[i] = '0;
      arrival[i][WORD +: 13] = new_word[i];
      arrival[i][WRITE] = new_write[i];
      arrival[i][WIDTH +: 2] = new_width[i];
      arrival[i][LANE +: 3] = new_lane[i];
      arrival[i][ID +: 6] = new_id[i];
      arrival[i][LAST] = new_end[i];
      arrival[i][SAME] = arrival_same[i];
      arrival[i][FINAL] = new_final[i];
    end
  end

  // Queue contents followed by the new operations
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      logic from_queue;
      logic first_new;
      logic second_new;

      from_queue = held_data[q + 2];
      first_new = held_data[q + 1] & ~held_data[q + 2] & new_valid[0];
      second_new = held_data[q] & ~held_data[q + 1] & new_valid[1];
      combined[q] = '0;
      if (from_queue) begin
        combined[q] = entry_q[q % DEPTH];
      end
      if (first_new) begin
        combined[q] = combined[q] | arrival[0];
      end
      if (second_new) begin
        combined[q] = combined[q] | arrival[1];
      end
    end
  end

  // Flags of the same positions, selected from the separate compares
  for (genvar q = 0; q < 8; q++) begin : g_position
    logic from_queue;
    logic first_new;
    logic second_new;

    assign from_queue = held_flag[q + 2];
    assign first_new = held_flag[q + 1] & ~held_flag[q + 2] & new_valid[0];
    assign second_new = held_flag[q] & ~held_flag[q + 1] & new_valid[1];
    assign combined_valid[q] = from_queue | first_new | second_new;
    assign combined_busy[q] = (from_queue & entry_busy[q % DEPTH]) | (first_new & arrival_busy[0]) | (second_new & arrival_busy[1]);
    assign combined_same[q] = (from_queue & entry_q[q % DEPTH][SAME]) | (first_new & arrival_same[0]) | (second_new & arrival_same[1]);
    assign combined_write[q] = (from_queue & entry_q[q % DEPTH][WRITE]) | (first_new & new_write[0]) | (second_new & new_write[1]);
    if (q < 3) begin : g_final
      assign combined_final[q] = (from_queue & entry_q[q][FINAL]) | (first_new & new_final[0]) | (second_new & new_final[1]);
    end
  end

  // Stop when the issued operations end with entry L-1 and RUN is clear
  assign stop_after[0] = 1'b0;
  assign stop_after[1] = entry_q[0][FINAL] & ~run_q;
  assign stop_after[2] = entry_q[1][FINAL] & ~run_q;

  // Next issue flags for each possible shift, all clear after a stop
  // Hold lane 1 behind entry L-1 while RUN is clear. The run input now is the
  // value that run_q holds in the issue cycle, so the check stays off the decision.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      ready0_next[s] = combined_valid[s] & ~combined_busy[s] & ~stop_after[s];
      ready1_next[s] = combined_valid[s + 1] & ~combined_busy[s + 1] & ~combined_same[s + 1] & ~(combined_final[s] & ~run) & ~stop_after[s];
      read0_next[s] = ~combined_write[s];
      read1_next[s] = ~combined_write[s + 1];
    end
  end

  // Shift the queue by the number issued
  for (genvar p = 0; p < DEPTH; p++) begin : g_shift
    always_comb begin
      entry_next[p] = '0;
      for (int s = 0; s < 3; s++) begin
        if (shift[(p < 3) ? COPY_LOW : COPY_HIGH][s]) begin
          entry_next[p] = entry_next[p] | combined[p + s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_q <= entry_next;
  end

  // Count after the new operations, then select by the number issued
  assign count_total = count_q + {2'b00, new_valid[0]} + {2'b00, new_valid[1]};

  always_comb begin
    count_next = '0;
    for (int s = 0; s < 3; s++) begin
      if (shift[COPY_HIGH][s] && !stop_after[s]) begin
        count_next = count_next | (count_total - 3'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_next;
    end
  end

  assign pending_count = count_q;

  // Occupancy thermometer after the new operations, then moved by the number issued
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      total_held[q] = 4'(q) < {1'b0, count_q} + {3'b000, new_valid[0]} + {3'b000, new_valid[1]};
    end
    for (int p = 0; p < DEPTH; p++) begin
      held_next[p] = (shift[COPY_HIGH][0] & total_held[p]) | (shift[COPY_HIGH][1] & ~stop_after[1] & total_held[p + 1]) | (shift[COPY_HIGH][2] & ~stop_after[2] & total_held[p + 2]);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_data_q <= '0;
      held_flag_q <= '0;
    end else begin
      held_data_q <= held_next;
      held_flag_q <= held_next;
    end
  end

  // Decision flags, one set for each copy
  for (genvar c = 0; c < COPIES; c++) begin : g_flags
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready0_q[c] <= 1'b0;
        ready1_q[c] <= 1'b0;
        read0_q[c] <= 1'b0;
        read1_q[c] <= 1'b0;
        free_one_q[c] <= 1'b1;
        free_two_q[c] <= 1'b1;
      end else begin
        ready0_q[c] <= |(shift[c] & ready0_next);
        ready1_q[c] <= |(shift[c] & ready1_next);
        read0_q[c] <= |(shift[c] & read0_next);
        read1_q[c] <= |(shift[c] & read1_next);
        free_one_q[c] <= free_one_next[reads_issued[c]];
        free_two_q[c] <= free_two_next[reads_issued[c]];
      end
    end
  end

  // Issue counts and read-return allocation
  assign issue_queue = {issue1[COPY_QUEUE], issue0[COPY_QUEUE] & ~issue1[COPY_QUEUE]};
  assign issue_read = {issue1[COPY_QUEUE] & read1_q[COPY_QUEUE], issue0[COPY_QUEUE] & read0_q[COPY_QUEUE]};

  assign older_read = ~entry_q[0][WRITE];

  for (genvar lane = 0; lane < 2; lane++) begin : g_meta
    assign issue_meta[lane] = {entry_q[lane][LAST], entry_q[lane][ID +: 6], entry_q[lane][WIDTH +: 2], entry_q[lane][LANE +: 3]};
  end

  // Tags from the writes of the previous cycle
  for (genvar lane = 0; lane < 2; lane++) begin : g_tag
    assign full_write[lane] = entry_q[lane][WRITE] & (entry_q[lane][WIDTH +: 2] == 2'd3);
    assign narrow_write[lane] = entry_q[lane][WRITE] & (entry_q[lane][WIDTH +: 2] != 2'd3);
    assign record_match[lane] = word_match(entry_q[lane][WORD +: 13], record_valid_q, record_word_q);
  end

  // Write record: the narrow writes issued in the previous cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q <= 2'b00;
    end else begin
      record_valid_q <= {issue1[COPY_LAUNCH] & narrow_write[1], issue0[COPY_LAUNCH] & narrow_write[0]};
    end
  end

  always_ff @(posedge clk) begin
    record_word_q[0] <= entry_q[0][WORD +: 13];
    record_word_q[1] <= entry_q[1][WORD +: 13];
  end

  // Launch registers, one copy for each side (0 west, 1 east)
  for (genvar side = 0; side < 2; side++) begin : g_side
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic lane_issue;
      logic lane_side;

      assign lane_issue = (lane == 0) ? issue0[COPY_LAUNCH] : issue1[COPY_LAUNCH];
      assign lane_side = entry_q[lane][WORD + 3] == 1'(side);

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          launch_valid[side][lane] <= 2'b00;
          launch_write[side][lane] <= 1'b0;
          launch_forward[side][lane] <= 1'b0;
          launch_supersede[side][lane] <= 1'b0;
        end else begin
          launch_valid[side][lane] <= {lane_issue & lane_side & entry_q[lane][WORD + 4], lane_issue & lane_side & ~entry_q[lane][WORD + 4]};
          launch_write[side][lane] <= entry_q[lane][WRITE];
          launch_forward[side][lane] <= record_match[lane] & ~full_write[lane];
          launch_supersede[side][lane] <= record_match[lane] & full_write[lane];
        end
      end

      (* keep *)
      always_ff @(posedge clk) begin
        launch_sub[side][lane] <= entry_q[lane][WORD +: 3];
        launch_row[side][lane] <= entry_q[lane][WORD + 5 +: 8];
        launch_lane[side][lane] <= entry_q[lane][LANE +: 3];
        launch_width[side][lane] <= entry_q[lane][WIDTH +: 2];
        launch_data[side][lane] <= operand_data[lane];
      end
    end
  end

  // Issue trace
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace <= 2'b00;
    end else begin
      trace <= {issue1[COPY_LAUNCH], issue0[COPY_LAUNCH]};
    end
  end

  // Stop, then empty the earlier stages in the next cycle
  assign stop = |(shift[COPY_LAUNCH] & stop_after);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      flush <= 1'b0;
    end else begin
      run_q <= run;
      flush <= stop;
    end
  end

endmodule
