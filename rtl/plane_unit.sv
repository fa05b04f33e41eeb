// Plane equations of one view, computed by FMA lanes on a fixed schedule.
module plane_unit
  import tsu_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       in_valid,
  output logic       in_ready,
  input  plane_job_t in_job,
  output logic       out_valid,
  input  logic       out_ready,
  output planes_t    out_planes
);

  localparam int OPS = 24;
  localparam int II = OPS / LANES;  // cycles between jobs
  localparam int LAT = 7;           // fma_lane's register stages: operands in cycle t, result readable in t + LAT

  // OPERAND CODES
  localparam int WORD_D = 0;
  localparam int WORD_S0 = 1;
  localparam int WORD_FA1 = 2;
  localparam int WORD_FB1 = 3;
  localparam int WORD_FA2 = 4;
  localparam int WORD_FB2 = 5;
  localparam int WORD_Z0 = 6;
  localparam int WORD_Z1 = 7;
  localparam int WORD_Z2 = 8;
  localparam int WORD_Q0 = 9;
  localparam int WORD_Q1 = 10;
  localparam int WORD_Q2 = 11;
  localparam int WORD_RESULT = 12;  // result of op k is word 12 + k
  localparam int WORDS = WORD_RESULT + OPS;
  localparam int CODE_ONE = 36;
  localparam int CODE_MINUS_ONE = 37;
  localparam int CODE_MINUS_ZERO = 38;
  localparam int CODE_MINUS_D = 39;

  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_MINUS_ONE = 32'hBF80_0000;
  localparam logic [31:0] FP_MINUS_ZERO = 32'h8000_0000;

  // OPERATION TABLE
  // Operands a, b, c of each op, one code a byte.
  function automatic logic [23:0] op_operands(input int op);
    case (op)
      0:       return {8'(CODE_MINUS_D), 8'(WORD_S0), 8'(CODE_ONE)};
      1:       return {8'(WORD_S0), 8'(WORD_RESULT + 0), 8'(WORD_S0)};
      2:       return {8'(CODE_MINUS_D), 8'(WORD_RESULT + 1), 8'(CODE_ONE)};
      3:       return {8'(WORD_RESULT + 1), 8'(WORD_RESULT + 2), 8'(WORD_RESULT + 1)};
      4:       return {8'(WORD_Z0), 8'(CODE_MINUS_ONE), 8'(WORD_Z1)};
      5:       return {8'(WORD_Z0), 8'(CODE_MINUS_ONE), 8'(WORD_Z2)};
      6:       return {8'(WORD_Q0), 8'(CODE_MINUS_ONE), 8'(WORD_Q1)};
      7:       return {8'(WORD_Q0), 8'(CODE_MINUS_ONE), 8'(WORD_Q2)};
      8:       return {8'(WORD_FA1), 8'(WORD_RESULT + 3), 8'(CODE_MINUS_ZERO)};
      9:       return {8'(WORD_FB1), 8'(WORD_RESULT + 3), 8'(CODE_MINUS_ZERO)};
      10:      return {8'(WORD_FA2), 8'(WORD_RESULT + 3), 8'(CODE_MINUS_ZERO)};
      11:      return {8'(WORD_FB2), 8'(WORD_RESULT + 3), 8'(CODE_MINUS_ZERO)};
      12:      return {8'(WORD_RESULT + 5), 8'(WORD_RESULT + 10), 8'(CODE_MINUS_ZERO)};
      13:      return {8'(WORD_RESULT + 4), 8'(WORD_RESULT + 8), 8'(WORD_RESULT + 12)};
      14:      return {8'(WORD_RESULT + 5), 8'(WORD_RESULT + 11), 8'(CODE_MINUS_ZERO)};
      15:      return {8'(WORD_RESULT + 4), 8'(WORD_RESULT + 9), 8'(WORD_RESULT + 14)};
      16:      return {8'(WORD_RESULT + 7), 8'(WORD_RESULT + 10), 8'(CODE_MINUS_ZERO)};
      17:      return {8'(WORD_RESULT + 6), 8'(WORD_RESULT + 8), 8'(WORD_RESULT + 16)};
      18:      return {8'(WORD_RESULT + 7), 8'(WORD_RESULT + 11), 8'(CODE_MINUS_ZERO)};
      19:      return {8'(WORD_RESULT + 6), 8'(WORD_RESULT + 9), 8'(WORD_RESULT + 18)};
      20:      return {8'(WORD_RESULT + 8), 8'(WORD_Q1), 8'(CODE_MINUS_ZERO)};
      21:      return {8'(WORD_RESULT + 9), 8'(WORD_Q1), 8'(CODE_MINUS_ZERO)};
      22:      return {8'(WORD_RESULT + 10), 8'(WORD_Q2), 8'(CODE_MINUS_ZERO)};
      default: return {8'(WORD_RESULT + 11), 8'(WORD_Q2), 8'(CODE_MINUS_ZERO)};
    endcase
  endfunction

  function automatic int operand_word(input int op, input int index);
    int code;
    code = int'(op_operands(op)[8*(2-index) +: 8]);
    return (code == CODE_MINUS_D) ? WORD_D : code;
  endfunction

  // SCHEDULE
  // Ops are placed in priority order at the earliest cycle after their
  // sources where a lane is free in that phase. Every lane then runs II
  // ops of distinct phases, so jobs started II cycles apart never collide.
  // The vertex differences go last and fill the slots that are left, because
  // their results are needed only after the reciprocal is done.
  function automatic logic [OPS*16-1:0] build_schedule();
    logic [OPS*16-1:0] schedule;
    logic [3:0][23:0]  taken;
    int                start [OPS];
    int                order [OPS];
    int                op;
    int                earliest;
    int                word;
    logic              placed;
    order = '{0, 1, 2, 3, 10, 11, 8, 9, 12, 14, 16, 18, 13, 15, 17, 19, 20, 21, 22, 23, 4, 5, 6, 7};
    taken = '0;
    schedule = '0;
    for (int n = 0; n < OPS; n++) begin
      start[n] = 0;
    end
    for (int n = 0; n < OPS; n++) begin
      op = order[n];
      earliest = 1;
      for (int j = 0; j < 3; j++) begin
        word = operand_word(op, j);
        if (word >= WORD_RESULT && word < WORDS && start[word - WORD_RESULT] + LAT > earliest) begin
          earliest = start[word - WORD_RESULT] + LAT;
        end
      end
      placed = 1'b0;
      for (int t = earliest; t < earliest + II; t++) begin
        for (int l = 0; l < LANES; l++) begin
          if (!placed && !taken[l][t % II]) begin
            taken[l][t % II] = 1'b1;
            start[op] = t;
            schedule[16*op +: 16] = {8'(l), 8'(t)};
            placed = 1'b1;
          end
        end
      end
    end
    return schedule;
  endfunction

  localparam logic [OPS*16-1:0] SCHEDULE = build_schedule();

  function automatic int op_time(input int op);
    return int'(SCHEDULE[16*op +: 8]);
  endfunction

  function automatic int op_lane(input int op);
    return int'(SCHEDULE[16*op+8 +: 8]);
  endfunction

  // Position of a job in the operand line t cycles after it was taken.
  function automatic int line_position(input int t);
    return t / II;
  endfunction

  // FINAL RESULTS
  localparam int FINALS = 9;

  function automatic int final_op(input int index);
    case (index)
      0:       return 3;   // rcp
      1:       return 13;  // zx
      2:       return 15;  // zy
      3:       return 17;  // qx
      4:       return 19;  // qy
      5:       return 20;  // p1x
      6:       return 21;  // p1y
      7:       return 22;  // p2x
      default: return 23;  // p2y
    endcase
  endfunction

  function automatic int last_write_time();
    int latest;
    latest = 0;
    for (int f = 0; f < FINALS; f++) begin
      if (op_time(final_op(f)) + LAT > latest) begin
        latest = op_time(final_op(f)) + LAT;
      end
    end
    return latest;
  endfunction

  localparam int DONE_TIME = last_write_time();
  localparam int POSITIONS = line_position(DONE_TIME) + 1;
  localparam int ENTRIES = (DONE_TIME + 2 + II - 1) / II;
  localparam int TAG_W = $clog2(ENTRIES);
  localparam int PHASE_W = $clog2(II);

  if (ENTRIES != plane_jobs(LANES)) begin : g_entries_check
    $error("plane_unit: %0d entries at %0d lanes, but plane_jobs gives %0d", ENTRIES, LANES, plane_jobs(LANES));
  end

  // Live range of a word in the operand line, empty when no op reads it.
  function automatic int word_first(input int word);
    int written;
    written = (word < WORD_RESULT) ? 0 : op_time(word - WORD_RESULT) + LAT;
    return line_position(written + 1);
  endfunction

  // A result read in the cycle it leaves its lane is taken from the lane.
  function automatic logic forwarded(input int op, input int index);
    int word;
    word = operand_word(op, index);
    return word >= WORD_RESULT && word < WORDS && op_time(op) == op_time(word - WORD_RESULT) + LAT;
  endfunction

  function automatic int word_last(input int word);
    int last;
    last = -1;
    for (int op = 0; op < OPS; op++) begin
      for (int j = 0; j < 3; j++) begin
        if (operand_word(op, j) == word && !forwarded(op, j) && line_position(op_time(op)) > last) begin
          last = line_position(op_time(op));
        end
      end
    end
    return last;
  endfunction

  // CLOCK GATE
  logic gclk;
  logic gate_enable;
  logic [POSITIONS-1:0] valid_q;
  logic [LANES-1:0] issue_q;
  logic [LAT-2:0] busy_q [LANES];  // issue_q delayed, one bit per lane stage after the operand register
  logic [LANES-1:0] lane_busy;
  logic [ENTRIES-1:0] done_q;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_busy[l] = |busy_q[l];
    end
  end

  assign gate_enable = (|valid_q) | (|issue_q) | (|lane_busy) | in_valid | ((|done_q) & out_ready) | !rst_n;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // SLOT COUNTER AND JOB LINE
  logic [PHASE_W-1:0] phase_q;
  logic [PHASE_W-1:0] phase_next;
  logic             shift;
  logic             accept;
  logic [TAG_W-1:0] tag_q [POSITIONS];
  logic [TAG_W-1:0] write_pointer;
  logic [TAG_W-1:0] read_pointer;
  logic [$clog2(ENTRIES+1)-1:0] used_q;
  logic             leave;

  // The slot counter runs only while a job is offered or in the line, and
  // rests at 0 otherwise, so an idle unit takes an offered job at once.
  logic phase_load;
  logic line_move;
  logic valid_load;
  logic [POSITIONS-1:0] tag_load;

  assign shift = (phase_q == PHASE_W'(II - 1));
  assign phase_next = shift ? '0 : phase_q + 1'b1;
  assign phase_load = in_valid | (|valid_q);
  assign line_move = shift & (|valid_q);
  assign valid_load = line_move | accept;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else if (phase_load) begin
      phase_q <= phase_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (line_move) begin
      valid_q <= {valid_q[POSITIONS-2:0], 1'b0};
    end else if (accept) begin
      valid_q[0] <= 1'b1;
    end
  end

  // A tag is read only with its valid bit, so it moves only with a job.
  assign tag_load[0] = accept;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tag_q[0] <= '0;
    end else if (tag_load[0]) begin
      tag_q[0] <= write_pointer;
    end
  end

  for (genvar p = 1; p < POSITIONS; p++) begin : g_tag
    assign tag_load[p] = shift & valid_q[p-1];

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        tag_q[p] <= '0;
      end else if (tag_load[p]) begin
        tag_q[p] <= tag_q[p-1];
      end
    end
  end

  // ENTRY ALLOCATION
  assign in_ready = (phase_q == '0) && (used_q != $bits(used_q)'(ENTRIES));
  assign accept = in_valid && in_ready;
  assign leave = out_valid && out_ready;

  logic used_load;

  assign used_load = accept | leave;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used_q <= '0;
    end else begin
      if (accept) begin
        write_pointer <= (write_pointer == TAG_W'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (leave) begin
        read_pointer <= (read_pointer == TAG_W'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (used_load) begin
        used_q <= used_q + accept - leave;
      end
    end
  end

  // SEED
  logic [16:0] seed;

  recip_seed u_seed (
    .divisor(in_job.d[31:16]),
    .seed   (seed)
  );

  // LANES
  logic [31:0] operand [LANES][3];
  logic [31:0] lane_result [LANES];
  logic [LANES-1:0] issue_next;
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_clk;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_enable[l] = issue_q[l] || lane_busy[l] || !rst_n;

    clock_gate u_gate (
      .clk        (gclk),
      .enable     (lane_enable[l]),
      .test_enable(scan_en),
      .gclk       (lane_clk[l])
    );

    fma_lane u_fma (
      .clk   (lane_clk[l]),
      .in_a  (operand[l][0]),
      .in_b  (operand[l][1]),
      .in_c  (operand[l][2]),
      .result(lane_result[l])
    );
  end

  // ISSUE
  // The issue flag is found a cycle early so that the lane's clock gate is
  // enabled from a flop.
  always_comb begin
    issue_next = '0;
    for (int op = 0; op < OPS; op++) begin
      if (phase_next == PHASE_W'(op_time(op) % II)) begin
        if (op_time(op) == 1) begin
          issue_next[op_lane(op)] = accept;
        end else begin
          issue_next[op_lane(op)] = valid_q[line_position(op_time(op) - 1)];
        end
      end
    end
  end

  // Issue flags are set only for a job taken or in the line.
  logic issue_load;
  logic [LANES-1:0] busy_load;

  assign issue_load = accept | (|valid_q) | (|issue_q);
  assign busy_load = issue_q | lane_busy;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      issue_q <= '0;
    end else if (issue_load) begin
      issue_q <= issue_next;
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        busy_q[l] <= '0;
      end else if (busy_load[l]) begin
        busy_q[l] <= {busy_q[l][LAT-3:0], issue_q[l]};
      end
    end
  end

  // OPERAND LINE
  // Each word is held only over the positions where it is live, and moves
  // one position at the end of a slot period only with a valid job.
  logic [31:0] line_q [POSITIONS][WORDS];
  logic [31:0] input_word [WORD_RESULT];
  logic        line_load [POSITIONS][WORDS];

  always_comb begin
    input_word[WORD_D] = in_job.d;
    input_word[WORD_S0] = {seed, 15'd0};
    input_word[WORD_FA1] = in_job.fa1;
    input_word[WORD_FB1] = in_job.fb1;
    input_word[WORD_FA2] = in_job.fa2;
    input_word[WORD_FB2] = in_job.fb2;
    input_word[WORD_Z0] = in_job.z0;
    input_word[WORD_Z1] = in_job.z1;
    input_word[WORD_Z2] = in_job.z2;
    input_word[WORD_Q0] = in_job.q0;
    input_word[WORD_Q1] = in_job.q1;
    input_word[WORD_Q2] = in_job.q2;
  end

  // The seed's low 15 bits are zero and are not stored.
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    localparam int First = word_first(w);
    localparam int Last = word_last(w);
    localparam int Low = (w == WORD_S0) ? 15 : 0;
    if (Last >= First) begin : g_live
      logic          load;
      logic [31:Low] value;

      if (w < WORD_RESULT) begin : g_input
        assign load = accept;
        assign value = input_word[w][31:Low];
      end else begin : g_result
        localparam int Written = op_time(w - WORD_RESULT) + LAT;
        assign load = (phase_q == PHASE_W'(Written % II)) && valid_q[line_position(Written)];
        assign value = lane_result[op_lane(w - WORD_RESULT)];
      end

      for (genvar p = 0; p < POSITIONS; p++) begin : g_position
        if (p == First) begin : g_load
          assign line_load[p][w] = load;

          always_ff @(posedge gclk) begin
            if (line_load[p][w]) begin
              line_q[p][w][31:Low] <= value;
            end
          end
        end else if (p > First && p <= Last) begin : g_shift
          assign line_load[p][w] = shift && valid_q[p-1];

          always_ff @(posedge gclk) begin
            if (line_load[p][w]) begin
              line_q[p][w][31:Low] <= line_q[p-1][w][31:Low];
            end
          end
        end else begin : g_unused
          assign line_load[p][w] = 1'b0;
        end
      end
    end else begin : g_dead
      for (genvar p = 0; p < POSITIONS; p++) begin : g_position
        assign line_load[p][w] = 1'b0;
      end
    end
  end

  // OPERAND SELECT
  always_comb begin
    logic [31:0] value;
    int          code;
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < 3; j++) begin
        operand[l][j] = '0;
      end
    end
    for (int op = 0; op < OPS; op++) begin
      for (int j = 0; j < 3; j++) begin
        code = int'(op_operands(op)[8*(2-j) +: 8]);
        case (code)
          CODE_ONE:        value = FP_ONE;
          CODE_MINUS_ONE:  value = FP_MINUS_ONE;
          CODE_MINUS_ZERO: value = FP_MINUS_ZERO;
          CODE_MINUS_D:    value = line_q[line_position(op_time(op))][WORD_D] ^ 32'h8000_0000;
          WORD_S0:         value = {line_q[line_position(op_time(op))][WORD_S0][31:15], 15'd0};
          default:         value = line_q[line_position(op_time(op))][code];
        endcase
        if (forwarded(op, j)) begin
          value = lane_result[op_lane(code - WORD_RESULT)];
        end
        if (phase_q == PHASE_W'(op_time(op) % II)) begin
          operand[op_lane(op)][j] = value;
        end
      end
    end
  end

  // RESULT STORE
  // Fields and planes of every job in flight, written at the times of the
  // schedule into the entry that the job took.
  prim_fields_t     fields_q [ENTRIES];
  logic [SEQ_W-1:0] seq_q [ENTRIES];
  logic [31:0]      z0_q [ENTRIES];
  logic [31:0]      q0_q [ENTRIES];
  logic [31:0]      final_q [ENTRIES][FINALS];
  logic [ENTRIES-1:0] entry_load;
  logic [FINALS-1:0] final_load [ENTRIES];
  logic [ENTRIES-1:0] done_set;
  logic [ENTRIES-1:0] done_clear;
  logic [ENTRIES-1:0] done_load;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_load[e] = accept && write_pointer == TAG_W'(e);
      for (int f = 0; f < FINALS; f++) begin
        final_load[e][f] = phase_q == PHASE_W'((op_time(final_op(f)) + LAT) % II)
                           && valid_q[line_position(op_time(final_op(f)) + LAT)]
                           && tag_q[line_position(op_time(final_op(f)) + LAT)] == TAG_W'(e);
      end
      done_set[e] = phase_q == PHASE_W'(DONE_TIME % II)
                    && valid_q[line_position(DONE_TIME)]
                    && tag_q[line_position(DONE_TIME)] == TAG_W'(e);
      done_clear[e] = leave && read_pointer == TAG_W'(e);
      done_load[e] = done_set[e] || done_clear[e];
    end
  end

  always_ff @(posedge gclk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_load[e]) begin
        fields_q[e] <= in_job.fields;
        seq_q[e] <= in_job.seq;
        z0_q[e] <= (in_job.z0[30:23] == 8'd0) ? {in_job.z0[31], 31'd0} : in_job.z0;
        q0_q[e] <= (in_job.q0[30:23] == 8'd0) ? {in_job.q0[31], 31'd0} : in_job.q0;
      end
      for (int f = 0; f < FINALS; f++) begin
        if (final_load[e][f]) begin
          final_q[e][f] <= lane_result[op_lane(final_op(f))];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      done_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (done_set[e]) begin
          done_q[e] <= 1'b1;
        end else if (done_clear[e]) begin
          done_q[e] <= 1'b0;
        end
      end
    end
  end

  // OUTPUT
  always_comb begin
    out_valid = 1'b0;
    out_planes = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (read_pointer == TAG_W'(e)) begin
        out_valid = done_q[e];
        out_planes.seq = seq_q[e];
        out_planes.fields = fields_q[e];
        out_planes.z0 = z0_q[e];
        out_planes.q0 = q0_q[e];
        out_planes.rcp = final_q[e][0];
        out_planes.zx = final_q[e][1];
        out_planes.zy = final_q[e][2];
        out_planes.qx = final_q[e][3];
        out_planes.qy = final_q[e][4];
        out_planes.p1x = final_q[e][5];
        out_planes.p1y = final_q[e][6];
        out_planes.p2x = final_q[e][7];
        out_planes.p2y = final_q[e][8];
      end
    end
  end

  // GATE COVERAGE
  logic line_load_any;
  logic final_load_any;

  always_comb begin
    line_load_any = 1'b0;
    for (int p = 0; p < POSITIONS; p++) begin
      for (int w = 0; w < WORDS; w++) begin
        line_load_any |= line_load[p][w];
      end
    end
    final_load_any = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      final_load_any |= |final_load[e];
    end
  end

  gate_covers_loads: assert property (@(posedge clk)
    (!rst_n | phase_load | valid_load | (|tag_load) | accept | leave | used_load | issue_load | (|busy_load)
     | (|lane_enable) | line_load_any | (|entry_load) | final_load_any | (|done_load)) |-> gate_enable);

endmodule
