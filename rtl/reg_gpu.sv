// Pipeline side of the control block on gpu_clk: staging register, marker request, waiting level and counters.
module reg_gpu
  import tsu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             update_req_async,  // from cfg_clk
  output logic             update_ack,
  input  update_t          update_data,       // held on cfg_clk while update_req is high
  output logic             waiting,
  output logic             marker_valid,
  input  logic             marker_ready,
  output update_t          marker_cfg,
  input  logic             count_req_async,   // from cfg_clk
  output logic             count_ack,
  output logic [4:0][31:0] count_data,
  input  logic [4:0]       count_pulse        // primitives, descriptors 0 and 1, fills 0 and 1
);

  // SYNCHRONIZERS
  logic update_req;
  logic count_req;

  sync_2ff #(
    .WIDTH (2)
  ) u_sync (
    .clk (clk),
    .d   ({update_req_async, count_req_async}),
    .q   ({update_req, count_req})
  );

  // UPDATE RECEIVER
  // The staging copy is taken while idle on a high request. A request that
  // falls before its marker has entered is not acknowledged, because the
  // register side has been reset and will send again.
  logic take;
  logic marker_done;
  logic dropped;

  assign take = update_req & ~marker_valid & ~update_ack;
  assign marker_done = marker_valid & marker_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_valid <= 1'b0;
      dropped <= 1'b0;
      update_ack <= 1'b0;
      waiting <= 1'b1;
    end else begin
      marker_valid <= take | (marker_valid & ~marker_ready);
      dropped <= marker_valid & (dropped | ~update_req);
      update_ack <= update_req & (update_ack | (marker_done & ~dropped));
      waiting <= waiting & ~marker_done;
    end
  end

  // The first marker after a reset always invalidates.
  always_ff @(posedge clk) begin
    if (take) begin
      marker_cfg <= update_data;
      marker_cfg.cfg.invalidate <= update_data.cfg.invalidate | waiting;
    end
  end

  // COUNTERS
  // Each counter is two 16-bit halves. The high half steps on a flag that
  // was registered when the low half reached all ones, so no carry runs
  // through 32 bits in a cycle and the value is still exact in every cycle.
  logic [4:0]       pulse_q;
  logic [4:0][31:0] count;
  logic [4:0]       low_full;   // low half is all ones

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_q <= '0;
      count <= '0;
      low_full <= '0;
    end else begin
      pulse_q <= count_pulse;
      for (int i = 0; i < 5; i++) begin
        if (pulse_q[i]) begin
          count[i][15:0] <= count[i][15:0] + 16'd1;
          low_full[i] <= count[i][15:0] == 16'hFFFE;
        end
        if (pulse_q[i] & low_full[i]) begin
          count[i][31:16] <= count[i][31:16] + 16'd1;
        end
      end
    end
  end

  // COUNTER SNAPSHOT
  // After a reset a request that is already high is acknowledged without a
  // new copy, because the register side may be reading the held copy then.
  logic armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      count_ack <= 1'b0;
    end else begin
      armed <= armed | ~count_req;
      count_ack <= count_req;
    end
  end

  // Held copy has no reset and changes only before count_ack rises.
  always_ff @(posedge clk) begin
    if (count_req & ~count_ack & armed) begin
      count_data <= count;
    end
  end

endmodule
