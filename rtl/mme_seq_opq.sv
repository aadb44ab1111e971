// Operand queue
module mme_seq_opq #(
  parameter int OPQ_DEPTH = 20
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             flush,
  input  logic [1:0]       beat_valid,
  input  logic [1:0][12:0] beat_offset,
  input  logic [1:0][63:0] beat_data,
  input  logic [1:0]       take_count,
  input  logic [1:0]       issue_count,
  output logic             op_ready,
  output logic [4:0]       operand_unread,
  output logic [1:0][12:0] operand_offset,
  output logic [1:0][63:0] operand_data
);

  localparam int POINTER_WIDTH = $clog2(OPQ_DEPTH);

  logic [12:0]              offset_q [OPQ_DEPTH];
  logic [63:0]              data_q [OPQ_DEPTH];
  logic                     ready_last_q;
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] write_next_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [POINTER_WIDTH-1:0] read_next_q;
  logic [POINTER_WIDTH-1:0] issue_pointer_q;
  logic [POINTER_WIDTH-1:0] issue_next_q;
  logic [4:0]               count_q;

  logic       accept;
  logic [1:0] accept_count;
  logic [5:0] credit;

  // Add to an operand queue pointer
  function automatic logic [POINTER_WIDTH-1:0] queue_add(input logic [POINTER_WIDTH-1:0] pointer, input logic [1:0] increment);
    logic [POINTER_WIDTH:0] sum;
    sum = {1'b0, pointer} + (POINTER_WIDTH+1)'(increment);
    if (sum >= (POINTER_WIDTH+1)'(OPQ_DEPTH)) begin
      sum = sum - (POINTER_WIDTH+1)'(OPQ_DEPTH);
    end
    queue_add = sum[POINTER_WIDTH-1:0];
  endfunction

  // Beat taken in the previous cycle, with one or two operands
  assign accept = beat_valid[0] & ready_last_q;
  assign accept_count = {accept & beat_valid[1], accept & ~beat_valid[1]};

  // Ready credit: held operands, the beat in the pin register, the beat allowed now and the next one
  assign credit = {1'b0, count_q} + {4'b0000, accept_count} + {4'b0000, op_ready, 1'b0} + 6'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ready <= 1'b0;
      ready_last_q <= 1'b0;
    end else begin
      op_ready <= ~hold & (credit <= 6'(OPQ_DEPTH));
      ready_last_q <= op_ready;
    end
  end

  // Write the lower operand at the write pointer and the upper one at the next entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < OPQ_DEPTH; i++) begin
      if (accept && (write_pointer_q == POINTER_WIDTH'(i))) begin
        offset_q[i] <= beat_offset[0];
        data_q[i] <= beat_data[0];
      end
      if (accept && beat_valid[1] && (write_next_q == POINTER_WIDTH'(i))) begin
        offset_q[i] <= beat_offset[1];
        data_q[i] <= beat_data[1];
      end
    end
  end

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      write_next_q <= POINTER_WIDTH'(1);
      read_pointer_q <= '0;
      read_next_q <= POINTER_WIDTH'(1);
      issue_pointer_q <= '0;
      issue_next_q <= POINTER_WIDTH'(1);
      count_q <= '0;
      operand_unread <= '0;
    end else begin
      write_pointer_q <= queue_add(write_pointer_q, accept_count);
      write_next_q <= queue_add(write_next_q, accept_count);
      issue_pointer_q <= queue_add(issue_pointer_q, issue_count);
      issue_next_q <= queue_add(issue_next_q, issue_count);
      count_q <= count_q + {3'b000, accept_count} - {3'b000, issue_count};

      // Rewind to the issue pointer after a stop. Nothing issues in the flush
      // cycle, so the issue pointer and count are current.
      if (flush) begin
        read_pointer_q <= issue_pointer_q;
        read_next_q <= issue_next_q;
        operand_unread <= count_q + {3'b000, accept_count};
      end else begin
        read_pointer_q <= queue_add(read_pointer_q, take_count);
        read_next_q <= queue_add(read_next_q, take_count);
        operand_unread <= operand_unread + {3'b000, accept_count} - {3'b000, take_count};
      end
    end
  end

  // Offsets for decode, write data for issue
  assign operand_offset[0] = offset_q[read_pointer_q];
  assign operand_offset[1] = offset_q[read_next_q];
  assign operand_data[0] = data_q[issue_pointer_q];
  assign operand_data[1] = data_q[issue_next_q];

endmodule
