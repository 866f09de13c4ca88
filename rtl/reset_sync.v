module reset_sync (
  input  wire clk,
  input  wire rst_n_raw,
  output wire rst_sync
);

  // the synchroniser has no reset of its own because it must follow the pin from power-up
  sync_cell u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (~rst_n_raw),
    .q   (rst_sync)
  );

endmodule
