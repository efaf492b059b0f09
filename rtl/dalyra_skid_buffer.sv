// Two-entry buffer whose input ready is driven straight from a flop.
module dalyra_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] spare_data;
  logic             main_free;
  logic             in_fire;

  assign in_fire = in_valid && in_ready;
  assign main_free = !out_valid || out_ready;

  // CONTROL
  // in_ready low means the spare entry is full.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      in_ready <= 1'b1;
    end else if (main_free) begin
      out_valid <= !in_ready || in_fire;
      in_ready <= 1'b1;
    end else if (in_fire) begin
      in_ready <= 1'b0;
    end
  end

  // DATA
  always_ff @(posedge core_clk) begin
    if (main_free) begin
      out_data <= in_ready ? in_data : spare_data;
    end
    if (in_ready) begin
      spare_data <= in_data;
    end
  end

endmodule
