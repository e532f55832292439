// Space-refusal rate under full churn
module fsr_model_rate;

  import fsr_model_pkg::*;

  int warmup_per_slice = 4000;
  int measured_per_slice = 12000;

  task automatic measure(int heap_levels);
    fsr_model model;
    fsr_flow_source source;
    longint admitted_before;
    longint refused_before;
    longint admitted;
    longint refused;
    real rate;

    model = new(heap_levels);
    model.accept({OP_WEIGHTS, 16'd0, 232'd0, WEIGHTS_POWERS});
    source = new(model);

    // fill and settle
    $display("k = %0d: %0d newcomers to settle", model.nodes, warmup_per_slice * SLICES);
    for (int count = 0; count < warmup_per_slice * SLICES; count++) begin
      model.accept(source.next());
    end

    // count outcomes of newcomers that beat the root
    admitted_before = model.total_admitted;
    refused_before = model.total_space_refused;
    $display("k = %0d: %0d newcomers measured", model.nodes, measured_per_slice * SLICES);
    for (int count = 0; count < measured_per_slice * SLICES; count++) begin
      model.accept(source.next());
    end
    admitted = model.total_admitted - admitted_before;
    refused = model.total_space_refused - refused_before;
    if (model.total_rank_refused != 0) begin
      $display("error: %0d newcomers were refused by rank", model.total_rank_refused);
    end
    rate = 100.0 * real'(refused) / real'(admitted + refused);
    $display("k = %0d: space refusals %0d of %0d root-beating newcomers, %.1f%%",
             model.nodes, refused, admitted + refused, rate);
  endtask

  initial begin
    int value;
    if ($value$plusargs("settle=%d", value)) begin
      warmup_per_slice = value;
    end
    if ($value$plusargs("measure=%d", value)) begin
      measured_per_slice = value;
    end
    measure(9);
    measure(8);
    $finish;
  end

endmodule
