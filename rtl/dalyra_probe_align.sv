// Two-stage shifter that places a returned word on the columns of its window row.
module dalyra_probe_align
  import dalyra_probe_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [31:0]          in_data,
  input  logic [11:0]          window_shift_first,
  input  logic [11:0]          window_shift_second,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [SPAN-1:0]      out_data
);

  // Column j of the row is bit shift + j of {word, 24 zeros}, with a shift of 0 to 55.
  logic [5:0]           shift;
  logic [79:0]          extended;
  logic                 coarse_valid;
  logic [TAG_WIDTH-1:0] coarse_tag;
  logic [2:0]           coarse_fine;
  logic [31:0]          coarse_data;

  assign shift = in_tag[TAG_HALF]
               ? window_shift_second[6*in_tag[TAG_WINDOW] +: 6]
               : window_shift_first[6*in_tag[TAG_WINDOW] +: 6];
  assign extended = {24'd0, in_data, 24'd0};

  // COARSE STEP
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    coarse_tag <= in_tag;
    coarse_fine <= shift[2:0];
    coarse_data <= extended[8*shift[5:3] +: 32];
  end

  // FINE STEP
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= coarse_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    out_tag <= coarse_tag;
    out_data <= coarse_data[{2'b00, coarse_fine} +: SPAN];
  end

endmodule
