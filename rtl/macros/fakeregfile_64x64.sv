// Simulation model of fakeregfile_64x64
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // a read on the edge of a write to the same word returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // March C- coverage, with +mbist_coverage
  // A word counts once it has taken w0 r0 w1 r1 w0 r0 w1 r1 w0 r0 in a row,
  // which is what one whole controller run gives it. Any other access to the
  // word starts its count again, so an extra or missing access shows.
  localparam int MARCH_STEPS = 10;

  bit       march_check;
  int       march_step [64];
  bit       march_done [64];
  bit [3:0] march_seen [64];

  initial begin
    march_check = $test$plusargs("mbist_coverage");
    for (int word = 0; word < 64; word++) begin
      march_step[word] = 0;
      march_done[word] = 1'b0;
      march_seen[word] = 4'b0000;
    end
  end

  // all zeros 0, all ones 1, anything else 2
  function automatic int background(logic [63:0] value);
    if (value === '0) begin
      return 0;
    end
    if (value === '1) begin
      return 1;
    end
    return 2;
  endfunction

  // step the word's March on, or start it again
  function automatic void march_take(int word, bit write, int value);
    if (value < 2) begin
      march_seen[word][{write, value[0]}] = 1'b1;
    end
    if (write == (march_step[word] % 2 == 0) && value == (march_step[word] / 2) % 2) begin
      march_step[word] = march_step[word] + 1;
    end else if (write && value == 0) begin
      march_step[word] = 1;
    end else begin
      march_step[word] = 0;
    end
    if (march_step[word] == MARCH_STEPS) begin
      march_done[word] = 1'b1;
      march_step[word] = 0;
    end
  endfunction

  // Both ports are followed on wclk, read before write, since the slice
  // drives rclk and wclk from one clock. A read in a write's cycle counts as
  // an access of its own.
  always @(posedge wclk) begin
    if (march_check && ren_in === 1'b1) begin
      march_take(int'(raddr_in), 1'b0, background(memory[raddr_in]));
    end
    if (march_check && wen_in === 1'b1) begin
      march_take(int'(waddr_in), 1'b1, background(wdata_in & wmask_in));
    end
  end

  // name the words that no whole March reached
  int    march_missing;
  int    march_first;
  string march_lacks;

  final begin
    if (march_check) begin
      march_missing = 0;
      march_first = -1;
      for (int word = 0; word < 64; word++) begin
        if (!march_done[word]) begin
          march_missing++;
          if (march_first < 0) begin
            march_first = word;
          end
        end
      end
      if (march_missing != 0) begin
        march_lacks = "";
        foreach (march_seen[march_first][access]) begin
          if (!march_seen[march_first][access]) begin
            march_lacks = {march_lacks, access[1] ? " w" : " r", access[0] ? "1" : "0"};
          end
        end
        if (march_lacks == "") begin
          march_lacks = " none, but never in March order";
        end
        $error("%m: %0d of 64 words had no whole March C- run, first at address %0d, accesses missing there:%s",
               march_missing, march_first, march_lacks);
      end
    end
  end

endmodule
