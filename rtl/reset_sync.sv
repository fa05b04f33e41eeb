// Reset synchronizer with asynchronous assertion and release on the second clock edge.
module reset_sync #(
  parameter int COPIES = 1  // second-stage flops, each driving its own share of the loads
) (
  input  logic              clk,
  input  logic              rst_async_n,  // reset pin, active low
  input  logic              scan_en,
  output logic [COPIES-1:0] rst_sync_n
);

  logic              meta_n;
  logic [COPIES-1:0] sync_n;

  // Only the synchronizer flops in the design take an asynchronous reset.
  // The copies sample the same first stage, so they release together.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      meta_n <= 1'b0;
      sync_n <= '0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= {COPIES{meta_n}};
    end
  end

  // Shift mode must see no reset, so scan_en holds the outputs inactive.
  assign rst_sync_n = sync_n | {COPIES{scan_en}};

endmodule
