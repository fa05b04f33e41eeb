// Register side of the control block on cfg_clk: register port, update sender and counter copies.
module reg_cfg
  import tsu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [3:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             update_req,
  input  logic             update_ack_async,  // from gpu_clk
  output update_t          update_data,
  input  logic             waiting_async,     // from gpu_clk
  output logic             count_req,
  input  logic             count_ack_async,   // from gpu_clk
  input  logic [4:0][31:0] count_data         // held on gpu_clk while count_ack is high
);

  // SYNCHRONIZERS
  logic update_ack;
  logic waiting;
  logic count_ack;

  sync_2ff #(
    .WIDTH (3)
  ) u_sync (
    .clk (clk),
    .d   ({update_ack_async, waiting_async, count_ack_async}),
    .q   ({update_ack, waiting, count_ack})
  );

  // PORT CAPTURE
  logic        req_q;
  logic        we_q;
  logic [3:0]  addr_q;
  logic [20:0] wdata_q;  // no register uses bits above 20

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= reg_we;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata[20:0];
  end

  // ACCESS DECODE
  // A configuration write holds the port until the update carrying it has
  // been taken by the pipeline.
  logic write_owed;
  logic access;
  logic cfg_write;
  logic set_invalidate;

  assign access = req_q & ~reg_ack & ~write_owed;
  assign cfg_write = access & we_q & (addr_q <= 4'd2);
  assign set_invalidate = cfg_write & (~addr_q[1] | wdata_q[8]);

  // CONFIGURATION REGISTERS
  logic [20:0] map_base;
  logic [4:0]  width_m1;
  logic [4:0]  height_m1;
  logic [1:0]  combine;
  logic [1:0]  limit_enable;  // view 1, view 0
  logic [3:0]  limit_rate0;
  logic [3:0]  limit_rate1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_base <= CFG_RESET.map_base;
      width_m1 <= CFG_RESET.width_m1;
      height_m1 <= CFG_RESET.height_m1;
      combine <= CFG_RESET.combine;
      limit_enable <= '0;
      limit_rate0 <= '0;
      limit_rate1 <= '0;
    end else if (cfg_write) begin
      case (addr_q[1:0])
        2'd0: map_base <= wdata_q[20:0];
        2'd1: begin
          width_m1 <= wdata_q[4:0];
          height_m1 <= wdata_q[12:8];
        end
        default: begin
          combine <= wdata_q[1:0];
          limit_enable <= wdata_q[3:2];
          limit_rate0 <= wdata_q[7:4];
          limit_rate1 <= wdata_q[15:12];
        end
      endcase
    end
  end

  // UPDATE SENDER
  // update_req high is the request phase. A new request starts only once the
  // acknowledge of the last one has fallen, and completes only on an
  // acknowledge that was seen low during the request, so a late acknowledge
  // left over from a reset of either side is never taken for the new one.
  logic send_pending;
  logic invalidate_pending;
  logic carry_write;
  logic update_ack_low;
  logic send_start;
  logic send_done;

  assign send_start = ~update_req & ~update_ack & (send_pending | waiting);
  assign send_done = update_req & update_ack & update_ack_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_req <= 1'b0;
      update_ack_low <= 1'b0;
      send_pending <= 1'b1;
      invalidate_pending <= 1'b1;
      carry_write <= 1'b0;
      write_owed <= 1'b0;
    end else begin
      update_req <= update_req ? ~send_done : send_start;
      update_ack_low <= update_req & (update_ack_low | ~update_ack);
      send_pending <= cfg_write | (send_pending & ~send_start);
      invalidate_pending <= set_invalidate | (invalidate_pending & ~send_start);
      if (send_start) begin
        carry_write <= write_owed;
      end
      write_owed <= cfg_write | (write_owed & ~(send_done & carry_write));
    end
  end

  // Held data has no reset and changes only while the handshake is idle.
  always_ff @(posedge clk) begin
    if (send_start) begin
      update_data.cfg.invalidate <= invalidate_pending;
      update_data.cfg.combine <= combine;
      update_data.cfg.height_m1 <= height_m1;
      update_data.cfg.width_m1 <= width_m1;
      update_data.cfg.map_base <= map_base;
      update_data.limit[0] <= limit_enable[0] ? limit_rate0 : 4'hF;
      update_data.limit[1] <= limit_enable[1] ? limit_rate1 : 4'hF;
    end
  end

  // COUNTER COPIES
  // While the pipeline waits after a gpu_clk reset, its counters are 0, and
  // the held copy is stale or was never loaded. The copies then read 0 and
  // the request is withdrawn, so the first copy taken after the wait comes
  // from a request that the gpu_clk side saw rise after its reset.
  logic             count_ack_low;
  logic             count_done;
  logic [4:0][31:0] count_copy;

  assign count_done = count_req & count_ack & count_ack_low;

  always_ff @(posedge clk) begin
    if (!rst_n || waiting) begin
      count_req <= 1'b0;
      count_ack_low <= 1'b0;
      count_copy <= '0;
    end else begin
      count_req <= count_req ? ~count_done : ~count_ack;
      count_ack_low <= count_req & (count_ack_low | ~count_ack);
      if (count_done) begin
        count_copy <= count_data;
      end
    end
  end

  // READ DATA
  logic        update_busy;
  logic [31:0] read_value;

  assign update_busy = send_pending | update_req;

  always_comb begin
    read_value = '0;
    case (addr_q)
      4'd0: read_value[20:0] = map_base;
      4'd1: begin
        read_value[4:0] = width_m1;
        read_value[12:8] = height_m1;
      end
      4'd2: read_value[15:0] = {limit_rate1, 4'd0, limit_rate0, limit_enable, combine};
      4'd3: read_value[1:0] = {waiting, update_busy};
      4'd4: read_value = count_copy[0];
      4'd5: read_value = count_copy[1];
      4'd6: read_value = count_copy[2];
      4'd7: read_value = count_copy[3];
      4'd8: read_value = count_copy[4];
      default: read_value = '0;
    endcase
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (!req_q) begin
        reg_ack <= 1'b0;
      end else if ((access & ~cfg_write) | (send_done & carry_write)) begin
        reg_ack <= 1'b1;
      end
      if (access & ~we_q) begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule
