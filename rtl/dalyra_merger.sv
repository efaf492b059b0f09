// Report merger: takes the four partition report streams in round robin onto the violation port.
module dalyra_merger (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   report_valid,
  input  logic [191:0] report_data,      // 48 bits a partition
  output logic [3:0]   report_ready,
  output logic         viol_valid,
  input  logic         viol_ready,
  output logic [47:0]  viol_data,
  output logic         empty
);

  localparam int Depth = 4;

  logic [47:0] store [Depth];
  logic [1:0]  store_read;
  logic [1:0]  store_write;
  logic [2:0]  store_count;
  logic [1:0]  pointer;
  logic [1:0]  winner;
  logic        take;
  logic        store_pop;

  // INPUT SLOTS
  // Each partition's stream lands in a slot of its own, and report_ready is
  // that slot's empty flag, a register. The strips sit at both sides of the
  // die, and a ready drawn from the arbitration made every strip's ready
  // depend on the other strips' valid, a path across the die twice.
  logic [3:0]  slot_valid;
  logic [47:0] slot_data [4];

  assign report_ready = ~slot_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_valid <= 4'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (report_valid[p] && !slot_valid[p]) begin
          slot_valid[p] <= 1'b1;
        end else if (take && winner == 2'(p)) begin
          slot_valid[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (report_valid[p] && !slot_valid[p]) begin
        slot_data[p] <= report_data[48*p +: 48];
      end
    end
  end

  // ARBITRATION
  always_comb begin
    winner = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (slot_valid[2'(pointer + 2'(k))]) begin
        winner = 2'(pointer + 2'(k));
      end
    end
  end

  assign take = |slot_valid && store_count != 3'(Depth);

  // QUEUE
  // viol_data and viol_valid come from the output register, which reloads
  // from the queue whenever it is empty or taken.
  assign store_pop = store_count != 3'd0 && (!viol_valid || viol_ready);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pointer <= 2'd0;
      store_read <= 2'd0;
      store_write <= 2'd0;
      store_count <= 3'd0;
      viol_valid <= 1'b0;
    end else begin
      if (take) begin
        pointer <= winner + 2'd1;
        store_write <= store_write + 2'd1;
      end
      if (store_pop) begin
        store_read <= store_read + 2'd1;
      end
      store_count <= store_count + 3'(take) - 3'(store_pop);
      if (store_pop) begin
        viol_valid <= 1'b1;
      end else if (viol_ready) begin
        viol_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      store[store_write] <= slot_data[winner];
    end
    if (store_pop) begin
      viol_data <= store[store_read];
    end
  end

  assign empty = !(|slot_valid) && store_count == 3'd0 && !viol_valid;

endmodule
