// Simulation model of the kit's 512 x 32 SRAM with one read-write and one read-only port.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [512];

  logic        csb0_sampled;
  logic        web0_sampled;
  logic [3:0]  wmask0_sampled;
  logic [8:0]  addr0_sampled;
  logic [31:0] din0_sampled;
  logic        csb1_sampled;
  logic [8:0]  addr1_sampled;

  // PORT 0
  // Inputs are sampled at the rising edge, and dout goes unknown 200 ps
  // after it. A write lands at the falling edge, and read data appears
  // 1.1 ns after the falling edge, the planned clock-to-dout at ss.
  initial begin
    forever begin
      @(posedge clk0);
      csb0_sampled = csb0;
      web0_sampled = web0;
      wmask0_sampled = wmask0;
      addr0_sampled = addr0;
      din0_sampled = din0;
      #200ps;
      dout0 = 'x;
      @(negedge clk0);
      if (!csb0_sampled && !web0_sampled) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (wmask0_sampled[lane]) begin
            memory[addr0_sampled][8*lane +: 8] = din0_sampled[8*lane +: 8];
          end
        end
      end
      if (!csb0_sampled && web0_sampled) begin
        #1100ps;
        dout0 = memory[addr0_sampled];
      end
    end
  end

  // PORT 1
  initial begin
    forever begin
      @(posedge clk1);
      csb1_sampled = csb1;
      addr1_sampled = addr1;
      #200ps;
      dout1 = 'x;
      @(negedge clk1);
      if (!csb1_sampled) begin
        #1100ps;
        dout1 = memory[addr1_sampled];
      end
    end
  end

  // The macro gives no defined result when one port writes the address that
  // the other port reads in the same cycle.
  always @(posedge clk0) begin
    assert (!(csb0 === 1'b0 && web0 === 1'b0 && csb1 === 1'b0 && addr0 === addr1))
      else $error("%m: port 0 writes and port 1 reads address %0d in one cycle", addr0);
  end

endmodule
