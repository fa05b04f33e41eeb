// Reset synchronizer with asynchronous assertion and release on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,  // reset pin, active low
  input  logic scan_en,
  output logic rst_sync_n
);

  logic meta_n;
  logic sync_n;

  // Only the synchronizer flops in the design take an asynchronous reset.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // Shift mode must see no reset, so scan_en holds the output inactive.
  assign rst_sync_n = sync_n | scan_en;

endmodule
