// Input register and queue of the edge pixels dealt to the partition.
module dalyra_probe_edge_queue
  import dalyra_probe_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  edge_valid,
  output logic                  edge_ready,
  input  logic [EDGE_WIDTH-1:0] edge_entry,
  output logic                  head_valid,
  output logic [EDGE_WIDTH-1:0] head_entry,
  input  logic                  head_pop,
  output logic                  empty
);

  localparam int DEPTH = 4;

  logic                  arrival_valid;
  logic                  arrival_offered;
  logic [EDGE_WIDTH-1:0] arrival_entry;
  logic                  push;
  logic [EDGE_WIDTH-1:0] entries [DEPTH];
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            count;
  logic [2:0]            count_next;

  // INPUT REGISTER
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      arrival_valid <= 1'b0;
      arrival_offered <= 1'b0;
    end else begin
      arrival_valid <= edge_valid;
      arrival_offered <= edge_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    arrival_entry <= edge_entry;
  end

  assign push = arrival_valid & arrival_offered;

  // QUEUE
  always_comb begin
    count_next = count;
    if (push && !head_pop) begin
      count_next = count + 3'd1;
    end else if (!push && head_pop) begin
      count_next = count - 3'd1;
    end
  end

  // Ready is registered and the arrival is seen one edge late, so ready stays high only
  // while the queue can still hold the transfer in the input register and one more.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      edge_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      edge_ready <= (count_next + {2'b00, edge_ready}) < 3'(DEPTH);
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      entries[write_pointer] <= arrival_entry;
    end
  end

  assign head_valid = count != 3'd0;
  assign head_entry = entries[read_pointer];
  assign empty = !head_valid && !push;

endmodule
