module fetch_engine #(
  parameter OUTSTANDING = 128
) (
  input  wire                          clk,
  input  wire                          rst,
  input  wire                          scan_en,

  input  wire                          grant_valid,
  output wire                          grant_ready,
  input  wire [5:0]                    grant_queue,
  output reg                           run_done_valid,
  output reg  [5:0]                    run_done_queue,

  input  wire [63:0]                   enable_vec,
  output wire [5:0]                    wptr_queue,
  input  wire [19:0]                   wptr_data,
  output reg                           clr_valid,
  output reg  [5:0]                    clr_queue,
  output reg  [19:0]                   clr_wptr,
  output reg                           set_valid,
  output reg  [5:0]                    set_queue,
  input  wire [5:0]                    query_queue,
  output wire                          query_live,

  output wire                          ctx_req_valid,
  input  wire                          ctx_req_ready,
  output wire [1:0]                    ctx_req_op,
  output wire [5:0]                    ctx_req_queue,
  output wire [3:0]                    ctx_req_epoch,
  output wire [1:0]                    ctx_req_level,
  output wire [19:0]                   ctx_req_ptr,
  output wire [41:0]                   ctx_req_base,
  output wire [19:0]                   ctx_req_size,
  input  wire                          ctx_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [255:0]                  ctx_rsp_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [3:0]                    ctx_rsp_epoch,

  input  wire                          redirect_valid,
  output wire                          redirect_ready,
  input  wire                          redirect_return,
  input  wire [5:0]                    redirect_queue,
  input  wire [3:0]                    redirect_epoch,
  input  wire [19:0]                   redirect_ptr,
  input  wire [41:0]                   redirect_base,
  input  wire [19:0]                   redirect_size,

  output wire                          xlate_req_valid,
  input  wire                          xlate_req_ready,
  output wire [5:0]                    xlate_req_asid,
  output wire [31:0]                   xlate_req_page,
  output wire [30:0]                   xlate_req_info,
  input  wire                          xlate_rsp_valid,
  output wire                          xlate_rsp_ready,
  input  wire                          xlate_rsp_hit,
  input  wire [31:0]                   xlate_rsp_ppage,
  input  wire [31:0]                   xlate_rsp_page,
  input  wire [30:0]                   xlate_rsp_info,
  input  wire                          xlate_rsp_inv,
  input  wire [1:0]                    xlate_rsp_way,
  input  wire                          inv_start,
  output wire                          inv_busy,
  output wire [2:0]                    keep_valid,
  output wire [20:0]                   keep_set,
  output wire [5:0]                    keep_way,
  input  wire                          inc_valid,
  input  wire [5:0]                    inc_queue,
  input  wire                          change_valid,
  input  wire [5:0]                    change_queue,

  input  wire                          rob_alloc_ready,
  input  wire [6:0]                    rob_alloc_line,
  output wire                          rob_alloc_valid,
  output wire [5:0]                    rob_alloc_queue,
  output wire [3:0]                    rob_alloc_epoch,
  output wire [1:0]                    rob_alloc_level,
  output wire [15:0]                   rob_alloc_index,
  output wire [3:0]                    rob_alloc_first_dw,
  output wire [4:0]                    rob_alloc_end_dw,
  output wire                          rob_alloc_buf_end,
  output wire                          rob_alloc_cont,
  output wire                          rob_alloc_restart,
  output reg                           rob_write_valid,
  output reg  [6:0]                    rob_write_line,
  output reg                           rob_write_half,
  output reg  [255:0]                  rob_write_data,
  input  wire                          consume_valid,
  input  wire [6:0]                    consume_line,
  input  wire [5:0]                    consume_queue,

  output reg                           miss_valid,
  output reg  [5:0]                    miss_queue,
  output reg  [5:0]                    miss_asid,
  output reg  [31:0]                   miss_page,
  output reg  [1:0]                    miss_level,
  output reg  [3:0]                    miss_epoch,
  output reg  [6:0]                    miss_line,
  output reg                           miss_live,
  output reg                           issue_valid,
  output reg  [5:0]                    issue_queue,

  output wire                          m_axi_arvalid,
  input  wire                          m_axi_arready,
  output wire [47:0]                   m_axi_araddr,
  output wire [$clog2(OUTSTANDING)-1:0] m_axi_arid,
  output wire [7:0]                    m_axi_arlen,
  output wire [2:0]                    m_axi_arsize,
  output wire [1:0]                    m_axi_arburst,
  input  wire                          m_axi_rvalid,
  output reg                           m_axi_rready,
  input  wire [255:0]                  m_axi_rdata,
  input  wire [$clog2(OUTSTANDING)-1:0] m_axi_rid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]                    m_axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire                          m_axi_rlast
);

  localparam ID_WIDTH = $clog2(OUTSTANDING);
  localparam GROUPS = (OUTSTANDING + 7) / 8;

  localparam [2:0] PLAN_IDLE = 3'd0;
  localparam [2:0] PLAN_READ = 3'd1;
  localparam [2:0] PLAN_WAIT = 3'd2;
  localparam [2:0] PLAN_SETUP = 3'd3;
  localparam [2:0] PLAN_COUNT = 3'd4;
  localparam [2:0] PLAN_HELD = 3'd5;

  localparam [1:0] OP_READ = 2'd0;
  localparam [1:0] OP_UPDATE = 2'd1;
  localparam [1:0] OP_JUMP = 2'd2;
  localparam [1:0] OP_RETURN = 2'd3;

  // run being planned: context read, start, mode and line count
  reg  [2:0]  plan_state;
  reg  [5:0]  plan_queue;
  reg  [3:0]  plan_epoch;
  reg  [1:0]  plan_level;
  reg  [5:0]  plan_asid;
  reg         plan_fresh;
  reg         plan_enabled;
  reg  [41:0] plan_base;
  reg  [25:0] plan_base_next;
  reg  [19:0] plan_ptr;
  reg  [19:0] plan_wptr;
  reg  [19:0] plan_end;
  reg  [19:0] plan_mask;
  reg  [19:0] plan_start;
  reg  [20:0] plan_distance;
  reg         plan_cont;
  reg         plan_restart;
  reg  [3:0]  plan_first_dw;
  reg  [4:0]  plan_end_dw;
  reg         plan_zero;
  reg  [16:0] plan_lines;

  // two run slots between the generator and the run end, selected by a line's run number
  reg  [1:0]  run_count;
  reg  [1:0]  slot_busy;
  reg  [1:0]  slot_open;
  reg  [1:0]  slot_allocated;
  reg  [1:0]  slot_missed;
  reg  [1:0]  slot_at_end;
  reg  [1:0]  slot_zero;
  reg  [1:0]  slot_enabled;
  reg  [1:0]  slot_cont;
  reg  [1:0]  slot_restart;
  reg  [1:0]  slot_run [0:1];
  reg  [5:0]  slot_queue [0:1];
  reg  [3:0]  slot_epoch [0:1];
  reg  [1:0]  slot_level [0:1];
  reg  [5:0]  slot_asid [0:1];
  reg  [3:0]  slot_first_dw [0:1];
  reg  [4:0]  slot_end_dw [0:1];
  reg  [19:0] slot_end [0:1];
  reg  [15:0] slot_line_mask [0:1];
  reg  [19:0] slot_wptr [0:1];
  reg  [19:0] slot_next_ptr [0:1];

  // line generator, with the line address kept as 16 low bits and a carry into the base's upper bits
  reg         gen_active;
  reg  [1:0]  gen_run;
  reg         gen_ring;
  reg  [5:0]  gen_asid;
  reg  [15:0] gen_line_mask;
  reg  [15:0] gen_base_low;
  reg  [25:0] gen_base_high;
  reg  [25:0] gen_base_next;
  reg  [15:0] gen_low;
  reg         gen_carry;
  reg  [15:0] gen_line;
  reg  [16:0] gen_total;
  reg  [4:0]  gen_left;
  reg         gen_first;
  reg         gen_extend;
  reg  [5:0]  gen_queue;
  reg         gen_redirected;

  // last allocation, for the continuation rule
  reg         last_valid;
  reg  [5:0]  last_queue;
  reg  [3:0]  last_epoch;

  // per queue: newest reorder line and whether it is still in the buffer
  reg  [6:0]  queue_line [0:63];
  reg  [63:0] queue_live;

  // redirect register
  reg         redirect_full;
  reg         redirect_kind;
  reg  [5:0]  redirect_held_queue;
  reg  [3:0]  redirect_held_epoch;
  reg  [19:0] redirect_held_ptr;
  reg  [41:0] redirect_held_base;
  reg  [19:0] redirect_held_size;

  // outstanding table
  wire [OUTSTANDING-1:0]   entry_valid;
  wire [OUTSTANDING-1:0]   entry_inv;
  wire [OUTSTANDING-1:0]   entry_beat;
  wire [7*OUTSTANDING-1:0] entry_line;
  reg  [ID_WIDTH-1:0]      free_id;
  reg                      free_ok;

  // AR register slice
  reg                 ar_valid;
  reg  [47:0]         ar_address;
  reg  [ID_WIDTH-1:0] ar_id;
  reg                 skid_valid;
  reg  [47:0]         skid_address;
  reg  [ID_WIDTH-1:0] skid_id;

  // R pin register
  reg                 pin_rvalid;
  reg                 pin_rready;
  reg  [ID_WIDTH-1:0] beat_id;
  reg                 beat_last;
  reg  [255:0]        beat_data;

  wire        grant_fire;
  wire        redirect_fire;
  wire        read_fire;
  wire [1:0]  row_level;
  wire [19:0] row_mask;
  wire        continuation;
  wire [19:0] count_distance;
  wire        count_zero;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [20:0] count_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        next_slot;
  wire        handover;
  wire        req_fire;
  wire        gen_wrap;
  wire        gen_end_line;
  wire        gen_final;
  wire [16:0] start_sum;
  wire [16:0] low_sum;
  wire [41:0] gen_address;
  wire [1:0]  info_run;
  wire        info_final;
  wire        info_end;
  wire        info_first;
  wire [15:0] info_line;
  wire [9:0]  info_offset;
  wire        info_slot;
  wire        rsp_current;
  wire        alloc_ok;
  wire        alloc_fire;
  wire        miss_fire;
  wire        ar_in_ready;
  wire [47:0] alloc_address;
  wire [5:0]  alloc_queue;
  wire [15:0] next_line;
  wire [1:0]  slot_ended;
  wire        finish_any;
  wire        finish_slot;
  wire        finish_update;
  wire        update_fire;
  wire        finish_done;
  wire        consume_hit;
  wire        alloc_live_now;
  wire [GROUPS*8-1:0] free_vector;
  wire [ID_WIDTH:0]   free_pick;
  wire                beat_valid;
  wire                beat_known;

  // lowest set bit, in groups of eight
  function [ID_WIDTH:0] lowest_set;
    input [GROUPS*8-1:0] bits;
    reg   [GROUPS-1:0]   group_any;
    reg   [GROUPS*3-1:0] group_index;
    reg   [ID_WIDTH-4:0] first_group;
    integer              group;
    integer              position;
    begin
      for (group = 0; group < GROUPS; group = group + 1) begin
        group_any[group] = |bits[8 * group +: 8];
        group_index[3 * group +: 3] = 3'd0;
        for (position = 7; position >= 0; position = position - 1) begin
          if (bits[8 * group + position]) begin
            group_index[3 * group +: 3] = position[2:0];
          end
        end
      end
      first_group = {(ID_WIDTH-3){1'b0}};
      for (group = GROUPS - 1; group >= 0; group = group - 1) begin
        if (group_any[group]) begin
          first_group = group[ID_WIDTH-4:0];
        end
      end
      lowest_set = {|group_any, first_group, group_index[3 * first_group +: 3]};
    end
  endfunction

  // redirect register, ahead of the engine's own ops on the context port
  assign redirect_ready = ~redirect_full;
  assign redirect_fire = redirect_valid & ~redirect_full;

  always @(posedge clk) begin
    if (rst) begin
      redirect_full <= 1'b0;
    end else if (redirect_fire) begin
      redirect_full <= 1'b1;
    end else if (ctx_req_ready) begin
      redirect_full <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (redirect_fire) begin
      redirect_kind <= redirect_return;
      redirect_held_queue <= redirect_queue;
      redirect_held_epoch <= redirect_epoch;
      redirect_held_ptr <= redirect_ptr;
      redirect_held_base <= redirect_base;
      redirect_held_size <= redirect_size;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= redirect_full & ctx_req_ready;
    end
  end

  always @(posedge clk) begin
    set_queue <= redirect_held_queue;
  end

  // context port: redirect, then the UPDATE of an ended run, then the READ of the next run
  assign finish_update = finish_any & slot_allocated[finish_slot];
  assign ctx_req_valid = redirect_full | finish_update | (plan_state == PLAN_READ);
  assign update_fire = ctx_req_ready & ~redirect_full & finish_update;
  assign read_fire = ctx_req_ready & ~redirect_full & ~finish_update & (plan_state == PLAN_READ);
  assign ctx_req_op = redirect_full ? (redirect_kind ? OP_RETURN : OP_JUMP) : (finish_update ? OP_UPDATE : OP_READ);
  assign ctx_req_queue = redirect_full ? redirect_held_queue : (finish_update ? slot_queue[finish_slot] : plan_queue);
  assign ctx_req_epoch = redirect_full ? redirect_held_epoch : slot_epoch[finish_slot];
  assign ctx_req_level = slot_level[finish_slot];
  assign ctx_req_ptr = redirect_full ? redirect_held_ptr : slot_next_ptr[finish_slot];
  assign ctx_req_base = redirect_held_base;
  assign ctx_req_size = redirect_held_size;

  // planning: grant, context read, start and mode, line count, then wait for the generator
  assign grant_ready = (plan_state == PLAN_IDLE);
  assign grant_fire = grant_valid & grant_ready;

  always @(posedge clk) begin
    if (rst) begin
      plan_state <= PLAN_IDLE;
    end else begin
      case (plan_state)
        PLAN_IDLE: begin
          if (grant_fire) begin
            plan_state <= PLAN_READ;
          end
        end
        PLAN_READ: begin
          if (read_fire) begin
            plan_state <= PLAN_WAIT;
          end
        end
        PLAN_WAIT: begin
          if (ctx_rsp_valid) begin
            plan_state <= PLAN_SETUP;
          end
        end
        PLAN_SETUP: begin
          plan_state <= PLAN_COUNT;
        end
        PLAN_COUNT: begin
          plan_state <= PLAN_HELD;
        end
        PLAN_HELD: begin
          if (handover) begin
            plan_state <= PLAN_IDLE;
          end
        end
        default: plan_state <= PLAN_IDLE;
      endcase
    end
  end

  always @(posedge clk) begin
    if (grant_fire) begin
      plan_queue <= grant_queue;
    end
  end

  assign wptr_queue = plan_queue;

  // row fields of the current level, end of the level and pointer mask
  assign row_level = ctx_rsp_row[73:72];
  assign row_mask = ~(20'hfffff << (ctx_rsp_row[45:42] + 5'd4));

  always @(posedge clk) begin
    if (ctx_rsp_valid & (plan_state == PLAN_WAIT)) begin
      plan_epoch <= ctx_rsp_epoch;
      plan_level <= row_level;
      plan_asid <= ctx_rsp_row[51:46];
      plan_fresh <= ctx_rsp_row[74];
      plan_wptr <= wptr_data;
      plan_enabled <= enable_vec[plan_queue];
      case (row_level)
        2'd0: begin
          plan_base <= ctx_rsp_row[41:0];
          plan_ptr <= ctx_rsp_row[71:52];
          plan_end <= wptr_data & row_mask;
          plan_mask <= row_mask;
        end
        2'd1: begin
          plan_base <= ctx_rsp_row[116:75];
          plan_ptr <= ctx_rsp_row[156:137];
          plan_end <= ctx_rsp_row[136:117];
          plan_mask <= 20'hfffff;
        end
        default: begin
          plan_base <= ctx_rsp_row[198:157];
          plan_ptr <= ctx_rsp_row[238:219];
          plan_end <= ctx_rsp_row[218:199];
          plan_mask <= 20'hfffff;
        end
      endcase
    end
  end

  // A run continues the last allocated line only when nothing is in flight; while another run can
  // still allocate, the run restarts on the line before its pointer, which is always correct.
  assign continuation = ~plan_fresh & (slot_open == 2'b00) & last_valid & (last_queue == plan_queue) & (last_epoch == plan_epoch);

  always @(posedge clk) begin
    if (plan_state == PLAN_SETUP) begin
      plan_cont <= continuation;
      plan_restart <= ~plan_fresh & ~continuation;
      plan_first_dw <= (plan_fresh | continuation) ? plan_ptr[3:0] : 4'd0;
      plan_start <= (plan_fresh | continuation) ? plan_ptr : ((plan_ptr - 20'd1) & plan_mask);
      plan_distance <= {1'b0, plan_end} - {1'b0, plan_ptr};
      plan_end_dw <= (plan_end[3:0] == 4'd0) ? 5'd16 : {1'b0, plan_end[3:0]};
      plan_base_next <= plan_base[41:16] + 26'd1;
    end
  end

  // lines from the start line to the line holding end - 1, none for a negative IB distance
  assign count_distance = plan_distance[19:0] & plan_mask;
  assign count_zero = ~plan_enabled | (count_distance == 20'd0) | ((plan_level != 2'd0) & plan_distance[20]);
  assign count_sum = {1'b0, count_distance} + {17'd0, plan_start[3:0]} + {20'd0, plan_restart} + 21'd15;

  always @(posedge clk) begin
    if (plan_state == PLAN_COUNT) begin
      plan_zero <= count_zero;
      plan_lines <= count_sum[20:4];
    end
  end

  // handover into the next slot once the generator takes its last request of the previous run
  assign next_slot = run_count[0];
  assign handover = (plan_state == PLAN_HELD) & ~slot_busy[next_slot] & (plan_zero | ~gen_active | (req_fire & gen_final));

  always @(posedge clk) begin
    if (rst) begin
      run_count <= 2'd0;
    end else if (handover) begin
      run_count <= run_count + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (handover) begin
      slot_run[next_slot] <= run_count;
      slot_queue[next_slot] <= plan_queue;
      slot_epoch[next_slot] <= plan_epoch;
      slot_level[next_slot] <= plan_level;
      slot_asid[next_slot] <= plan_asid;
      slot_first_dw[next_slot] <= plan_first_dw;
      slot_end_dw[next_slot] <= plan_end_dw;
      slot_end[next_slot] <= plan_end;
      slot_line_mask[next_slot] <= plan_mask[19:4];
      slot_wptr[next_slot] <= plan_wptr;
      slot_cont[next_slot] <= plan_cont;
      slot_restart[next_slot] <= plan_restart;
      slot_zero[next_slot] <= plan_zero;
      slot_enabled[next_slot] <= plan_enabled;
    end
  end

  // slot life: busy from the handover to the run end events, open while lines can still be allocated
  always @(posedge clk) begin
    if (rst) begin
      slot_busy <= 2'b00;
      slot_open <= 2'b00;
      slot_allocated <= 2'b00;
      slot_missed <= 2'b00;
      slot_at_end <= 2'b00;
    end else begin
      if (finish_done) begin
        slot_busy[finish_slot] <= 1'b0;
      end
      if (alloc_fire) begin
        slot_allocated[info_slot] <= 1'b1;
        slot_at_end[info_slot] <= info_end;
      end
      if (alloc_fire & info_final) begin
        slot_open[info_slot] <= 1'b0;
      end
      if (miss_fire) begin
        slot_open[info_slot] <= 1'b0;
        slot_missed[info_slot] <= 1'b1;
      end
      if (handover) begin
        slot_busy[next_slot] <= 1'b1;
        slot_open[next_slot] <= ~plan_zero;
        slot_allocated[next_slot] <= 1'b0;
        slot_missed[next_slot] <= 1'b0;
        slot_at_end[next_slot] <= 1'b0;
      end
    end
  end

  // line generator. A run is extended past 16 lines while no other queue waits for a grant, but not
  // after a redirect of its own queue, whose later lines are stale.
  assign req_fire = gen_active & xlate_req_ready;
  assign gen_wrap = gen_ring & (gen_line == gen_line_mask);
  assign gen_end_line = (gen_total == 17'd1);
  assign gen_final = gen_end_line | ((gen_left == 5'd1) & ~gen_extend);
  assign start_sum = {1'b0, plan_base[15:0]} + {1'b0, plan_start[19:4]};
  assign low_sum = {1'b0, gen_low} + 17'd1;
  assign gen_address = {gen_carry ? gen_base_next : gen_base_high, gen_low};

  always @(posedge clk) begin
    if (rst) begin
      gen_extend <= 1'b0;
    end else begin
      gen_extend <= (plan_state == PLAN_IDLE) & ~grant_valid & ~gen_redirected;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      gen_active <= 1'b0;
    end else if (handover & ~plan_zero) begin
      gen_active <= 1'b1;
    end else if ((req_fire & gen_final) | (miss_fire & (info_run == gen_run))) begin
      gen_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      gen_redirected <= 1'b0;
    end else if (handover & ~plan_zero) begin
      gen_redirected <= 1'b0;
    end else if (redirect_full & ctx_req_ready & (redirect_held_queue == gen_queue)) begin
      gen_redirected <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (handover & ~plan_zero) begin
      gen_run <= run_count;
      gen_queue <= plan_queue;
      gen_ring <= (plan_level == 2'd0);
      gen_asid <= plan_asid;
      gen_line_mask <= plan_mask[19:4];
      gen_base_low <= plan_base[15:0];
      gen_base_high <= plan_base[41:16];
      gen_base_next <= plan_base_next;
      gen_low <= start_sum[15:0];
      gen_carry <= start_sum[16];
      gen_line <= plan_start[19:4];
      gen_total <= plan_lines;
      gen_left <= 5'd16;
      gen_first <= 1'b1;
    end else if (req_fire) begin
      gen_low <= gen_wrap ? gen_base_low : low_sum[15:0];
      gen_carry <= ~gen_wrap & (gen_carry | low_sum[16]);
      gen_line <= (gen_line + 16'd1) & gen_line_mask;
      gen_total <= gen_total - 17'd1;
      gen_left <= (gen_left == 5'd1) ? 5'd16 : (gen_left - 5'd1);
      gen_first <= 1'b0;
    end
  end

  assign xlate_req_valid = gen_active;
  assign xlate_req_asid = gen_asid;
  assign xlate_req_page = gen_address[41:10];
  assign xlate_req_info = {gen_run, gen_final, gen_end_line, gen_first, gen_line, gen_address[9:0]};

  // translation result: allocate, or end the run on a miss and drop its younger requests
  assign info_run = xlate_rsp_info[30:29];
  assign info_final = xlate_rsp_info[28];
  assign info_end = xlate_rsp_info[27];
  assign info_first = xlate_rsp_info[26];
  assign info_line = xlate_rsp_info[25:10];
  assign info_offset = xlate_rsp_info[9:0];
  assign info_slot = info_run[0];

  assign rsp_current = xlate_rsp_valid & slot_open[info_slot] & (slot_run[info_slot] == info_run);
  assign alloc_ok = free_ok & rob_alloc_ready & ar_in_ready;
  assign alloc_fire = rsp_current & xlate_rsp_hit & alloc_ok;
  assign miss_fire = rsp_current & ~xlate_rsp_hit;
  assign xlate_rsp_ready = ~rsp_current | ~xlate_rsp_hit | alloc_ok;

  assign alloc_address = {xlate_rsp_ppage, info_offset, 6'd0};
  assign alloc_queue = slot_queue[info_slot];
  assign next_line = (info_line + 16'd1) & slot_line_mask[info_slot];

  assign rob_alloc_valid = alloc_fire;
  assign rob_alloc_queue = alloc_queue;
  assign rob_alloc_epoch = slot_epoch[info_slot];
  assign rob_alloc_level = slot_level[info_slot];
  assign rob_alloc_index = info_line;
  assign rob_alloc_first_dw = info_first ? slot_first_dw[info_slot] : 4'd0;
  assign rob_alloc_end_dw = info_end ? slot_end_dw[info_slot] : 5'd16;
  assign rob_alloc_buf_end = info_end & (slot_level[info_slot] != 2'd0);
  assign rob_alloc_cont = ~info_first | slot_cont[info_slot];
  assign rob_alloc_restart = info_first & slot_restart[info_slot];

  always @(posedge clk) begin
    if (alloc_fire) begin
      slot_next_ptr[info_slot] <= info_end ? slot_end[info_slot] : {next_line, 4'd0};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else if (alloc_fire) begin
      last_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (alloc_fire) begin
      last_queue <= alloc_queue;
      last_epoch <= slot_epoch[info_slot];
    end
  end

  // kept entries of runs that missed on the line after a page crossing
  reg  [6:0] last_set;
  reg  [1:0] last_way;
  wire [2:0] keep_held;
  wire [2:0] keep_start;
  wire       keep_wanted;

  always @(posedge clk) begin
    if (alloc_fire) begin
      last_set <= xlate_rsp_page[6:0];
      last_way <= xlate_rsp_way;
    end
  end

  // A run that misses just after a page crossing restarts on the line before it, on the other page. That
  // line's entry is kept out of replacement until the queue issues a line of another set, because queues
  // missing in both sets can otherwise evict the two pages from each other for ever.
  assign keep_wanted = miss_fire & slot_allocated[info_slot] & (last_set != xlate_rsp_page[6:0]) & ~(|keep_held);
  assign keep_start[0] = keep_wanted & ~keep_valid[0];
  assign keep_start[1] = keep_wanted & keep_valid[0] & ~keep_valid[1];
  assign keep_start[2] = keep_wanted & keep_valid[0] & keep_valid[1] & ~keep_valid[2];

  genvar keep;
  generate
    for (keep = 0; keep < 3; keep = keep + 1) begin : g_keep
      reg       valid;
      reg [5:0] queue;
      reg [6:0] set;
      reg [1:0] way;
      wire      finish;

      assign keep_held[keep] = valid & (queue == alloc_queue);
      assign finish = (alloc_fire & (alloc_queue == queue) & (xlate_rsp_page[6:0] != set))
                    | (inc_valid & (inc_queue == queue))
                    | (change_valid & (change_queue == queue))
                    | inv_start;

      always @(posedge clk) begin
        if (rst) begin
          valid <= 1'b0;
        end else if (valid) begin
          valid <= ~finish;
        end else begin
          valid <= keep_start[keep];
        end
      end

      always @(posedge clk) begin
        if (~valid) begin
          queue <= alloc_queue;
          set <= last_set;
          way <= last_way;
        end
      end

      assign keep_valid[keep] = valid;
      assign keep_set[7 * keep +: 7] = set;
      assign keep_way[2 * keep +: 2] = way;
    end
  endgenerate

  // newest line per queue and its presence in the reorder buffer
  assign consume_hit = consume_valid & (queue_line[consume_queue] == consume_line);
  assign alloc_live_now = queue_live[alloc_queue] & ~(consume_hit & (consume_queue == alloc_queue));

  always @(posedge clk) begin
    if (alloc_fire) begin
      queue_line[alloc_queue] <= rob_alloc_line;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      queue_live <= 64'd0;
    end else begin
      if (consume_hit) begin
        queue_live[consume_queue] <= 1'b0;
      end
      if (alloc_fire) begin
        queue_live[alloc_queue] <= 1'b1;
      end
    end
  end

  // miss report, once every older line of the run is allocated
  always @(posedge clk) begin
    if (rst) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= miss_fire;
    end
  end

  always @(posedge clk) begin
    if (miss_fire) begin
      miss_queue <= alloc_queue;
      miss_asid <= slot_asid[info_slot];
      miss_page <= xlate_rsp_page;
      miss_level <= slot_level[info_slot];
      miss_epoch <= slot_epoch[info_slot];
      miss_line <= queue_line[alloc_queue];
      miss_live <= alloc_live_now;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= alloc_fire;
    end
  end

  always @(posedge clk) begin
    issue_queue <= alloc_queue;
  end

  // run end: UPDATE if a line was allocated, then run_done and the pending clear
  assign slot_ended = slot_busy & ~slot_open;
  assign finish_any = |slot_ended;
  assign finish_slot = ~slot_ended[0];
  assign finish_done = finish_any & (~slot_allocated[finish_slot] | update_fire);

  always @(posedge clk) begin
    if (rst) begin
      run_done_valid <= 1'b0;
      clr_valid <= 1'b0;
    end else begin
      run_done_valid <= finish_done;
      clr_valid <= finish_done & slot_enabled[finish_slot] & ~slot_missed[finish_slot] & (slot_zero[finish_slot] | (slot_at_end[finish_slot] & (slot_level[finish_slot] == 2'd0)));
    end
  end

  always @(posedge clk) begin
    run_done_queue <= slot_queue[finish_slot];
    clr_queue <= slot_queue[finish_slot];
    clr_wptr <= slot_wptr[finish_slot];
  end

  // a run is live from its grant to its run_done, a redirect until the context port takes it
  assign query_live = (grant_fire & (grant_queue == query_queue))
                    | ((plan_state != PLAN_IDLE) & (plan_queue == query_queue))
                    | (slot_busy[0] & (slot_queue[0] == query_queue))
                    | (slot_busy[1] & (slot_queue[1] == query_queue))
                    | (run_done_valid & (run_done_queue == query_queue))
                    | (redirect_full & (redirect_held_queue == query_queue));

  // free entry, picked a cycle ahead
  assign free_vector = {{(GROUPS*8-OUTSTANDING){1'b0}}, ~entry_valid & ~(free_ok ? ({{(OUTSTANDING-1){1'b0}}, 1'b1} << free_id) : {OUTSTANDING{1'b0}})};
  assign free_pick = lowest_set(free_vector);

  always @(posedge clk) begin
    if (rst) begin
      free_ok <= 1'b0;
      free_id <= {ID_WIDTH{1'b0}};
    end else if (alloc_fire | ~free_ok) begin
      free_ok <= free_pick[ID_WIDTH];
      free_id <= free_pick[ID_WIDTH-1:0];
    end
  end

  // AR register slice
  assign ar_in_ready = ~skid_valid;

  always @(posedge clk) begin
    if (rst) begin
      ar_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (~ar_valid | m_axi_arready) begin
      ar_valid <= skid_valid | alloc_fire;
      skid_valid <= 1'b0;
    end else if (alloc_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (~ar_valid | m_axi_arready) begin
      ar_address <= skid_valid ? skid_address : alloc_address;
      ar_id <= skid_valid ? skid_id : free_id;
    end
  end

  always @(posedge clk) begin
    if (alloc_fire & ~skid_valid) begin
      skid_address <= alloc_address;
      skid_id <= free_id;
    end
  end

  assign m_axi_arvalid = ar_valid;
  assign m_axi_araddr = ar_address;
  assign m_axi_arid = ar_id;
  assign m_axi_arlen = 8'd1;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;

  // R pin register, then the table read into the write register
  always @(posedge clk) begin
    if (rst) begin
      m_axi_rready <= 1'b0;
      pin_rvalid <= 1'b0;
      pin_rready <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      pin_rvalid <= m_axi_rvalid;
      pin_rready <= m_axi_rready;
    end
  end

  always @(posedge clk) begin
    beat_id <= m_axi_rid;
    beat_last <= m_axi_rlast;
    beat_data <= m_axi_rdata;
  end

  assign beat_valid = pin_rvalid & pin_rready;
  assign beat_known = entry_valid[beat_id];

  always @(posedge clk) begin
    if (rst) begin
      rob_write_valid <= 1'b0;
    end else begin
      rob_write_valid <= beat_valid & beat_known;
    end
  end

  always @(posedge clk) begin
    rob_write_line <= entry_line[7 * beat_id +: 7];
    rob_write_half <= entry_beat[beat_id];
    rob_write_data <= beat_data;
  end

  // outstanding table entries, each on its own gated clock
  genvar entry;
  generate
    for (entry = 0; entry < OUTSTANDING; entry = entry + 1) begin : g_entry
      reg       valid;
      reg       inv;
      reg       second;
      reg [6:0] line;
      wire      allocate;
      wire      beat;
      wire      gated_clk;

      assign allocate = alloc_fire & (free_id == entry);
      assign beat = beat_valid & valid & (beat_id == entry);

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (rst | allocate | beat | inv_start),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (rst) begin
          valid <= 1'b0;
          inv <= 1'b0;
          second <= 1'b0;
        end else if (allocate) begin
          valid <= 1'b1;
          inv <= xlate_rsp_inv | inv_start;
          second <= 1'b0;
        end else if (beat & beat_last) begin
          valid <= 1'b0;
          inv <= 1'b0;
        end else begin
          inv <= inv | (inv_start & valid);
          second <= second | beat;
        end
      end

      always @(posedge gated_clk) begin
        if (allocate) begin
          line <= rob_alloc_line;
        end
      end

      assign entry_valid[entry] = valid;
      assign entry_inv[entry] = inv;
      assign entry_beat[entry] = second;
      assign entry_line[7 * entry +: 7] = line;
    end
  endgenerate

  assign inv_busy = inv_start | (xlate_rsp_valid & xlate_rsp_inv) | (|entry_inv);

  // hit latency check: ages and hold flags shadow the requests in the translation cache and the AR slice
  reg  [1:0] check_count;
  reg  [2:0] check_age_0;
  reg  [2:0] check_age_1;
  reg        check_held_0;
  reg        check_held_1;
  reg        check_ar_new;
  reg  [2:0] check_ar_age;
  reg        check_ar_held;
  reg  [2:0] check_skid_age;
  wire       check_stall;
  wire       check_pop;
  wire [2:0] check_next_0;
  wire [2:0] check_next_1;
  wire [1:0] check_slot;

  assign check_stall = (xlate_rsp_valid & ~xlate_rsp_ready) | (ar_valid & ~m_axi_arready);
  assign check_pop = xlate_rsp_valid & xlate_rsp_ready;
  assign check_next_0 = (check_age_0 == 3'd7) ? 3'd7 : (check_age_0 + 3'd1);
  assign check_next_1 = (check_age_1 == 3'd7) ? 3'd7 : (check_age_1 + 3'd1);
  assign check_slot = check_count - {1'b0, check_pop};

  always @(posedge clk) begin
    if (rst) begin
      check_count <= 2'd0;
    end else begin
      check_count <= check_slot + {1'b0, req_fire};
    end
  end

  always @(posedge clk) begin
    if (check_pop) begin
      check_age_0 <= check_next_1;
      check_held_0 <= check_held_1 | check_stall;
    end else begin
      check_age_0 <= check_next_0;
      check_held_0 <= check_held_0 | check_stall;
    end
    check_age_1 <= check_next_1;
    check_held_1 <= check_held_1 | check_stall;
    if (req_fire & (check_slot == 2'd0)) begin
      check_age_0 <= 3'd1;
      check_held_0 <= 1'b0;
    end
    if (req_fire & (check_slot == 2'd1)) begin
      check_age_1 <= 3'd1;
      check_held_1 <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      check_ar_new <= 1'b0;
    end else if (~ar_valid | m_axi_arready) begin
      check_ar_new <= skid_valid | alloc_fire;
      check_ar_age <= skid_valid ? check_skid_age : check_next_0;
      check_ar_held <= skid_valid | check_held_0;
    end else begin
      check_ar_new <= 1'b0;
    end
    if (alloc_fire & ar_valid & ~m_axi_arready) begin
      check_skid_age <= check_next_0;
    end
  end

  // a hit reaches m_axi_arvalid within five cycles of its acceptance unless allocation or arready held it
  always @(posedge clk) begin
    if (~rst & check_ar_new) begin
      assert (check_ar_held | (check_ar_age <= 3'd5));
    end
  end

endmodule
