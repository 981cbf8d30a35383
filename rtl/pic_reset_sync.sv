module pic_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic meta_n;
  logic sync_n;

  always_ff @(posedge clk) begin
    meta_n <= reset_in_n;
    sync_n <= meta_n;
  end

  // held released in shift mode
  assign reset_out_n = sync_n | scan_mode;

endmodule
