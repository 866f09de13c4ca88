`timescale 1ns/1ps

module scan_tb;

  localparam CHAINS = 16;
  localparam MAX_BITS = 8192;

  reg clk = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  // shift at 10 ns, both clocks in phase, resets held inactive
  always #5 clk = ~clk;

  ring_fetcher dut (
    .clk_core        (clk),
    .clk_host        (clk),
    .rst_core_n      (1'b1),
    .rst_host_n      (1'b1),
    .host_valid      (1'b0),
    .host_data       ('0),
    .iommu_req_ready (1'b0),
    .iommu_rsp_valid (1'b0),
    .iommu_rsp_kind  ('0),
    .iommu_rsp_tag   ('0),
    .iommu_rsp_asid  ('0),
    .iommu_rsp_page  ('0),
    .iommu_rsp_perm  ('0),
    .m_axi_arready   (1'b0),
    .m_axi_rvalid    (1'b0),
    .m_axi_rdata     ('0),
    .m_axi_rid       ('0),
    .m_axi_rresp     ('0),
    .m_axi_rlast     (1'b0),
    .disp_ready      (1'b0),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  integer length [0:CHAINS-1];
  reg invert [0:CHAINS-1];
  reg [MAX_BITS-1:0] pattern [0:CHAINS-1];
  integer wrong [0:CHAINS-1];
  integer longest;
  integer bits;
  integer chain;
  integer cycle;
  integer position;
  integer file;
  integer entry_chain;
  integer entry_length;
  integer entry_invert;
  integer failed;
  reg [15:0] lfsr;
  reg [1023:0] table_name;
  reg expected;

  // chain table: index, length, 1 where the chain inverts
  initial begin
    if (!$value$plusargs("chains=%s", table_name)) begin
      $display("SCAN FAIL no +chains= table given");
      $finish;
    end
    file = $fopen(table_name, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %0s", table_name);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
    end
    longest = 0;
    while ($fscanf(file, "%d %d %d\n", entry_chain, entry_length, entry_invert) == 3) begin
      length[entry_chain] = entry_length;
      invert[entry_chain] = entry_invert;
      if (entry_length > longest) begin
        longest = entry_length;
      end
    end
    $fclose(file);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 2) begin
        $display("SCAN FAIL chain %0d has no length in %0s", chain, table_name);
        $finish;
      end
    end

    // Each chain gets 0011 0101 twice, a walking one at a place of its own, then a
    // pseudo-random tail, so that the stream is longer than the longest chain.
    bits = longest + 64;
    if (bits > MAX_BITS) begin
      $display("SCAN FAIL chains longer than %0d bits", MAX_BITS - 64);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = chain + 1;
      for (position = 0; position < bits; position = position + 1) begin
        if (position < 16) begin
          pattern[chain][position] = 16'b1010110010101100 >> position;
        end else if (position < 48) begin
          pattern[chain][position] = position == 16 + 2 * chain;
        end else begin
          pattern[chain][position] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
      wrong[chain] = 0;
    end

    // Bit p of a chain of length L leaves scan_out in the cycle before edge p + L.
    for (cycle = 0; cycle < bits + longest; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        position = cycle - length[chain];
        if (position >= 0 && position < bits) begin
          expected = pattern[chain][position] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            wrong[chain] = wrong[chain] + 1;
            if (wrong[chain] == 1) begin
              $display("SCAN FAIL chain %0d: bit %0d is %b at scan_out, %b expected", chain, position,
                       scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = cycle < bits ? pattern[chain][cycle] : 1'b0;
      end
      @(negedge clk);
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (wrong[chain] != 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong", chain, wrong[chain], bits);
        failed = failed + 1;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains, longest %0d flip-flops, %0d bits through each", CHAINS, longest, bits);
    end
    $finish;
  end

endmodule
