module queue_scheduler (
  input  wire        clk,
  input  wire        rst,

  input  wire [63:0] enable_vec,
  input  wire [63:0] pending_vec,
  input  wire [63:0] miss_wait_vec,

  input  wire        susp_valid,
  input  wire        susp_set,
  input  wire [5:0]  susp_queue,

  output wire        grant_valid,
  input  wire        grant_ready,
  output reg  [5:0]  grant_queue,

  input  wire        run_done_valid,
  input  wire [5:0]  run_done_queue
);

  reg [63:0] suspended;
  reg [63:0] run_active;
  reg [63:0] ready_prev;
  reg [63:0] upper_mask;
  reg [63:0] miss_wait_prev;
  reg [63:0] translated;
  reg        grant_held;
  reg        grant_first;

  wire [63:0] suspend_event;
  wire [63:0] ready_now;
  wire        still_ready;
  wire        grant_fire;
  wire        grant_load;
  wire [63:0] candidates;
  wire [63:0] upper_candidates;
  wire        upper_any;
  wire        candidates_any;
  wire [5:0]  upper_pick;
  wire [5:0]  wrap_pick;
  wire [63:0] first_candidates;
  wire        first_any;
  wire [5:0]  first_pick;
  wire [63:0] granted_mask;

  // lowest set bit of 64, in two levels of eight
  function [5:0] lowest64;
    input [63:0] bits;
    reg   [7:0]  group_any;
    reg   [23:0] group_index;
    reg   [2:0]  first_group;
    integer      group;
    integer      position;
    begin
      for (group = 0; group < 8; group = group + 1) begin
        group_any[group] = |bits[8 * group +: 8];
        group_index[3 * group +: 3] = 3'd0;
        for (position = 7; position >= 0; position = position - 1) begin
          if (bits[8 * group + position]) begin
            group_index[3 * group +: 3] = position[2:0];
          end
        end
      end
      first_group = 3'd0;
      for (group = 7; group >= 0; group = group - 1) begin
        if (group_any[group]) begin
          first_group = group[2:0];
        end
      end
      lowest64 = {first_group, group_index[3 * first_group +: 3]};
    end
  endfunction

  // ready queues, with a suspend event of this cycle already applied
  assign suspend_event = (susp_valid & susp_set) ? (64'd1 << susp_queue) : 64'd0;
  assign ready_now = enable_vec & pending_vec & ~miss_wait_vec & ~suspended & ~suspend_event & ~run_active;

  // the held grant is checked against this cycle's state, one select per source to keep it shallow
  assign still_ready = enable_vec[grant_queue]
                     & pending_vec[grant_queue]
                     & ~miss_wait_vec[grant_queue]
                     & ~suspended[grant_queue]
                     & ~(susp_valid & susp_set & (susp_queue == grant_queue))
                     & ~run_active[grant_queue];
  assign grant_valid = grant_held & still_ready;
  assign grant_fire = grant_valid & grant_ready;
  assign grant_load = ~grant_held | grant_ready | ~still_ready;

  // pick from last cycle's ready vector, from the pointer upwards, then wrapping. The pick
  // loaded with a grant can repeat the granted queue, which is then dropped a cycle later.
  assign candidates = ready_prev;
  assign upper_candidates = candidates & upper_mask;
  assign upper_any = |upper_candidates;
  assign candidates_any = |candidates;
  assign upper_pick = lowest64(upper_candidates);
  assign wrap_pick = lowest64(candidates);

  // A queue whose miss was just answered goes first, so that it looks up its new translation before
  // misses of other queues in the same set evict it. The rotating pointer does not move for it.
  assign first_candidates = candidates & translated;
  assign first_any = |first_candidates;
  assign first_pick = lowest64(first_candidates);

  always @(posedge clk) begin
    if (rst) begin
      grant_held <= 1'b0;
      grant_first <= 1'b0;
      grant_queue <= 6'd0;
    end else if (grant_load) begin
      grant_held <= candidates_any;
      grant_first <= first_any;
      grant_queue <= first_any ? first_pick : (upper_any ? upper_pick : wrap_pick);
    end
  end

  assign granted_mask = grant_fire ? (64'd1 << grant_queue) : 64'd0;

  always @(posedge clk) begin
    if (rst) begin
      miss_wait_prev <= 64'd0;
      translated <= 64'd0;
    end else begin
      miss_wait_prev <= miss_wait_vec;
      translated <= (translated | (miss_wait_prev & ~miss_wait_vec)) & ~granted_mask;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      ready_prev <= 64'd0;
    end else begin
      ready_prev <= ready_now;
    end
  end

  // pointer as a mask of the queues above the last grant
  always @(posedge clk) begin
    if (rst) begin
      upper_mask <= {64{1'b1}};
    end else if (grant_fire & ~grant_first) begin
      upper_mask <= {63'h7fffffffffffffff, 1'b0} << grant_queue;
    end
  end

  // own copy of the suspend vector
  always @(posedge clk) begin
    if (rst) begin
      suspended <= 64'd0;
    end else if (susp_valid) begin
      suspended[susp_queue] <= susp_set;
    end
  end

  // runs granted and not yet ended, several at a time in the fetch engine
  always @(posedge clk) begin
    if (rst) begin
      run_active <= 64'd0;
    end else begin
      if (run_done_valid) begin
        run_active[run_done_queue] <= 1'b0;
      end
      if (grant_fire) begin
        run_active[grant_queue] <= 1'b1;
      end
    end
  end

endmodule
