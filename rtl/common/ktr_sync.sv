// ============================================================================
// ktr_sync.sv : two-stage synchronizer for level signals
// ============================================================================

module ktr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The stages have no reset, which keeps the first stage feeding only the
  // second. Every source is reset in its own domain.
  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] sync_q;

  always_ff @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
