// Simulation checker of the read lanes between the strips and the partitions.
module dalyra_lane_checker (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [15:0]  lane_req_valid,   // 4 bits a partition
  input  logic [15:0]  lane_req_ready,
  input  logic [79:0]  lane_req_slot,    // 5 bits a lane
  input  logic [111:0] lane_req_word,    // 7 bits a lane
  input  logic [15:0]  lane_ret_valid,
  input  logic [511:0] lane_ret_data     // not checked
);

  // Synthesis reads an empty module.
`ifndef SYNTHESIS
  localparam int Lanes = 16;
  localparam int ReadLatency = 6;
  localparam int LaneOutstanding = 8;
  localparam int QueueDepth = 16;
  localparam int Requests = 4096;        // slot and word

  // LANE STATE
  longint      edge_count = 0;
  bit          reset_seen = 1'b0;
  bit          presented [Lanes];
  bit          taken [Lanes];
  logic [11:0] shown [Lanes];
  longint      load_edge [Lanes];
  bit          load_fresh [Lanes];
  bit          refused [Lanes][Requests];
  int          refused_count [Lanes];

  // OUTSTANDING READS
  longint      read_edge [Lanes][QueueDepth];
  logic [2:0]  read_bank [Lanes][QueueDepth];
  bit          read_uncontended [Lanes][QueueDepth];
  int          read_head [Lanes];
  int          read_count [Lanes];

  // THIS EDGE
  logic [4:0]  slot;
  logic [6:0]  word;
  logic [11:0] request;
  bit          fresh;
  bit          transfer [Lanes];
  bit          uncontended [Lanes];
  logic [2:0]  bank [Lanes];
  int          place;
  longint      latency;

  // TOTALS
  longint      reads = 0;
  longint      returns = 0;
  longint      uncontended_reads = 0;
  longint      least_latency = -1;
  longint      least_uncontended = -1;
  longint      most_uncontended = -1;
  longint      reads_waiting;
  longint      requests_waiting;

  // LANE CHECKS
  // Ports as they stood ahead of this edge. Latency runs from the edge that
  // loaded the request register to the edge that takes lane_ret_valid.
  always @(posedge core_clk) begin
    edge_count = edge_count + 1;
    if (!core_rst_n) begin
      // Reset drops every read
      reset_seen = 1'b1;
      for (int lane = 0; lane < Lanes; lane++) begin
        presented[lane] = 1'b0;
        taken[lane] = 1'b0;
        read_head[lane] = 0;
        read_count[lane] = 0;
        refused_count[lane] = 0;
        for (int entry = 0; entry < Requests; entry++) begin
          refused[lane][entry] = 1'b0;
        end
      end
    end else if (reset_seen) begin
      // REQUESTS
      // A request may replace a refused one, which is shown again later. The
      // latest showing counts, and neither of the two is uncontended.
      for (int lane = 0; lane < Lanes; lane++) begin
        slot = lane_req_slot[5*lane +: 5];
        word = lane_req_word[7*lane +: 7];
        request = {slot, word};
        bank[lane] = slot[2:0];
        transfer[lane] = 1'b0;
        uncontended[lane] = 1'b0;
        fresh = !presented[lane] || taken[lane];
        if (!fresh && (!lane_req_valid[lane] || request != shown[lane])
            && !refused[lane][shown[lane]]) begin
          refused[lane][shown[lane]] = 1'b1;
          refused_count[lane] = refused_count[lane] + 1;
        end
        if (lane_req_valid[lane]) begin
          if (fresh || request != shown[lane]) begin
            load_edge[lane] = edge_count - 1;
            load_fresh[lane] = fresh && !refused[lane][request];
          end
          assert (slot[1:0] == 2'(lane % 4))
            else $error("%m: lane %0d of partition %0d requests slot %0d", lane % 4, lane / 4,
                        slot);
          transfer[lane] = lane_req_ready[lane];
          if (transfer[lane] && refused[lane][request]) begin
            refused[lane][request] = 1'b0;
            refused_count[lane] = refused_count[lane] - 1;
          end
        end
        presented[lane] = lane_req_valid[lane];
        taken[lane] = transfer[lane];
        shown[lane] = request;
      end

      // CONTENTION
      // Uncontended: taken at the first edge after its load, no other lane
      // with its bank taken or outstanding, and every read ahead of it on its
      // own lane uncontended. Reads returning at this edge still count.
      for (int lane = 0; lane < Lanes; lane++) begin
        if (transfer[lane]) begin
          uncontended[lane] = load_fresh[lane] && load_edge[lane] == edge_count - 1;
          for (int entry = 0; entry < read_count[lane]; entry++) begin
            place = (read_head[lane] + entry) % QueueDepth;
            uncontended[lane] = uncontended[lane] && read_uncontended[lane][place];
          end
          for (int other = 0; other < Lanes; other++) begin
            if (other != lane) begin
              if (transfer[other] && bank[other] == bank[lane]) begin
                uncontended[lane] = 1'b0;
              end
              for (int entry = 0; entry < read_count[other]; entry++) begin
                place = (read_head[other] + entry) % QueueDepth;
                if (read_bank[other][place] == bank[lane]) begin
                  uncontended[lane] = 1'b0;
                end
              end
            end
          end
        end
      end

      // RETURNS
      // In request order
      for (int lane = 0; lane < Lanes; lane++) begin
        if (lane_ret_valid[lane]) begin
          assert (read_count[lane] > 0)
            else $error("%m: lane %0d of partition %0d returns with no read outstanding", lane % 4,
                        lane / 4);
        end
        if (lane_ret_valid[lane] && read_count[lane] > 0) begin
          place = read_head[lane];
          latency = edge_count - read_edge[lane][place];
          read_head[lane] = (place + 1) % QueueDepth;
          read_count[lane] = read_count[lane] - 1;
          returns = returns + 1;
          if (least_latency < 0 || latency < least_latency) begin
            least_latency = latency;
          end
          assert (latency >= ReadLatency)
            else $error("%m: lane %0d of partition %0d: read of edge %0d took %0d, under %0d",
                        lane % 4, lane / 4, read_edge[lane][place], latency, ReadLatency);
          if (read_uncontended[lane][place]) begin
            uncontended_reads = uncontended_reads + 1;
            if (least_uncontended < 0 || latency < least_uncontended) begin
              least_uncontended = latency;
            end
            if (latency > most_uncontended) begin
              most_uncontended = latency;
            end
            assert (latency == ReadLatency)
              else $error("%m: lane %0d of partition %0d: uncontended read of edge %0d took %0d, not %0d",
                          lane % 4, lane / 4, read_edge[lane][place], latency, ReadLatency);
          end
        end
      end

      // NEW READS
      for (int lane = 0; lane < Lanes; lane++) begin
        if (transfer[lane]) begin
          reads = reads + 1;
          assert (read_count[lane] < LaneOutstanding)
            else $error("%m: lane %0d of partition %0d has %0d reads outstanding, over %0d", lane % 4,
                        lane / 4, read_count[lane] + 1, LaneOutstanding);
        end
        if (transfer[lane] && read_count[lane] < QueueDepth) begin
          place = (read_head[lane] + read_count[lane]) % QueueDepth;
          read_edge[lane][place] = load_edge[lane];
          read_bank[lane][place] = bank[lane];
          read_uncontended[lane][place] = uncontended[lane];
          read_count[lane] = read_count[lane] + 1;
        end
      end
    end
  end

  // RUN SUMMARY
  // The bench reports the FIGURE line.
  final begin
    reads_waiting = 0;
    requests_waiting = 0;
    for (int lane = 0; lane < Lanes; lane++) begin
      reads_waiting = reads_waiting + read_count[lane];
      requests_waiting = requests_waiting + refused_count[lane];
    end
    $display("read lanes: %0d reads, %0d returns, %0d uncontended, least latency %0d, uncontended %0d to %0d",
             reads, returns, uncontended_reads, least_latency, least_uncontended, most_uncontended);
    assert (reads_waiting == 0)
      else $error("%m: %0d reads never returned", reads_waiting);
    assert (requests_waiting == 0)
      else $error("%m: %0d refused requests were never taken", requests_waiting);
    assert (reads == 0 || uncontended_reads > 0)
      else $error("%m: no uncontended read among %0d reads, so latency went unchecked", reads);
    $display("FIGURE uncontended_reads %0d", uncontended_reads);
  end
`endif

endmodule
