module fakeram7_128x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [6:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:127];

  // true only in a four-state simulator, where this bit stays unknown
  wire unknown;
  wire four_state;

  assign unknown = 1'bx;
  assign four_state = unknown !== 1'b0 && unknown !== 1'b1;

  // Read data is the old row, also on a write. The output is lost at every edge without chip enable, as
  // in the kit's model. A two-state simulator gets zeros instead, whose clear valid bit (63) makes a
  // translation compare miss.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= four_state ? {64{1'bx}} : 64'd0;
    end
  end

endmodule
