`timescale 1ns/1ps
// Self-test of the SRAM model's check on port conflicts
// (tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv): a write on port 0 and a
// read on port 1 of one address in one cycle stops the run once the ports
// have been deselected together, and not before. Built twice by 'make
// sram-model-selftest': with BAD = 0 the run must end, with BAD = 1 it must
// stop on the check.
module sram_model_selftest;
  logic clk = 1'b0;
  logic csb0 = 1'b0;
  logic web0 = 1'b0;
  logic csb1 = 1'b0;
  logic [8:0] addr0 = '0;
  logic [8:0] addr1 = '0;
  wire [31:0] dout0;
  wire [31:0] dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0(clk), .csb0(csb0), .web0(web0), .wmask0(4'hf), .addr0(addr0), .din0(32'h0), .dout0(dout0),
    .clk1(clk), .csb1(csb1), .addr1(addr1), .dout1(dout1)
  );

  always #5 clk = ~clk;

  task automatic cycle(input logic cs0, input logic we0_n, input logic cs1, input int a0, input int a1);
    csb0 = cs0;
    web0 = we0_n;
    csb1 = cs1;
    addr0 = 9'(a0);
    addr1 = 9'(a1);
    @(negedge clk);
  endtask

  initial begin
    // Before reset has acted: a conflict at address 0 is not judged.
    @(negedge clk);
    cycle(1'b0, 1'b0, 1'b0, 0, 0);
    // Both ports deselected arms the check.
    cycle(1'b1, 1'b1, 1'b1, 0, 0);
    cycle(1'b0, 1'b1, 1'b0, 3, 3);   // two reads of one address
    cycle(1'b0, 1'b0, 1'b0, 5, 6);   // a write and a read of two addresses
    if (`BAD) begin
      cycle(1'b0, 1'b0, 1'b0, 7, 7); // a write and a read of one address
    end
    cycle(1'b1, 1'b1, 1'b1, 0, 0);
    $display("sram model self-test: run ended");
    $finish;
  end
endmodule
