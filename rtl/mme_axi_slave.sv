// AXI4-Lite register slave

module mme_axi_slave (
  input  logic        axi_clk,
  input  logic        reset_n,
  input  logic        ready_block,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Core registers
  input  logic        core_hold,
  input  logic        run,
  input  logic        busy,
  input  logic [10:0] length,
  output logic        ctrl_write,
  output logic        ctrl_run,

  // Load agent
  input  logic        load_idle,
  input  logic        load_done,
  input  logic [31:0] load_rdata,
  output logic        load_busy,
  output logic        load_write,
  output logic [1:0]  load_target,
  output logic [9:0]  load_index,
  output logic [31:0] load_wdata,
  output logic [3:0]  load_wstrb
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [1:0] TARGET_PROGRAM = 2'd0;
  localparam logic [1:0] TARGET_DESC = 2'd1;
  localparam logic [1:0] TARGET_LENGTH = 2'd2;

  logic        core_held;
  logic        accept;

  logic        write_address_held;
  logic [15:2] write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_executed;
  logic        write_cancelled;
  logic        read_address_held;
  logic [15:2] read_address;
  logic        read_executed;

  logic        stopped;
  logic        write_ctrl;
  logic        write_status;
  logic        write_length;
  logic        write_program;
  logic        write_desc;
  logic        read_ctrl;
  logic        read_status;
  logic        read_length;
  logic        read_program;
  logic        read_desc;
  logic [10:0] length_merged;
  logic        length_legal;
  logic        write_load;
  logic        read_load;
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  logic [31:0] read_value;

  logic        execute_enable;
  logic        write_pending;
  logic        read_pending;
  logic        execute_write;
  logic        execute_read;
  logic        load_answer;

  // Sample the core reset window on this clock
  always_ff @(posedge axi_clk) begin
    core_held <= core_hold;
  end

  // Readys
  assign accept = !ready_block && !core_held;
  assign s_axi_awready = !write_address_held && accept;
  assign s_axi_wready = !write_data_held && accept;
  assign s_axi_arready = !read_address_held && accept;

  // Decode the held addresses
  assign write_ctrl = (write_address == 14'h0000);
  assign write_status = (write_address == 14'h0001);
  assign write_length = (write_address == 14'h0002);
  assign write_program = (write_address[15:12] == 4'h1);
  assign write_desc = (write_address[15:8] == 8'h20);

  assign read_ctrl = (read_address == 14'h0000);
  assign read_status = (read_address == 14'h0001);
  assign read_length = (read_address == 14'h0002);
  assign read_program = (read_address[15:12] == 4'h1);
  assign read_desc = (read_address[15:8] == 8'h20);

  assign stopped = !run && !busy;

  // Merge a LENGTH write under its strobes and check its range
  assign length_merged[7:0] = write_strobe[0] ? write_data[7:0] : length[7:0];
  assign length_merged[10:8] = write_strobe[1] ? write_data[10:8] : length[10:8];
  assign length_legal = (length_merged != 11'd0) && (length_merged <= 11'd1024);

  // Choose the write outcome
  // A write that the slave took in part or whole before a core reset and
  // had not executed changes nothing and answers SLVERR after the reset.
  assign write_load = stopped && !write_cancelled &&
                      (write_program || write_desc || (write_length && length_legal));

  always_comb begin
    if (write_cancelled) begin
      write_response = SLVERR;
    end else if (write_ctrl || write_status) begin
      write_response = OKAY;
    end else if (write_length || write_program || write_desc) begin
      write_response = SLVERR;
    end else begin
      write_response = DECERR;
    end
  end

  // Choose the read outcome
  assign read_load = stopped && (read_program || read_desc);

  always_comb begin
    read_value = 32'd0;
    if (read_ctrl) begin
      read_value[0] = run;
    end else if (read_status) begin
      read_value[0] = busy;
    end else if (read_length) begin
      read_value[10:0] = length;
    end
  end

  always_comb begin
    if (read_ctrl || read_status || read_length) begin
      read_response = OKAY;
    end else if (read_program || read_desc) begin
      read_response = SLVERR;
    end else begin
      read_response = DECERR;
    end
  end

  // Execute one access at a time, the write first
  assign execute_enable = reset_n && !core_held && !load_busy;
  assign write_pending = write_address_held && write_data_held && !write_executed;
  assign read_pending = read_address_held && !read_executed;
  assign execute_write = execute_enable && write_pending && (!write_load || load_idle);
  assign execute_read = execute_enable && !write_pending && read_pending && (!read_load || load_idle);

  // Take a load completion even during the core hold, because the core reset would clear it
  assign load_answer = load_busy && load_done;

  // Write CTRL at the edge at which the response rises
  assign ctrl_write = execute_write && write_ctrl && write_strobe[0] && !write_cancelled;
  assign ctrl_run = write_data[0];

  // Write channel
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_executed <= 1'b0;
      write_cancelled <= 1'b0;
    end else if (s_axi_bvalid && s_axi_bready) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_executed <= 1'b0;
      write_cancelled <= 1'b0;
    end else begin
      if (core_held && (write_address_held || write_data_held) && !write_executed) begin
        write_cancelled <= 1'b1;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        write_address_held <= 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data_held <= 1'b1;
      end
      if (execute_write) begin
        write_executed <= 1'b1;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_address <= s_axi_awaddr[15:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Read channel
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      read_address_held <= 1'b0;
      read_executed <= 1'b0;
    end else if (s_axi_rvalid && s_axi_rready) begin
      read_address_held <= 1'b0;
      read_executed <= 1'b0;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        read_address_held <= 1'b1;
      end
      if (execute_read) begin
        read_executed <= 1'b1;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_address <= s_axi_araddr[15:2];
    end
  end

  // Write response
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else if (s_axi_bvalid && s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end else if (execute_write && !write_load) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= write_response;
    end else if (load_answer && load_write) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= OKAY;
    end
  end

  // Read response
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= 32'd0;
    end else if (s_axi_rvalid && s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end else if (execute_read && !read_load) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= read_response;
      s_axi_rdata <= read_value;
    end else if (load_answer && !load_write) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= load_rdata;
    end
  end

  // Hand a PROGRAM, DESC or LENGTH access to the load agent
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      load_busy <= 1'b0;
    end else if (load_answer) begin
      load_busy <= 1'b0;
    end else if ((execute_write && write_load) || (execute_read && read_load)) begin
      load_busy <= 1'b1;
    end
  end

  // Keep the load fields through a reset of this slave, because an access in progress completes
  always_ff @(posedge axi_clk) begin
    if (execute_write && write_load) begin
      load_write <= 1'b1;
      load_wdata <= write_length ? {21'd0, length_merged} : write_data;
      load_wstrb <= write_length ? 4'b1111 : write_strobe;
    end else if (execute_read && read_load) begin
      load_write <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (execute_write && write_load) begin
      if (write_program) begin
        load_target <= TARGET_PROGRAM;
        load_index <= write_address[11:2];
      end else if (write_desc) begin
        load_target <= TARGET_DESC;
        load_index <= {4'd0, write_address[7:2]};
      end else begin
        load_target <= TARGET_LENGTH;
        load_index <= 10'd0;
      end
    end else if (execute_read && read_load) begin
      if (read_program) begin
        load_target <= TARGET_PROGRAM;
        load_index <= read_address[11:2];
      end else begin
        load_target <= TARGET_DESC;
        load_index <= {4'd0, read_address[7:2]};
      end
    end
  end

endmodule
