// Bank partition

module mme_bank (
  input  logic        clk,
  input  logic        rst_n,

  // Lane 0
  input  logic        in0_valid,
  input  logic        in0_write,
  input  logic        in0_fwd,
  input  logic        in0_sup,
  input  logic [2:0]  in0_sub,
  input  logic [7:0]  in0_row,
  input  logic [2:0]  in0_lane,
  input  logic [1:0]  in0_width,
  input  logic [63:0] in0_wdata,

  // Lane 1
  input  logic        in1_valid,
  input  logic        in1_write,
  input  logic        in1_fwd,
  input  logic        in1_sup,
  input  logic [2:0]  in1_sub,
  input  logic [7:0]  in1_row,
  input  logic [2:0]  in1_lane,
  input  logic [1:0]  in1_width,
  input  logic [63:0] in1_wdata,

  // Return words
  output logic [63:0] ret0,
  output logic [63:0] ret1,

  // Scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  logic              reset_n;

  logic [7:0]        hit0;
  logic [7:0]        access0;
  logic [7:0]        supersede0;
  logic              full_write0;
  logic [7:0]        row0;
  logic [63:0]       wdata0;
  logic [7:0]        read_select0;
  logic [7:0]        merge_select0;
  logic [7:0]        forward_select0;
  logic [7:0]        merge_row0;
  logic [63:0]       aligned_data0;
  logic [7:0]        byte_mask0;

  logic [7:0]        hit1;
  logic [7:0]        access1;
  logic [7:0]        supersede1;
  logic              full_write1;
  logic [7:0]        row1;
  logic [63:0]       wdata1;
  logic [7:0]        read_select1;
  logic [7:0]        merge_select1;
  logic [7:0]        forward_select1;
  logic [7:0]        merge_row1;
  logic [63:0]       aligned_data1;
  logic [7:0]        byte_mask1;

  logic [7:0]        sram_ce;
  logic [7:0]        sram_we;
  logic [7:0][7:0]   sram_addr;
  logic [7:0][63:0]  sram_wdata;
  logic [7:0][63:0]  sram_rdata;

  logic [7:0][63:0]  buffer;
  logic [7:0][7:0]   buffer_row;
  logic [7:0]        write_back;
  logic [7:0][63:0]  source;
  logic [7:0][63:0]  merged;
  logic [63:0]       return0;
  logic [63:0]       return1;

  // Scan chains are stitched by the flow
  assign scan_out = 4'b0000;

  // Register the reset at the pin
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Lanes
  mme_bank_lane u_lane0 (
    .clk            (clk),
    .reset_n        (reset_n),
    .in_valid       (in0_valid),
    .in_write       (in0_write),
    .in_fwd         (in0_fwd),
    .in_sup         (in0_sup),
    .in_sub         (in0_sub),
    .in_row         (in0_row),
    .in_lane        (in0_lane),
    .in_width       (in0_width),
    .in_wdata       (in0_wdata),
    .hit            (hit0),
    .access         (access0),
    .supersede      (supersede0),
    .full_write     (full_write0),
    .row            (row0),
    .wdata          (wdata0),
    .read_select    (read_select0),
    .merge_select   (merge_select0),
    .forward_select (forward_select0),
    .merge_row      (merge_row0),
    .aligned_data   (aligned_data0),
    .byte_mask      (byte_mask0)
  );

  mme_bank_lane u_lane1 (
    .clk            (clk),
    .reset_n        (reset_n),
    .in_valid       (in1_valid),
    .in_write       (in1_write),
    .in_fwd         (in1_fwd),
    .in_sup         (in1_sup),
    .in_sub         (in1_sub),
    .in_row         (in1_row),
    .in_lane        (in1_lane),
    .in_width       (in1_width),
    .in_wdata       (in1_wdata),
    .hit            (hit1),
    .access         (access1),
    .supersede      (supersede1),
    .full_write     (full_write1),
    .row            (row1),
    .wdata          (wdata1),
    .read_select    (read_select1),
    .merge_select   (merge_select1),
    .forward_select (forward_select1),
    .merge_row      (merge_row1),
    .aligned_data   (aligned_data1),
    .byte_mask      (byte_mask1)
  );

  // Sub-bank slices
  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic [63:0] merge_data;
    logic [7:0]  merge_mask;

    // Steer a lane or the write-back into the SRAM
    assign sram_ce[s] = write_back[s] || access0[s] || access1[s];
    assign sram_we[s] = write_back[s] || (hit0[s] && full_write0) || (hit1[s] && full_write1);

    always_comb begin
      if (write_back[s]) begin
        sram_addr[s] = buffer_row[s];
        sram_wdata[s] = buffer[s];
      end else if (hit1[s]) begin
        sram_addr[s] = row1;
        sram_wdata[s] = wdata1;
      end else begin
        sram_addr[s] = row0;
        sram_wdata[s] = wdata0;
      end
    end

    // Take the old word from the SRAM or the write buffer
    assign source[s] = (forward_select0[s] || forward_select1[s]) ? buffer[s] : sram_rdata[s];

    // Merge the aligned bytes
    assign merge_data = merge_select1[s] ? aligned_data1 : aligned_data0;
    assign merge_mask = merge_select1[s] ? byte_mask1 : byte_mask0;

    for (genvar b = 0; b < 8; b++) begin : g_byte
      assign merged[s][8*b +: 8] = merge_mask[b] ? merge_data[8*b +: 8] : source[s][8*b +: 8];
    end

    // Load the write buffer
    // A supersede at the edge of a merge wins, so the write-back carries the newer word.
    always_ff @(posedge clk) begin
      if (supersede1[s]) begin
        buffer[s] <= wdata1;
      end else if (supersede0[s]) begin
        buffer[s] <= wdata0;
      end else if (merge_select0[s] || merge_select1[s]) begin
        buffer[s] <= merged[s];
      end
    end

    always_ff @(posedge clk) begin
      if (merge_select1[s]) begin
        buffer_row[s] <= merge_row1;
      end else if (merge_select0[s]) begin
        buffer_row[s] <= merge_row0;
      end
    end

    // Write back one cycle after the merge
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_back[s] <= 1'b0;
      end else begin
        write_back[s] <= merge_select0[s] || merge_select1[s];
      end
    end
  end

  // Sub-bank SRAMs
  mme_sram_256x64 u_sub0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  mme_sram_256x64 u_sub1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

  mme_sram_256x64 u_sub2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata[2])
  );

  mme_sram_256x64 u_sub3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata[3]),
    .rdata (sram_rdata[3])
  );

  mme_sram_256x64 u_sub4 (
    .clk   (clk),
    .ce    (sram_ce[4]),
    .we    (sram_we[4]),
    .addr  (sram_addr[4]),
    .wdata (sram_wdata[4]),
    .rdata (sram_rdata[4])
  );

  mme_sram_256x64 u_sub5 (
    .clk   (clk),
    .ce    (sram_ce[5]),
    .we    (sram_we[5]),
    .addr  (sram_addr[5]),
    .wdata (sram_wdata[5]),
    .rdata (sram_rdata[5])
  );

  mme_sram_256x64 u_sub6 (
    .clk   (clk),
    .ce    (sram_ce[6]),
    .we    (sram_we[6]),
    .addr  (sram_addr[6]),
    .wdata (sram_wdata[6]),
    .rdata (sram_rdata[6])
  );

  mme_sram_256x64 u_sub7 (
    .clk   (clk),
    .ce    (sram_ce[7]),
    .we    (sram_we[7]),
    .addr  (sram_addr[7]),
    .wdata (sram_wdata[7]),
    .rdata (sram_rdata[7])
  );

  // Select the return words
  always_comb begin
    return0 = 64'd0;
    return1 = 64'd0;
    for (int s = 0; s < 8; s++) begin
      return0 = return0 | (source[s] & {64{read_select0[s]}});
      return1 = return1 | (source[s] & {64{read_select1[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ret0 <= 64'd0;
      ret1 <= 64'd0;
    end else begin
      ret0 <= return0;
      ret1 <= return1;
    end
  end

endmodule
