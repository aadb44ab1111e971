// Program fetch and fetch queue
module mme_seq_fetch (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run,
  input  logic            stop,
  input  logic            flush,
  input  logic [10:0]     length,
  input  logic [2:0][10:0] head_entry,
  output logic            fetch_read,
  output logic [7:0]      fetch_addr0,
  output logic [7:0]      fetch_addr1,
  // Bits 31:11 of each entry are reserved and never fetched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]     prog_rdata0,
  input  logic [63:0]     prog_rdata1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]      take_count,
  output logic [3:0]      queue_count,
  output logic [1:0][11:0] queue_entry,
  output logic            busy
);

  localparam int QUEUE_DEPTH = 12;

  // Group sources: 0-3 the two words in entry order, 4-6 head entries 0-2
  localparam int SOURCES = 7;

  logic                        fetch_on_q;
  logic [9:0]                  pointer_q;
  logic [10:0]                 remain_q;
  logic [3:0][10:0]            length_less_q;
  logic [2:0]                  group_size_q;
  logic                        group_prog1_first_q;
  logic [3:0][SOURCES-1:0]     group_select_q;
  logic [3:0]                  group_final_q;
  logic [11:0]                 queue_q [QUEUE_DEPTH];
  logic [3:0]                  head_q;
  logic [3:0]                  head_next_q;
  logic [3:0]                  tail_q;

  logic        start;
  logic        active;
  logic [9:0]  pointer;
  logic [10:0] remain;
  logic [2:0]  word_count;
  logic        wrap;
  logic [2:0]  program_count;
  logic [2:0]  group_size;
  logic [1:0]  head_count;
  logic [1:0]  wrap_pointer;
  logic [3:0][1:0]  head_index;
  logic [3:0][SOURCES-1:0] group_select;
  logic [3:0]  group_final;
  logic [3:0][10:0] group_entry;
  logic [SOURCES-1:0][10:0] source_list;

  // Add to a fetch queue pointer
  function automatic logic [3:0] queue_add(input logic [3:0] position, input logic [2:0] increment);
    logic [4:0] sum;
    sum = {1'b0, position} + {2'b00, increment};
    if (sum >= 5'(QUEUE_DEPTH)) begin
      sum = sum - 5'(QUEUE_DEPTH);
    end
    queue_add = sum[3:0];
  endfunction

  // Start at entry 0 only from idle
  assign start = run & ~fetch_on_q;
  assign active = fetch_on_q | start;
  assign pointer = start ? 10'd0 : pointer_q;
  assign remain = start ? length : remain_q;

  // Read decision
  // Ignore the queue count in the flush cycle, because it still holds the discarded entries.
  assign fetch_read = active & (flush | ({1'b0, queue_count} + {2'b00, group_size_q} <= 5'd8));

  // Group extent
  assign word_count = pointer[0] ? 3'd3 : 3'd4;
  assign wrap = remain <= {8'b0, word_count};
  assign program_count = wrap ? remain[2:0] : word_count;
  assign group_size = wrap ? 3'd4 : program_count;
  assign head_count = 2'(3'd4 - program_count);

  // Restart the pointer after the head entries, modulo the length
  always_comb begin
    wrap_pointer = head_count;
    if (length == 11'd1) begin
      wrap_pointer = 2'd0;
    end else if (length == 11'd2) begin
      wrap_pointer = {1'b0, head_count[0]};
    end else if ((length == 11'd3) && (head_count == 2'd3)) begin
      wrap_pointer = 2'd0;
    end
  end

  // Select a source for each group slot: program entries first, then head entries modulo the length
  for (genvar slot = 0; slot < 4; slot++) begin : g_select
    logic [1:0] head_offset;

    assign head_offset = 2'(slot - 32'(program_count));

    always_comb begin
      head_index[slot] = head_offset;
      if (length == 11'd1) begin
        head_index[slot] = 2'd0;
      end else if (length == 11'd2) begin
        head_index[slot] = {1'b0, head_offset[0]};
      end
    end

    for (genvar source = 0; source < SOURCES; source++) begin : g_source
      always_comb begin
        if (slot < 32'(program_count)) begin
          group_select[slot][source] = source == slot + 32'(pointer[0]);
        end else begin
          group_select[slot][source] = wrap & (source == 4 + 32'(head_index[slot]));
        end
      end
    end

    // Mark entry L-1, also among the head entries of a short program
    always_comb begin
      if (slot < 32'(program_count)) begin
        group_final[slot] = wrap & (slot == 32'(program_count) - 1);
      end else begin
        group_final[slot] = length_less_q[1] == {9'b0, head_index[slot]};
      end
    end
  end

  // SRAM rows: the word holding the pointer and the next word
  assign fetch_addr0 = pointer[1] ? pointer[9:2] + 8'd1 : pointer[9:2];
  assign fetch_addr1 = pointer[9:2];

  // Fetch state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_on_q <= 1'b0;
      pointer_q <= '0;
      group_size_q <= '0;
    end else begin
      group_size_q <= fetch_read ? group_size : 3'd0;
      fetch_on_q <= active & ~stop;
      if (!fetch_read) begin
        pointer_q <= pointer;
      end else if (wrap) begin
        pointer_q <= {8'b0, wrap_pointer};
      end else begin
        pointer_q <= {pointer[9:2] + 8'd1, pointer[1], 1'b0};
      end
    end
  end

  // Remaining entries and group description
  always_ff @(posedge clk) begin
    if (!fetch_read) begin
      remain_q <= remain;
    end else if (wrap) begin
      remain_q <= length_less_q[wrap_pointer];
    end else begin
      remain_q <= remain - {8'b0, word_count};
    end
    group_prog1_first_q <= pointer[1];
    group_select_q <= group_select;
    group_final_q <= group_final;
  end

  // Length minus each restart pointer
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      length_less_q[i] <= length - 11'(i);
    end
  end

  // Entries of the group read in the previous cycle
  assign source_list[0] = group_prog1_first_q ? prog_rdata1[10:0] : prog_rdata0[10:0];
  assign source_list[1] = group_prog1_first_q ? prog_rdata1[42:32] : prog_rdata0[42:32];
  assign source_list[2] = group_prog1_first_q ? prog_rdata0[10:0] : prog_rdata1[10:0];
  assign source_list[3] = group_prog1_first_q ? prog_rdata0[42:32] : prog_rdata1[42:32];
  assign source_list[4] = head_entry[0];
  assign source_list[5] = head_entry[1];
  assign source_list[6] = head_entry[2];

  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    always_comb begin
      group_entry[slot] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        group_entry[slot] = group_entry[slot] | (group_select_q[slot][source] ? source_list[source] : 11'b0);
      end
    end
  end

  // Append the group to the fetch queue
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if ((slot < 32'(group_size_q)) && (queue_add(tail_q, 3'(slot)) == 4'(i))) begin
          queue_q[i] <= {group_final_q[slot], group_entry[slot]};
        end
      end
    end
  end

  // Queue pointers and occupancy, emptied one cycle after a stop
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_q <= 4'd0;
      head_next_q <= 4'd1;
      tail_q <= 4'd0;
      queue_count <= 4'd0;
    end else begin
      head_q <= queue_add(head_q, {1'b0, take_count});
      head_next_q <= queue_add(head_next_q, {1'b0, take_count});
      tail_q <= queue_add(tail_q, group_size_q);
      queue_count <= queue_count + {1'b0, group_size_q} - {2'b00, take_count};
    end
  end

  assign queue_entry[0] = queue_q[head_q];
  assign queue_entry[1] = queue_q[head_next_q];

  // Busy while the fetch runs
  assign busy = fetch_on_q;

endmodule
