// Reset synchronizer

module duc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic [1:0] stages;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan drives the reset straight from the pin, because the stages are not on a chain.
  assign sync_reset_n = test_mode ? reset_n : stages[1];

endmodule
