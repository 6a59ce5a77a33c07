// ============================================================================
// ktr_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module ktr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // Synchronizer stages
  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Two plain stages after the synchronizer. An asynchronous assertion then
  // reaches the synchronously reset registers on a clock edge, and never at
  // different times through their D logic.
  logic hold_q;
  logic rst_q;

  always_ff @(posedge clk) begin
    hold_q <= sync_q;
    rst_q  <= hold_q;
  end

  assign rst_out_n = rst_q;

endmodule
