// Engine reference model
`timescale 1ns/1ps
module mme_ref;

  localparam int OPQ_DEPTH = 20;
  localparam int PQ_DEPTH = 6;
  localparam int RRQ_DEPTH = 16;
  localparam int WORDS = 8192;

  // Loaded images
  logic [31:0] program_entry [0:1023];
  logic [27:0] descriptor [0:63];
  int length;

  // Head register, loaded with program entries 0 to 2 and never reset
  logic [31:0] head_entry [0:2];

  // Memory image in port order
  logic [63:0] memory_word [0:WORDS-1];
  logic [7:0] memory_known [0:WORDS-1];

  // Run control
  bit run_seq;
  bit run_issue;
  bit fetch_active;
  int fetch_pointer;
  int fetched_total;
  int start_op;
  bit stop_landed;

  // Fetched entries by operation index, for the operand generator
  logic [31:0] fetched_entry [0:255];

  // Group in flight to the fetch queue
  int flight_count;
  logic [31:0] flight_entry [0:3];
  int flight_op [0:3];

  // Fetch queue
  int fq_count;
  logic [31:0] fq_entry [0:15];
  int fq_op [0:15];

  // Operand queue
  logic [95:0] operand [0:255];
  int operands_taken;
  int opq_count;
  int opq_entered;
  int opq_decoded;
  int taken_last;
  bit op_ready;

  // Address stage
  int decode_count;
  int decode_op [0:1];
  logic [31:0] decode_entry [0:1];
  logic [27:0] decode_descriptor [0:1];

  // Pre-issue queue
  int pq_count;
  int pq_op [0:PQ_DEPTH-1];
  logic [31:0] pq_entry [0:PQ_DEPTH-1];
  logic [12:0] pq_word [0:PQ_DEPTH-1];
  logic [2:0] pq_lane [0:PQ_DEPTH-1];
  logic [1:0] pq_width [0:PQ_DEPTH-1];

  // Narrow writes of the last two cycles
  int rmw_count_1;
  logic [12:0] rmw_word_1 [0:1];
  int rmw_count_2;
  logic [12:0] rmw_word_2 [0:1];

  // Read-return queue
  int rrq_count;
  int rrq_head;
  int rrq_op [0:RRQ_DEPTH-1];
  logic [71:0] rrq_slot [0:RRQ_DEPTH-1];
  logic [71:0] rrq_mask [0:RRQ_DEPTH-1];
  int rrq_ready [0:RRQ_DEPTH-1];

  // Output buffer
  int ob_count;
  logic [143:0] ob_beat [0:1];
  logic [143:0] ob_mask [0:1];
  int ob_op [0:1][0:1];

  string ready_terms;

  // Outputs for the current cycle
  logic [1:0] trace;
  bit busy;

  // Issue results of the last stepped cycle
  int cycle;
  int issued_count;
  int issued_total;
  int issued_op [0:1];
  bit issued_fwd [0:1];
  bit issued_sup [0:1];

  // Operations that waited in IR0 and IR1 in the last stepped cycle, and why
  int waited_op [0:1];
  bit waited_busy [0:1];
  bit waited_pair [0:1];

  // Write log for the writes that a core reset cancels
  int log_count;
  int log_cycle [0:31];
  bit log_narrow [0:31];
  logic [12:0] log_address [0:31];
  logic [63:0] log_old_word [0:31];
  logic [7:0] log_old_known [0:31];
  logic [63:0] log_new_word [0:31];
  bit reset_last;

  // Cycle whose closing axi_clk edge last lowered the AXI readys for a core reset
  int readys_fall_cycle;

  // Event counters
  int count_forward_read;
  int count_forward_narrow;
  int count_supersede;
  int count_busy_stall;
  int count_pair_stall;
  int count_rrq_stall;
  int count_narrow;
  int count_reads;
  int count_known_reads;
  int count_writes;
  int count_starved;
  int count_model_error;

  // Clear the state that a core reset clears
  task automatic clear_core();
    run_seq = 0;
    run_issue = 0;
    fetch_active = 0;
    fetch_pointer = 0;
    fetched_total = 0;
    start_op = 0;
    stop_landed = 0;
    flight_count = 0;
    fq_count = 0;
    operands_taken = 0;
    opq_count = 0;
    opq_entered = 0;
    opq_decoded = 0;
    taken_last = 0;
    op_ready = 0;
    decode_count = 0;
    pq_count = 0;
    rmw_count_1 = 0;
    rmw_count_2 = 0;
    rrq_count = 0;
    rrq_head = 0;
    ob_count = 0;
    ob_beat[0] = '0;
    ob_beat[1] = '0;
    trace = 2'b00;
    busy = 0;
    issued_count = 0;
    issued_total = 0;
    length = 1024;
  endtask

  // Start with an empty memory image
  task automatic initialize();
    for (int i = 0; i < WORDS; i++) begin
      memory_word[i] = '0;
      memory_known[i] = '0;
    end
    for (int i = 0; i < 1024; i++) begin
      program_entry[i] = '0;
    end
    for (int i = 0; i < 3; i++) begin
      head_entry[i] = '0;
    end
    for (int i = 0; i < 64; i++) begin
      descriptor[i] = '0;
    end
    log_count = 0;
    reset_last = 0;
    readys_fall_cycle = -1;
    cycle = 0;
    count_model_error = 0;
    count_known_reads = 0;
    count_reads = 0;
    count_writes = 0;
    clear_core();
  endtask

  // Write one program entry, as the load port does to the SRAM and the head register
  task automatic load_program(input int index, input logic [31:0] value);
    program_entry[index] = value;
    if (index < 3) begin
      head_entry[index] = value;
    end
  endtask

  function automatic int width_bytes(input logic [1:0] width);
    return 1 << width;
  endfunction

  // Extract a read slot and its known-bit mask
  task automatic extract(input logic [12:0] word, input logic [2:0] lane, input logic [1:0] width,
                         output logic [63:0] data, output logic [63:0] mask);
    logic [63:0] value;
    logic [7:0] known;
    value = memory_word[word];
    known = memory_known[word];
    data = '0;
    mask = '1;
    if (width == 2'd3) begin
      data = value;
      for (int i = 0; i < 8; i++) begin
        mask[8*i +: 8] = {8{known[i]}};
      end
    end else begin
      for (int i = 0; i < width_bytes(width); i++) begin
        if (lane + i <= 7) begin
          data[8*i +: 8] = value[8*(lane+i) +: 8];
          mask[8*i +: 8] = {8{known[lane+i]}};
        end
      end
    end
  endtask

  // Apply one write to the memory image
  task automatic apply_write(input int at_cycle, input logic [12:0] word, input logic [2:0] lane,
                             input logic [1:0] width, input logic [63:0] data);
    int slot;
    if (log_count == 32) begin
      for (int i = 0; i < 31; i++) begin
        log_cycle[i] = log_cycle[i+1];
        log_narrow[i] = log_narrow[i+1];
        log_address[i] = log_address[i+1];
        log_old_word[i] = log_old_word[i+1];
        log_old_known[i] = log_old_known[i+1];
        log_new_word[i] = log_new_word[i+1];
      end
      log_count = 31;
    end
    slot = log_count;
    log_count++;
    log_cycle[slot] = at_cycle;
    log_narrow[slot] = (width != 2'd3);
    log_address[slot] = word;
    log_old_word[slot] = memory_word[word];
    log_old_known[slot] = memory_known[word];
    if (width == 2'd3) begin
      memory_word[word] = data;
      memory_known[word] = 8'hff;
    end else begin
      for (int i = 0; i < width_bytes(width); i++) begin
        if (lane + i <= 7) begin
          memory_word[word][8*(lane+i) +: 8] = data[8*i +: 8];
          memory_known[word][lane+i] = 1'b1;
        end
      end
    end
    log_new_word[slot] = memory_word[word];
  endtask

  // Cancel the writes that a core reset at the end of this cycle cuts off
  task automatic cancel_writes(input int reset_cycle);
    int first;
    first = log_count;
    for (int i = log_count - 1; i >= 0; i--) begin
      if (log_cycle[i] >= reset_cycle - 3) begin
        first = i;
      end
    end

    // Undo the tail of the log, newest first
    for (int i = log_count - 1; i >= first; i--) begin
      memory_word[log_address[i]] = log_old_word[i];
      memory_known[log_address[i]] = log_old_known[i];
    end

    // Replay the 64-bit writes that still reach the SRAM
    for (int i = first; i < log_count; i++) begin
      if (!log_narrow[i] && log_cycle[i] <= reset_cycle - 2) begin
        memory_word[log_address[i]] = log_new_word[i];
        memory_known[log_address[i]] = 8'hff;
      end
    end
    log_count = 0;
  endtask

  function automatic bit in_rmw_1(input logic [12:0] word);
    for (int i = 0; i < rmw_count_1; i++) begin
      if (rmw_word_1[i] == word) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Operation index just past the end of the pass that holds operation `index`
  function automatic int pass_end(input int index);
    return start_op + ((index - start_op) / length + 1) * length;
  endfunction

  function automatic bit last_of_pass(input int index);
    return (index - start_op) % length == length - 1;
  endfunction

  function automatic bit sub_busy(input logic [4:0] sub);
    for (int i = 0; i < rmw_count_2; i++) begin
      if (rmw_word_2[i][4:0] == sub) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Advance one core cycle
  //
  // Inputs are the values of cycle `cycle`; outputs afterwards are those
  // of the next cycle. beat_operands is the number of operands taken at the
  // closing edge (0, 1 or 2).
  task automatic step(input int beat_operands, input logic [191:0] beat, input bit rd_ready,
                      input bit run_top, input bit hold, input bit reset_edge);
    bit start;
    bit issue [0:1];
    bit is_read [0:1];
    int rrq_free;
    int issued;
    int new_rmw_count;
    logic [12:0] new_rmw_word [0:1];
    bit form;
    logic [143:0] form_beat;
    logic [143:0] form_mask;
    int form_op [0:1];
    int form_count;
    bit pop;
    int k;
    int group_count;
    logic [31:0] group_entry [0:3];
    int group_op [0:3];
    bit stop;
    bit next_ready;
    int unread;

    // Issue decision
    rrq_free = RRQ_DEPTH - rrq_count;
    issue[0] = 0;
    issue[1] = 0;
    is_read[0] = (pq_count > 0) && !pq_entry[0][0];
    is_read[1] = (pq_count > 1) && !pq_entry[1][0];
    if (pq_count > 0) begin
      issue[0] = !sub_busy(pq_word[0][4:0]) && (!is_read[0] || rrq_free >= 1);
      if (sub_busy(pq_word[0][4:0])) begin
        count_busy_stall++;
      end else if (!issue[0]) begin
        count_rrq_stall++;
      end
    end else begin
      count_starved++;
    end

    // Stop after entry L-1 on lane 0 when the issue stage sees RUN clear
    stop = issue[0] && !run_issue && last_of_pass(pq_op[0]);
    if (issue[0] && !stop && pq_count > 1) begin
      issue[1] = !sub_busy(pq_word[1][4:0])
              && (pq_word[1][4:0] != pq_word[0][4:0])
              && (!is_read[1] || rrq_free - (is_read[0] ? 1 : 0) >= 1);
      if (pq_word[1][4:0] == pq_word[0][4:0]) begin
        count_pair_stall++;
      end
    end
    if (issue[1] && !run_issue && last_of_pass(pq_op[1])) begin
      stop = 1;
    end
    issued = (issue[0] ? 1 : 0) + (issue[1] ? 1 : 0);

    // Record why IR0 and IR1 waited, leaving out an IR1 held behind IR0 or discarded by a stop
    for (int i = 0; i < 2; i++) begin
      waited_op[i] = -1;
      waited_busy[i] = 0;
      waited_pair[i] = 0;
      if (pq_count > i && !issue[i] && (i == 0 || (issue[0] && !stop))) begin
        waited_op[i] = pq_op[i];
        waited_pair[i] = (i == 1) && (pq_word[1][4:0] == pq_word[0][4:0]);
        waited_busy[i] = !waited_pair[i] && sub_busy(pq_word[i][4:0]);
      end
    end

    // Issue in port order against the memory image
    new_rmw_count = 0;
    for (int i = 0; i < issued; i++) begin
      logic [12:0] word;
      logic [1:0] width;
      logic [2:0] lane;
      logic [95:0] this_operand;
      int slot;
      logic [63:0] data;
      logic [63:0] mask;
      word = pq_word[i];
      width = pq_width[i];
      lane = pq_lane[i];
      this_operand = operand[pq_op[i] % 256];
      issued_op[i] = pq_op[i];
      issued_fwd[i] = 0;
      issued_sup[i] = 0;
      if (in_rmw_1(word)) begin
        if (is_read[i]) begin
          issued_fwd[i] = 1;
          count_forward_read++;
        end else if (width != 2'd3) begin
          issued_fwd[i] = 1;
          count_forward_narrow++;
        end else begin
          issued_sup[i] = 1;
          count_supersede++;
        end
      end
      if (is_read[i]) begin
        count_reads++;
        extract(word, lane, width, data, mask);
        if (mask == '1) begin
          count_known_reads++;
        end
        slot = (rrq_head + rrq_count) % RRQ_DEPTH;
        rrq_op[slot] = pq_op[i];
        rrq_slot[slot] = {1'b1, pq_entry[i][10], pq_entry[i][6:1], data};
        rrq_mask[slot] = {8'hff, mask};
        rrq_ready[slot] = cycle + 6;
        rrq_count++;
      end else begin
        count_writes++;
        apply_write(cycle, word, lane, width, this_operand[95:32]);
        if (width != 2'd3) begin
          count_narrow++;
          new_rmw_word[new_rmw_count] = word;
          new_rmw_count++;
        end
      end
    end
    issued_count = issued;
    issued_total += issued;

    // Output stage
    form = 0;
    form_count = 0;
    form_beat = '0;
    form_mask = '1;
    if (ob_count < 2 && rrq_count > 0 && rrq_ready[rrq_head] <= cycle) begin
      form = 1;
      form_beat[71:0] = rrq_slot[rrq_head];
      form_mask[71:0] = rrq_mask[rrq_head];
      form_op[0] = rrq_op[rrq_head];
      form_op[1] = -1;
      form_count = 1;
      if (rrq_count > 1
          && rrq_ready[(rrq_head + 1) % RRQ_DEPTH] <= cycle) begin
        form_beat[143:72] = rrq_slot[(rrq_head + 1) % RRQ_DEPTH];
        form_mask[143:72] = rrq_mask[(rrq_head + 1) % RRQ_DEPTH];
        form_op[1] = rrq_op[(rrq_head + 1) % RRQ_DEPTH];
        form_count = 2;
      end
    end
    pop = (ob_count > 0) && rd_ready;

    // Decode
    unread = opq_entered - opq_decoded;
    k = 2;
    if (fq_count < k) k = fq_count;
    if (unread < k) k = unread;
    if (PQ_DEPTH - pq_count - decode_count < k) k = PQ_DEPTH - pq_count - decode_count;
    if (k < 0) begin
      count_model_error++;
      k = 0;
    end

    // Fetch, which starts at entry 0 only from idle
    start = run_seq && !fetch_active;
    if (start) begin
      if (fq_count != 0 || flight_count != 0 || decode_count != 0 || pq_count != 0) begin
        $display("MODEL ERROR cycle %0d: start with operations of the stopped pass still queued", cycle);
        count_model_error++;
      end
      fetch_active = 1;
      fetch_pointer = 0;
      start_op = fetched_total;
    end
    group_count = 0;
    if (fetch_active && fq_count + flight_count <= 8) begin
      int last;
      bit reached;
      last = (fetch_pointer / 2) * 2 + 3;
      reached = 0;
      for (int e = fetch_pointer; e <= last; e++) begin
        group_entry[group_count] = program_entry[e];
        group_count++;
        if (e == length - 1) begin
          reached = 1;
          break;
        end
      end
      if (!reached) begin
        fetch_pointer = last + 1;
      end else begin
        int head;
        head = 0;
        while (group_count < 4) begin
          group_entry[group_count] = head_entry[head % length];
          group_count++;
          head++;
        end
        fetch_pointer = head % length;
      end
      for (int i = 0; i < group_count; i++) begin
        group_op[i] = fetched_total;
        fetched_entry[fetched_total % 256] = group_entry[i];
        fetched_total++;
      end
    end

    // Operand ready for the next cycle
    ready_terms = $sformatf("count %0d + taken %0d + 2*ready %0d + 2, hold %0d", opq_count, taken_last, op_ready,
                            hold);
    next_ready = !hold && (opq_count + taken_last + 2 * (op_ready ? 1 : 0) + 2 <= OPQ_DEPTH);

    // Store the operands of the taken beat, the lower first
    if (beat_operands >= 1) begin
      operand[operands_taken % 256] = beat[95:0];
      operands_taken++;
    end
    if (beat_operands == 2) begin
      operand[operands_taken % 256] = beat[191:96];
      operands_taken++;
    end

    // Update the read-return queue and output buffer
    if (pop) begin
      ob_beat[0] = ob_beat[1];
      ob_mask[0] = ob_mask[1];
      ob_op[0][0] = ob_op[1][0];
      ob_op[0][1] = ob_op[1][1];
      ob_count--;
    end
    if (form) begin
      ob_beat[ob_count] = form_beat;
      ob_mask[ob_count] = form_mask;
      ob_op[ob_count][0] = form_op[0];
      ob_op[ob_count][1] = form_op[1];
      ob_count++;
      rrq_head = (rrq_head + form_count) % RRQ_DEPTH;
      rrq_count -= form_count;
    end
    if (ob_count < 2) begin
      ob_beat[1] = '0;
    end
    if (ob_count == 0) begin
      ob_beat[0] = '0;
    end

    // Update the operand queue
    opq_count = opq_count + taken_last - issued;
    opq_entered += taken_last;
    opq_decoded += k;
    taken_last = beat_operands;
    op_ready = next_ready;
    if (opq_count > OPQ_DEPTH || opq_count < 0) begin
      $display("MODEL ERROR cycle %0d: operand queue count %0d", cycle, opq_count);
      count_model_error++;
    end

    // Update the pre-issue queue
    for (int i = 0; i < pq_count - issued; i++) begin
      pq_op[i] = pq_op[i + issued];
      pq_entry[i] = pq_entry[i + issued];
      pq_word[i] = pq_word[i + issued];
      pq_lane[i] = pq_lane[i + issued];
      pq_width[i] = pq_width[i + issued];
    end
    pq_count -= issued;
    for (int i = 0; i < decode_count; i++) begin
      logic [27:0] entry_descriptor;
      logic [31:0] offset;
      logic [63:0] sum;
      entry_descriptor = decode_descriptor[i];
      offset = operand[decode_op[i] % 256][31:0];
      sum = {51'd0, entry_descriptor[12:0]} + ({32'd0, offset} << entry_descriptor[14:13])
          + {61'd0, decode_entry[i][9:7]};
      pq_op[pq_count] = decode_op[i];
      pq_entry[pq_count] = decode_entry[i];
      pq_word[pq_count] = sum[12:0];
      pq_lane[pq_count] = entry_descriptor[17:15];
      pq_width[pq_count] = entry_descriptor[19:18];
      pq_count++;
    end
    if (pq_count > PQ_DEPTH) begin
      $display("MODEL ERROR cycle %0d: pre-issue queue count %0d", cycle, pq_count);
      count_model_error++;
    end

    // Move decoded operations to the address stage
    for (int i = 0; i < k; i++) begin
      decode_op[i] = fq_op[i];
      decode_entry[i] = fq_entry[i];
      decode_descriptor[i] = descriptor[fq_entry[i][6:1]];
      if (fq_op[i] != opq_decoded - k + i) begin
        $display("MODEL ERROR cycle %0d: operation %0d joined with operand %0d", cycle, fq_op[i],
                 opq_decoded - k + i);
        count_model_error++;
      end
    end
    decode_count = k;

    // Update the fetch queue
    for (int i = 0; i < fq_count - k; i++) begin
      fq_entry[i] = fq_entry[i + k];
      fq_op[i] = fq_op[i + k];
    end
    fq_count -= k;
    for (int i = 0; i < flight_count; i++) begin
      fq_entry[fq_count] = flight_entry[i];
      fq_op[fq_count] = flight_op[i];
      fq_count++;
    end
    if (fq_count > 12) begin
      $display("MODEL ERROR cycle %0d: fetch queue count %0d", cycle, fq_count);
      count_model_error++;
    end
    flight_count = group_count;
    for (int i = 0; i < group_count; i++) begin
      flight_entry[i] = group_entry[i];
      flight_op[i] = group_op[i];
    end

    // Discard what was fetched beyond the stopping pass; those operations hold no operand
    stop_landed = stop;
    if (stop) begin
      fetch_active = 0;
      flight_count = 0;
      fq_count = 0;
      decode_count = 0;
      pq_count = 0;
      fetched_total = issued_total;
      opq_decoded = issued_total;
    end

    // Shift the narrow-write history
    rmw_count_2 = rmw_count_1;
    rmw_word_2[0] = rmw_word_1[0];
    rmw_word_2[1] = rmw_word_1[1];
    rmw_count_1 = new_rmw_count;
    rmw_word_1[0] = new_rmw_word[0];
    rmw_word_1[1] = new_rmw_word[1];

    // Registers of the next cycle
    trace = (issued == 2) ? 2'b11 : (issued == 1) ? 2'b01 : 2'b00;
    run_issue = run_seq;
    run_seq = run_top;
    busy = fetch_active || flight_count != 0 || fq_count != 0 || decode_count != 0 || pq_count != 0;

    // Apply a core reset edge
    if (reset_edge) begin
      if (!reset_last) begin
        cancel_writes(cycle);
      end
      clear_core();
    end
    reset_last = reset_edge;
    cycle++;
  endtask

  function automatic bit stopped(input bit run_top);
    return !run_top && !busy;
  endfunction

  // Whether a core reset cancels an AXI write
  //
  // Each cycle names the axi_clk edge that ends it: the edges that took the
  // write's address and data, and the edge that raised the answer to the
  // access before it. A write executes one AXI cycle after both parts are
  // held, and no earlier than one AXI cycle after that answer. A write of
  // which a part was taken by the edge at which the readys fell, and that
  // could not execute by that edge, never executes and answers SLVERR.
  function automatic bit write_cancelled(input int address_cycle, input int data_cycle, input int answer_cycle);
    int first_part;
    int execute_cycle;
    first_part = (address_cycle < data_cycle) ? address_cycle : data_cycle;
    execute_cycle = (address_cycle > data_cycle) ? address_cycle : data_cycle;
    if (answer_cycle > execute_cycle) begin
      execute_cycle = answer_cycle;
    end
    execute_cycle += 2;
    return readys_fall_cycle >= 0 && first_part <= readys_fall_cycle && execute_cycle > readys_fall_cycle;
  endfunction

endmodule
