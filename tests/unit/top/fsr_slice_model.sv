// Slice model for the top unit bench
module fsr_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane0_valid,
  input  logic [89:0]  lane0_data,
  input  logic         lane1_valid,
  input  logic [89:0]  lane1_data,
  output logic         lane0_credit,
  output logic         lane1_credit,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [159:0] out_data,
  output logic         out_last,
  input  logic         wrck,
  input  logic         wrstn,
  input  logic         selectwir,
  input  logic         shiftwr,
  input  logic         capturewr,
  input  logic         updatewr,
  input  logic         wsi,
  output logic         wso,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int DEPTH = 32;
  localparam int MAX_FLOWS = 4;

  // register the ports
  logic        reset_q;
  logic        valid0_q;
  logic        valid1_q;
  logic [89:0] data0_q;
  logic [89:0] data1_q;
  logic        ready_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
    valid0_q <= lane0_valid;
    valid1_q <= lane1_valid;
    data0_q <= lane0_data;
    data1_q <= lane1_data;
    ready_q <= out_ready;
  end

  // hold the queue as {lane, word}
  logic [90:0] queue [$];
  logic [159:0] records [$];
  logic         record_last [$];
  logic [63:0]  flows [$];
  int           updates;
  int           markers0;
  int           markers1;
  int           busy;
  int           tick;
  logic [31:0]  lfsr;

  assign wso = wsi;
  assign scan_out = 16'b0;

  always_ff @(posedge clk) begin
    lane0_credit <= 1'b0;
    lane1_credit <= 1'b0;
    if (!reset_q) begin
      queue.delete();
      records.delete();
      record_last.delete();
      flows.delete();
      updates <= 0;
      markers0 <= 0;
      markers1 <= 0;
      busy <= 40;
      tick <= 0;
      lfsr <= 32'hACE1_2B6D;
      out_valid <= 1'b0;
    end else begin
      tick <= tick + 1;
      lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};

      // take the lanes, lane 0 first
      if (valid0_q) begin
        queue.push_back({1'b0, data0_q});
      end
      if (valid1_q) begin
        queue.push_back({1'b1, data1_q});
      end
      assert (queue.size() <= DEPTH) else $error("slice model queue overflow");

      // serve one entry unless clearing or in a slow spell
      if (busy > 0) begin
        busy <= busy - 1;
      end else if ((queue.size() != 0) && ((tick % 4096) > 3000 ? lfsr[0] && lfsr[1] && lfsr[2] : lfsr[0])) begin
        logic [90:0] entry;
        entry = queue.pop_front();
        if (entry[90]) begin
          lane1_credit <= 1'b1;
        end else begin
          lane0_credit <= 1'b1;
        end
        case (entry[89:88])
          fsr_pkg::KIND_UPDATE: begin
            updates <= updates + 1;
            if (flows.size() < MAX_FLOWS) begin
              flows.push_back({3'b0, entry[84:24]});
            end
          end
          fsr_pkg::KIND_STATUS: begin
            records.push_back({entry[24] ? 4'h3 : 4'h2, 124'b0, 32'(updates)});
            record_last.push_back(1'b1);
          end
          default: begin
            if (entry[90]) begin
              markers1 <= markers1 + 1;
            end else begin
              markers0 <= markers0 + 1;
            end
          end
        endcase
      end

      // drain once both markers are in
      if ((markers0 > 0) && (markers1 > 0)) begin
        foreach (flows[i]) begin
          records.push_back({4'h1, 28'b0, 40'(updates), 24'd1, flows[i]});
          record_last.push_back(1'b0);
        end
        records.push_back({4'h2, 124'b0, 32'(updates)});
        record_last.push_back(1'b0);
        records.push_back({4'h3, 124'b0, 32'(flows.size())});
        record_last.push_back(1'b1);
        flows.delete();
        updates <= 0;
        markers0 <= markers0 - 1;
        markers1 <= markers1 - 1;
        busy <= 60;
      end

      // move the output register in the cycle after out_ready
      if (!out_valid || ready_q) begin
        if (records.size() != 0) begin
          out_valid <= 1'b1;
          out_data <= records.pop_front();
          out_last <= record_last.pop_front();
        end else begin
          out_valid <= 1'b0;
        end
      end
    end
  end

endmodule
