// Rule table with a width minimum and a gap minimum for each axis.
module dalyra_probe_rules
  import dalyra_probe_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               rule_wr_en,
  input  logic [3:0]         rule_wr_addr,
  input  logic [7:0]         rule_wr_data,
  output logic [8*RULES-1:0] rules
);

  logic       write_enable;
  logic [3:0] write_address;
  logic [7:0] write_data;

  // INPUT REGISTER
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= rule_wr_en;
    end
  end

  always_ff @(posedge core_clk) begin
    write_address <= rule_wr_addr;
    write_data <= rule_wr_data;
  end

  // TABLE
  for (genvar i = 0; i < RULES; i++) begin : g_entry
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        rules[8*i +: 8] <= 8'd0;
      end else if (write_enable && write_address == 4'(i)) begin
        rules[8*i +: 8] <= write_data;
      end
    end
  end

endmodule
