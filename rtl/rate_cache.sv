// Rate-map tile cache of one view, with its tile sequencer and window queue.
module rate_cache
  import tsu_pkg::*;
#(
  parameter int JOBS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         job_valid,
  output logic         job_ready,
  input  walk_job_t    job,
  output logic         wjob_valid,
  input  logic         wjob_ready,
  output walk_job_t    wjob,
  output logic         win_valid,
  input  logic         win_ready,
  output logic [255:0] win_tile,
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [20:0]  fill_req_addr,
  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic [255:0] fill_rsp_data
);

  // The job queue holds a walk job for every primitive that the plane unit
  // keeps in flight. With fewer, short primitives fill it while the walker
  // waits for planes, the edge setup misses the plane unit's slot, and each
  // lost slot returns as a gap in planes. Five slots cover the five cycles
  // from a segment's push to the walker's take of its window.
  localparam int SLOTS = 5;
  localparam int JOB_PTR_W = $clog2(JOBS);
  localparam int JOB_COUNT_W = $clog2(JOBS + 1);
  localparam int CFG_W = $bits(cfg_t);

  // CLOCK GATE
  logic gclk;
  logic gate_enable;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // JOB QUEUE
  // One queue serves both readers. The sequencer reads at seq_ptr and the
  // walker at walk_ptr, which never passes seq_ptr, so an entry is freed
  // only after the sequencer has taken what it needs from it. An entry keeps
  // only what the two readers use, and a marker's set rides in the low bits
  // of the start values, which no one reads for a marker.
  typedef struct packed {
    logic              marker;
    logic [SEQ_W-1:0]  seq;
    logic              empty;
    logic [3:0]        rate;
    logic [7:0]        cx_lo;
    logic [7:0]        cx_hi;
    logic [7:0]        cy_lo;
    logic [7:0]        cy_hi;
    logic [2:0][18:0]  sx;
    logic [2:0][18:0]  sy;
    logic [83:0]       t;    // start values, or the marker's set in bits 33:0
  } job_entry_t;

  job_entry_t               jobs [JOBS];
  job_entry_t               job_in;
  logic [JOB_PTR_W-1:0]     job_wr_ptr;
  logic [JOB_PTR_W-1:0]     seq_ptr;
  logic [JOB_PTR_W-1:0]     walk_ptr;
  logic [JOB_COUNT_W-1:0]   job_count;    // entries held
  logic [JOB_COUNT_W-1:0]   walk_count;   // entries passed to the sequencer, not taken by the walker

  logic       job_push;
  logic       walk_pop;
  logic       job_count_load;
  logic       walk_count_load;
  logic       seq_avail;
  logic       seq_take;
  logic       seq_skip;
  job_entry_t seq_job;
  job_entry_t walk_entry;
  cfg_t       seq_cfg;

  function automatic logic [JOB_PTR_W-1:0] job_next(input logic [JOB_PTR_W-1:0] ptr);
    return (ptr == JOB_PTR_W'(JOBS - 1)) ? '0 : ptr + 1'b1;
  endfunction

  assign job_ready = job_count != JOB_COUNT_W'(JOBS);
  assign job_push = job_valid & job_ready;
  assign wjob_valid = walk_count != '0;
  assign walk_pop = wjob_valid & wjob_ready;
  assign seq_avail = job_count != walk_count;
  assign job_count_load = job_push | walk_pop;
  assign walk_count_load = seq_take | walk_pop;

  always_comb begin
    job_in.marker = job.marker;
    job_in.seq = job.seq;
    job_in.empty = job.empty;
    job_in.rate = job.rate;
    job_in.cx_lo = job.cx_lo;
    job_in.cx_hi = job.cx_hi;
    job_in.cy_lo = job.cy_lo;
    job_in.cy_hi = job.cy_hi;
    job_in.sx = job.sx;
    job_in.sy = job.sy;
    job_in.t = job.t;
    if (job.marker) begin
      job_in.t[CFG_W-1:0] = job.cfg;
    end
  end

  always_ff @(posedge gclk) begin
    if (job_push) begin
      jobs[job_wr_ptr] <= job_in;
    end
  end

  // Entry reads as AND-OR selects, since the pointers never reach the
  // codes past the last entry.
  always_comb begin
    seq_job = '0;
    walk_entry = '0;
    for (int i = 0; i < JOBS; i++) begin
      seq_job = seq_job | (jobs[i] & {$bits(job_entry_t){seq_ptr == JOB_PTR_W'(i)}});
      walk_entry = walk_entry | (jobs[i] & {$bits(job_entry_t){walk_ptr == JOB_PTR_W'(i)}});
    end
  end

  assign seq_cfg = cfg_t'(seq_job.t[CFG_W-1:0]);

  always_comb begin
    wjob.marker = walk_entry.marker;
    wjob.cfg = cfg_t'(walk_entry.t[CFG_W-1:0]);
    wjob.seq = walk_entry.seq;
    wjob.empty = walk_entry.empty;
    wjob.rate = walk_entry.rate;
    wjob.cx_lo = walk_entry.cx_lo;
    wjob.cx_hi = walk_entry.cx_hi;
    wjob.cy_lo = walk_entry.cy_lo;
    wjob.cy_hi = walk_entry.cy_hi;
    wjob.sx = walk_entry.sx;
    wjob.sy = walk_entry.sy;
    wjob.t = walk_entry.t;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      job_wr_ptr <= '0;
      seq_ptr <= '0;
      walk_ptr <= '0;
      job_count <= '0;
      walk_count <= '0;
    end else begin
      if (job_push) begin
        job_wr_ptr <= job_next(job_wr_ptr);
      end
      if (seq_take) begin
        seq_ptr <= job_next(seq_ptr);
      end
      if (walk_pop) begin
        walk_ptr <= job_next(walk_ptr);
      end
      if (job_count_load) begin
        job_count <= job_count + JOB_COUNT_W'(job_push) - JOB_COUNT_W'(walk_pop);
      end
      if (walk_count_load) begin
        walk_count <= walk_count + JOB_COUNT_W'(seq_take) - JOB_COUNT_W'(walk_pop);
      end
    end
  end

  // WORKING CONFIGURATION
  logic [20:0] map_base;
  logic [4:0]  map_width_m1;

  // PREPARED JOB
  // The first tile address of the next job is computed here, one stage
  // ahead, so the segment generator switches jobs without a bubble.
  logic        prep_valid;
  logic        prep_marker;
  logic        prep_invalidate;
  logic [20:0] prep_base;
  logic [4:0]  prep_width_m1;
  logic [20:0] prep_first;
  logic [4:0]  prep_tx_lo;
  logic [4:0]  prep_tx_hi;
  logic [7:0]  prep_cy_lo;
  logic [7:0]  prep_cy_hi;

  logic        prep_free;
  logic        prep_load;
  logic        prep_valid_load;
  logic        marker_apply;
  logic [10:0] row_offset;
  logic [20:0] first_addr;

  assign seq_skip = ~seq_job.marker & seq_job.empty;
  assign seq_take = seq_avail & (seq_skip | prep_free);
  assign prep_load = seq_take & ~seq_skip;
  assign row_offset = 11'(seq_job.cy_lo[7:3]) * (11'(map_width_m1) + 11'd1);
  assign first_addr = map_base + 21'(row_offset) + 21'(seq_job.cx_lo[7:3]);

  always_ff @(posedge gclk) begin
    if (prep_load) begin
      prep_marker <= seq_job.marker;
      prep_invalidate <= seq_cfg.invalidate;
      prep_base <= seq_cfg.map_base;
      prep_width_m1 <= seq_cfg.width_m1;
      prep_first <= first_addr;
      prep_tx_lo <= seq_job.cx_lo[7:3];
      prep_tx_hi <= seq_job.cx_hi[7:3];
      prep_cy_lo <= seq_job.cy_lo;
      prep_cy_hi <= seq_job.cy_hi;
    end
  end

  // SEGMENT GENERATOR
  logic        seg_valid;
  logic [7:0]  seg_cy;
  logic [7:0]  seg_cy_hi;
  logic [4:0]  seg_tx;
  logic [4:0]  seg_tx_lo;
  logic [4:0]  seg_tx_hi;
  logic [20:0] seg_first;   // address of the first segment in this tile row
  logic [20:0] seg_addr;

  logic        seg_push;
  logic        seg_row_end;
  logic        seg_job_end;
  logic        seg_load;
  logic        seg_done;
  logic        seg_valid_load;
  logic [20:0] seg_next_first;

  logic [2:0]  alloc_count;

  assign seg_push = seg_valid & (alloc_count != 3'(SLOTS));
  assign seg_row_end = seg_tx == seg_tx_hi;
  assign seg_job_end = seg_row_end & (seg_cy == seg_cy_hi);
  assign seg_done = seg_push & seg_job_end;
  assign seg_load = prep_valid & ~prep_marker & (~seg_valid | seg_done);
  assign seg_next_first = seg_first + 21'(map_width_m1) + 21'd1;

  // A marker frees the prepared stage one cycle late, so that the next job's
  // first address is computed from the configuration it has just loaded.
  assign prep_free = ~prep_valid | seg_load;
  assign prep_valid_load = prep_load | seg_load | marker_apply;
  assign seg_valid_load = seg_load | seg_done;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      prep_valid <= 1'b0;
      seg_valid <= 1'b0;
    end else begin
      if (prep_valid_load) begin
        prep_valid <= prep_load | (prep_valid & ~seg_load & ~marker_apply);
      end
      if (seg_valid_load) begin
        seg_valid <= seg_load | (seg_valid & ~seg_done);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (seg_load) begin
      seg_cy <= prep_cy_lo;
      seg_cy_hi <= prep_cy_hi;
      seg_tx <= prep_tx_lo;
      seg_tx_lo <= prep_tx_lo;
      seg_tx_hi <= prep_tx_hi;
      seg_first <= prep_first;
      seg_addr <= prep_first;
    end else if (seg_push & ~seg_row_end) begin
      seg_tx <= seg_tx + 5'd1;
      seg_addr <= seg_addr + 21'd1;
    end else if (seg_push) begin
      seg_cy <= seg_cy + 8'd1;
      seg_tx <= seg_tx_lo;
      if (seg_cy[2:0] == 3'd7) begin
        seg_first <= seg_next_first;
        seg_addr <= seg_next_first;
      end else begin
        seg_addr <= seg_first;
      end
    end
  end

  // LOOKUP SLOTS
  // Each segment takes a slot from its push until the walker takes its
  // window. Slots are issued, loaded and read in segment order.
  logic [20:0]  slot_addr [SLOTS];
  logic [255:0] slot_tile [SLOTS];
  logic [2:0]   alloc_ptr;
  logic [2:0]   issue_ptr;
  logic [2:0]   read_ptr;
  logic [2:0]   queued_count;   // pushed, not issued
  logic [2:0]   queued_pushed;  // with this cycle's push, before the miss selects
  logic [2:0]   ready_count;    // loaded, not read

  logic         issue;
  logic         issue_kept;     // issued and not cancelled by a miss
  logic [20:0]  issue_addr;
  logic         win_pop;
  logic         miss;
  logic         alloc_count_load;
  logic         queued_count_load;
  logic         ready_count_load;

  logic         fill_idle;
  logic         fill_write;
  logic [127:0] valid_way0;
  logic [127:0] valid_way1;

  logic         t_valid;
  logic [2:0]   t_slot;
  logic [20:0]  t_addr;
  logic         c_valid;
  logic [2:0]   c_slot;
  logic         c_way;
  logic [6:0]   c_set;
  logic         d_valid;
  logic [2:0]   d_slot;

  function automatic logic [2:0] slot_next(input logic [2:0] slot);
    return (slot == 3'(SLOTS - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  // With nothing queued the new segment is issued straight from the generator
  assign issue = fill_idle & ((queued_count != 3'd0) | seg_push);
  assign issue_kept = issue & ~miss;
  assign win_valid = ready_count != 3'd0;

  // Slot reads as AND-OR selects, since the pointers never reach the
  // unused codes 5 to 7.
  logic [20:0]  queued_addr;
  logic [255:0] next_tile;      // slot behind the head

  always_comb begin
    queued_addr = '0;
    next_tile = '0;
    for (int i = 0; i < SLOTS; i++) begin
      queued_addr = queued_addr | (slot_addr[i] & {21{issue_ptr == 3'(i)}});
      next_tile = next_tile | (slot_tile[i] & {256{slot_next(read_ptr) == 3'(i)}});
    end
  end

  assign issue_addr = (queued_count != 3'd0) ? queued_addr : seg_addr;
  assign queued_pushed = queued_count + 3'(seg_push);
  assign win_pop = win_valid & win_ready;
  assign alloc_count_load = seg_push | win_pop;
  assign queued_count_load = seg_push | issue | miss;
  assign ready_count_load = d_valid | win_pop;

  always_ff @(posedge gclk) begin
    if (seg_push) begin
      slot_addr[alloc_ptr] <= seg_addr;
    end
  end

  // A miss cancels itself and the lookup issued beside it, and issue starts
  // again from the missing slot once the fill has been written. Older
  // lookups are past the compare and finish.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      issue_ptr <= '0;
      read_ptr <= '0;
      alloc_count <= '0;
      queued_count <= '0;
      ready_count <= '0;
    end else begin
      if (seg_push) begin
        alloc_ptr <= slot_next(alloc_ptr);
      end
      if (miss) begin
        issue_ptr <= t_slot;
      end else if (issue) begin
        issue_ptr <= slot_next(issue_ptr);
      end
      if (win_pop) begin
        read_ptr <= slot_next(read_ptr);
      end
      if (alloc_count_load) begin
        alloc_count <= alloc_count + 3'(seg_push) - 3'(win_pop);
      end
      if (queued_count_load) begin
        queued_count <= miss ? queued_pushed + 3'd1 : queued_pushed - 3'(issue);
      end
      if (ready_count_load) begin
        ready_count <= ready_count + 3'(d_valid) - 3'(win_pop);
      end
    end
  end

  // A marker waits until every older lookup has loaded its window and no
  // fill is outstanding, and lookups behind it wait in the job queue.
  assign marker_apply = prep_valid & prep_marker & ~seg_valid & (alloc_count == ready_count)
                        & fill_idle;

  // TAG READ
  logic [27:0] tag_rdata [2];
  logic [27:0] tag_wdata;
  logic [5:0]  tag_addr;
  logic [1:0]  tag_enable;

  logic [20:0] miss_addr;
  logic        miss_way;
  logic [13:0] keep_tag;    // the other way's tag, rewritten unchanged by the fill

  assign fill_idle = ~fill_req_valid & ~fill_rsp_ready;
  assign fill_write = fill_rsp_ready & fill_rsp_valid;
  assign tag_addr = fill_rsp_ready ? miss_addr[6:1] : issue_addr[6:1];
  assign tag_enable[0] = (issue & ~issue_addr[0]) | (fill_write & ~miss_addr[0]);
  assign tag_enable[1] = (issue & issue_addr[0]) | (fill_write & miss_addr[0]);
  assign tag_wdata = miss_way ? {miss_addr[20:7], keep_tag} : {keep_tag, miss_addr[20:7]};

  mem_tag_bank u_tag0 (
    .clk     (gclk),
    .scan_en (scan_en),
    .enable  (tag_enable[0]),
    .write   (fill_write),
    .addr    (tag_addr),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata[0])
  );

  mem_tag_bank u_tag1 (
    .clk     (gclk),
    .scan_en (scan_en),
    .enable  (tag_enable[1]),
    .write   (fill_write),
    .addr    (tag_addr),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata[1])
  );

  // The valid bits are read with the tag. Neither a fill nor an invalidate
  // can fall in an issue cycle, so they still hold at the compare.
  logic [1:0] t_valid_ways;

  always_ff @(posedge gclk) begin
    if (issue) begin
      t_slot <= issue_ptr;
      t_addr <= issue_addr;
      t_valid_ways <= {valid_way1[issue_addr[6:0]], valid_way0[issue_addr[6:0]]};
    end
  end

  // TAG COMPARE
  logic [127:0] lru;          // way to replace next
  logic [27:0]  tag_word;
  logic [6:0]   t_set;
  logic [13:0]  t_tag;
  logic         hit_way0;
  logic         hit_way1;

  assign t_set = t_addr[6:0];
  assign t_tag = t_addr[20:7];
  assign tag_word = t_set[0] ? tag_rdata[1] : tag_rdata[0];
  assign hit_way0 = t_valid_ways[0] & (tag_word[13:0] == t_tag);
  assign hit_way1 = t_valid_ways[1] & (tag_word[27:14] == t_tag);
  assign miss = t_valid & ~hit_way0 & ~hit_way1;

  // A hit moves its LRU bit a cycle later, from registers, which keeps the
  // compare off the 128 bit enables. A miss in that cycle on the same set
  // takes the pending value.
  logic       lru_pending;
  logic [6:0] lru_pending_set;
  logic       lru_pending_way;
  logic       lru_way;
  logic       lru_pending_load;

  assign lru_pending_load = t_valid | lru_pending;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      lru_pending <= 1'b0;
    end else if (lru_pending_load) begin
      lru_pending <= t_valid & ~miss;
    end
  end

  always_ff @(posedge gclk) begin
    if (t_valid) begin
      lru_pending_set <= t_set;
      lru_pending_way <= ~hit_way1;
    end
  end

  assign lru_way = (lru_pending & (lru_pending_set == t_set)) ? lru_pending_way : lru[t_set];

  // LOOKUP PIPELINE
  logic t_valid_load;
  logic c_valid_load;
  logic d_valid_load;

  assign t_valid_load = issue | t_valid;
  assign c_valid_load = t_valid | c_valid;
  assign d_valid_load = c_valid | d_valid;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      if (t_valid_load) begin
        t_valid <= issue_kept;
      end
      if (c_valid_load) begin
        c_valid <= t_valid & ~miss;
      end
      if (d_valid_load) begin
        d_valid <= c_valid;
      end
    end
  end

  // A missing lookup loads them too, since they are read only with c_valid
  always_ff @(posedge gclk) begin
    if (t_valid) begin
      c_slot <= t_slot;
      c_way <= hit_way1;
      c_set <= t_set;
    end
  end

  always_ff @(posedge gclk) begin
    if (c_valid) begin
      d_slot <= c_slot;
    end
  end

  // VALID AND LRU BITS
  logic invalidate_all;

  assign invalidate_all = marker_apply & prep_invalidate;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_way0 <= '0;
      valid_way1 <= '0;
      lru <= '0;
    end else begin
      if (invalidate_all) begin
        valid_way0 <= '0;
        valid_way1 <= '0;
      end else if (fill_write & ~miss_way) begin
        valid_way0[miss_addr[6:0]] <= 1'b1;
      end else if (fill_write) begin
        valid_way1[miss_addr[6:0]] <= 1'b1;
      end
      if (fill_write) begin
        lru[miss_addr[6:0]] <= ~miss_way;
      end else if (lru_pending) begin
        lru[lru_pending_set] <= lru_pending_way;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      map_base <= CFG_RESET.map_base;
      map_width_m1 <= CFG_RESET.width_m1;
    end else if (marker_apply) begin
      map_base <= prep_base;
      map_width_m1 <= prep_width_m1;
    end
  end

  // FILL
  always_ff @(posedge gclk) begin
    if (miss) begin
      miss_addr <= t_addr;
      miss_way <= lru_way;
      keep_tag <= lru_way ? tag_word[13:0] : tag_word[27:14];
    end
  end

  logic fill_req_accept;
  logic fill_req_load;
  logic fill_rsp_load;

  assign fill_req_accept = fill_req_valid & fill_req_ready;
  assign fill_req_load = miss | fill_req_accept;
  assign fill_rsp_load = fill_req_accept | fill_write;

  // A miss is only seen while no fill is outstanding, because lookups
  // issue only then.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fill_req_valid <= 1'b0;
      fill_rsp_ready <= 1'b0;
    end else begin
      if (fill_req_load) begin
        fill_req_valid <= miss | (fill_req_valid & ~fill_req_ready);
      end
      if (fill_rsp_load) begin
        fill_rsp_ready <= fill_req_accept | (fill_rsp_ready & ~fill_rsp_valid);
      end
    end
  end

  assign fill_req_addr = miss_addr;

  // DATA READ
  // No lookup is in the compare or data stage while a fill is outstanding,
  // so the fill owns the data banks' address for the whole wait.
  logic [7:0]  data_addr;
  logic        data_enable;
  logic [63:0] data_rdata [4];

  assign data_addr = fill_rsp_ready ? {miss_way, miss_addr[6:0]} : {c_way, c_set};
  assign data_enable = c_valid | fill_write;

  mem_tile_bank u_data0 (
    .clk     (gclk),
    .scan_en (scan_en),
    .enable  (data_enable),
    .write   (fill_write),
    .addr    (data_addr),
    .wdata   (fill_rsp_data[63:0]),
    .rdata   (data_rdata[0])
  );

  mem_tile_bank u_data1 (
    .clk     (gclk),
    .scan_en (scan_en),
    .enable  (data_enable),
    .write   (fill_write),
    .addr    (data_addr),
    .wdata   (fill_rsp_data[127:64]),
    .rdata   (data_rdata[1])
  );

  mem_tile_bank u_data2 (
    .clk     (gclk),
    .scan_en (scan_en),
    .enable  (data_enable),
    .write   (fill_write),
    .addr    (data_addr),
    .wdata   (fill_rsp_data[191:128]),
    .rdata   (data_rdata[2])
  );

  mem_tile_bank u_data3 (
    .clk     (gclk),
    .scan_en (scan_en),
    .enable  (data_enable),
    .write   (fill_write),
    .addr    (data_addr),
    .wdata   (fill_rsp_data[255:192]),
    .rdata   (data_rdata[3])
  );

  // WINDOW LOAD
  logic [255:0] data_tile;

  assign data_tile = {data_rdata[3], data_rdata[2], data_rdata[1], data_rdata[0]};

  always_ff @(posedge gclk) begin
    if (d_valid) begin
      slot_tile[d_slot] <= data_tile;
    end
  end

  // QUEUE HEAD
  // The walker's window mux reads a copy of the oldest loaded slot from
  // here, so its path starts at a flop rather than behind the read pointer's
  // select. A tile that arrives for an empty head is copied in the same
  // cycle as its slot, which keeps the load-to-step latency.
  logic [255:0] head_tile;

  always_ff @(posedge gclk) begin
    if (win_pop & (ready_count != 3'd1)) begin
      head_tile <= next_tile;
    end else if (d_valid & (win_pop | ~win_valid)) begin
      head_tile <= data_tile;
    end
  end

  assign win_tile = head_tile;

  // CLOCK GATE ENABLE
  // Built from stage flags and handshake terms, never from the hit compare
  // or the walker's readies, which arrive late. A generator load needs
  // prep_start or a segment push, and a marker applies only under
  // prep_start.
  logic prep_start;

  assign prep_start = prep_valid & ~seg_valid & (~prep_marker | fill_idle);

  assign gate_enable = job_valid | wjob_valid | seq_avail | prep_start | seg_push | issue | t_valid | c_valid
                       | d_valid | lru_pending | win_valid | fill_req_accept | fill_rsp_valid | ~rst_n;

  gate_covers_loads: assert property (@(posedge clk)
    (~rst_n | job_push | walk_pop | job_count_load | walk_count_load | seq_take | prep_load | prep_valid_load
     | seg_valid_load | seg_load | seg_push | issue | miss | win_pop | alloc_count_load | queued_count_load
     | ready_count_load | (|tag_enable) | t_valid_load | t_valid | lru_pending_load | c_valid_load | c_valid
     | d_valid_load | d_valid | invalidate_all | fill_write | lru_pending | marker_apply | fill_req_load
     | fill_rsp_load | data_enable) |-> gate_enable);

endmodule
