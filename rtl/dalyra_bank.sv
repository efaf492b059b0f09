// Line-buffer bank: one SRAM macro behind the MBIST collar, with a read register on each port.
module dalyra_bank (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        port0_csb,
  input  logic        port0_web,
  input  logic [8:0]  port0_addr,
  input  logic [31:0] port0_wdata,
  output logic [31:0] port0_rdata,
  input  logic        port1_csb,
  input  logic [8:0]  port1_addr,
  output logic [31:0] port1_rdata,
  input  logic        collar_select,
  input  logic        bist_csb0,
  input  logic        bist_web0,
  input  logic        bist_csb1,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  logic        sram_csb0;
  logic        sram_web0;
  logic [8:0]  sram_addr0;
  logic [31:0] sram_din0;
  logic [31:0] sram_dout0;
  logic        sram_csb1;
  logic [8:0]  sram_addr1;
  logic [31:0] sram_dout1;
  logic        read0_sampled;
  logic        read1_sampled;

  // MBIST COLLAR
  // scan_mode keeps both chip selects high, so shift patterns never reach the array.
  assign sram_csb0 = scan_mode || (collar_select ? bist_csb0 : port0_csb);
  assign sram_web0 = collar_select ? bist_web0 : port0_web;
  assign sram_addr0 = collar_select ? bist_addr : port0_addr;
  assign sram_din0 = collar_select ? bist_wdata : port0_wdata;
  assign sram_csb1 = scan_mode || (collar_select ? bist_csb1 : port1_csb);
  assign sram_addr1 = collar_select ? bist_addr : port1_addr;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (core_clk),
    .csb0   (sram_csb0),
    .web0   (sram_web0),
    .wmask0 (4'hF),
    .addr0  (sram_addr0),
    .din0   (sram_din0),
    .dout0  (sram_dout0),
    .clk1   (core_clk),
    .csb1   (sram_csb1),
    .addr1  (sram_addr1),
    .dout1  (sram_dout1)
  );

  // READ CAPTURE
  // dout is undefined outside a read cycle, so each read register loads only
  // at the edge after its port was read.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read0_sampled <= 1'b0;
      read1_sampled <= 1'b0;
    end else begin
      read0_sampled <= !sram_csb0 && sram_web0;
      read1_sampled <= !sram_csb1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read0_sampled) begin
      port0_rdata <= sram_dout0;
    end
    if (read1_sampled) begin
      port1_rdata <= sram_dout1;
    end
  end

  // PORT CONFLICT CHECK
  always @(posedge core_clk) begin
    assert (!core_rst_n || !(!sram_csb0 && !sram_web0 && !sram_csb1 && sram_addr0 == sram_addr1))
      else $error("%m: port 0 writes and port 1 reads address %0d in one cycle", sram_addr0);
  end

endmodule
