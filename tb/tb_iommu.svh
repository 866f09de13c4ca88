  // IOMMU: page tables, miss answers, page requests completed in their order, invalidations

  localparam logic [31:0] KEEP_MAPPING = 32'hFFFFFFFF;

  int page_lookup [bit [37:0]];
  logic [31:0] page_ppage [MAX_PAGES];
  int page_perm [MAX_PAGES];
  int page_faults [MAX_PAGES];
  int page_noread [MAX_PAGES];
  int page_delay [MAX_PAGES];
  bit page_shared [MAX_PAGES];
  // fetched by one enable period with no call, so its queue leaves a wait only by a freed record or the host
  bit page_steady [MAX_PAGES];
  string retired_pages [bit [31:0]];
  logic [31:0] page_vpage [MAX_PAGES];

  // Pages whose translation the block must still hold, from the XLATE that installed it until an INVAL of its
  // set, another install into the set or a core reset. A page of one queue is never missed again meanwhile.
  bit page_held [MAX_PAGES];
  longint page_held_cycle [MAX_PAGES];

  // Pages kept for a queue that missed on the next page and restarts on this one. Installs into the set pass
  // over them, and only an INVAL of the set, a core reset or the program ends the keep.
  bit page_kept [MAX_PAGES];

  // miss slots as the link shows them: 0 free, 1 waiting for its answer
  int slot_state [16];
  int slot_page [16];
  int slot_answer [16];
  bit slot_noread [16];
  longint slot_ready [16];

  // fault records from PAGE to COMPLETE, and the faults answered that a PAGE may still follow
  bit record_busy [16];
  int record_page [16];
  int page_unserved [MAX_PAGES];
  int pages_seen;

  // pages whose queue found every record holding a PAGE with no COMPLETE yet, so no record can be freed
  // before the next COMPLETE
  bit page_record_wait [MAX_PAGES];
  int record_waits;

  // a MISS that the program expects within a bound
  bit expect_open;
  int expect_page;
  int expect_asid;
  logic [31:0] expect_vpage;
  longint expect_deadline;

  int complete_tags [$];
  longint complete_times [$];
  bit complete_hold;
  longint req_hold_until;
  int complete_allow;

  int inval_tags [$];
  int inval_asids [$];
  logic [31:0] inval_vpages [$];
  logic [31:0] inval_new [$];
  bit inval_at_release;
  bit inval_after_xlate [$];

  // the invalidation taken on the response link, open until its INV_DONE is on the request link
  bit inval_open;
  int inval_open_tag;
  longint inval_open_cycle;

  bit inv_active [16];
  logic [OUTSTANDING-1:0] inv_watch [16];
  bit inv_has_stale [16];
  logic [31:0] inv_stale [16];
  bit inv_ar_waiting [16];
  int inv_ar_id [16];

  // one read of those in flight at an invalidation returns after all the others, the IDs taken in turn
  bit inval_hold_on;
  int inval_hold_id;
  int inval_hold_tag;
  int inval_hold_next;
  longint inval_hold_until;
  int inval_hold_count [OUTSTANDING];
  int inval_holds;

  bit rsp_presenting;
  int rsp_source;
  int rsp_slot;
  bit rsp_installed;

  int faults_sent;
  int misses_seen;
  int inv_done_count;
  int xlate_sent;
  int completes_sent;

  bit prev_req_valid;
  bit prev_req_fire;
  logic [43:0] prev_req_fields;

  task automatic iommu_load();
    logic [127:0] record;
    page_lookup.delete();
    retired_pages.delete();
    for (int index = 0; index < int'(setup[S_PAGES]); index++) begin
      record = page_file[index];
      page_lookup[{record[125:120], record[119:88]}] = index;
      page_ppage[index] = record[87:56];
      page_perm[index] = int'(record[55:48]);
      page_faults[index] = int'(record[47:40]);
      page_noread[index] = int'(record[39:32]);
      page_delay[index] = int'(record[31:16]);
      page_shared[index] = record[0];
      page_steady[index] = record[1];
      page_vpage[index] = record[119:88];
    end
    inval_hold_on = 1'b0;
    inval_hold_next = 0;
    inval_holds = 0;
    for (int id = 0; id < OUTSTANDING; id++)
      inval_hold_count[id] = 0;
    complete_hold = 1'b0;
    complete_allow = 0;
    req_hold_until = 0;
    inval_at_release = 1'b0;
    faults_sent = 0;
    misses_seen = 0;
    inv_done_count = 0;
    xlate_sent = 0;
    completes_sent = 0;
    pages_seen = 0;
    record_waits = 0;
    iommu_reset();
  endtask

  // a core reset is also the IOMMU link's reset: answers, completions and invalidations in flight are dropped
  function automatic void iommu_reset();
    for (int tag = 0; tag < 16; tag++) begin
      slot_state[tag] = 0;
      record_busy[tag] = 1'b0;
      inv_active[tag] = 1'b0;
      inv_watch[tag] = '0;
      inv_ar_waiting[tag] = 1'b0;
    end
    inval_open = 1'b0;
    complete_tags.delete();
    complete_times.delete();
    for (int entry = 0; entry < int'(setup[S_PAGES]); entry++) begin
      page_unserved[entry] = 0;
      page_record_wait[entry] = 1'b0;
      page_held[entry] = 1'b0;
      page_kept[entry] = 1'b0;
    end
    expect_open = 1'b0;
    inval_hold_id = -1;
    if (!inval_at_release) begin
      inval_tags.delete();
      inval_asids.delete();
      inval_vpages.delete();
      inval_new.delete();
      inval_after_xlate.delete();
    end
    rsp_presenting = 1'b0;
    prev_req_valid = 1'b0;
    prev_req_fire = 1'b0;
  endfunction

  function automatic bit iommu_busy();
    bit busy;
    busy = rsp_presenting || complete_tags.size() != 0 || inval_tags.size() != 0;
    for (int tag = 0; tag < 16; tag++)
      busy = busy || slot_state[tag] != 0 || record_busy[tag] || inv_active[tag];
    return busy;
  endfunction

  function automatic int records_held();
    int held;
    held = 0;
    for (int tag = 0; tag < 16; tag++)
      if (record_busy[tag])
        held = held + 1;
    return held;
  endfunction

  task automatic expect_miss(int asid, logic [31:0] vpage, int bound);
    bit [37:0] key;
    key = {6'(asid), vpage};
    if (!page_lookup.exists(key))
      fail($sformatf("expected MISS for space %0d page %h, which no buffer uses", asid, vpage));
    expect_open = 1'b1;
    expect_page = page_lookup[key];
    expect_asid = asid;
    expect_vpage = vpage;
    expect_deadline = cycle + longint'(bound);
  endtask

  task automatic page_keep(int asid, logic [31:0] vpage, bit keep);
    bit [37:0] key;
    key = {6'(asid), vpage};
    if (!page_lookup.exists(key))
      fail($sformatf("keep of space %0d page %h, which no buffer uses", asid, vpage));
    page_kept[page_lookup[key]] = keep;
  endtask

  // the read held back at an invalidation waits until every other read then in flight has returned
  function automatic bit inval_held(int id);
    return id == inval_hold_id && cycle < inval_hold_until;
  endfunction

  function automatic void inval_hold_pick(int tag);
    int id;
    int best;
    best = -1;
    for (int step = 0; step < OUTSTANDING; step++) begin
      id = (inval_hold_next + step) % OUTSTANDING;
      if (inv_watch[tag][id] && read_beats[id] == 0 && !(r_presenting && r_present_id == id) &&
          (best < 0 || inval_hold_count[id] < inval_hold_count[best]))
        best = id;
    end
    if (best < 0)
      return;
    inval_hold_id = best;
    inval_hold_tag = tag;
    inval_hold_until = HOLD_FOREVER;
    inval_hold_next = (best + 1) % OUTSTANDING;
    inval_hold_count[best] = inval_hold_count[best] + 1;
    inval_holds = inval_holds + 1;
    if (trace[1])
      $display("trace %0d: read id %0d held back, %0d reads in flight", cycle, best, reads_outstanding);
    inval_hold_update();
  endfunction

  // once the others have returned, the held read follows a few cycles later, so an early INV_DONE is not
  // hidden by a tie with its last beat
  function automatic void inval_hold_update();
    logic [OUTSTANDING-1:0] others;
    if (inval_hold_id < 0 || inval_hold_until != HOLD_FOREVER)
      return;
    others = inv_watch[inval_hold_tag];
    others[inval_hold_id] = 1'b0;
    if (others == '0)
      inval_hold_until = cycle + longint'(INVAL_HOLD_LAG);
  endfunction

  // the page table changes with no invalidation sent, as software may do while the block is in reset
  task automatic page_remap(int asid, logic [31:0] vpage, logic [31:0] new_ppage);
    bit [37:0] key;
    key = {6'(asid), vpage};
    if (!page_lookup.exists(key))
      fail($sformatf("remap of space %0d page %h, which no buffer uses", asid, vpage));
    retired_pages[page_ppage[page_lookup[key]]] = $sformatf("a remap of space %0d page %h at cycle %0d", asid, vpage,
                                                            cycle);
    page_ppage[page_lookup[key]] = new_ppage;
  endtask

  // an INVAL after an XLATE is presented only in the cycle after the next XLATE with read permission is taken
  task automatic inval_post(int tag, int asid, logic [31:0] vpage, logic [31:0] new_ppage, bit at_release,
                            bit after_xlate);
    inval_tags.push_back(tag);
    inval_asids.push_back(asid);
    inval_vpages.push_back(vpage);
    inval_new.push_back(new_ppage);
    inval_after_xlate.push_back(after_xlate);
    inval_at_release = at_release;
  endtask

  // an install may replace any other way of its set
  function automatic void page_install(int entry);
    for (int other = 0; other < int'(setup[S_PAGES]); other++)
      if (page_vpage[other][6:0] == page_vpage[entry][6:0])
        page_held[other] = 1'b0;
    page_held[entry] = 1'b1;
    page_held_cycle[entry] = cycle;
  endfunction

  // an invalidation clears every way of its set
  function automatic void page_set_cleared(logic [31:0] vpage);
    for (int other = 0; other < int'(setup[S_PAGES]); other++)
      if (page_vpage[other][6:0] == vpage[6:0]) begin
        page_held[other] = 1'b0;
        page_kept[other] = 1'b0;
      end
  endfunction

  // reads issued before an invalidation, and reads of the page it retired, must finish before its INV_DONE
  task automatic inval_check_read(int id, logic [47:0] address);
    if (retired_pages.exists(address[47:16]))
      fail($sformatf("AR id %0d reads %h through a translation retired by %s", id, address,
                     retired_pages[address[47:16]]));
    for (int tag = 0; tag < 16; tag++) begin
      if (inv_active[tag] && inv_has_stale[tag] && inv_stale[tag] == address[47:16])
        inv_watch[tag][id] = 1'b1;
      if (inv_active[tag] && inv_ar_waiting[tag] && inv_ar_id[tag] == id)
        inv_watch[tag][id] = 1'b1;
      inv_ar_waiting[tag] = 1'b0;
    end
  endtask

  function automatic void inval_read_done(int id);
    for (int tag = 0; tag < 16; tag++)
      inv_watch[tag][id] = 1'b0;
    if (id == inval_hold_id)
      inval_hold_id = -1;
    inval_hold_update();
  endfunction

  task automatic iommu_request();
    bit [37:0] key;
    int entry;
    int tag;
    tag = int'(iommu_req_tag);
    if (trace[1])
      $display("trace %0d: request kind %0d tag %0d space %0d page %h", cycle, iommu_req_kind, tag, iommu_req_asid,
               iommu_req_page);
    if (iommu_req_kind == REQ_MISS) begin
      key = {iommu_req_asid, iommu_req_page};
      if (slot_state[tag] != 0)
        fail($sformatf("MISS on slot %0d while it still waits for its answer", tag));
      if (!page_lookup.exists(key))
        fail($sformatf("MISS for space %0d page %h, which no buffer uses", iommu_req_asid, iommu_req_page));
      entry = page_lookup[key];
      // a queue waits for its miss before it is granted again, and a suspended queue fetches nothing before its
      // COMPLETE, so only a page of several queues is missed while a miss or page request for it is open
      if (!page_shared[entry])
        for (int other = 0; other < 16; other++) begin
          if (slot_state[other] == 1 && slot_page[other] == entry)
            fail($sformatf("MISS on slot %0d for space %0d page %h, which slot %0d still waits for and no other queue uses",
                           tag, iommu_req_asid, iommu_req_page, other));
          if (record_busy[other] && record_page[other] == entry)
            fail($sformatf("MISS on slot %0d for space %0d page %h before the COMPLETE of its PAGE on record %0d",
                           tag, iommu_req_asid, iommu_req_page, other));
        end
      // a queue that found no free record waits without fetching until a record is freed
      if (page_record_wait[entry])
        fail($sformatf("MISS on slot %0d for space %0d page %h, whose queue found every record in use, with no COMPLETE since",
                       tag, iommu_req_asid, iommu_req_page));
      if (page_held[entry] && !page_shared[entry])
        fail($sformatf("MISS on slot %0d for space %0d page %h, installed at cycle %0d with no invalidation or other install in its set since",
                       tag, iommu_req_asid, iommu_req_page, page_held_cycle[entry]));
      if (page_kept[entry])
        fail($sformatf("MISS on slot %0d for space %0d page %h, whose translation is kept for a queue that restarts on it",
                       tag, iommu_req_asid, iommu_req_page));
      if (expect_open && expect_page == entry)
        expect_open = 1'b0;
      slot_state[tag] = 1;
      slot_page[tag] = entry;
      // a page stays out, or unreadable, until a PAGE request for it has been completed
      slot_noread[tag] = 1'b0;
      if (page_faults[entry] > 0) begin
        slot_answer[tag] = int'(RSP_FAULT);
      end else begin
        slot_answer[tag] = int'(RSP_XLATE);
        slot_noread[tag] = page_noread[entry] > 0;
      end
      slot_ready[tag] = cycle + longint'(random_range(int'(setup[S_RSP_LATENCY_MIN]), int'(setup[S_RSP_LATENCY_MAX])));
      if (page_delay[entry] != 0)
        slot_ready[tag] = cycle + longint'(page_delay[entry]);
      misses_seen = misses_seen + 1;
    end else if (iommu_req_kind == REQ_PAGE) begin
      key = {iommu_req_asid, iommu_req_page};
      if (record_busy[tag])
        fail($sformatf("PAGE on record %0d, which has not had its COMPLETE", tag));
      if (!page_lookup.exists(key))
        fail($sformatf("PAGE for space %0d page %h, which no buffer uses", iommu_req_asid, iommu_req_page));
      entry = page_lookup[key];
      if (page_unserved[entry] == 0)
        fail($sformatf("PAGE on record %0d for space %0d page %h, which has no fault answered", tag, iommu_req_asid,
                       iommu_req_page));
      page_unserved[entry] = page_unserved[entry] - 1;
      record_busy[tag] = 1'b1;
      record_page[tag] = entry;
      complete_tags.push_back(tag);
      complete_times.push_back(cycle + longint'(random_range(int'(setup[S_COMPLETE_DELAY_MIN]),
                                                             int'(setup[S_COMPLETE_DELAY_MAX]))));
      pages_seen = pages_seen + 1;
    end else if (iommu_req_kind == REQ_INV_DONE) begin
      if (!inv_active[tag])
        fail($sformatf("INV_DONE with tag %0d, which has no invalidation in progress", tag));
      if (iommu_req_asid != 6'd0 || iommu_req_page != 32'd0)
        fail("INV_DONE with nonzero address space or page");
      if (inv_watch[tag] != '0)
        for (int id = 0; id < OUTSTANDING; id++)
          if (inv_watch[tag][id])
            fail($sformatf("INV_DONE %0d before read id %0d to %h returned its last beat", tag, id,
                           {read_line[id], 6'd0}));
      if (inv_has_stale[tag])
        retired_pages[inv_stale[tag]] = "INV_DONE";
      inv_active[tag] = 1'b0;
      inv_done_count = inv_done_count + 1;
    end else begin
      fail($sformatf("IOMMU request of kind %0d", iommu_req_kind));
    end
  endtask

  task automatic iommu_present_inval();
    rsp_valid_q <= 1'b1;
    iommu_rsp_kind <= RSP_INVAL;
    iommu_rsp_tag <= 4'(inval_tags[0]);
    iommu_rsp_asid <= 6'(inval_asids[0]);
    iommu_rsp_page <= inval_vpages[0];
    iommu_rsp_perm <= 2'd0;
    rsp_presenting = 1'b1;
    rsp_source = 2;
  endtask

  task automatic iommu_present();
    int answers [$];
    int choice;
    bit can_complete;
    for (int tag = 0; tag < 16; tag++)
      if (slot_state[tag] == 1 && slot_ready[tag] <= cycle)
        answers.push_back(tag);
    can_complete = (!complete_hold || complete_allow > 0) && complete_tags.size() != 0 && complete_times[0] <= cycle;
    choice = int'(random32() % 3);
    if (inval_tags.size() != 0 && !inval_after_xlate[0] && (choice == 0 || (answers.size() == 0 && !can_complete))) begin
      iommu_present_inval();
    end else if (can_complete && (choice == 1 || answers.size() == 0)) begin
      rsp_valid_q <= 1'b1;
      iommu_rsp_kind <= RSP_COMPLETE;
      iommu_rsp_tag <= 4'(complete_tags[0]);
      iommu_rsp_asid <= 6'(random32());
      iommu_rsp_page <= random32();
      iommu_rsp_perm <= 2'(random32());
      rsp_presenting = 1'b1;
      rsp_source = 1;
    end else if (answers.size() != 0) begin
      rsp_slot = answers[random32() % answers.size()];
      rsp_valid_q <= 1'b1;
      iommu_rsp_tag <= 4'(rsp_slot);
      iommu_rsp_asid <= 6'(random32());
      if (slot_answer[rsp_slot] == int'(RSP_FAULT)) begin
        iommu_rsp_kind <= RSP_FAULT;
        iommu_rsp_page <= random32();
        iommu_rsp_perm <= 2'd0;
      end else begin
        iommu_rsp_kind <= RSP_XLATE;
        iommu_rsp_page <= page_ppage[slot_page[rsp_slot]];
        iommu_rsp_perm <= slot_noread[rsp_slot] ? 2'b10 : (percent(50) ? 2'b11 : 2'b01);
      end
      rsp_presenting = 1'b1;
      rsp_source = 0;
    end
  endtask

  task automatic iommu_response_done();
    int tag;
    int entry;
    bit [37:0] key;
    if (trace[1])
      $display("trace %0d: response kind %0d tag %0d space %0d page %h perm %0d", cycle, iommu_rsp_kind,
               iommu_rsp_tag, iommu_rsp_asid, iommu_rsp_page, iommu_rsp_perm);
    if (rsp_source == 0) begin
      // the answer frees the slot; a translation without read permission is a fault too, and a PAGE may follow
      slot_state[rsp_slot] = 0;
      if (slot_answer[rsp_slot] == int'(RSP_FAULT) || slot_noread[rsp_slot]) begin
        page_unserved[slot_page[rsp_slot]] = page_unserved[slot_page[rsp_slot]] + 1;
        faults_sent = faults_sent + 1;
        if (page_steady[slot_page[rsp_slot]] && records_held() == 16) begin
          page_record_wait[slot_page[rsp_slot]] = 1'b1;
          record_waits = record_waits + 1;
        end
      end else begin
        xlate_sent = xlate_sent + 1;
        page_install(slot_page[rsp_slot]);
        rsp_installed = 1'b1;
      end
    end else if (rsp_source == 1) begin
      // the page is in (or readable) from the COMPLETE on
      entry = record_page[complete_tags[0]];
      if (page_faults[entry] > 0)
        page_faults[entry] = page_faults[entry] - 1;
      else if (page_noread[entry] > 0)
        page_noread[entry] = page_noread[entry] - 1;
      record_busy[complete_tags[0]] = 1'b0;
      for (int other = 0; other < int'(setup[S_PAGES]); other++)
        page_record_wait[other] = 1'b0;
      if (complete_hold && complete_allow > 0)
        complete_allow = complete_allow - 1;
      void'(complete_tags.pop_front());
      void'(complete_times.pop_front());
      completes_sent = completes_sent + 1;
    end else begin
      tag = inval_tags[0];
      if (inv_active[tag])
        fail($sformatf("bench: invalidation tag %0d reused while in progress", tag));
      inv_active[tag] = 1'b1;
      inv_has_stale[tag] = 1'b0;
      inval_open = 1'b1;
      inval_open_tag = tag;
      inval_open_cycle = cycle;
      page_set_cleared(inval_vpages[0]);
      for (int id = 0; id < OUTSTANDING; id++)
        inv_watch[tag][id] = read_busy[id];
      inv_ar_waiting[tag] = m_axi_arvalid && !m_axi_arready;
      inv_ar_id[tag] = int'(m_axi_arid);
      if (inval_hold_on && inval_hold_id < 0)
        inval_hold_pick(tag);
      key = {6'(inval_asids[0]), inval_vpages[0]};
      if (page_lookup.exists(key) && inval_new[0] != KEEP_MAPPING) begin
        entry = page_lookup[key];
        inv_has_stale[tag] = 1'b1;
        inv_stale[tag] = page_ppage[entry];
        page_ppage[entry] = inval_new[0];
      end
      void'(inval_tags.pop_front());
      void'(inval_asids.pop_front());
      void'(inval_vpages.pop_front());
      void'(inval_new.pop_front());
      void'(inval_after_xlate.pop_front());
    end
  endtask

  task automatic iommu_step();
    bit req_fire;
    bit rsp_fire;
    logic [43:0] fields;

    if (!rst_core_n) begin
      iommu_reset();
      req_ready_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      if (inval_at_release && inval_tags.size() != 0)
        iommu_present_inval();
      return;
    end
    inval_at_release = 1'b0;
    if (expect_open && cycle > expect_deadline)
      fail($sformatf("no MISS for space %0d page %h by cycle %0d", expect_asid, expect_vpage, expect_deadline));

    // request link
    req_fire = iommu_req_valid && iommu_req_ready;
    fields = {iommu_req_kind, iommu_req_tag, iommu_req_asid, iommu_req_page};
    if (prev_req_valid && !prev_req_fire) begin
      if (!iommu_req_valid)
        fail("iommu_req_valid dropped before its handshake");
      else if (fields != prev_req_fields)
        fail("IOMMU request changed before its handshake");
    end
    prev_req_valid = iommu_req_valid;
    prev_req_fire = req_fire;
    prev_req_fields = fields;
    if (inval_open && iommu_req_valid && iommu_req_kind == REQ_INV_DONE && int'(iommu_req_tag) == inval_open_tag)
      inval_open = 1'b0;
    if (req_fire) begin
      iommu_request();
      last_progress = cycle;
    end
    req_ready_q <= bp_step(BP_REQ_READY) && cycle >= req_hold_until;

    // response link, which takes no message while an invalidation is open
    rsp_fire = iommu_rsp_valid && iommu_rsp_ready;
    if (rsp_fire && inval_open)
      fail($sformatf("response kind %0d tag %0d taken while the INVAL with tag %0d, taken at cycle %0d, has no INV_DONE",
                     iommu_rsp_kind, iommu_rsp_tag, inval_open_tag, inval_open_cycle));
    rsp_installed = 1'b0;
    if (rsp_fire) begin
      iommu_response_done();
      rsp_presenting = 1'b0;
      last_progress = cycle;
    end
    if (!rsp_presenting) begin
      rsp_valid_q <= 1'b0;
      if (rsp_installed && inval_tags.size() != 0 && inval_after_xlate[0])
        iommu_present_inval();
      else if (bp_step(BP_RSP_VALID))
        iommu_present();
    end
  endtask

  task automatic iommu_final();
    int covered;
    $display("iommu: %0d misses, %0d translations, %0d faults, %0d page requests, %0d completions, %0d invalidations done",
             misses_seen, xlate_sent, faults_sent, pages_seen, completes_sent, inv_done_count);
    if (record_waits != 0)
      $display("iommu: %0d faults found every record holding a PAGE, and their queues waited", record_waits);
    if (inval_holds != 0) begin
      covered = 0;
      for (int id = 0; id < OUTSTANDING; id++)
        if (inval_hold_count[id] != 0)
          covered = covered + 1;
      $display("iommu: %0d invalidations waited for a read held back until last, %0d of %0d IDs", inval_holds,
               covered, OUTSTANDING);
    end
  endtask
