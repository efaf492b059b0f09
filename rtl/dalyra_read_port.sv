// Read port of one lane index: the bank-side lane buffers and port 1 of banks l and l + 4.
module dalyra_read_port (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         collar_select,
  input  logic [3:0]   request_valid,    // lane l of partition p at bit p, from its strip
  output logic [3:0]   request_ready,
  input  logic [3:0]   request_high,     // for bank l + 4, else bank l
  input  logic [35:0]  request_address,  // 9 bits a partition
  output logic [1:0]   port1_csb,        // bank l, then bank l + 4
  output logic [17:0]  port1_addr,       // 9 bits a bank
  input  logic [63:0]  bank_rdata,       // port 1 read registers
  output logic [3:0]   return_valid,
  output logic [127:0] return_data,      // 32 bits a partition
  output logic         lanes_idle
);

  logic [3:0] head_valid;
  logic [3:0] head_high;                 // for bank l + 4
  logic [8:0] head_address [4];
  logic [3:0] head_pop;
  logic [1:0] pointer [2];
  logic [3:0] bank_request [2];
  logic [3:0] bank_grant [2];
  logic [1:0] winner [2];
  logic       sampled_valid [2];
  logic [1:0] sampled_partition [2];
  logic       captured_valid [2];
  logic [1:0] captured_partition [2];
  logic [1:0] busy;

  // BANK-SIDE BUFFERS
  for (genvar p = 0; p < 4; p++) begin : g_partition
    dalyra_skid_buffer #(
      .WIDTH (10)
    ) u_lane_buffer (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .in_valid   (request_valid[p]),
      .in_ready   (request_ready[p]),
      .in_data    ({request_high[p], request_address[9*p +: 9]}),
      .out_valid  (head_valid[p]),
      .out_ready  (head_pop[p]),
      .out_data   ({head_high[p], head_address[p]})
    );
  end

  // ARBITRATION
  // Each bank takes the heads that ask for it in round robin, starting after
  // its last grant. A grant pops the head from its buffer.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 4; p++) begin
        bank_request[b][p] = head_valid[p] && head_high[p] == b[0] && !collar_select;
      end
      bank_grant[b] = 4'b0;
      winner[b] = 2'd0;
      for (int k = 3; k >= 0; k--) begin
        if (bank_request[b][2'(pointer[b] + 2'(k))]) begin
          winner[b] = 2'(pointer[b] + 2'(k));
        end
      end
      if (|bank_request[b]) begin
        bank_grant[b][winner[b]] = 1'b1;
      end
    end
  end

  assign head_pop = bank_grant[0] | bank_grant[1];

  // ADDRESS
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      port1_csb[b] = !(|bank_grant[b]);
      port1_addr[9*b +: 9] = 9'b0;
      for (int p = 0; p < 4; p++) begin
        if (bank_grant[b][p]) begin
          port1_addr[9*b +: 9] = head_address[p];
        end
      end
    end
  end

  // RETURN TAGS
  // sampled: the SRAM took the read at this edge. captured: the bank read
  // register holds the word, and it goes to its lane at the next edge.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int b = 0; b < 2; b++) begin
        pointer[b] <= 2'd0;
        sampled_valid[b] <= 1'b0;
        captured_valid[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (|bank_request[b]) begin
          pointer[b] <= winner[b] + 2'd1;
        end
        sampled_valid[b] <= |bank_request[b];
        captured_valid[b] <= sampled_valid[b];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 2; b++) begin
      sampled_partition[b] <= winner[b];
      captured_partition[b] <= sampled_partition[b];
    end
  end

  // RETURN MUX
  // One 2:1 choice a partition, from bank l or bank l + 4. Only the head of a
  // lane's buffer is granted, so the two banks never return to it together.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic from_low;
      logic from_high;
      from_low = captured_valid[0] && captured_partition[0] == 2'(p);
      from_high = captured_valid[1] && captured_partition[1] == 2'(p);
      return_valid[p] = from_low || from_high;
      return_data[32*p +: 32] = from_high ? bank_rdata[63:32] : bank_rdata[31:0];
    end
  end

  // IDLE
  // A buffer without a head is empty, since its spare entry fills only behind
  // a head. request_valid is the head of the strip's buffer.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      busy[b] = sampled_valid[b] || captured_valid[b];
    end
  end

  assign lanes_idle = !(|request_valid) && !(|head_valid) && !(|busy);

endmodule
