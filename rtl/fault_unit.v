module fault_unit (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  output reg          iommu_req_valid,
  input  wire         iommu_req_ready,
  output reg  [1:0]   iommu_req_kind,
  output reg  [3:0]   iommu_req_tag,
  output reg  [5:0]   iommu_req_asid,
  output reg  [31:0]  iommu_req_page,
  input  wire         iommu_rsp_valid,
  output reg          iommu_rsp_ready,
  input  wire [1:0]   iommu_rsp_kind,
  input  wire [3:0]   iommu_rsp_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [5:0]   iommu_rsp_asid,
  input  wire [1:0]   iommu_rsp_perm,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [31:0]  iommu_rsp_page,

  input  wire         miss_valid,
  input  wire [5:0]   miss_queue,
  input  wire [5:0]   miss_asid,
  input  wire [31:0]  miss_page,
  input  wire [3:0]   miss_epoch,
  input  wire [6:0]   miss_line,
  input  wire         miss_live,
  input  wire [255:0] epoch_vec,
  input  wire         inc_valid,
  input  wire [5:0]   inc_queue,
  input  wire         epoch_change_valid,
  input  wire [5:0]   epoch_change_queue,
  input  wire         consume_valid,
  input  wire [6:0]   consume_line,
  input  wire         issue_valid,
  input  wire [5:0]   issue_queue,

  output reg  [63:0]  miss_wait_vec,
  output reg          susp_valid,
  output reg          susp_set,
  output reg  [5:0]   susp_queue,
  output reg          install_valid,
  output reg  [5:0]   install_asid,
  output reg  [31:0]  install_page,
  output reg  [31:0]  install_ppage,
  output reg          inval_valid,
  output reg  [6:0]   inval_set,
  input  wire         inv_busy
);

  localparam [1:0] FREE = 2'd0;
  localparam [1:0] MISS = 2'd1;
  localparam [1:0] WAIT = 2'd2;
  localparam [1:0] PAGE = 2'd3;

  localparam [1:0] RECORD_FREE  = 2'd0;
  localparam [1:0] RECORD_FAULT = 2'd1;
  localparam [1:0] RECORD_VOID  = 2'd2;

  localparam [1:0] RSP_XLATE    = 2'd0;
  localparam [1:0] RSP_FAULT    = 2'd1;
  localparam [1:0] RSP_COMPLETE = 2'd2;
  localparam [1:0] RSP_INVAL    = 2'd3;

  localparam [1:0] REQ_MISS     = 2'd0;
  localparam [1:0] REQ_INV_DONE = 2'd1;
  localparam [1:0] REQ_PAGE     = 2'd2;

  genvar i;
  integer n;

  // miss slot fields
  wire [1:0]  slot_state [0:15];
  reg  [15:0] stale;
  reg  [15:0] slot_passed;
  wire [5:0]  slot_queue [0:15];
  wire [5:0]  slot_asid [0:15];
  wire [31:0] slot_page [0:15];
  wire [6:0]  slot_watch [0:15];

  wire [15:0] slot_epoch_hit;
  wire [15:0] free_slot;
  wire [15:0] miss_slot;
  reg  [15:0] free_first;
  reg  [15:0] miss_first;
  reg  [3:0]  miss_first_index;
  wire [15:0] accept_slot;
  wire        accept;
  wire        miss_stale;
  wire        miss_passed;

  // fault record fields
  wire [1:0]  record_state [0:15];
  reg  [15:0] record_passed;
  reg  [15:0] told;
  wire [5:0]  record_queue [0:15];

  wire [15:0] record_epoch_hit;
  wire [15:0] free_record;
  wire [15:0] clear_record;
  reg  [15:0] record_first;
  reg  [15:0] clear_first;
  reg  [3:0]  record_first_index;
  reg  [3:0]  clear_first_index;
  wire        record_available;
  wire        fault_passed;

  // response pin register
  reg         response_valid;
  reg  [1:0]  response_kind;
  reg  [3:0]  response_tag;
  reg  [31:0] response_page;
  reg         response_read;
  wire        response_take;
  wire        take_xlate;
  wire        take_fault;
  wire        take_complete;
  wire        take_inval;
  wire        fault_stale;
  wire        fault_real;
  wire        fault_wait;
  wire [5:0]  response_queue;

  // install hold
  reg         hold_active;
  reg  [5:0]  hold_queue;
  reg  [7:0]  hold_count;
  wire        hold_release;
  wire        hold_next;

  // invalidation
  reg         inv_active;
  reg  [3:0]  inv_tag;
  wire        inv_done_due;
  wire        request_load;
  wire        load_inv_done;
  wire        load_page;
  wire        load_miss;

  // fault order, each entry a record and the slot that holds its page until the PAGE request leaves
  reg  [3:0]  order [0:15];
  reg  [3:0]  order_slot [0:15];
  reg  [4:0]  order_head;
  reg  [4:0]  order_done;
  reg  [4:0]  order_sent;
  reg  [4:0]  order_tail;
  reg  [3:0]  head_record;
  wire [4:0]  order_next;
  wire [3:0]  send_record;
  wire [3:0]  send_slot;
  wire [3:0]  request_slot;
  wire        page_due;
  wire [15:0] retirable;
  wire        retire;
  wire        complete_open;

  // epoch changes, free slots and records
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_match
      assign slot_epoch_hit[i]   = (inc_valid && (inc_queue == slot_queue[i]))
                                || (epoch_change_valid && (epoch_change_queue == slot_queue[i]));
      assign record_epoch_hit[i] = (inc_valid && (inc_queue == record_queue[i]))
                                || (epoch_change_valid && (epoch_change_queue == record_queue[i]));
      assign free_slot[i]    = slot_state[i] == FREE;
      assign miss_slot[i]    = slot_state[i] == MISS;
      assign free_record[i]  = (record_state[i] == RECORD_FREE) && !told[i];
      assign clear_record[i] = told[i] && (record_state[i] != RECORD_FAULT);
      assign retirable[i]    = (record_state[i] == RECORD_VOID) || record_passed[i];
    end
  endgenerate

  always @(*) begin
    free_first = 16'd0;
    miss_first = 16'd0;
    record_first = 16'd0;
    clear_first = 16'd0;
    miss_first_index = 4'd0;
    record_first_index = 4'd0;
    clear_first_index = 4'd0;
    for (n = 15; n >= 0; n = n - 1) begin
      if (free_slot[n]) begin
        free_first = 16'd1 << n;
      end
      if (miss_slot[n]) begin
        miss_first = 16'd1 << n;
        miss_first_index = n[3:0];
      end
      if (free_record[n]) begin
        record_first = 16'd1 << n;
        record_first_index = n[3:0];
      end
      if (clear_record[n]) begin
        clear_first = 16'd1 << n;
        clear_first_index = n[3:0];
      end
    end
  end

  // miss intake into the lowest free slot
  assign accept_slot = miss_valid ? free_first : 16'd0;
  assign accept = miss_valid && (|free_slot);

  assign miss_stale = (miss_epoch != epoch_vec[4*miss_queue +: 4])
                   || (inc_valid && (inc_queue == miss_queue))
                   || (epoch_change_valid && (epoch_change_queue == miss_queue));
  assign miss_passed = !miss_live || (consume_valid && (consume_line == miss_line));

  // response decode
  // a stale slot's fault is void and takes no record. A fault that finds every record in use leaves its
  // queue waiting for one, without a suspend.
  assign response_take    = response_valid && !hold_active && !((response_kind == RSP_INVAL) && inv_active);
  assign take_xlate       = response_take && (response_kind == RSP_XLATE) && response_read;
  assign take_fault       = response_take && ((response_kind == RSP_FAULT) || ((response_kind == RSP_XLATE) && !response_read));
  assign take_complete    = response_take && (response_kind == RSP_COMPLETE);
  assign take_inval       = response_take && (response_kind == RSP_INVAL);
  assign response_queue   = slot_queue[response_tag];
  assign fault_stale      = stale[response_tag] || slot_epoch_hit[response_tag];
  assign record_available = |free_record;
  assign fault_real       = take_fault && !fault_stale && record_available;
  assign fault_wait       = take_fault && !fault_stale && !record_available;
  assign fault_passed     = slot_passed[response_tag] || (consume_valid && (consume_line == slot_watch[response_tag]));

  // retirement in arrival order
  assign complete_open = order_done != order_sent;
  assign retire        = (order_head != order_done) && retirable[head_record];

  // request register, INV_DONE first, then page requests in arrival order, then misses
  assign send_record   = order[order_sent[3:0]];
  assign send_slot     = order_slot[order_sent[3:0]];
  assign request_slot  = page_due ? send_slot : miss_first_index;
  assign page_due      = order_sent != order_tail;
  assign inv_done_due  = inv_active && !inval_valid && !inv_busy;
  assign request_load  = !iommu_req_valid || iommu_req_ready;
  assign load_inv_done = request_load && inv_done_due;
  assign load_page     = request_load && !inv_done_due && page_due;
  assign load_miss     = request_load && !inv_done_due && !page_due && (|miss_slot);

  // miss slots
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_slot
      wire slot_clk;
      wire take_here   = accept_slot[i];
      wire send_here   = load_miss && miss_first[i];
      wire answer_here = (take_xlate || take_fault) && (response_tag == i);
      wire paged_here  = load_page && (send_slot == i);
      reg  [5:0]  queue;
      reg  [5:0]  asid;
      reg  [31:0] page;
      reg  [6:0]  watch;
      reg  [1:0]  status;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (take_here),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        queue <= miss_queue;
        asid  <= miss_asid;
        page  <= miss_page;
        watch <= miss_line;
      end

      assign slot_queue[i] = queue;
      assign slot_asid[i]  = asid;
      assign slot_page[i]  = page;
      assign slot_watch[i] = watch;

      always @(posedge clk) begin
        if (rst) begin
          status <= FREE;
        end else begin
          case (status)
            FREE: begin
              if (take_here) begin
                status <= MISS;
              end
            end
            MISS: begin
              if (send_here) begin
                status <= WAIT;
              end
            end
            WAIT: begin
              if (answer_here) begin
                status <= fault_real ? PAGE : FREE;
              end
            end
            default: begin
              if (paged_here) begin
                status <= FREE;
              end
            end
          endcase
        end
      end

      assign slot_state[i] = status;

      always @(posedge clk) begin
        if (rst) begin
          stale[i] <= 1'b0;
        end else if (take_here) begin
          stale[i] <= miss_stale;
        end else if (slot_epoch_hit[i]) begin
          stale[i] <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          slot_passed[i] <= 1'b0;
        end else if (take_here) begin
          slot_passed[i] <= miss_passed;
        end else if (consume_valid && (consume_line == watch)) begin
          slot_passed[i] <= 1'b1;
        end
      end
    end
  endgenerate

  // fault records
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_record
      wire record_clk;
      wire take_here   = fault_real && record_first[i];
      wire retire_here = retire && (head_record == i);
      reg  [5:0]  queue;
      reg  [6:0]  watch;
      reg  [1:0]  status;

      clock_gate u_record_gate (
        .clk         (clk),
        .enable      (take_here),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
      );

      always @(posedge record_clk) begin
        queue <= response_queue;
        watch <= slot_watch[response_tag];
      end

      assign record_queue[i] = queue;

      always @(posedge clk) begin
        if (rst) begin
          status <= RECORD_FREE;
        end else begin
          case (status)
            RECORD_FREE: begin
              if (take_here) begin
                status <= RECORD_FAULT;
              end
            end
            RECORD_FAULT: begin
              if (retire_here) begin
                status <= RECORD_FREE;
              end else if (record_epoch_hit[i]) begin
                status <= RECORD_VOID;
              end
            end
            default: begin
              if (retire_here) begin
                status <= RECORD_FREE;
              end
            end
          endcase
        end
      end

      assign record_state[i] = status;

      always @(posedge clk) begin
        if (rst) begin
          record_passed[i] <= 1'b0;
        end else if (take_here) begin
          record_passed[i] <= fault_passed;
        end else if (consume_valid && (consume_line == watch)) begin
          record_passed[i] <= 1'b1;
        end
      end

      // a suspend is told at once when the fault arrives, its release may wait for a free broadcast
      // cycle. The record is not reused before its release has been told.
      always @(posedge clk) begin
        if (rst) begin
          told[i] <= 1'b0;
        end else if (take_here) begin
          told[i] <= 1'b1;
        end else if (!fault_real && clear_first[i]) begin
          told[i] <= 1'b0;
        end
      end
    end
  endgenerate

  // suspend broadcast
  always @(posedge clk) begin
    if (rst) begin
      susp_valid <= 1'b0;
    end else begin
      susp_valid <= fault_real || (|clear_record);
    end
  end

  always @(posedge clk) begin
    susp_set   <= fault_real;
    susp_queue <= fault_real ? response_queue : record_queue[clear_first_index];
  end

  // miss wait
  // the clear is registered once more for timing. It lands one cycle after a suspend is told, which
  // still keeps the queue from being granted in between. A queue left waiting for a record keeps its
  // miss wait until some record is free or its epoch changes, and then translates again.
  reg        wait_clear_valid;
  reg        wait_record_valid;
  reg  [5:0] wait_clear_queue;

  always @(posedge clk) begin
    if (rst) begin
      wait_clear_valid  <= 1'b0;
      wait_record_valid <= 1'b0;
    end else begin
      wait_clear_valid  <= take_xlate || (take_fault && !fault_wait);
      wait_record_valid <= fault_wait;
    end
  end

  always @(posedge clk) begin
    wait_clear_queue <= response_queue;
  end

  reg [63:0] record_wait_vec;

  generate
    for (i = 0; i < 64; i = i + 1) begin : g_wait
      wire moved   = (inc_valid && (inc_queue == i)) || (epoch_change_valid && (epoch_change_queue == i));
      wire arm     = wait_record_valid && (wait_clear_queue == i);
      wire wake = (record_wait_vec[i] || arm) && (record_available || moved);

      always @(posedge clk) begin
        if (rst) begin
          miss_wait_vec[i] <= 1'b0;
        end else if (accept && (miss_queue == i)) begin
          miss_wait_vec[i] <= 1'b1;
        end else if ((wait_clear_valid && (wait_clear_queue == i)) || wake) begin
          miss_wait_vec[i] <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          record_wait_vec[i] <= 1'b0;
        end else if (wake) begin
          record_wait_vec[i] <= 1'b0;
        end else if (arm) begin
          record_wait_vec[i] <= 1'b1;
        end
      end
    end
  endgenerate

  // fault order
  always @(posedge clk) begin
    if (fault_real) begin
      order[order_tail[3:0]] <= record_first_index;
      order_slot[order_tail[3:0]] <= response_tag;
    end
  end

  // the head's record is kept in its own register to keep the order lookup out of the retire path.
  assign order_next = order_head + 5'd1;

  always @(posedge clk) begin
    if (retire && (order_next != order_tail)) begin
      head_record <= order[order_next[3:0]];
    end else if ((retire || (order_head == order_tail)) && fault_real) begin
      head_record <= record_first_index;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      order_head <= 5'd0;
      order_done <= 5'd0;
      order_sent <= 5'd0;
      order_tail <= 5'd0;
    end else begin
      if (retire) begin
        order_head <= order_head + 5'd1;
      end
      if (take_complete && complete_open) begin
        order_done <= order_done + 5'd1;
      end
      if (load_page) begin
        order_sent <= order_sent + 5'd1;
      end
      if (fault_real) begin
        order_tail <= order_tail + 5'd1;
      end
    end
  end

  // install hold
  // after an install the response link waits until the queue has used the translation (a line of it
  // issued, a new miss of it, or an epoch change), or 256 cycles. Queues whose pages share one set
  // would otherwise evict each other's translations before their lookups and miss forever.
  assign hold_release = (issue_valid && (issue_queue == hold_queue))
                     || (miss_valid && (miss_queue == hold_queue))
                     || (inc_valid && (inc_queue == hold_queue))
                     || (epoch_change_valid && (epoch_change_queue == hold_queue))
                     || (hold_count == 8'd255);
  assign hold_next = take_xlate || (hold_active && !hold_release);

  always @(posedge clk) begin
    if (rst) begin
      hold_active <= 1'b0;
    end else begin
      hold_active <= hold_next;
    end
  end

  always @(posedge clk) begin
    if (take_xlate) begin
      hold_queue <= response_queue;
      hold_count <= 8'd0;
    end else if (hold_active) begin
      hold_count <= hold_count + 8'd1;
    end
  end

  // response pin register
  // The link is not ready while an invalidation is open, an install is held or a taken message waits
  // undecoded. Ready is also low in the cycle after a ready cycle, since a message transferred then is
  // decoded only a cycle later and ready takes no look at the pins.
  always @(posedge clk) begin
    if (rst) begin
      iommu_rsp_ready <= 1'b0;
    end else begin
      iommu_rsp_ready <= !((inv_active && !load_inv_done) || take_inval || hold_next
                           || (response_valid && !response_take) || iommu_rsp_ready);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= (response_valid && !response_take) || (iommu_rsp_valid && iommu_rsp_ready);
    end
  end

  always @(posedge clk) begin
    if (iommu_rsp_ready) begin
      response_kind <= iommu_rsp_kind;
      response_tag  <= iommu_rsp_tag;
      response_page <= iommu_rsp_page;
      response_read <= iommu_rsp_perm[0];
    end
  end

  // translation cache install and invalidation
  always @(posedge clk) begin
    if (rst) begin
      install_valid <= 1'b0;
      inval_valid   <= 1'b0;
    end else begin
      install_valid <= take_xlate;
      inval_valid   <= take_inval;
    end
  end

  always @(posedge clk) begin
    if (take_xlate) begin
      install_asid  <= slot_asid[response_tag];
      install_page  <= slot_page[response_tag];
      install_ppage <= response_page;
    end
    if (take_inval) begin
      inval_set <= response_page[6:0];
      inv_tag   <= response_tag;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      inv_active <= 1'b0;
    end else if (take_inval) begin
      inv_active <= 1'b1;
    end else if (load_inv_done) begin
      inv_active <= 1'b0;
    end
  end

  // request register
  always @(posedge clk) begin
    if (rst) begin
      iommu_req_valid <= 1'b0;
    end else if (request_load) begin
      iommu_req_valid <= inv_done_due || page_due || (|miss_slot);
    end
  end

  always @(posedge clk) begin
    if (load_inv_done) begin
      iommu_req_kind <= REQ_INV_DONE;
      iommu_req_tag  <= inv_tag;
      iommu_req_asid <= 6'd0;
      iommu_req_page <= 32'd0;
    end else if (load_page || load_miss) begin
      iommu_req_kind <= load_page ? REQ_PAGE : REQ_MISS;
      iommu_req_tag  <= load_page ? send_record : miss_first_index;
      iommu_req_asid <= slot_asid[request_slot];
      iommu_req_page <= slot_page[request_slot];
    end
  end

endmodule
