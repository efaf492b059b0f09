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

  // FAULTS
  // A faulty macro for the MBIST test, chosen by plusargs in the instance whose name ends in
  // u_bank_B.u_sram. +sram_fault=B,ADDRESS,BIT makes that bit read 0 on both ports (stuck-at-0).
  // +sram_coupling=B,AGGRESSOR,VICTIM,BIT clears that bit of the victim word whenever a write
  // takes the same bit of the aggressor from 0 to 1 (an idempotent coupling fault).
  logic [31:0] read_mask = '1;
  int          stuck_address = -1;
  int          aggressor = -1;
  int          victim = -1;
  int          coupled_bit = 0;

  // The name of the initial block below may follow the instance name, and a netlist may print
  // the instance as an escaped name, so the bank is searched for anywhere in the path.
  function automatic bit names_bank(input string path, input int bank);
    string wanted;
    byte after;
    wanted = $sformatf("u_bank_%0d.u_sram", bank);
    for (int start = 0; start + wanted.len() <= path.len(); start++) begin
      if (path.substr(start, start + wanted.len() - 1) == wanted) begin
        after = (start + wanted.len() < path.len()) ? path.getc(start + wanted.len()) : ".";
        if (after == "." || after == " ") begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    string text;
    int bank;
    int address;
    int bit_index;
    int other;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", text)) begin
      if ($sscanf(text, "%d,%d,%d", bank, address, bit_index) == 3 && names_bank(path, bank)) begin
        stuck_address = address;
        read_mask[bit_index] = 1'b0;
      end
    end
    if ($value$plusargs("sram_coupling=%s", text)) begin
      if ($sscanf(text, "%d,%d,%d,%d", bank, address, other, bit_index) == 4 && names_bank(path, bank)) begin
        aggressor = address;
        victim = other;
        coupled_bit = bit_index;
      end
    end
  end

  function automatic logic [31:0] read_word(input logic [8:0] address);
    return (int'(address) == stuck_address) ? memory[address] & read_mask : memory[address];
  endfunction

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
        if (int'(addr0_sampled) == aggressor && memory[addr0_sampled][coupled_bit] === 1'b0
            && wmask0_sampled[coupled_bit / 8] && din0_sampled[coupled_bit] === 1'b1) begin
          memory[victim][coupled_bit] = 1'b0;
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (wmask0_sampled[lane]) begin
            memory[addr0_sampled][8*lane +: 8] = din0_sampled[8*lane +: 8];
          end
        end
      end
      if (!csb0_sampled && web0_sampled) begin
        #1100ps;
        dout0 = read_word(addr0_sampled);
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
        dout1 = read_word(addr1_sampled);
      end
    end
  end

  // The macro gives no defined result when one port writes the address that
  // the other port reads in the same cycle. The check is armed at the first
  // edge that finds both ports deselected, which reset brings about: before
  // it, the registers that drive the ports hold whatever state the run
  // started from (sign-off's gate-level runs start from random states, and
  // the reset synchronizers take two edges to act), and no result is judged.
  bit idle_seen = 1'b0;
  always @(posedge clk0) begin
    if (csb0 === 1'b1 && csb1 === 1'b1) begin
      idle_seen <= 1'b1;
    end
    if (idle_seen) begin
      assert (!(csb0 === 1'b0 && web0 === 1'b0 && csb1 === 1'b0 && addr0 === addr1))
        else $error("%m: port 0 writes and port 1 reads address %0d in one cycle", addr0);
    end
  end

endmodule
