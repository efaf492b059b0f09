// Read crossbar from the sixteen partition lanes onto port 1 of the eight banks.
module dalyra_read_crossbar (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         collar_select,
  input  logic [15:0]  request_valid,    // lane 4p + l at the head of its buffer
  input  logic [79:0]  request_slot,     // 5 bits a lane
  input  logic [111:0] request_word,     // 7 bits a lane
  output logic [15:0]  request_grant,
  output logic [7:0]   port1_csb,
  output logic [71:0]  port1_addr,       // 9 bits a bank
  input  logic [255:0] bank_rdata,       // port 1 read registers
  output logic [15:0]  return_valid,
  output logic [511:0] return_data,      // 32 bits a lane
  output logic         lanes_idle
);

  logic [1:0] pointer [8];
  logic [3:0] bank_request [8];
  logic [3:0] bank_grant [8];
  logic [1:0] winner [8];
  logic       sampled_valid [8];
  logic [1:0] sampled_partition [8];
  logic       captured_valid [8];
  logic [1:0] captured_partition [8];
  logic [7:0] busy;

  // ARBITRATION
  // Lane l of each partition reaches banks l and l + 4. Each bank takes the
  // four lanes that reach it in round robin, starting after its last grant.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < 4; p++) begin
        bank_request[b][p] = request_valid[4*p + b%4] && request_slot[5*(4*p + b%4) + 2] == b[2]
                             && !collar_select;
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

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < 4; l++) begin
        request_grant[4*p + l] = request_slot[5*(4*p + l) + 2] ? bank_grant[l + 4][p] : bank_grant[l][p];
      end
    end
  end

  // ADDRESS
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      port1_csb[b] = !(|bank_grant[b]);
      port1_addr[9*b +: 9] = 9'b0;
      for (int p = 0; p < 4; p++) begin
        if (bank_grant[b][p]) begin
          port1_addr[9*b +: 9] = {request_slot[5*(4*p + b%4) + 3 +: 2], request_word[7*(4*p + b%4) +: 7]};
        end
      end
    end
  end

  // RETURN TAGS
  // sampled: the SRAM took the read at this edge. captured: the bank read
  // register holds the word, and it goes to its lane at the next edge.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int b = 0; b < 8; b++) begin
        pointer[b] <= 2'd0;
        sampled_valid[b] <= 1'b0;
        captured_valid[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (|bank_request[b]) begin
          pointer[b] <= winner[b] + 2'd1;
        end
        sampled_valid[b] <= |bank_request[b];
        captured_valid[b] <= sampled_valid[b];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 8; b++) begin
      sampled_partition[b] <= winner[b];
      captured_partition[b] <= sampled_partition[b];
    end
  end

  // RETURN MUX
  // One 2:1 choice a lane, from bank l or bank l + 4. A lane has one request
  // granted a cycle, so the two banks never return to it together.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < 4; l++) begin
        logic from_low;
        logic from_high;
        from_low = captured_valid[l] && captured_partition[l] == 2'(p);
        from_high = captured_valid[l + 4] && captured_partition[l + 4] == 2'(p);
        return_valid[4*p + l] = from_low || from_high;
        return_data[32*(4*p + l) +: 32] = from_high ? bank_rdata[32*(l + 4) +: 32] : bank_rdata[32*l +: 32];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      busy[b] = sampled_valid[b] || captured_valid[b];
    end
  end

  assign lanes_idle = !(|request_valid) && !(|busy);

endmodule
