// Control registers and load agent

module mme_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        phase,

  // CTRL
  input  logic        ctrl_write,
  input  logic        ctrl_run,
  output logic        run,

  // LENGTH copy
  output logic [10:0] length,

  // Slave side of the load agent
  input  logic        load_busy,
  input  logic        load_write,
  input  logic [1:0]  load_target,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] load_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        load_idle,
  output logic        load_done,
  output logic [31:0] load_rdata,

  // Sequencer load port
  output logic        ld_req,
  input  logic        ld_ack,
  input  logic [31:0] ld_rdata
);

  logic complete;

  // Load RUN once for each AXI cycle, at the divided clock's edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run <= 1'b0;
    end else if (phase && ctrl_write) begin
      run <= ctrl_run;
    end
  end

  // Request, then drop the request once acknowledged
  assign complete = ld_req && ld_ack;
  assign load_idle = !ld_req && !ld_ack && !load_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ld_req <= 1'b0;
    end else if (complete) begin
      ld_req <= 1'b0;
    end else if (load_busy && !load_done && !ld_ack) begin
      ld_req <= 1'b1;
    end
  end

  // Report completion only to an access that the slave still holds
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_done <= 1'b0;
    end else if (complete) begin
      load_done <= load_busy;
    end else if (!load_busy) begin
      load_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      load_rdata <= ld_rdata;
    end
  end

  // Follow the sequencer's LENGTH as each write completes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      length <= 11'd1024;
    end else if (complete && load_write && (load_target == 2'd2)) begin
      length <= load_wdata[10:0];
    end
  end

endmodule
