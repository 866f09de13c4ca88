module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] memory [0:63];

  // true only in a four-state simulator, where this bit stays unknown
  wire unknown;
  wire four_state;

  assign unknown = 1'bx;
  assign four_state = unknown !== 1'b0 && unknown !== 1'b1;

  // Read data is the old row, also on a write. The output is lost at every edge without chip enable, as
  // in the kit's model. A two-state simulator gets 3C3C3C3C in every dword instead, which reads as a
  // five-dword packet in a reorder line and as a base that no test maps in a context row, so a use of it
  // fails the run.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= four_state ? {256{1'bx}} : {32{8'h3C}};
    end
  end

endmodule
