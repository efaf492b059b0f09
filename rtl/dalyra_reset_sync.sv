// Two-stage reset synchronizer that delays both edges of the reset pin.
module dalyra_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic first_stage;

  // No asynchronous clear here, so the assertion is synchronized as well and
  // STA times both edges at the domain's registers. The pin must stay low for
  // at least three cycles of a running clock.
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    rst_out_n <= first_stage;
  end

endmodule
