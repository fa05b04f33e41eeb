// Shift test of the 16 scan chains of a gate-level netlist: patterns in at scan_in, out at scan_out after each chain's length.
`timescale 1ns / 1ps
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PERIOD = 10;
  localparam int LEAD = 8;       // zeros ahead of the patterns
  localparam int WALK = 32;      // one-hot word, the 1 at the chain's own index
  localparam int ALTERNATE = 32;
  localparam int RANDOM = 64;
  localparam int TAIL = 8;
  localparam int PATTERN = LEAD + WALK + ALTERNATE + RANDOM + TAIL;
  localparam int MARGIN = 64;    // cycles beyond the longest chain in which a late arrival is still found
  localparam int CYCLES = LONGEST_CHAIN + PATTERN + MARGIN;

  logic gpu_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [PATTERN-1:0] pattern [CHAIN_COUNT];
  logic [15:0] observed [CYCLES];

  // DESIGN UNDER TEST
  // Shift mode: scan_en at 1, both resets inactive, every other input at 0.
  magpie_tsu dut (
    .gpu_clk         (gpu_clk),
    .gpu_rst_n       (1'b1),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (1'b1),
    .prim_valid      (1'b0),
    .prim_data       ('0),
    .prim_ready      (),
    .desc0_valid     (),
    .desc0_data      (),
    .desc0_ready     (1'b0),
    .desc1_valid     (),
    .desc1_data      (),
    .desc1_ready     (1'b0),
    .fill0_req_valid (),
    .fill0_req_addr  (),
    .fill0_req_ready (1'b0),
    .fill0_rsp_valid (1'b0),
    .fill0_rsp_data  ('0),
    .fill0_rsp_ready (),
    .fill1_req_valid (),
    .fill1_req_addr  (),
    .fill1_req_ready (1'b0),
    .fill1_rsp_valid (1'b0),
    .fill1_rsp_data  ('0),
    .fill1_rsp_ready (),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        ('0),
    .reg_wdata       ('0),
    .reg_ack         (),
    .reg_rdata       (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // PATTERNS
  // Bit i of a chain's pattern enters in cycle i. The one-hot word differs per chain, so that two chains
  // swapped or shorted together do not pass.
  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [RANDOM-1:0] word;
      word = {$urandom, $urandom};
      pattern[chain] = '0;
      pattern[chain][LEAD + chain] = 1'b1;
      for (int bit_index = 0; bit_index < ALTERNATE; bit_index++) begin
        pattern[chain][LEAD + WALK + bit_index] = bit_index[0] ^ chain[0];
      end
      for (int bit_index = 0; bit_index < RANDOM; bit_index++) begin
        pattern[chain][LEAD + WALK + ALTERNATE + bit_index] = word[bit_index];
      end
    end
  end

  // SHIFT
  // Both clocks in phase with a rising edge at 5 ns into each cycle. scan_in changes at the cycle's
  // start and scan_out is sampled 1 ns before the edge, after the lockup latches' open half.
  initial begin
    int failures;
    failures = 0;
    if (OFF_CHAIN_FLOPS != 0) begin
      $display("FAIL %0d scan flops are on no chain", OFF_CHAIN_FLOPS);
      failures++;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
      #(PERIOD / 2 - 1);
      observed[cycle] = scan_out;
      #1;
      gpu_clk = 1'b1;
      cfg_clk = 1'b1;
      #(PERIOD / 2);
      gpu_clk = 1'b0;
      cfg_clk = 1'b0;
    end

    // ARRIVALS
    // A chain passes if its whole pattern, inverted or not, leaves at exactly one delay, and that delay
    // and inversion are the ones traced from the netlist. A chain that the trace found broken is written
    // with length 0, so it cannot pass.
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int arrivals;
      int length;
      bit inverted;
      int known;
      arrivals = 0;
      length = -1;
      inverted = 1'b0;
      known = 0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        known += !$isunknown(observed[cycle][chain]);
      end
      for (int delay = 1; delay + PATTERN <= CYCLES; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit same;
          same = 1'b1;
          for (int bit_index = 0; bit_index < PATTERN && same; bit_index++) begin
            same = observed[delay + bit_index][chain] === (pattern[chain][bit_index] ^ polarity[0]);
          end
          if (same) begin
            arrivals++;
            length = delay;
            inverted = polarity[0];
          end
        end
      end

      if (arrivals == 0) begin
        $display("FAIL chain %0d: pattern never seen at scan_out (%0d of %0d samples known), traced length %0d",
                 chain, known, CYCLES, CHAIN_LENGTH[chain]);
        failures++;
      end else if (arrivals > 1) begin
        $display("FAIL chain %0d: pattern seen at %0d delays", chain, arrivals);
        failures++;
      end else if (length != CHAIN_LENGTH[chain] || inverted != CHAIN_INVERTS[chain]) begin
        $display("FAIL chain %0d: length %0d %s, traced %0d %s", chain, length, inverted ? "inverting" : "non-inverting",
                 CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "non-inverting");
        failures++;
      end else begin
        $display("CHAIN %0d: length %0d, %s, %0d lockup latches, all %0d bits", chain, length,
                 inverted ? "inverting" : "non-inverting", CHAIN_LATCHES[chain], PATTERN);
      end
    end

    if (failures != 0) begin
      $error("FAIL scan shift: %0d findings", failures);
    end else begin
      $display("PASS scan shift: %0d chains in %0d cycles", CHAIN_COUNT, CYCLES);
    end
    $finish;
  end

endmodule
