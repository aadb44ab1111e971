// Sequencer load port
module mme_seq_load (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ld_req,
  input  logic            ld_write,
  input  logic [1:0]      ld_target,
  input  logic [9:0]      ld_index,
  input  logic [31:0]     ld_wdata,
  input  logic [3:0]      ld_wstrb,
  output logic            ld_ack,
  output logic [31:0]     ld_rdata,
  output logic [10:0]     length,
  output logic [2:0][10:0] head_entry,
  output logic            prog_access,
  output logic [1:0]      prog_ce,
  output logic            prog_we,
  output logic [7:0]      prog_addr,
  output logic [63:0]     prog_wdata,
  input  logic [63:0]     prog_rdata0,
  input  logic [63:0]     prog_rdata1,
  output logic            desc_access,
  output logic            desc_we,
  output logic [5:0]      desc_addr,
  output logic [27:0]     desc_wdata,
  input  logic [27:0]     desc_rdata
);

  localparam logic [1:0] TARGET_PROGRAM = 2'd0;
  localparam logic [1:0] TARGET_DESC = 2'd1;
  localparam logic [1:0] TARGET_LENGTH = 2'd2;

  logic        merge_q;
  logic        start;
  logic        program_start;
  logic        desc_start;
  logic [63:0] program_word;
  logic [31:0] program_old;
  logic [31:0] program_merged;
  // Descriptor bits 31:28 do not exist
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] desc_merged;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] length_merged;
  logic        length_legal;

  // Merge a register word under byte strobes
  function automatic logic [31:0] strobe_merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
    strobe_merge = result;
  endfunction

  // Access start
  assign start = ld_req & ~ld_ack & ~merge_q;
  assign program_start = start & (ld_target == TARGET_PROGRAM);
  assign desc_start = start & (ld_target == TARGET_DESC);

  // Old word and strobe merges
  assign program_word = ld_index[1] ? prog_rdata1 : prog_rdata0;
  assign program_old = ld_index[0] ? program_word[63:32] : program_word[31:0];
  assign program_merged = strobe_merge(program_old, ld_wdata, ld_wstrb);
  assign desc_merged = strobe_merge({4'b0000, desc_rdata}, ld_wdata, ld_wstrb);
  assign length_merged = strobe_merge({21'b0, length}, ld_wdata, ld_wstrb);
  assign length_legal = (length_merged != 32'd0) & (length_merged <= 32'd1024);

  // Program SRAM requests: read in the start cycle, write back the merged word in the next
  assign prog_access = program_start | (merge_q & (ld_target == TARGET_PROGRAM));
  assign prog_ce[0] = prog_access & ~ld_index[1] & (program_start | ld_write);
  assign prog_ce[1] = prog_access & ld_index[1] & (program_start | ld_write);
  assign prog_we = merge_q & ld_write;
  assign prog_addr = ld_index[9:2];
  assign prog_wdata = ld_index[0] ? {program_merged, program_word[31:0]} : {program_word[63:32], program_merged};

  // Descriptor SRAM requests: read copy 0, write both copies
  assign desc_access = desc_start | (merge_q & (ld_target == TARGET_DESC) & ld_write);
  assign desc_we = merge_q & ld_write;
  assign desc_addr = ld_index[5:0];
  assign desc_wdata = desc_merged[27:0];

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_q <= 1'b0;
      ld_ack <= 1'b0;
    end else begin
      merge_q <= program_start | desc_start;
      if (start & ~program_start & ~desc_start) begin
        ld_ack <= 1'b1;
      end else if (merge_q) begin
        ld_ack <= 1'b1;
      end else if (~ld_req) begin
        ld_ack <= 1'b0;
      end
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (merge_q) begin
      ld_rdata <= (ld_target == TARGET_PROGRAM) ? program_old : {4'b0000, desc_rdata};
    end else if (start) begin
      ld_rdata <= (ld_target == TARGET_LENGTH) ? {21'b0, length} : 32'd0;
    end
  end

  // Length register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length <= 11'd1024;
    end else if (start & ld_write & (ld_target == TARGET_LENGTH) & length_legal) begin
      length <= length_merged[10:0];
    end
  end

  // Head register keeps its entries through reset, like the program SRAMs it copies
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (merge_q & ld_write & (ld_target == TARGET_PROGRAM) & (ld_index == 10'(i))) begin
        head_entry[i] <= program_merged[10:0];
      end
    end
  end

endmodule
