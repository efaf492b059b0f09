// Probe partition that fetches the neighborhood of each edge pixel, walks its rays and reports violations.
module dalyra_probe
  import dalyra_probe_pkg::*;
#(
  parameter int RAY_UNITS = 8     // 8 to 16, and below 16 a probe takes two passes
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [3:0]   lane_req_valid,
  input  logic [3:0]   lane_req_ready,
  output logic [19:0]  lane_req_slot,
  output logic [27:0]  lane_req_word,
  input  logic [3:0]   lane_ret_valid,
  input  logic [127:0] lane_ret_data,
  input  logic         edge_valid,
  output logic         edge_ready,
  input  logic [11:0]  edge_x,
  input  logic [15:0]  edge_y,
  input  logic [4:0]   edge_slot,
  input  logic [3:0]   edge_above,
  input  logic [3:0]   edge_below,
  input  logic [5:0]   edge_frame,
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [47:0]  rpt_data,
  input  logic         rule_wr_en,
  input  logic [3:0]   rule_wr_addr,
  input  logic [7:0]   rule_wr_data,
  output logic         stat_done,
  output logic         stat_idle,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Scan chains are stitched by the flow.
  assign scan_out = 4'b0000;

  // EDGE QUEUE
  logic                  head_valid;
  logic [EDGE_WIDTH-1:0] head_entry;
  logic                  head_pop;
  logic                  edge_empty;

  dalyra_probe_edge_queue u_edge_queue (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .edge_valid (edge_valid),
    .edge_ready (edge_ready),
    .edge_entry ({edge_frame, edge_below, edge_above, edge_slot, edge_y, edge_x}),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .head_pop   (head_pop),
    .empty      (edge_empty)
  );

  // FETCH
  logic [1:0]                 window_free;
  logic [1:0]                 window_load;
  logic [11:0]                load_x;
  logic [15:0]                load_y;
  logic [5:0]                 load_frame;
  logic [1:0]                 load_lane_base;
  logic [5:0]                 load_shift_first;
  logic [5:0]                 load_shift_second;
  logic [SPAN-1:0]            load_mask_first;
  logic [SPAN-1:0]            load_row_inside;
  logic [SPAN-1:0]            load_column_inside;
  logic [5:0]                 load_count;
  logic [LANES-1:0]           offer_valid;
  logic [5*LANES-1:0]         offer_slot;
  logic [7*LANES-1:0]         offer_word;
  logic [TAG_WIDTH*LANES-1:0] offer_tag;
  logic [LANES-1:0]           offer_issue;
  logic                       fetch_empty;

  dalyra_probe_fetch u_fetch (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .head_valid         (head_valid),
    .head_entry         (head_entry),
    .head_pop           (head_pop),
    .window_free        (window_free),
    .window_load        (window_load),
    .load_x             (load_x),
    .load_y             (load_y),
    .load_frame         (load_frame),
    .load_lane_base     (load_lane_base),
    .load_shift_first   (load_shift_first),
    .load_shift_second  (load_shift_second),
    .load_mask_first    (load_mask_first),
    .load_row_inside    (load_row_inside),
    .load_column_inside (load_column_inside),
    .load_count         (load_count),
    .offer_valid        (offer_valid),
    .offer_slot         (offer_slot),
    .offer_word         (offer_word),
    .offer_tag          (offer_tag),
    .offer_issue        (offer_issue),
    .empty              (fetch_empty)
  );

  // LANES
  logic [LANES-1:0]           return_valid;
  logic [TAG_WIDTH*LANES-1:0] return_tag;
  logic [32*LANES-1:0]        return_data;
  logic [LANES-1:0]           write_valid;
  logic [TAG_WIDTH*LANES-1:0] write_tag;
  logic [SPAN*LANES-1:0]      write_data;
  logic [11:0]                window_shift_first;
  logic [11:0]                window_shift_second;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dalyra_probe_lane u_lane (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .offer_valid    (offer_valid[l]),
      .offer_slot     (offer_slot[5*l +: 5]),
      .offer_word     (offer_word[7*l +: 7]),
      .offer_tag      (offer_tag[TAG_WIDTH*l +: TAG_WIDTH]),
      .offer_issue    (offer_issue[l]),
      .lane_req_valid (lane_req_valid[l]),
      .lane_req_ready (lane_req_ready[l]),
      .lane_req_slot  (lane_req_slot[5*l +: 5]),
      .lane_req_word  (lane_req_word[7*l +: 7]),
      .lane_ret_valid (lane_ret_valid[l]),
      .lane_ret_data  (lane_ret_data[32*l +: 32]),
      .return_valid   (return_valid[l]),
      .return_tag     (return_tag[TAG_WIDTH*l +: TAG_WIDTH]),
      .return_data    (return_data[32*l +: 32])
    );

    dalyra_probe_align u_align (
      .core_clk            (core_clk),
      .core_rst_n          (core_rst_n),
      .in_valid            (return_valid[l]),
      .in_tag              (return_tag[TAG_WIDTH*l +: TAG_WIDTH]),
      .in_data             (return_data[32*l +: 32]),
      .window_shift_first  (window_shift_first),
      .window_shift_second (window_shift_second),
      .out_valid           (write_valid[l]),
      .out_tag             (write_tag[TAG_WIDTH*l +: TAG_WIDTH]),
      .out_data            (write_data[SPAN*l +: SPAN])
    );
  end

  // WINDOWS
  logic [1:0]          window_report;
  logic [1:0]          window_complete;
  logic [1:0]          window_full;
  logic [1:0]          ray_start;
  logic [2*PIXELS-1:0] window_pixels;
  logic [2*SPAN-1:0]   window_row_inside;
  logic [2*SPAN-1:0]   window_column_inside;
  logic [23:0]         window_x;
  logic [31:0]         window_y;
  logic [11:0]         window_frame;

  for (genvar w = 0; w < 2; w++) begin : g_window
    dalyra_probe_window #(
      .WINDOW (1'(w))
    ) u_window (
      .core_clk           (core_clk),
      .core_rst_n         (core_rst_n),
      .load               (window_load[w]),
      .load_x             (load_x),
      .load_y             (load_y),
      .load_frame         (load_frame),
      .load_lane_base     (load_lane_base),
      .load_shift_first   (load_shift_first),
      .load_shift_second  (load_shift_second),
      .load_mask_first    (load_mask_first),
      .load_row_inside    (load_row_inside),
      .load_column_inside (load_column_inside),
      .load_count         (load_count),
      .report             (window_report[w]),
      .ray_start          (ray_start[w]),
      .write_valid        (write_valid),
      .write_tag          (write_tag),
      .write_data         (write_data),
      .free               (window_free[w]),
      .complete           (window_complete[w]),
      .full               (window_full[w]),
      .pixels             (window_pixels[PIXELS*w +: PIXELS]),
      .row_inside         (window_row_inside[SPAN*w +: SPAN]),
      .column_inside      (window_column_inside[SPAN*w +: SPAN]),
      .probe_x            (window_x[12*w +: 12]),
      .probe_y            (window_y[16*w +: 16]),
      .probe_frame        (window_frame[6*w +: 6]),
      .shift_first        (window_shift_first[6*w +: 6]),
      .shift_second       (window_shift_second[6*w +: 6])
    );
  end

  // DONE ORDER
  // Windows fill in dealt order, but a short probe can complete before the one ahead of it.
  logic done_turn;

  assign window_report = {done_turn && window_complete[1], !done_turn && window_complete[0]};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_turn <= 1'b0;
      stat_done <= 1'b0;
    end else begin
      if (window_report != 2'b00) begin
        done_turn <= !done_turn;
      end
      stat_done <= window_report != 2'b00;
    end
  end

  // RAYS
  logic                               results_valid;
  logic [DIRECTIONS*RESULT_WIDTH-1:0] results;
  logic [3:0]                         center_exposed;
  logic [11:0]                        probe_x;
  logic [15:0]                        probe_y;
  logic [5:0]                         probe_frame;
  logic                               results_taken;
  logic                               ray_busy;
  logic                               pair_empty;

  dalyra_probe_ray_array #(
    .RAY_UNITS (RAY_UNITS)
  ) u_ray_array (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .window_full          (window_full),
    .window_pixels        (window_pixels),
    .window_row_inside    (window_row_inside),
    .window_column_inside (window_column_inside),
    .window_x             (window_x),
    .window_y             (window_y),
    .window_frame         (window_frame),
    .ray_start            (ray_start),
    .results_valid        (results_valid),
    .results              (results),
    .center_exposed       (center_exposed),
    .probe_x              (probe_x),
    .probe_y              (probe_y),
    .probe_frame          (probe_frame),
    .results_taken        (results_taken),
    .pair_idle            (pair_empty),
    .busy                 (ray_busy)
  );

  // RULES
  logic [8*RULES-1:0] rules;

  dalyra_probe_rules u_rules (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rule_wr_en   (rule_wr_en),
    .rule_wr_addr (rule_wr_addr),
    .rule_wr_data (rule_wr_data),
    .rules        (rules)
  );

  // PAIR
  logic        record_valid;
  logic [47:0] record;
  logic        record_full;

  dalyra_probe_pair u_pair (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .results_valid  (results_valid),
    .results        (results),
    .center_exposed (center_exposed),
    .probe_x        (probe_x),
    .probe_y        (probe_y),
    .probe_frame    (probe_frame),
    .results_taken  (results_taken),
    .rules          (rules),
    .record_valid   (record_valid),
    .record         (record),
    .record_full    (record_full),
    .empty          (pair_empty)
  );

  // REPORT QUEUE
  logic report_empty;

  dalyra_probe_report_queue u_report_queue (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .push        (record_valid && !record_full),
    .push_record (record),
    .full        (record_full),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .empty       (report_empty)
  );

  // IDLE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stat_idle <= 1'b1;
    end else begin
      stat_idle <= edge_empty && fetch_empty && window_free == 2'b11 && !ray_busy
                   && pair_empty && report_empty;
    end
  end

endmodule
