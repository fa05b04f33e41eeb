// Runs the model's FP32 functions over vector files and prints one line per result.
module model_fp_tb;
  import tsu_model_pkg::*;

  localparam int MAX_VECTORS = 65536;

  logic [95:0] fma_vectors [MAX_VECTORS];
  logic [31:0] rcp_vectors [MAX_VECTORS];
  logic [63:0] int_vectors [MAX_VECTORS];
  logic [33:0] rescale_vectors [MAX_VECTORS];

  initial begin
    string dir;
    int fma_count;
    int rcp_count;
    int int_count;
    int rescale_count;
    int flip;
    logic [31:0] result;

    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "no +vectors=DIR");
    end
    if (!$value$plusargs("fma_count=%d", fma_count)) fma_count = 0;
    if (!$value$plusargs("rcp_count=%d", rcp_count)) rcp_count = 0;
    if (!$value$plusargs("int_count=%d", int_count)) int_count = 0;
    if (!$value$plusargs("rescale_count=%d", rescale_count)) rescale_count = 0;

    // planted error for the checker's own test
    if (!$value$plusargs("flip_fma=%d", flip)) flip = -1;

    if (fma_count > 0) $readmemh({dir, "/fma.hex"}, fma_vectors, 0, fma_count - 1);
    if (rcp_count > 0) $readmemh({dir, "/rcp.hex"}, rcp_vectors, 0, rcp_count - 1);
    if (int_count > 0) $readmemh({dir, "/int.hex"}, int_vectors, 0, int_count - 1);
    if (rescale_count > 0) $readmemh({dir, "/rescale.hex"}, rescale_vectors, 0, rescale_count - 1);

    for (int i = 0; i < fma_count; i++) begin
      result = fma32(fma_vectors[i][95:64], fma_vectors[i][63:32], fma_vectors[i][31:0]);
      if (i == flip) result[0] = ~result[0];
      $display("FMA %0d %h %h %h %h", i, fma_vectors[i][95:64], fma_vectors[i][63:32], fma_vectors[i][31:0], result);
    end

    for (int i = 0; i < rcp_count; i++) begin
      $display("RCP %0d %h %h %h", i, rcp_vectors[i], seed32(rcp_vectors[i]), rcp32(rcp_vectors[i]));
    end

    for (int i = 0; i < int_count; i++) begin
      $display("I2F %0d %h %h", i, int_vectors[i], int_to_fp32(int_vectors[i]));
    end

    for (int i = 0; i < rescale_count; i++) begin
      $display("RSC %0d %h %h %h", i, rescale_vectors[i][33:2], rescale_vectors[i][1:0], rescale32(rescale_vectors[i][33:2], rescale_vectors[i][1:0]));
    end

    $display("DONE");
    $finish;
  end
endmodule
