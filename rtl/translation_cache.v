module translation_cache #(
  parameter INFO_WIDTH = 32
) (
  input  wire                  clk,
  input  wire                  rst,

  input  wire                  req_valid,
  output wire                  req_ready,
  input  wire [5:0]            req_asid,
  input  wire [31:0]           req_page,
  input  wire [INFO_WIDTH-1:0] req_info,

  output reg                   rsp_valid,
  input  wire                  rsp_ready,
  output reg                   rsp_hit,
  output reg  [31:0]           rsp_ppage,
  output reg  [31:0]           rsp_page,
  output reg  [INFO_WIDTH-1:0] rsp_info,
  output reg                   rsp_inv,
  output reg  [1:0]            rsp_way,

  input  wire                  install_valid,
  input  wire [5:0]            install_asid,
  input  wire [31:0]           install_page,
  input  wire [31:0]           install_ppage,

  input  wire                  inval_valid,
  input  wire [6:0]            inval_set,
  output wire                  inv_start,

  input  wire [2:0]            keep_valid,
  input  wire [20:0]           keep_set,
  input  wire [5:0]            keep_way
);

  integer victim_set;
  integer valid_set;

  // lookup stage: request register beside the macro address latch
  reg                  lookup_valid;
  reg                  lookup_reread;
  reg [5:0]            lookup_asid;
  reg [31:0]           lookup_page;
  reg [INFO_WIDTH-1:0] lookup_info;

  // install register
  reg        write_valid;
  reg [6:0]  write_set;
  reg [1:0]  write_way;
  reg [62:0] write_word;

  reg [3:0] entry_valid [0:127];
  reg [1:0] victim [0:127];

  wire        lookup_fire;
  wire        req_fire;
  wire        reread;
  wire        hold_read;
  wire [6:0]  lookup_set;
  wire [6:0]  install_set;
  wire [1:0]  install_way;
  wire [1:0]  victim_way;
  wire [3:0]  kept_ways;
  wire [1:0]  next_way;
  wire [1:0]  third_way;
  wire [6:0]  macro_addr;
  wire [3:0]  macro_ce;
  wire [63:0] way_data [0:3];
  wire [3:0]  set_valid;
  wire [3:0]  way_match;
  wire [3:0]  way_select;
  wire [31:0] hit_ppage;

  assign lookup_set = lookup_page[6:0];
  assign install_set = install_page[6:0];
  // victim, passing over kept ways
  assign victim_way = victim[install_set];
  assign kept_ways = ({4{keep_valid[0] & (keep_set[6:0] == install_set)}} & (4'd1 << keep_way[1:0]))
                   | ({4{keep_valid[1] & (keep_set[13:7] == install_set)}} & (4'd1 << keep_way[3:2]))
                   | ({4{keep_valid[2] & (keep_set[20:14] == install_set)}} & (4'd1 << keep_way[5:4]));
  assign next_way = victim_way + 2'd1;
  assign third_way = victim_way + 2'd2;
  assign install_way = ~kept_ways[victim_way] ? victim_way : (~kept_ways[next_way] ? next_way : (~kept_ways[third_way] ? third_way : victim_way + 2'd3));

  assign lookup_fire = lookup_valid & ~lookup_reread & (~rsp_valid | rsp_ready);
  assign req_ready = ~write_valid & (~lookup_valid | lookup_fire);
  assign req_fire = req_valid & req_ready;
  assign reread = ~write_valid & lookup_valid & lookup_reread;

  // A held lookup reads its set again in every cycle it waits, because the macro's output is not
  // kept through a cycle without chip enable.
  assign hold_read = ~write_valid & lookup_valid & ~lookup_fire;

  assign inv_start = inval_valid;

  // macro port: install, then re-read of a held lookup, then a new request
  assign macro_addr = write_valid ? write_set : (hold_read ? lookup_set : req_page[6:0]);

  genvar way;
  generate
    for (way = 0; way < 4; way = way + 1) begin : g_way
      assign macro_ce[way] = write_valid ? (write_way == way) : (hold_read | req_fire);

      sram_128x64 u_sram (
        .clk   (clk),
        .ce    (macro_ce[way]),
        .we    (write_valid),
        .addr  (macro_addr),
        // bit 63 is the entry's valid flag and is always written as 1
        .wdata ({1'b1, write_word}),
        .rdata (way_data[way])
      );

      assign way_match[way] = set_valid[way]
                            & way_data[way][63]
                            & (way_data[way][62:38] == lookup_page[31:7])
                            & (way_data[way][37:32] == lookup_asid);
    end
  endgenerate

  // compare and way select in the access cycle, lowest way first
  assign set_valid = entry_valid[lookup_set];
  assign way_select[0] = way_match[0];
  assign way_select[1] = way_match[1] & ~way_match[0];
  assign way_select[2] = way_match[2] & ~way_match[1] & ~way_match[0];
  assign way_select[3] = way_match[3] & ~way_match[2] & ~way_match[1] & ~way_match[0];
  assign hit_ppage = ({32{way_select[0]}} & way_data[0][31:0])
                   | ({32{way_select[1]}} & way_data[1][31:0])
                   | ({32{way_select[2]}} & way_data[2][31:0])
                   | ({32{way_select[3]}} & way_data[3][31:0]);

  // lookup stage
  always @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_reread <= 1'b0;
    end else if (req_fire) begin
      lookup_valid <= 1'b1;
      lookup_reread <= 1'b0;
    end else if (lookup_fire) begin
      lookup_valid <= 1'b0;
    end else if (write_valid & lookup_valid) begin
      // the install write replaced the held read data
      lookup_reread <= 1'b1;
    end else if (reread) begin
      lookup_reread <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (req_fire) begin
      lookup_asid <= req_asid;
      lookup_page <= req_page;
      lookup_info <= req_info;
    end
  end

  // hit register
  always @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else if (lookup_fire) begin
      rsp_valid <= 1'b1;
    end else if (rsp_ready) begin
      rsp_valid <= 1'b0;
    end
  end

  // a result compared against valid bits that an invalidation clears at this edge is marked
  always @(posedge clk) begin
    if (lookup_fire) begin
      rsp_inv <= inval_valid;
    end else begin
      rsp_inv <= rsp_inv | inval_valid;
    end
  end

  always @(posedge clk) begin
    if (lookup_fire) begin
      rsp_hit <= |way_match;
      rsp_way <= {way_select[3] | way_select[2], way_select[3] | way_select[1]};
      rsp_ppage <= hit_ppage;
      rsp_page <= lookup_page;
      rsp_info <= lookup_info;
    end
  end

  // install: victim picked on arrival, macro written the cycle after
  always @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= install_valid;
    end
  end

  always @(posedge clk) begin
    if (install_valid) begin
      write_set <= install_set;
      write_way <= install_way;
      write_word <= {install_page[31:7], install_asid, install_ppage};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      for (victim_set = 0; victim_set < 128; victim_set = victim_set + 1) begin
        victim[victim_set] <= 2'd0;
      end
    end else if (install_valid) begin
      victim[install_set] <= install_way + 2'd1;
    end
  end

  // an invalidation in the cycle of an install write clears it too, because the install is older
  always @(posedge clk) begin
    if (rst) begin
      for (valid_set = 0; valid_set < 128; valid_set = valid_set + 1) begin
        entry_valid[valid_set] <= 4'b0000;
      end
    end else begin
      if (write_valid) begin
        entry_valid[write_set][write_way] <= 1'b1;
      end
      if (inval_valid) begin
        entry_valid[inval_set] <= 4'b0000;
      end
    end
  end

endmodule
