// Normalization and rounding to FP32 of a sign and integer magnitude whose leading one is already found.
module fp_from_int #(
  parameter int WIDTH = 51,
  parameter int SCALE = 0
) (
  input  logic                     negative,
  input  logic [WIDTH-1:0]         magnitude,
  input  logic [$clog2(WIDTH)-1:0] lead,              // position of the leading one
  output logic [31:0]              value
);

  localparam int POS_W = $clog2(WIDTH);

  logic [WIDTH-2:0] normal;                             // leading one shifted out
  logic [7:0]       exponent;
  logic [22:0]      fraction;
  logic             carry;

  assign normal = (WIDTH - 1)'(magnitude << (POS_W'(WIDTH - 1) - lead));

  // ROUNDING
  generate
    if (WIDTH > 24) begin : g_round
      logic [22:0] kept;
      logic        guard;
      logic        sticky;
      logic        round_up;

      assign kept = normal[WIDTH-2 -: 23];
      assign guard = normal[WIDTH-25];
      assign round_up = guard && (sticky || kept[0]);
      assign {carry, fraction} = {1'b0, kept} + 24'(round_up);

      if (WIDTH > 25) begin : g_sticky
        assign sticky = |normal[WIDTH-26:0];
      end else begin : g_no_sticky
        assign sticky = 1'b0;
      end
    end else begin : g_exact
      assign carry = 1'b0;
      assign fraction = 23'(normal[WIDTH-2:0]) << (24 - WIDTH);
    end
  endgenerate

  assign exponent = 8'(127 + SCALE) + 8'(lead) + 8'(carry);

  // Zero has no leading one and is sent as +0.0.
  assign value = (magnitude == '0) ? 32'h0 : {negative, exponent, fraction};

endmodule
