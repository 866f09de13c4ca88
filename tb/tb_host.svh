  // host: one command word per handshake on clk_host

  logic [63:0] host_pending [$];
  longint host_queued;
  longint host_words;
  bit host_presenting;
  int host_reset_edges;
  int core_reset_host_edges;

  // each queue's ring as the host words set it, and the ring lines that hold a doorbell's write pointer
  bit [41:0] ring_base [64];
  bit [5:0] ring_asid [64];
  int ring_size [64];
  int ring_enables [64];
  bit pointer_lines [bit [47:0]];

  function automatic void host_word_taken(logic [63:0] word);
    int queue;
    queue = int'(word[53:48]);
    case (word[63:60])
      4'd1: begin
        if (word[3:0] != 4'd0)
          pointer_lines[{ring_asid[queue], ring_base[queue] + 42'(word[19:4])}] = 1'b1;
      end
      4'd2: ring_base[queue] = word[41:0];
      4'd3: begin
        if (word[32]) begin
          ring_asid[queue] = word[13:8];
          ring_size[queue] = int'(word[3:0]);
          ring_enables[queue] = ring_enables[queue] + 1;
        end
      end
      default: ;
    endcase
  endfunction

  // the one queue whose ring holds a physical line under the current page table, or -1
  function automatic int ring_owner(bit [41:0] line, output bit [47:0] key, output longint offset);
    int owner;
    bit [41:0] lines;
    bit [41:0] vline;
    bit [37:0] page;
    owner = -1;
    for (int queue = 0; queue < 64; queue++) begin
      if (ring_enables[queue] == 0)
        continue;
      lines = 42'd1 << ring_size[queue];
      for (bit [41:0] vpage = ring_base[queue] >> 10; vpage <= (ring_base[queue] + lines - 42'd1) >> 10; vpage++) begin
        page = {ring_asid[queue], vpage[31:0]};
        vline = {vpage[31:0], line[9:0]};
        if (page_lookup.exists(page) && page_ppage[page_lookup[page]] == line[41:10] && vline - ring_base[queue] < lines) begin
          if (owner >= 0)
            return -1;
          owner = queue;
          key = {ring_asid[queue], vline};
          offset = longint'(vline - ring_base[queue]);
        end
      end
    end
    return owner;
  endfunction

  // The parser takes lines in AR order. A ring line read twice in a row is the continuation of a run that
  // stopped at a write pointer inside it, or line 0 again after an enable; any other is a restart line
  // directly behind its own queue's line, which would reach the parser before that queue's restart offset
  // is stored. Lines of indirect buffers, which queues may share, are not checked.
  task automatic check_repeated_read(int id, bit [41:0] line);
    int queue;
    bit [47:0] key;
    longint offset;
    repeated_reads = repeated_reads + 1;
    queue = ring_owner(line, key, offset);
    if (queue < 0)
      return;
    repeated_ring = repeated_ring + 1;
    if (pointer_lines.exists(key) || (offset == 0 && ring_enables[queue] > 1))
      return;
    fail($sformatf("AR id %0d reads line %0d of queue %0d's ring (%h) again directly behind its previous read, with no write pointer inside it",
                   id, offset, queue, {line, 6'd0}));
  endtask

  // the program thread queues a word and waits; the handshake itself is seen here, at the clock edge
  task automatic host_send(logic [63:0] word);
    host_pending.push_back(word);
    host_queued = host_queued + 1;
    while (host_words < host_queued)
      @(posedge clk_host);
  endtask

  task automatic host_step();
    if (!rst_host_n)
      host_reset_edges = host_reset_edges + 1;
    else
      host_reset_edges = 0;
    if (!rst_core_n)
      core_reset_host_edges = core_reset_host_edges + 1;
    else
      core_reset_host_edges = 0;
    if (host_ready && (host_reset_edges >= HOST_RESET_GRACE || core_reset_host_edges >= CORE_RESET_HOST_GRACE))
      fail($sformatf("host_ready high during %s reset", host_reset_edges >= HOST_RESET_GRACE ? "host" : "core"));

    if (host_valid && host_ready) begin
      if (trace[3])
        $display("trace %0d: host word %h", cycle, host_data);
      host_word_taken(host_data);
      void'(host_pending.pop_front());
      host_words = host_words + 1;
      host_presenting = 1'b0;
      last_progress = cycle;
    end
    if (!host_presenting && host_pending.size() != 0 && bp_step(BP_HOST_VALID)) begin
      host_presenting = 1'b1;
      host_data <= host_pending[0];
    end
    host_valid <= host_presenting;
  endtask
