// Walks one view's box entry by entry and merges the accepted entries into runs.
module region_walker
  import tsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         job_valid,
  output logic         job_ready,
  input  walk_job_t    job,
  input  logic         win_valid,
  output logic         win_ready,
  input  logic [255:0] win_tile,
  output logic         run_valid,
  input  logic         run_ready,
  output run_t         run
);

  localparam int ITEMS = 4;

  // CLOCK GATE
  logic gclk;
  logic gate_enable;

  logic entry_valid;
  logic special_valid;
  logic merge_entry;
  logic merge_empty;
  logic open_valid;
  logic [2:0] item_count;

  assign gate_enable = entry_valid | special_valid | merge_entry | merge_empty | open_valid | (item_count != 3'd0)
                       | job_valid | ~rst_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // CURRENT JOB
  logic [1:0]        combine;
  logic [3:0]        limit;            // rate limit, all ones when off
  logic              special_marker;   // 1: marker, 0: job with an empty box
  logic [1:0]        special_combine;
  logic [SEQ_W-1:0]  seq;
  logic [3:0]        prim_rate;
  logic [7:0]        cx_lo;
  logic [7:0]        cx_hi;
  logic [7:0]        cy_hi;
  logic [2:0][27:0]  step_x;
  logic [2:0][27:0]  step_y;

  // POSITION AND ACCUMULATORS
  logic [7:0]        cx;
  logic [7:0]        cy;
  logic [2:0][27:0]  acc;
  logic [2:0][27:0]  row_acc;
  logic              row_start;
  logic              seg_start;     // first entry of a segment: takes a new window
  logic [255:0]      window;

  // OPEN RUN
  logic              open_ended;    // its primitive has no entry left
  logic              open_first;
  logic [SEQ_W-1:0]  open_seq;
  logic [3:0]        open_rate;
  logic [7:0]        open_x;
  logic [7:0]        open_y;
  logic [7:0]        open_len;
  logic              any_run;       // the current primitive has opened a run

  // ITEM QUEUE
  run_t              items [ITEMS];
  logic [1:0]        item_wr_ptr;
  logic [1:0]        item_rd_ptr;
  logic              tail_pending;  // the newest item's last flag is not known yet

  // STALL AND HANDSHAKES
  // The item queue takes up to two items in a cycle, so the walker stops
  // while fewer than two places are certainly free.
  logic advance;
  logic row_end;
  logic final_entry;
  logic job_free;
  logic take;
  logic take_entries;

  assign row_end = cx == cx_hi;
  assign final_entry = row_end & (cy == cy_hi);
  assign advance = ~(entry_valid & seg_start & ~win_valid) & (item_count < 3'(ITEMS - 1));
  assign job_free = ~entry_valid | final_entry;
  assign job_ready = advance & job_free;
  assign take = job_valid & job_ready;
  assign take_entries = take & ~job.marker & ~job.empty;
  assign win_ready = advance & entry_valid & seg_start;

  // STEP LOGIC
  logic [2:0][27:0] acc_right;
  logic [2:0][27:0] acc_down;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      acc_right[k] = acc[k] + step_x[k];
      acc_down[k] = row_acc[k] + step_y[k];
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      if (take) begin
        cx <= job.cx_lo;
        cy <= job.cy_lo;
        acc <= job.t;
        row_acc <= job.t;
        row_start <= 1'b1;
        seg_start <= 1'b1;
      end else if (entry_valid & row_end) begin
        cx <= cx_lo;
        cy <= cy + 8'd1;
        acc <= acc_down;
        row_acc <= acc_down;
        row_start <= 1'b1;
        seg_start <= 1'b1;
      end else if (entry_valid) begin
        cx <= cx + 8'd1;
        acc <= acc_right;
        row_start <= 1'b0;
        seg_start <= cx[2:0] == 3'd7;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (take) begin
      special_marker <= job.marker;
      special_combine <= job.cfg.combine;
      seq <= job.seq;
      prim_rate <= job.rate;
      cx_lo <= job.cx_lo;
      cx_hi <= job.cx_hi;
      cy_hi <= job.cy_hi;
      for (int k = 0; k < 3; k++) begin
        step_x[k] <= {{9{job.sx[k][18]}}, job.sx[k]};
        step_y[k] <= {{9{job.sy[k][18]}}, job.sy[k]};
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      special_valid <= 1'b0;
      combine <= CFG_RESET.combine;
      limit <= '1;
    end else if (advance) begin
      entry_valid <= (entry_valid & ~final_entry) | take_entries;
      special_valid <= take & ~take_entries;
      if (special_valid & special_marker) begin
        combine <= special_combine;
        limit <= prim_rate;
      end
    end
  end

  // WINDOW READ AND COMBINE
  // The code is read from both the queue head and the held window, and
  // seg_start picks between the two codes rather than the two tiles.
  logic [3:0]   head_code;
  logic [3:0]   window_code;
  logic [3:0]   map_code;
  logic [3:0]   rate;
  logic [3:0]   limited_rate;
  logic         accept;

  assign head_code = win_tile[{cy[2:0], cx[2:0], 2'b00} +: 4];
  assign window_code = window[{cy[2:0], cx[2:0], 2'b00} +: 4];
  assign map_code = seg_start ? head_code : window_code;

  always_comb begin
    case (combine)
      2'd0: rate = map_code;
      2'd1: rate = prim_rate;
      2'd2: rate = {(map_code[3:2] < prim_rate[3:2]) ? map_code[3:2] : prim_rate[3:2],
                    (map_code[1:0] < prim_rate[1:0]) ? map_code[1:0] : prim_rate[1:0]};
      default: rate = {(map_code[3:2] > prim_rate[3:2]) ? map_code[3:2] : prim_rate[3:2],
                       (map_code[1:0] > prim_rate[1:0]) ? map_code[1:0] : prim_rate[1:0]};
    endcase
  end

  // A marker's rate limit caps each axis of the combined rate.
  assign limited_rate = {(rate[3:2] < limit[3:2]) ? rate[3:2] : limit[3:2],
                         (rate[1:0] < limit[1:0]) ? rate[1:0] : limit[1:0]};

  assign accept = entry_valid & ~acc[0][27] & ~acc[1][27] & ~acc[2][27];

  always_ff @(posedge gclk) begin
    if (advance & entry_valid & seg_start) begin
      window <= win_tile;
    end
  end

  // MERGE STAGE
  // The combined rate and the reject result are registered before the run
  // compare, which keeps the window mux and the item queue's write in
  // separate cycles.
  logic             prim_start;     // first entry of its primitive
  logic             merge_prim_start;
  logic             merge_row_start;
  logic             merge_final;
  logic             merge_accept;
  logic [3:0]       merge_rate;
  logic [7:0]       merge_x;
  logic [7:0]       merge_y;
  logic [SEQ_W-1:0] merge_seq;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      merge_entry <= 1'b0;
      merge_empty <= 1'b0;
    end else if (advance) begin
      merge_entry <= entry_valid;
      merge_empty <= special_valid & ~special_marker;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      prim_start <= take;
      merge_prim_start <= prim_start;
      merge_row_start <= row_start;
      merge_final <= final_entry;
      merge_accept <= accept;
      merge_rate <= limited_rate;
      merge_x <= cx;
      merge_y <= cy;
      merge_seq <= seq;
    end
  end

  // RUN MERGE
  // A run closed by a rejected entry may still be the primitive's last
  // item, so it waits in the queue as pending until a later entry opens a
  // run or the primitive ends.
  logic extend;
  logic close;
  logic open_new;
  logic close_last;
  logic earlier_run;
  logic no_run;
  run_t closed_item;
  run_t no_run_item;

  assign extend = open_valid & merge_accept & ~merge_row_start & (merge_rate == open_rate);
  assign close = open_valid & ~extend;
  assign open_new = merge_accept & ~extend;
  assign close_last = open_ended | (merge_final & ~merge_accept);
  assign earlier_run = any_run & ~merge_prim_start;
  assign no_run = (merge_entry & merge_final & ~earlier_run & ~merge_accept) | merge_empty;

  assign closed_item = '{seq: open_seq, has_run: 1'b1, first: open_first, last: close_last, rate: open_rate,
                         x: open_x, y: open_y, len_m1: open_len};
  assign no_run_item = '{seq: merge_seq, has_run: 1'b0, first: 1'b0, last: 1'b1, rate: 4'd0,
                         x: 8'd0, y: 8'd0, len_m1: 8'd0};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      any_run <= 1'b0;
    end else if (advance) begin
      open_valid <= merge_accept;
      if (merge_entry) begin
        any_run <= earlier_run | merge_accept;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      open_ended <= merge_final;
      if (extend) begin
        open_len <= open_len + 8'd1;
      end else begin
        open_len <= 8'd0;
        open_first <= ~earlier_run;
        open_seq <= merge_seq;
        open_rate <= merge_rate;
        open_x <= merge_x;
        open_y <= merge_y;
      end
    end
  end

  // ITEM QUEUE
  logic       resolve;
  logic       item_pop;
  logic [1:0] tail_ptr;

  assign resolve = tail_pending & (open_new | (merge_entry & merge_final));
  assign tail_ptr = item_wr_ptr - 2'd1;
  assign run_valid = (item_count != 3'd0) & ~((item_count == 3'd1) & tail_pending);
  assign run = items[item_rd_ptr];
  assign item_pop = run_valid & run_ready;

  always_ff @(posedge gclk) begin
    if (advance) begin
      if (close) begin
        items[item_wr_ptr] <= closed_item;
      end
      if (no_run) begin
        items[item_wr_ptr + 2'(close)] <= no_run_item;
      end
      if (resolve) begin
        items[tail_ptr].last <= ~open_new;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      item_wr_ptr <= '0;
      item_rd_ptr <= '0;
      item_count <= '0;
      tail_pending <= 1'b0;
    end else begin
      item_rd_ptr <= item_rd_ptr + 2'(item_pop);
      if (advance) begin
        item_wr_ptr <= item_wr_ptr + 2'(close) + 2'(no_run);
        item_count <= item_count + 3'(close) + 3'(no_run) - 3'(item_pop);
        if (no_run | resolve) begin
          tail_pending <= 1'b0;
        end else if (close) begin
          tail_pending <= ~close_last & ~merge_accept;
        end
      end else begin
        item_count <= item_count - 3'(item_pop);
      end
    end
  end

  limit_load_gated: assert property (@(posedge clk) (advance & special_valid & special_marker) |-> gate_enable);

endmodule
