  // fabric memory: AXI4 read slave

  bit [511:0] memory_lines [bit [41:0]];
  // per line: [1:0] first beat's response, [3:2] second's, [5:4] reads answered so, [15:8] second-beat gap
  bit [15:0] memory_errors [bit [41:0]];
  int line_reads [bit [41:0]];
  bit [41:0] bad_dwords [bit [31:0]];

  bit read_busy [OUTSTANDING];
  bit [41:0] read_line [OUTSTANDING];
  bit [511:0] read_data [OUTSTANDING];
  longint read_issue [OUTSTANDING];
  longint read_release [OUTSTANDING];
  longint read_deadline [OUTSTANDING];
  int read_beats [OUTSTANDING];
  bit [3:0] read_resp [OUTSTANDING];
  int read_gap [OUTSTANDING];
  longint read_second [OUTSTANDING];
  int reads_outstanding;
  int fabric_latency_max;
  int fabric_latency_min;
  int latency_seen_max;
  longint reads_total;
  longint reads_overtaking;
  int error_reads;
  int error_beats;
  int held_beats;

  bit r_presenting;
  int r_present_id;
  bit burst_open;
  int burst_id;

  longint beats_total;
  longint first_beat_cycle;
  longint window_start;
  int window_beats;
  int window_dwords;
  longint window_latency_sum;
  int window_latency_max;
  int window_reads;

  bit last_read_valid;
  bit [41:0] last_read_line;
  int repeated_reads;
  int repeated_ring;

  // a page not to be read until an error notice of the queue has been on the port
  int read_hold_queue;
  bit [31:0] read_hold_page;

  bit prev_ar_valid;
  bit prev_ar_fire;
  logic [47:0] prev_ar_addr;
  logic [IDW-1:0] prev_ar_id;

  task automatic fabric_load();
    logic [591:0] record;
    memory_lines.delete();
    memory_errors.delete();
    line_reads.delete();
    bad_dwords.delete();
    for (int index = 0; index < int'(setup[S_MEMORY_LINES]); index++) begin
      record = memory_file[index];
      if (record[575:560] == 16'd0) begin
        memory_lines[record[553:512]] = record[511:0];
        if (record[591:576] != 16'd0)
          memory_errors[record[553:512]] = record[591:576];
      end
    end
    fabric_latency_max = int'(setup[S_FABRIC_MAX]);
    if (fabric_latency_max == 0)
      fabric_latency_max = LATENCY_BOUND;
    fabric_latency_min = fabric_latency_max - int'(setup[S_FABRIC_SPREAD]);
    if (fabric_latency_min < 2)
      fabric_latency_min = 2;
    latency_seen_max = 0;
    reads_total = 0;
    reads_overtaking = 0;
    error_reads = 0;
    error_beats = 0;
    held_beats = 0;
    repeated_reads = 0;
    repeated_ring = 0;
    beats_total = 0;
    first_beat_cycle = -1;
    window_start = -1;
    window_beats = 0;
    window_dwords = 0;
    window_latency_sum = 0;
    window_latency_max = 0;
    window_reads = 0;
    read_hold_queue = -1;
    fabric_reset();
  endtask

  // host writes to command memory at a point of the program
  task automatic memory_write(int version);
    logic [591:0] record;
    int lines;
    lines = 0;
    for (int index = 0; index < int'(setup[S_MEMORY_LINES]); index++) begin
      record = memory_file[index];
      if (int'(record[575:560]) == version) begin
        memory_lines[record[553:512]] = record[511:0];
        if (record[591:576] != 16'd0)
          memory_errors[record[553:512]] = record[591:576];
        else
          memory_errors.delete(record[553:512]);
        lines = lines + 1;
      end
    end
    if (lines == 0)
      fail($sformatf("memory write %0d has no lines", version));
    if (trace[0])
      $display("trace %0d: memory write %0d, %0d lines", cycle, version, lines);
  endtask

  // a core reset is also the fabric's reset: reads in flight are dropped
  function automatic void fabric_reset();
    for (int id = 0; id < OUTSTANDING; id++) begin
      read_busy[id] = 1'b0;
      read_beats[id] = 0;
    end
    reads_outstanding = 0;
    last_read_valid = 1'b0;
    r_presenting = 1'b0;
    burst_open = 1'b0;
    prev_ar_valid = 1'b0;
    prev_ar_fire = 1'b0;
  endfunction

  function automatic bit fabric_busy();
    return reads_outstanding != 0;
  endfunction

  function automatic bit in_window();
    return window_start >= 0 && cycle >= window_start && cycle < window_start + WINDOW_CYCLES;
  endfunction

  task automatic fabric_accept();
    int id;
    bit [41:0] line;
    id = int'(m_axi_arid);
    line = m_axi_araddr[47:6];
    if (m_axi_arlen != 8'd1 || m_axi_arsize != 3'd5 || m_axi_arburst != 2'd1)
      fail($sformatf("AR id %0d: arlen %0d arsize %0d arburst %0d, expected 1, 5, 1",
                     id, m_axi_arlen, m_axi_arsize, m_axi_arburst));
    if (m_axi_araddr[5:0] != 6'd0)
      fail($sformatf("AR id %0d: address %h not 64-byte aligned", id, m_axi_araddr));
    if (read_busy[id])
      fail($sformatf("AR id %0d reused while its read to %h is outstanding", id, {read_line[id], 6'd0}));
    if (!memory_lines.exists(line))
      fail($sformatf("AR id %0d: address %h outside mapped memory", id, m_axi_araddr));
    inval_check_read(id, m_axi_araddr);
    if (read_hold_queue >= 0 && m_axi_araddr[47:16] == read_hold_page)
      fail($sformatf("AR id %0d reads %h before the error notice of queue %0d has been on the port", id, m_axi_araddr,
                     read_hold_queue));

    if (last_read_valid && line == last_read_line)
      check_repeated_read(id, line);
    last_read_valid = 1'b1;
    last_read_line = line;
    if (trace[0])
      $display("trace %0d: AR id %0d address %h", cycle, id, m_axi_araddr);
    // the read returns memory as it is when the address is taken
    read_busy[id] = 1'b1;
    read_line[id] = line;
    read_data[id] = memory_lines[line];
    read_errors(id, line);
    read_issue[id] = cycle;
    // measured runs hold most reads to the full bound, so the loop is tested at its limit
    if (setup[S_MEASURE] != 0 && percent(75))
      read_release[id] = cycle + longint'(fabric_latency_max);
    else
      read_release[id] = cycle + longint'(random_range(fabric_latency_min, fabric_latency_max));
    read_deadline[id] = cycle + longint'(fabric_latency_max);
    read_beats[id] = 0;
    reads_outstanding = reads_outstanding + 1;
    reads_total = reads_total + 1;
  endtask

  // responses of a read from its line's marks and the line's earlier reads
  task automatic read_errors(int id, bit [41:0] line);
    bit [15:0] marks;
    int earlier;
    bit answered;
    marks = memory_errors.exists(line) ? memory_errors[line] : 16'd0;
    earlier = line_reads.exists(line) ? line_reads[line] : 0;
    line_reads[line] = earlier + 1;
    case (int'(marks[5:4]))
      READS_FIRST: answered = earlier == 0;
      READS_LATER: answered = earlier != 0;
      default: answered = 1'b1;
    endcase
    read_resp[id] = answered ? marks[3:0] : 4'd0;
    read_gap[id] = int'(marks[15:8]);
    if (read_resp[id] != 4'd0) begin
      error_reads = error_reads + 1;
      if (trace[0])
        $display("trace %0d: AR id %0d line %h answered with responses %0d, %0d", cycle, id, {line, 6'd0},
                 read_resp[id][1:0], read_resp[id][3:2]);
    end
    if (read_resp[id] != 4'd0 && int'(marks[5:4]) == READS_EVERY)
      for (int i = 0; i < 16; i++)
        bad_dwords[read_data[id][32 * i +: 32]] = line;
  endtask

  task automatic fabric_beat_done();
    int id;
    id = int'(m_axi_rid);
    if (read_beats[id] == 0) begin
      if (int'(cycle - read_issue[id]) > latency_seen_max)
        latency_seen_max = int'(cycle - read_issue[id]);
      if (in_window()) begin
        window_reads = window_reads + 1;
        window_latency_sum = window_latency_sum + (cycle - read_issue[id]);
        if (int'(cycle - read_issue[id]) > window_latency_max)
          window_latency_max = int'(cycle - read_issue[id]);
      end
      for (int older = 0; older < OUTSTANDING; older++)
        if (read_busy[older] && read_beats[older] == 0 && read_issue[older] < read_issue[id]) begin
          reads_overtaking = reads_overtaking + 1;
          break;
        end
    end
    if (m_axi_rresp != 2'd0)
      error_beats = error_beats + 1;
    read_beats[id] = read_beats[id] + 1;
    if (read_beats[id] == 2) begin
      read_busy[id] = 1'b0;
      reads_outstanding = reads_outstanding - 1;
      inval_read_done(id);
      burst_open = 1'b0;
    end else if (read_gap[id] != 0) begin
      // the second beat follows later, with other reads' beats in between
      read_second[id] = cycle + longint'(read_gap[id]);
      held_beats = held_beats + 1;
      burst_open = 1'b0;
    end else begin
      read_second[id] = 0;
      burst_open = 1'b1;
      burst_id = id;
    end
    beats_total = beats_total + 1;
    if (first_beat_cycle < 0) begin
      first_beat_cycle = cycle;
      window_start = cycle + LOOP_CYCLES;
    end
    if (in_window())
      window_beats = window_beats + 1;
  endtask

  // a random released read, or the earliest deadline once one is close; second beats follow at once unless
  // interleaving
  function automatic int fabric_pick();
    int best;
    longint best_deadline;
    int released;
    int choice;
    bit ready;
    if (burst_open && (setup[S_R_INTERLEAVE] == 0 || percent(50)))
      return burst_id;
    best = -1;
    best_deadline = 0;
    released = 0;
    for (int id = 0; id < OUTSTANDING; id++) begin
      ready = read_busy[id] && (read_beats[id] == 1 ? read_second[id] <= cycle + 1 : read_release[id] <= cycle + 1) &&
              !inval_held(id);
      if (ready) begin
        released = released + 1;
        if (best < 0 || read_deadline[id] < best_deadline) begin
          best = id;
          best_deadline = read_deadline[id];
        end
      end
    end
    if (best < 0 || best_deadline <= cycle + 8)
      return best;
    choice = random_range(1, released);
    for (int id = 0; id < OUTSTANDING; id++) begin
      if (read_busy[id] && (read_beats[id] == 1 ? read_second[id] <= cycle + 1 : read_release[id] <= cycle + 1) &&
          !inval_held(id)) begin
        choice = choice - 1;
        if (choice == 0)
          return id;
      end
    end
    return best;
  endfunction

  task automatic fabric_present(int id);
    bit [511:0] line;
    line = read_data[id];
    r_valid_q <= 1'b1;
    m_axi_rid <= IDW'(id);
    m_axi_rdata <= read_beats[id] == 0 ? line[255:0] : line[511:256];
    m_axi_rlast <= read_beats[id] == 1;
    m_axi_rresp <= read_beats[id] == 0 ? read_resp[id][1:0] : read_resp[id][3:2];
    // this draw chose random error responses before the bad lines were marked; it is kept so that the fabric's
    // timing in every case stays as it was
    void'(random32());
    r_presenting = 1'b1;
    r_present_id = id;
  endtask

  task automatic fabric_step();
    bit ar_fire;
    bit r_fire;
    int id;

    if (!rst_core_n) begin
      fabric_reset();
      ar_ready_q <= 1'b0;
      r_valid_q <= 1'b0;
      return;
    end

    // address channel
    ar_fire = m_axi_arvalid && m_axi_arready;
    if (prev_ar_valid && !prev_ar_fire) begin
      if (!m_axi_arvalid)
        fail("m_axi_arvalid dropped before its handshake");
      else if (m_axi_araddr != prev_ar_addr || m_axi_arid != prev_ar_id)
        fail("AR address or id changed before its handshake");
    end
    prev_ar_valid = m_axi_arvalid;
    prev_ar_fire = ar_fire;
    prev_ar_addr = m_axi_araddr;
    prev_ar_id = m_axi_arid;
    if (ar_fire) begin
      fabric_accept();
      last_progress = cycle;
    end
    ar_ready_q <= bp_step(BP_AR_READY);

    // data channel
    r_fire = m_axi_rvalid && m_axi_rready;
    if (m_axi_rvalid && !m_axi_rready)
      fail("m_axi_rready low while a beat is presented");
    if (r_fire) begin
      fabric_beat_done();
      r_presenting = 1'b0;
      last_progress = cycle;
    end
    if (!r_presenting) begin
      r_valid_q <= 1'b0;
      if (bp_step(BP_R_VALID)) begin
        id = fabric_pick();
        if (id >= 0)
          fabric_present(id);
      end
    end
  endtask

  // a count per 100 window cycles, rounded to the nearest whole number (section Throughput)
  function automatic int per_100_cycles(longint count);
    return int'((count * 100 + WINDOW_CYCLES / 2) / WINDOW_CYCLES);
  endfunction

  task automatic fabric_final();
    int pct;
    int dwords;
    $display("fabric: %0d reads (%0d ahead of an older one), %0d beats, first-beat latency up to %0d cycles (set %0d..%0d)",
             reads_total, reads_overtaking, beats_total, latency_seen_max, fabric_latency_min, fabric_latency_max);
    if (repeated_reads != 0)
      $display("fabric: %0d lines read twice in a row, %0d of them ring lines of one queue", repeated_reads, repeated_ring);
    if (error_reads != 0 || held_beats != 0)
      $display("fabric: %0d reads answered with errors (%0d beats), %0d second beats held back", error_reads,
               error_beats, held_beats);
    if (setup[S_MEASURE] != 0) begin
      if (window_start < 0 || cycle < window_start + WINDOW_CYCLES)
        fail($sformatf("traffic ended before the %0d-cycle window from cycle %0d", WINDOW_CYCLES, window_start));
      pct = per_100_cycles(window_beats);
      dwords = per_100_cycles(window_dwords);
      $display("window: cycles %0d to %0d, %0d beats, %0d dispatched dwords, first-beat latency mean %0d max %0d",
               window_start, window_start + WINDOW_CYCLES, window_beats, window_dwords,
               window_reads == 0 ? 0 : window_latency_sum / window_reads, window_latency_max);
      if (setup[S_MEASURE] == 1) begin
        $display("FIGURE read_beat_pct %0d", pct);
        $display("FIGURE disp_dwords_per_cycle_x100 %0d", dwords);
        if (pct < 100)
          fail($sformatf("read_beat_pct %0d below the floor of 100", pct));
      end else begin
        $display("FIGURE one_queue_beat_pct %0d", pct);
        $display("FIGURE one_queue_disp_dwords_per_cycle_x100 %0d", dwords);
        if (pct < ONE_QUEUE_FLOOR)
          fail($sformatf("one_queue_beat_pct %0d below the floor of %0d", pct, ONE_QUEUE_FLOOR));
      end
    end
  endtask
