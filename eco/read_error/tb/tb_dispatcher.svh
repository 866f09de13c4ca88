  // dispatcher: per-queue scoreboard against the expected segments

  int seg_queue [MAX_SEGMENTS];
  int seg_era [MAX_SEGMENTS];
  bit seg_exact [MAX_SEGMENTS];
  // a segment cut by a disable while its line waited in the parser may deliver only the packets already decoded
  bit seg_limited [MAX_SEGMENTS];
  int seg_limit [MAX_SEGMENTS];
  int seg_first [MAX_SEGMENTS];
  int seg_count [MAX_SEGMENTS];
  int seg_received [MAX_SEGMENTS];
  int seg_notice_mode [MAX_SEGMENTS];
  logic [31:0] seg_notice [MAX_SEGMENTS];
  bit seg_notice_seen [MAX_SEGMENTS];

  int queue_segments [64][$];
  int queue_cursor [64];
  int queue_packets [64];
  longint queue_last_packet [64];
  longint packets_total;
  longint dwords_total;
  int notices_total;

  bit prev_disp_valid;
  bit prev_disp_fire;
  logic [265:0] prev_disp_fields;

  int core_reset_edges;
  longint disp_hold_until;

  task automatic dispatcher_load();
    logic [127:0] record;
    for (int queue = 0; queue < 64; queue++) begin
      queue_segments[queue].delete();
      queue_cursor[queue] = 0;
      queue_packets[queue] = 0;
      queue_last_packet[queue] = -1;
    end
    for (int s = 0; s < int'(setup[S_SEGMENTS]); s++) begin
      record = segment_file[s];
      seg_queue[s] = int'(record[95:88]);
      seg_era[s] = int'(record[87:80]);
      seg_exact[s] = record[72];
      seg_limited[s] = record[75];
      seg_limit[s] = int'(record[71:64]);
      seg_first[s] = int'(record[63:32]);
      seg_count[s] = int'(record[31:0]);
      seg_received[s] = 0;
      seg_notice_mode[s] = int'(record[74:73]);
      seg_notice[s] = record[127:96];
      seg_notice_seen[s] = 1'b0;
      queue_segments[seg_queue[s]].push_back(s);
    end
    packets_total = 0;
    dwords_total = 0;
    notices_total = 0;
    prev_disp_valid = 1'b0;
    prev_disp_fire = 1'b0;
    core_reset_edges = 0;
  endtask

  // packets, or a notice, that an exact segment of this era still owes
  function automatic bit segment_owed(int s);
    return seg_exact[s] && seg_era[s] == era &&
           (seg_received[s] < seg_count[s] || (seg_notice_mode[s] == NOTICE_REQUIRED && !seg_notice_seen[s]));
  endfunction

  function automatic bit segments_done();
    for (int s = 0; s < int'(setup[S_SEGMENTS]); s++)
      if (segment_owed(s))
        return 1'b0;
    return 1'b1;
  endfunction

  // queues still owed packets, with the cycle of their last one, for the watchdog's message
  function automatic string waiting_segments();
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int s = 0; s < int'(setup[S_SEGMENTS]); s++)
      if (segment_owed(s)) begin
        if (shown < 8)
          text = {text, $sformatf(" queue %0d segment %0d at %0d of %0d packets%s (last packet cycle %0d);", seg_queue[s], s,
                                  seg_received[s], seg_count[s], seg_received[s] < seg_count[s] ? "" : " and its notice",
                                  queue_last_packet[seg_queue[s]])};
        shown = shown + 1;
      end
    if (shown > 8)
      text = {text, $sformatf(" %0d more segments waiting", shown - 8)};
    return shown == 0 ? " no segment waiting" : text;
  endfunction

  function automatic string dwords_text(logic [255:0] data, int count);
    string text;
    text = "";
    for (int i = 0; i < count; i++)
      text = {text, $sformatf(" %08h", data[32 * i +: 32])};
    return text;
  endfunction

  task automatic segment_incomplete(int s, string when);
    if (seg_received[s] == seg_count[s])
      fail($sformatf("queue %0d segment %0d %s with all %0d packets and no error notice; expected %s", seg_queue[s], s,
                     when, seg_count[s], notice_text(seg_notice[s])));
    else
      fail($sformatf("queue %0d segment %0d %s with %0d of %0d packets; next expected:%s", seg_queue[s], s, when,
                     seg_received[s], seg_count[s],
                     dwords_text(packet_file[seg_first[s] + seg_received[s]][255:0],
                                 int'(packet_file[seg_first[s] + seg_received[s]][263:256]))));
  endtask

  function automatic string notice_text(logic [31:0] word);
    return $sformatf("line %0d, level %0d, response %0d (dword %08h)", word[31:16], word[5:4], word[1:0], word);
  endfunction

  // An error notice belongs to the first segment of its queue that can still take one. A segment's notice
  // comes only after every packet before its bad line, so a cut segment short of them is passed over, and a
  // notice with no segment left to take it is unexpected.
  task automatic score_notice(int queue, logic [255:0] data);
    int s;
    if (data[255:32] != '0 || data[15:6] != '0 || data[3:2] != '0) begin
      fail($sformatf("queue %0d error notice with nonzero reserved bits:%s", queue, dwords_text(data, 8)));
      return;
    end
    forever begin
      if (queue_cursor[queue] >= queue_segments[queue].size()) begin
        fail($sformatf("queue %0d unexpected error notice: %s", queue, notice_text(data[31:0])));
        return;
      end
      s = queue_segments[queue][queue_cursor[queue]];
      if (seg_era[s] > era) begin
        fail($sformatf("queue %0d unexpected error notice: %s", queue, notice_text(data[31:0])));
        return;
      end
      if (seg_era[s] == era) begin
        if (seg_notice_mode[s] != NOTICE_NONE && !seg_notice_seen[s] && seg_received[s] == seg_count[s]) begin
          if (data[31:0] != seg_notice[s]) begin
            fail($sformatf("queue %0d segment %0d error notice: %s, expected %s", queue, s, notice_text(data[31:0]),
                           notice_text(seg_notice[s])));
            return;
          end
          seg_notice_seen[s] = 1'b1;
          queue_last_packet[queue] = cycle;
          return;
        end
        if (seg_exact[s] && seg_received[s] < seg_count[s]) begin
          fail($sformatf("queue %0d segment %0d error notice %s after %0d of %0d packets; next expected:%s", queue, s,
                         notice_text(data[31:0]), seg_received[s], seg_count[s],
                         dwords_text(packet_file[seg_first[s] + seg_received[s]][255:0],
                                     int'(packet_file[seg_first[s] + seg_received[s]][263:256]))));
          return;
        end
      end
      queue_cursor[queue] = queue_cursor[queue] + 1;
    end
  endtask

  // Bench data is random, so a dispatched dword equal to one of a line answered with an error on every read
  // came from that line.
  task automatic check_bad_dwords(int queue, int count, logic [255:0] data);
    for (int i = 0; i < count; i++)
      if (bad_dwords.exists(data[32 * i +: 32])) begin
        fail($sformatf("queue %0d packet dword %0d (%08h) is from line %h, answered with an error:%s", queue, i,
                       data[32 * i +: 32], {bad_dwords[data[32 * i +: 32]], 6'd0}, dwords_text(data, count)));
        return;
      end
  endtask

  task automatic score_packet(int queue, int count, logic [255:0] data);
    int s;
    logic [271:0] expected;
    if (count < 1 || count > 8)
      fail($sformatf("queue %0d packet with disp_count %0d", queue, count));
    if (count < 8 && (data >> (32 * count)) != 256'd0)
      fail($sformatf("queue %0d packet of %0d dwords has nonzero dwords above its count:%s", queue, count,
                     dwords_text(data, 8)));
    check_bad_dwords(queue, count, data);
    forever begin
      if (queue_cursor[queue] >= queue_segments[queue].size()) begin
        fail($sformatf("queue %0d unexpected packet:%s", queue, dwords_text(data, count)));
        return;
      end
      s = queue_segments[queue][queue_cursor[queue]];
      if (seg_era[s] > era) begin
        fail($sformatf("queue %0d unexpected packet:%s", queue, dwords_text(data, count)));
        return;
      end
      if (seg_era[s] == era && seg_received[s] == seg_count[s] && seg_notice_mode[s] == NOTICE_REQUIRED &&
          !seg_notice_seen[s]) begin
        fail($sformatf("queue %0d segment %0d packet%s where its error notice %s is expected", queue, s,
                       dwords_text(data, count), notice_text(seg_notice[s])));
        return;
      end
      if (seg_era[s] == era && seg_received[s] < seg_count[s]) begin
        expected = packet_file[seg_first[s] + seg_received[s]];
        if (int'(expected[263:256]) == count && expected[255:0] == data) begin
          if (seg_limited[s] && seg_received[s] >= seg_limit[s]) begin
            fail($sformatf("queue %0d segment %0d packet %0d:%s, but only %0d of its packets were decoded before the disable",
                           queue, s, seg_received[s], dwords_text(data, count), seg_limit[s]));
            return;
          end
          seg_received[s] = seg_received[s] + 1;
          queue_packets[queue] = queue_packets[queue] + 1;
          queue_last_packet[queue] = cycle;
          return;
        end
        if (seg_exact[s]) begin
          fail($sformatf("queue %0d segment %0d packet %0d:%s, expected%s", queue, s, seg_received[s],
                         dwords_text(data, count), dwords_text(expected[255:0], int'(expected[263:256]))));
          return;
        end
      end
      queue_cursor[queue] = queue_cursor[queue] + 1;
    end
  endtask

  // at a core reset every segment of the ending era is closed
  task automatic dispatcher_reset();
    for (int s = 0; s < int'(setup[S_SEGMENTS]); s++)
      if (seg_era[s] == era - 1 && seg_exact[s] &&
          (seg_received[s] < seg_count[s] || (seg_notice_mode[s] == NOTICE_REQUIRED && !seg_notice_seen[s])))
        segment_incomplete(s, "cut by the core reset");
    prev_disp_valid = 1'b0;
    prev_disp_fire = 1'b0;
  endtask

  task automatic dispatcher_step();
    bit fire;
    logic [265:0] fields;

    if (!rst_core_n) begin
      disp_ready_q <= 1'b0;
      prev_disp_valid = 1'b0;
      return;
    end

    fire = disp_valid && disp_ready;
    fields = {disp_count, disp_queue, disp_data};
    if (disp_valid && disp_count == 4'd0 && int'(disp_queue) == read_hold_queue)
      read_hold_queue = -1;
    if (prev_disp_valid && !prev_disp_fire) begin
      if (!disp_valid)
        fail("disp_valid dropped before its handshake");
      else if (fields != prev_disp_fields)
        fail("dispatcher packet changed before its handshake");
    end
    prev_disp_valid = disp_valid;
    prev_disp_fire = fire;
    prev_disp_fields = fields;
    if (fire && disp_count == 4'd0) begin
      if (trace[2])
        $display("trace %0d: error notice queue %0d: %s", cycle, disp_queue, notice_text(disp_data[31:0]));
      score_notice(int'(disp_queue), disp_data);
      notices_total = notices_total + 1;
      last_progress = cycle;
    end else if (fire) begin
      if (trace[2])
        $display("trace %0d: packet queue %0d:%s", cycle, disp_queue, dwords_text(disp_data, int'(disp_count)));
      score_packet(int'(disp_queue), int'(disp_count), disp_data);
      packets_total = packets_total + 1;
      dwords_total = dwords_total + longint'(disp_count);
      if (in_window())
        window_dwords = window_dwords + int'(disp_count);
      last_progress = cycle;
    end
    disp_ready_q <= bp_step(BP_DISP_READY) && cycle >= disp_hold_until;
  endtask

  task automatic dispatcher_final();
    $display("dispatcher: %0d packets, %0d dwords, %0d error notices", packets_total, dwords_total, notices_total);
  endtask

  // no port may take a transfer while the logic behind it is in reset
  task automatic core_reset_checks();
    if (rst_core_n) begin
      core_reset_edges = 0;
      return;
    end
    core_reset_edges = core_reset_edges + 1;
    if (core_reset_edges >= CORE_RESET_GRACE) begin
      if (m_axi_arvalid || disp_valid || iommu_req_valid)
        fail($sformatf("core reset: arvalid %0b disp_valid %0b iommu_req_valid %0b", m_axi_arvalid, disp_valid,
                       iommu_req_valid));
      if (m_axi_rready || iommu_rsp_ready)
        fail($sformatf("core reset: m_axi_rready %0b iommu_rsp_ready %0b", m_axi_rready, iommu_rsp_ready));
    end
  endtask
