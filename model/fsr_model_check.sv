// Model fingerprint and rank against fixed vectors
module fsr_model_check;

  import fsr_model_pkg::*;

  initial begin
    int file;
    int fields;
    int checked;
    int failed;
    string kind;
    logic [295:0] key;
    logic [63:0]  seed;
    logic [63:0]  print;
    logic [15:0]  bytes;
    logic [7:0]   weight;
    logic [35:0]  rank;

    file = $fopen("tests/cases/hash_rank_vectors.txt", "r");
    if (file == 0) begin
      $display("error: tests/cases/hash_rank_vectors.txt not found");
      $finish;
    end
    checked = 0;
    failed = 0;

    // compare each vector
    while (!$feof(file)) begin
      fields = $fscanf(file, "%s", kind);
      if (fields != 1) begin
        break;
      end
      if (kind == "H") begin
        fields = $fscanf(file, "%h %h %h %h %h %h", key, seed, print, bytes, weight, rank);
        if (fingerprint(key, seed) !== print) begin
          $display("fingerprint of %h under %h: model %h, vector %h", key, seed, fingerprint(key, seed), print);
          failed++;
        end
      end else begin
        fields = $fscanf(file, "%h %h %h %h", print, bytes, weight, rank);
      end
      if (rank_of(print, bytes, weight) !== rank) begin
        $display("rank of %h, %0d bytes, weight %0d: model %h, vector %h", print, bytes, weight,
                 rank_of(print, bytes, weight), rank);
        failed++;
      end
      checked++;
    end
    $fclose(file);
    $display("%0d vectors checked, %0d failed", checked, failed);
    $finish;
  end

endmodule
