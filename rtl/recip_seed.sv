// Reciprocal seed of the triangle's doubled area from a 128-entry table.
module recip_seed (
  input  logic [15:0] divisor,  // sign, exponent, fraction bits 22:16
  output logic [16:0] seed      // sign, exponent, fraction bits 22:15
);

  // FRACTION TABLE
  logic [7:0] fraction [128];

  for (genvar i = 0; i < 128; i++) begin : g_entry
    localparam int Value = (262144 + 257 + 2 * i) / (514 + 4 * i) - 256;
    assign fraction[i] = 8'(Value);
  end

  assign seed = {divisor[15], 8'(9'd253 - {1'b0, divisor[14:7]}), fraction[divisor[6:0]]};

endmodule
