module reorder_buffer (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  output reg          alloc_ready,
  output reg  [6:0]   alloc_line,
  input  wire         alloc_valid,
  input  wire [5:0]   alloc_queue,
  input  wire [3:0]   alloc_epoch,
  input  wire [1:0]   alloc_level,
  input  wire [15:0]  alloc_index,
  input  wire [3:0]   alloc_first_dw,
  input  wire [4:0]   alloc_end_dw,
  input  wire         alloc_buf_end,
  input  wire         alloc_cont,
  input  wire         alloc_restart,

  input  wire         write_valid,
  input  wire [6:0]   write_line,
  input  wire         write_half,
  input  wire [255:0] write_data,
  input  wire [1:0]   write_resp,

  output wire         beat_valid,
  input  wire         beat_ready,
  output wire [255:0] beat_data,
  output wire         beat_half,
  output wire [6:0]   beat_line,
  output wire [5:0]   beat_queue,
  output wire [3:0]   beat_epoch,
  output wire [1:0]   beat_level,
  output wire [15:0]  beat_index,
  output wire [3:0]   beat_first_dw,
  output wire [4:0]   beat_end_dw,
  output wire         beat_buf_end,
  output wire         beat_cont,
  output wire         beat_restart,
  output wire [1:0]   beat_code,
  input  wire         bad_done,

  output reg          consume_valid,
  output reg  [6:0]   consume_line,
  output reg  [5:0]   consume_queue,

  input  wire [6:0]   lookup_line,
  output wire         lookup_valid,
  output wire [5:0]   lookup_queue,

  input  wire [5:0]   query_queue,
  output wire         query_live
);

  localparam LINES = 128;
  localparam TAG_W = 40;

  genvar line;
  genvar macro;

  // tag layout: restart, cont, buf_end, end_dw, first_dw, index, level, epoch, queue
  wire [TAG_W-1:0] alloc_tag;

  assign alloc_tag = {alloc_restart, alloc_cont, alloc_buf_end, alloc_end_dw, alloc_first_dw, alloc_index, alloc_level, alloc_epoch, alloc_queue};

  // line state
  reg  [LINES-1:0]       line_valid;
  reg  [LINES-1:0]       low_written;
  reg  [LINES-1:0]       high_written;
  wire [LINES*TAG_W-1:0] tag_flat;
  wire [LINES-1:0]       queue_match;
  wire [3:0]             slot_match;
  wire [LINES-1:0]       alloc_select;
  wire [LINES-1:0]       free_select;
  wire [LINES-1:0]       write_select;
  wire [2*LINES-1:0]     code_flat;
  wire [LINES-1:0]       line_bad;
  reg                    bad_in_flight;

  // line tags, one clock gate per line
  generate
    for (line = 0; line < LINES; line = line + 1) begin : g_line
      wire             tag_clk;
      reg  [TAG_W-1:0] tag;

      clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (alloc_select[line]),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
      );

      always @(posedge tag_clk) begin
        tag <= alloc_tag;
      end

      assign tag_flat[line*TAG_W +: TAG_W] = tag;
      assign queue_match[line] = line_valid[line] && tag[5:0] == query_queue;

      // response code: the first response of the line that was not OKAY
      reg [1:0] code;

      always @(posedge clk) begin
        if (alloc_select[line]) begin
          code <= 2'b00;
        end else if (write_valid && write_line == line && code == 2'b00) begin
          code <= write_resp;
        end
      end

      assign code_flat[2*line +: 2] = code;
      assign line_bad[line] = code != 2'b00;
    end
  endgenerate

  assign query_live = (|queue_match) || (|slot_match);
  assign lookup_valid = line_valid[lookup_line];
  assign lookup_queue = tag_flat[lookup_line*TAG_W +: 6];

  // head line
  reg  [6:0]       read_line;
  reg              low_issued;
  reg              high_issued;
  wire [TAG_W-1:0] read_tag;
  wire [1:0]       read_code;
  wire [LINES-1:0] low_ready;
  wire             head_valid;
  wire             low_want;
  wire             high_want;

  assign read_tag = tag_flat[read_line*TAG_W +: TAG_W];
  assign read_code = code_flat[2*read_line +: 2];
  assign head_valid = line_valid[read_line];

  // The first half waits for the second, so the code is final before any dword leaves. A bad line
  // also waits while an earlier bad line is still in the parser.
  assign low_ready = low_written & high_written & ~({LINES{bad_in_flight}} & line_bad);
  assign low_want = head_valid && low_ready[read_line] && !low_issued;
  assign high_want = head_valid && high_written[read_line] && !high_issued;

  // registers at the macro pins, slot {pair, half}
  reg  [3:0]             slot_landing;
  reg  [3:0]             slot_full;
  reg  [1:0]             out_slot;
  wire                   beat_pop;
  wire [3:0]             slot_pop;
  wire [3:0]             slot_free;
  wire [3:0]             slot_want;
  wire [3:0]             write_here;
  wire [3:0]             read_here;
  wire [1023:0]          slot_data;
  wire [4*(TAG_W+7)-1:0] slot_tag;
  wire [7:0]             slot_code;

  assign beat_pop = beat_valid && beat_ready;

  generate
    for (macro = 0; macro < 4; macro = macro + 1) begin : g_macro
      wire             data_clk;
      wire             tag_clk;
      wire [255:0]     rdata;
      reg  [255:0]     data;
      reg  [TAG_W+6:0] tag;
      reg  [1:0]       code;

      assign slot_pop[macro] = beat_pop && out_slot == macro;
      assign slot_free[macro] = !slot_landing[macro] && (!slot_full[macro] || slot_pop[macro]);
      assign slot_want[macro] = read_line[0] == (macro / 2 == 1) && (macro % 2 == 0 ? low_want : high_want);
      assign write_here[macro] = write_valid && write_line[0] == (macro / 2 == 1) && write_half == (macro % 2 == 1);
      assign read_here[macro] = slot_want[macro] && slot_free[macro] && !write_here[macro];

      // Writes take the port, and a blocked read retries the next cycle.
      sram_64x256 u_sram (
        .clk   (clk),
        .ce    (write_here[macro] || slot_want[macro] && slot_free[macro]),
        .we    (write_here[macro]),
        .addr  (write_here[macro] ? write_line[6:1] : read_line[6:1]),
        .wdata (write_data),
        .rdata (rdata)
      );

      clock_gate u_data_gate (
        .clk         (clk),
        .enable      (slot_landing[macro]),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always @(posedge data_clk) begin
        data <= rdata;
      end

      clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (read_here[macro]),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
      );

      always @(posedge tag_clk) begin
        tag <= {read_line, read_tag};
        code <= read_code;
      end

      // a line read out of the macros stays live until its beats leave the slots
      assign slot_match[macro] = (slot_landing[macro] || slot_full[macro]) && tag[5:0] == query_queue;
      assign slot_data[macro*256 +: 256] = data;
      assign slot_tag[macro*(TAG_W+7) +: TAG_W+7] = tag;
      assign slot_code[2*macro +: 2] = code;
    end
  endgenerate

  wire low_issue;
  wire high_issue;
  wire line_done;

  assign low_issue = read_here[{read_line[0], 1'b0}];
  assign high_issue = read_here[{read_line[0], 1'b1}];
  assign line_done = (low_issued || low_issue) && (high_issued || high_issue);

  // one bad line at a time between this buffer and the end of the parser's stop
  always @(posedge clk) begin
    if (rst) begin
      bad_in_flight <= 1'b0;
    end else if (low_issue && read_code != 2'b00) begin
      bad_in_flight <= 1'b1;
    end else if (bad_done) begin
      bad_in_flight <= 1'b0;
    end
  end

  // slot flags and delivery order
  always @(posedge clk) begin
    if (rst) begin
      slot_landing <= 4'b0000;
      slot_full <= 4'b0000;
      out_slot <= 2'd0;
    end else begin
      slot_landing <= read_here;
      slot_full <= (slot_full & ~slot_pop) | slot_landing;
      if (beat_pop) begin
        out_slot <= out_slot + 2'd1;
      end
    end
  end

  // head pointer
  always @(posedge clk) begin
    if (rst) begin
      read_line <= 7'd0;
      low_issued <= 1'b0;
      high_issued <= 1'b0;
    end else if (line_done) begin
      read_line <= read_line + 7'd1;
      low_issued <= 1'b0;
      high_issued <= 1'b0;
    end else begin
      low_issued <= low_issued || low_issue;
      high_issued <= high_issued || high_issue;
    end
  end

  // line flags
  assign alloc_select = {{(LINES-1){1'b0}}, alloc_valid} << alloc_line;
  assign free_select = {{(LINES-1){1'b0}}, line_done} << read_line;
  assign write_select = write_valid ? ({{(LINES-1){1'b0}}, 1'b1} << write_line) : {LINES{1'b0}};

  always @(posedge clk) begin
    if (rst) begin
      line_valid <= {LINES{1'b0}};
      low_written <= {LINES{1'b0}};
      high_written <= {LINES{1'b0}};
    end else begin
      line_valid <= (line_valid & ~free_select) | alloc_select;
      low_written <= (low_written | (write_half ? {LINES{1'b0}} : write_select)) & ~alloc_select;
      high_written <= (high_written | (write_half ? write_select : {LINES{1'b0}})) & ~alloc_select;
    end
  end

  // allocation pointer and full flag
  wire [6:0] alloc_next;

  assign alloc_next = alloc_line + 7'd1;

  always @(posedge clk) begin
    if (rst) begin
      alloc_line <= 7'd0;
      alloc_ready <= 1'b0;
    end else begin
      if (alloc_valid) begin
        alloc_line <= alloc_next;
      end
      if (!alloc_ready) begin
        alloc_ready <= line_done || !head_valid;
      end else begin
        alloc_ready <= !(alloc_valid && !line_done && alloc_next == read_line);
      end
    end
  end

  // consume event
  always @(posedge clk) begin
    if (rst) begin
      consume_valid <= 1'b0;
    end else begin
      consume_valid <= line_done;
    end
  end

  always @(posedge clk) begin
    consume_line <= read_line;
    consume_queue <= read_tag[5:0];
  end

  // beat to the parser
  wire [TAG_W+6:0] out_tag;

  assign beat_valid = slot_full[out_slot];
  assign beat_data = slot_data[out_slot*256 +: 256];
  assign beat_half = out_slot[0];
  assign out_tag = slot_tag[out_slot*(TAG_W+7) +: TAG_W+7];
  assign beat_line = out_tag[TAG_W+6:TAG_W];
  assign beat_queue = out_tag[5:0];
  assign beat_epoch = out_tag[9:6];
  assign beat_level = out_tag[11:10];
  assign beat_index = out_tag[27:12];
  assign beat_first_dw = out_tag[31:28];
  assign beat_end_dw = out_tag[36:32];
  assign beat_buf_end = out_tag[37];
  assign beat_cont = out_tag[38];
  assign beat_restart = out_tag[39];
  assign beat_code = slot_code[2*out_slot +: 2];

endmodule
