// Sequencer partition
module mme_seq #(
  parameter int OPQ_DEPTH = 20
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         run,
  output logic         busy,
  input  logic         ld_req,
  input  logic         ld_write,
  input  logic [1:0]   ld_target,
  input  logic [9:0]   ld_index,
  input  logic [31:0]  ld_wdata,
  input  logic [3:0]   ld_wstrb,
  output logic         ld_ack,
  output logic [31:0]  ld_rdata,
  input  logic [1:0]   op_valid,
  output logic         op_ready,
  // Only offset bits 12:0 reach the 13-bit word address
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [191:0] op_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [143:0] rd_data,
  output logic [1:0]   trc_issue,
  output logic [1:0]   bc_w0_valid,
  output logic         bc_w0_write,
  output logic         bc_w0_fwd,
  output logic         bc_w0_sup,
  output logic [2:0]   bc_w0_sub,
  output logic [7:0]   bc_w0_row,
  output logic [2:0]   bc_w0_lane,
  output logic [1:0]   bc_w0_width,
  output logic [63:0]  bc_w0_wdata,
  output logic [1:0]   bc_w1_valid,
  output logic         bc_w1_write,
  output logic         bc_w1_fwd,
  output logic         bc_w1_sup,
  output logic [2:0]   bc_w1_sub,
  output logic [7:0]   bc_w1_row,
  output logic [2:0]   bc_w1_lane,
  output logic [1:0]   bc_w1_width,
  output logic [63:0]  bc_w1_wdata,
  output logic [1:0]   bc_e0_valid,
  output logic         bc_e0_write,
  output logic         bc_e0_fwd,
  output logic         bc_e0_sup,
  output logic [2:0]   bc_e0_sub,
  output logic [7:0]   bc_e0_row,
  output logic [2:0]   bc_e0_lane,
  output logic [1:0]   bc_e0_width,
  output logic [63:0]  bc_e0_wdata,
  output logic [1:0]   bc_e1_valid,
  output logic         bc_e1_write,
  output logic         bc_e1_fwd,
  output logic         bc_e1_sup,
  output logic [2:0]   bc_e1_sub,
  output logic [7:0]   bc_e1_row,
  output logic [2:0]   bc_e1_lane,
  output logic [1:0]   bc_e1_width,
  output logic [63:0]  bc_e1_wdata,
  input  logic [63:0]  ret_w0,
  input  logic [63:0]  ret_w1,
  input  logic [63:0]  ret_e0,
  input  logic [63:0]  ret_e1,
  // Scan is inserted by the flow, and no clock gate takes the test enable
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Pin registers
  logic             rst_q;
  logic             hold_q;
  logic             run_q;
  logic             ld_req_q;
  logic             ld_write_q;
  logic [1:0]       ld_target_q;
  logic [9:0]       ld_index_q;
  logic [31:0]      ld_wdata_q;
  logic [3:0]       ld_wstrb_q;
  logic [1:0]       op_valid_q;
  logic [1:0][12:0] op_offset_q;
  logic [1:0][63:0] op_wdata_q;
  logic [1:0][63:0] ret_west_q;
  logic [1:0][63:0] ret_east_q;

  // Load port
  logic [10:0]       length;
  logic [2:0][10:0]  head_entry;
  logic              load_prog_access;
  logic [1:0]        load_prog_ce;
  logic              load_prog_we;
  logic [7:0]        load_prog_addr;
  logic [63:0]       load_prog_wdata;
  logic              load_desc_access;
  logic              load_desc_we;
  logic [5:0]        load_desc_addr;
  logic [27:0]       load_desc_wdata;

  // SRAM ports
  logic [1:0]        prog_ce;
  logic [1:0]        prog_we;
  logic [1:0][7:0]   prog_addr;
  logic [1:0][63:0]  prog_rdata;
  logic [1:0]        desc_ce;
  logic [1:0]        desc_we;
  logic [1:0][5:0]   desc_addr;
  logic [1:0][27:0]  desc_rdata;

  // Fetch and decode
  logic              fetch_read;
  logic [7:0]        fetch_addr0;
  logic [7:0]        fetch_addr1;
  logic [3:0]        queue_count;
  logic [1:0][11:0]  queue_entry;
  logic [1:0]        take_count;
  logic [1:0]        decode_desc_ce;
  logic [1:0][5:0]   decode_desc_addr;
  logic [1:0]        new_valid;
  logic [1:0][12:0]  new_word;
  logic [1:0]        new_write;
  logic [1:0][1:0]   new_width;
  logic [1:0][2:0]   new_lane;
  logic [1:0][5:0]   new_id;
  logic [1:0]        new_end;
  logic [1:0]        new_final;

  // Operands and issue
  logic [4:0]        operand_unread;
  logic [1:0][12:0]  operand_offset;
  logic [1:0][63:0]  operand_data;
  logic [2:0]        pending_count;
  logic [1:0]        issue_queue;
  logic              stop;
  logic              flush;
  logic [1:0]        issue_read;
  logic              older_read;
  logic [1:0][11:0]  issue_meta;
  logic [2:0]        free_one_next;
  logic [2:0]        free_two_next;

  // Launch registers by side (0 west, 1 east) and lane
  logic [1:0][1:0][1:0]  launch_valid;
  logic [1:0][1:0]       launch_write;
  logic [1:0][1:0]       launch_forward;
  logic [1:0][1:0]       launch_supersede;
  logic [1:0][1:0][2:0]  launch_sub;
  logic [1:0][1:0][7:0]  launch_row;
  logic [1:0][1:0][2:0]  launch_lane;
  logic [1:0][1:0][1:0]  launch_width;
  logic [1:0][1:0][63:0] launch_data;

  // Register the inputs at the pins; rd_ready alone goes straight to the output buffer
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    hold_q <= hold;
    run_q <= run;
    ld_req_q <= ld_req;
    ld_write_q <= ld_write;
    ld_target_q <= ld_target;
    ld_index_q <= ld_index;
    ld_wdata_q <= ld_wdata;
    ld_wstrb_q <= ld_wstrb;
    op_valid_q <= op_valid;
    op_offset_q[0] <= op_data[12:0];
    op_offset_q[1] <= op_data[108:96];
    op_wdata_q[0] <= op_data[95:32];
    op_wdata_q[1] <= op_data[191:128];
    ret_west_q[0] <= ret_w0;
    ret_west_q[1] <= ret_w1;
    ret_east_q[0] <= ret_e0;
    ret_east_q[1] <= ret_e1;
  end

  // Load port
  mme_seq_load u_load (
    .clk         (clk),
    .rst_n       (rst_q),
    .ld_req      (ld_req_q),
    .ld_write    (ld_write_q),
    .ld_target   (ld_target_q),
    .ld_index    (ld_index_q),
    .ld_wdata    (ld_wdata_q),
    .ld_wstrb    (ld_wstrb_q),
    .ld_ack      (ld_ack),
    .ld_rdata    (ld_rdata),
    .length      (length),
    .head_entry  (head_entry),
    .prog_access (load_prog_access),
    .prog_ce     (load_prog_ce),
    .prog_we     (load_prog_we),
    .prog_addr   (load_prog_addr),
    .prog_wdata  (load_prog_wdata),
    .prog_rdata0 (prog_rdata[0]),
    .prog_rdata1 (prog_rdata[1]),
    .desc_access (load_desc_access),
    .desc_we     (load_desc_we),
    .desc_addr   (load_desc_addr),
    .desc_wdata  (load_desc_wdata),
    .desc_rdata  (desc_rdata[0])
  );

  // Program SRAMs: the load port owns them while it accesses, the fetch otherwise
  assign prog_ce[0] = load_prog_access ? load_prog_ce[0] : fetch_read;
  assign prog_ce[1] = load_prog_access ? load_prog_ce[1] : fetch_read;
  assign prog_we[0] = load_prog_access & load_prog_we;
  assign prog_we[1] = load_prog_access & load_prog_we;
  assign prog_addr[0] = load_prog_access ? load_prog_addr : fetch_addr0;
  assign prog_addr[1] = load_prog_access ? load_prog_addr : fetch_addr1;

  mme_sram_256x64 u_prog0 (
    .clk   (clk),
    .ce    (prog_ce[0]),
    .we    (prog_we[0]),
    .addr  (prog_addr[0]),
    .wdata (load_prog_wdata),
    .rdata (prog_rdata[0])
  );

  mme_sram_256x64 u_prog1 (
    .clk   (clk),
    .ce    (prog_ce[1]),
    .we    (prog_we[1]),
    .addr  (prog_addr[1]),
    .wdata (load_prog_wdata),
    .rdata (prog_rdata[1])
  );

  // Descriptor SRAMs: the load port reads copy 0 and writes both
  assign desc_ce[0] = load_desc_access | decode_desc_ce[0];
  assign desc_ce[1] = load_desc_access ? load_desc_we : decode_desc_ce[1];
  assign desc_we[0] = load_desc_access & load_desc_we;
  assign desc_we[1] = load_desc_access & load_desc_we;
  assign desc_addr[0] = load_desc_access ? load_desc_addr : decode_desc_addr[0];
  assign desc_addr[1] = load_desc_access ? load_desc_addr : decode_desc_addr[1];

  mme_sram_64x28 u_desc0 (
    .clk   (clk),
    .ce    (desc_ce[0]),
    .we    (desc_we[0]),
    .addr  (desc_addr[0]),
    .wdata (load_desc_wdata),
    .rdata (desc_rdata[0])
  );

  mme_sram_64x28 u_desc1 (
    .clk   (clk),
    .ce    (desc_ce[1]),
    .we    (desc_we[1]),
    .addr  (desc_addr[1]),
    .wdata (load_desc_wdata),
    .rdata (desc_rdata[1])
  );

  // Fetch
  mme_seq_fetch u_fetch (
    .clk          (clk),
    .rst_n        (rst_q),
    .run          (run_q),
    .stop         (stop),
    .flush        (flush),
    .length       (length),
    .head_entry   (head_entry),
    .fetch_read   (fetch_read),
    .fetch_addr0  (fetch_addr0),
    .fetch_addr1  (fetch_addr1),
    .prog_rdata0  (prog_rdata[0]),
    .prog_rdata1  (prog_rdata[1]),
    .take_count   (take_count),
    .queue_count  (queue_count),
    .queue_entry  (queue_entry),
    .busy         (busy)
  );

  // Decode
  mme_seq_decode u_decode (
    .clk            (clk),
    .rst_n          (rst_q),
    .flush          (flush),
    .queue_count    (queue_count),
    .queue_entry    (queue_entry),
    .operand_unread (operand_unread),
    .operand_offset (operand_offset),
    .pending_count  (pending_count),
    .take_count     (take_count),
    .desc_ce        (decode_desc_ce),
    .desc_addr      (decode_desc_addr),
    .desc_rdata     (desc_rdata),
    .new_valid      (new_valid),
    .new_word       (new_word),
    .new_write      (new_write),
    .new_width      (new_width),
    .new_lane       (new_lane),
    .new_id         (new_id),
    .new_end        (new_end),
    .new_final      (new_final)
  );

  // Operand queue
  mme_seq_opq #(
    .OPQ_DEPTH (OPQ_DEPTH)
  ) u_opq (
    .clk            (clk),
    .rst_n          (rst_q),
    .hold           (hold_q),
    .flush          (flush),
    .beat_valid     (op_valid_q),
    .beat_offset    (op_offset_q),
    .beat_data      (op_wdata_q),
    .take_count     (take_count),
    .issue_count    (issue_queue),
    .op_ready       (op_ready),
    .operand_unread (operand_unread),
    .operand_offset (operand_offset),
    .operand_data   (operand_data)
  );

  // Issue
  mme_seq_issue u_issue (
    .clk              (clk),
    .rst_n            (rst_q),
    .run              (run_q),
    .new_valid        (new_valid),
    .new_word         (new_word),
    .new_write        (new_write),
    .new_width        (new_width),
    .new_lane         (new_lane),
    .new_id           (new_id),
    .new_end          (new_end),
    .new_final        (new_final),
    .operand_data     (operand_data),
    .free_one_next    (free_one_next),
    .free_two_next    (free_two_next),
    .pending_count    (pending_count),
    .issue_queue      (issue_queue),
    .stop             (stop),
    .flush            (flush),
    .issue_read       (issue_read),
    .older_read       (older_read),
    .issue_meta       (issue_meta),
    .launch_valid     (launch_valid),
    .launch_write     (launch_write),
    .launch_forward   (launch_forward),
    .launch_supersede (launch_supersede),
    .launch_sub       (launch_sub),
    .launch_row       (launch_row),
    .launch_lane      (launch_lane),
    .launch_width     (launch_width),
    .launch_data      (launch_data),
    .trace            (trc_issue)
  );

  // Read-return queue
  mme_seq_rdq u_rdq (
    .clk           (clk),
    .rst_n         (rst_q),
    .issue_read    (issue_read),
    .older_read    (older_read),
    .issue_meta    (issue_meta),
    .return_west   (ret_west_q),
    .return_east   (ret_east_q),
    .free_one_next (free_one_next),
    .free_two_next (free_two_next),
    .rd_ready      (rd_ready),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data)
  );

  // Broadcast ports
  assign bc_w0_valid = launch_valid[0][0];
  assign bc_w0_write = launch_write[0][0];
  assign bc_w0_fwd = launch_forward[0][0];
  assign bc_w0_sup = launch_supersede[0][0];
  assign bc_w0_sub = launch_sub[0][0];
  assign bc_w0_row = launch_row[0][0];
  assign bc_w0_lane = launch_lane[0][0];
  assign bc_w0_width = launch_width[0][0];
  assign bc_w0_wdata = launch_data[0][0];

  assign bc_w1_valid = launch_valid[0][1];
  assign bc_w1_write = launch_write[0][1];
  assign bc_w1_fwd = launch_forward[0][1];
  assign bc_w1_sup = launch_supersede[0][1];
  assign bc_w1_sub = launch_sub[0][1];
  assign bc_w1_row = launch_row[0][1];
  assign bc_w1_lane = launch_lane[0][1];
  assign bc_w1_width = launch_width[0][1];
  assign bc_w1_wdata = launch_data[0][1];

  assign bc_e0_valid = launch_valid[1][0];
  assign bc_e0_write = launch_write[1][0];
  assign bc_e0_fwd = launch_forward[1][0];
  assign bc_e0_sup = launch_supersede[1][0];
  assign bc_e0_sub = launch_sub[1][0];
  assign bc_e0_row = launch_row[1][0];
  assign bc_e0_lane = launch_lane[1][0];
  assign bc_e0_width = launch_width[1][0];
  assign bc_e0_wdata = launch_data[1][0];

  assign bc_e1_valid = launch_valid[1][1];
  assign bc_e1_write = launch_write[1][1];
  assign bc_e1_fwd = launch_forward[1][1];
  assign bc_e1_sup = launch_supersede[1][1];
  assign bc_e1_sub = launch_sub[1][1];
  assign bc_e1_row = launch_row[1][1];
  assign bc_e1_lane = launch_lane[1][1];
  assign bc_e1_width = launch_width[1][1];
  assign bc_e1_wdata = launch_data[1][1];

  // Scan chains are stitched by the flow
  assign scan_out = 4'b0000;

endmodule
