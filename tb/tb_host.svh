  // host: one command word per handshake on clk_host

  logic [63:0] host_pending [$];
  longint host_queued;
  longint host_words;
  bit host_presenting;
  int host_reset_edges;
  int core_reset_host_edges;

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
