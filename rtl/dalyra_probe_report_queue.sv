// Queue of violation records and the report output register.
module dalyra_probe_report_queue (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        push,
  input  logic [47:0] push_record,
  output logic        full,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [47:0] rpt_data,
  output logic        empty
);

  localparam int DEPTH = 4;

  logic [47:0] entries [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        pop;
  logic        ready_seen;
  logic        holding;
  logic        taken;
  logic        resend;

  // QUEUE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (!push && pop) begin
        count <= count - 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      entries[write_pointer] <= push_record;
    end
  end

  assign full = count == 3'(DEPTH);

  // OUTPUT REGISTER
  // Ready goes into a register first, so a record is shown for one cycle and its outcome is read
  // in the next. One that was not taken is shown again, and no record is sent twice.
  assign taken = holding && !rpt_valid && ready_seen;
  assign resend = holding && !rpt_valid && !ready_seen;
  assign pop = (count != 3'd0) && (!holding || taken);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_seen <= 1'b0;
      holding <= 1'b0;
      rpt_valid <= 1'b0;
    end else begin
      ready_seen <= rpt_ready;
      rpt_valid <= pop || resend;
      if (pop) begin
        holding <= 1'b1;
      end else if (taken) begin
        holding <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      rpt_data <= entries[read_pointer];
    end
  end

  assign empty = count == 3'd0 && !holding;

endmodule
