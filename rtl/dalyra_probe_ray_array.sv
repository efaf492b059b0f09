// Ray units with their step control, the copy of the window being walked and the pass store.
module dalyra_probe_ray_array
  import dalyra_probe_pkg::*;
#(
  parameter int RAY_UNITS = 16
) (
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic [1:0]                         window_full,
  input  logic [2*PIXELS-1:0]                window_pixels,
  input  logic [2*SPAN-1:0]                  window_row_inside,
  input  logic [2*SPAN-1:0]                  window_column_inside,
  input  logic [23:0]                        window_x,
  input  logic [31:0]                        window_y,
  input  logic [11:0]                        window_frame,
  output logic [1:0]                         ray_start,
  output logic                               results_valid,
  output logic [DIRECTIONS*RESULT_WIDTH-1:0] results,
  output logic [3:0]                         center_exposed,
  output logic [11:0]                        probe_x,
  output logic [15:0]                        probe_y,
  output logic [5:0]                         probe_frame,
  input  logic                               results_taken,
  input  logic                               pair_idle,
  output logic                               busy
);

  localparam int PASSES = (DIRECTIONS + RAY_UNITS - 1) / RAY_UNITS;
  localparam int READS = REACH * PASSES;
  localparam int INDEX_WIDTH = $clog2(READS);
  localparam int STORED = (PASSES - 1) * RAY_UNITS;

  // VIEW
  logic              view;                 // window taken at the next start
  logic [PIXELS-1:0] view_pixels;
  logic [SPAN-1:0]   view_rows;
  logic [SPAN-1:0]   view_columns;
  logic [PIXELS-1:0] view_copper;

  assign view_pixels = window_pixels[PIXELS*view +: PIXELS];
  assign view_rows = window_row_inside[SPAN*view +: SPAN];
  assign view_columns = window_column_inside[SPAN*view +: SPAN];

  // Pixels outside the frame read as space.
  for (genvar r = 0; r < SPAN; r++) begin : g_view_row
    for (genvar c = 0; c < SPAN; c++) begin : g_view_column
      assign view_copper[r*SPAN + c] = view_pixels[r*SPAN + c] && view_rows[r] && view_columns[c];
    end
  end

  // STEP CONTROL
  logic                   read_active;
  logic [INDEX_WIDTH-1:0] read_index;
  logic                   read_done;
  logic                   update_active;
  logic [INDEX_WIDTH-1:0] update_index;
  logic                   update_first;
  logic                   update_last;
  logic                   update_done;
  logic                   start;

  // A walk may start in the last read cycle of the one before. Its first step overwrites the
  // units two edges later, so the results in flight must be taken by then. An idle pair unit
  // with no results waiting guarantees that.
  logic results_safe;

  assign results_safe = update_active ? pair_idle && !results_valid : !results_valid || pair_idle;
  assign start = (!read_active || read_done) && window_full[view] && results_safe;
  assign read_done = read_active && read_index == INDEX_WIDTH'(READS - 1);
  assign update_done = update_active && update_index == INDEX_WIDTH'(READS - 1);
  assign ray_start = {start && view, start && !view};

  always_comb begin
    update_first = 1'b0;
    update_last = 1'b0;
    for (int p = 0; p < PASSES; p++) begin
      if (update_index == INDEX_WIDTH'(p * REACH)) begin
        update_first = 1'b1;
      end
      if (update_index == INDEX_WIDTH'(p * REACH + REACH - 1)) begin
        update_last = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      view <= 1'b0;
      read_active <= 1'b0;
      read_index <= '0;
      update_active <= 1'b0;
      update_index <= '0;
      results_valid <= 1'b0;
    end else begin
      if (start) begin
        view <= !view;
        read_active <= 1'b1;
        read_index <= '0;
      end else if (read_done) begin
        read_active <= 1'b0;
      end else if (read_active) begin
        read_index <= read_index + 1'b1;
      end
      update_active <= read_active;
      update_index <= read_index;
      if (update_done) begin
        results_valid <= 1'b1;
      end else if (results_taken) begin
        results_valid <= 1'b0;
      end
    end
  end

  assign busy = read_active || update_active || results_valid;

  // RAY WINDOW
  // The units read a copy of the window, which keeps the window select and the inside masks out
  // of the step path and lets the fetch refill the window while the rays walk.
  logic [PIXELS-1:0] ray_copper;
  logic [SPAN-1:0]   ray_rows;
  logic [SPAN-1:0]   ray_columns;

  logic [11:0] walk_x;
  logic [15:0] walk_y;
  logic [5:0]  walk_frame;
  logic [3:0]  walk_center;

  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_copy
    if (READ_MASK[pixel]) begin : g_stored
      always_ff @(posedge core_clk) begin
        if (start) begin
          ray_copper[pixel] <= view_copper[pixel];
        end
      end
    end else begin : g_unread
      assign ray_copper[pixel] = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      ray_rows <= view_rows;
      ray_columns <= view_columns;
      walk_x <= window_x[12*view +: 12];
      walk_y <= window_y[16*view +: 16];
      walk_frame <= window_frame[6*view +: 6];
      walk_center[SIDE_EAST] <= !view_copper[CENTER + 1];
      walk_center[SIDE_SOUTH] <= !view_copper[CENTER + SPAN];
      walk_center[SIDE_WEST] <= !view_copper[CENTER - 1];
      walk_center[SIDE_NORTH] <= !view_copper[CENTER - SPAN];
    end
    if (read_done) begin
      probe_x <= walk_x;
      probe_y <= walk_y;
      probe_frame <= walk_frame;
      center_exposed <= walk_center;
    end
  end

  // UNITS
  logic [RESULT_WIDTH-1:0] unit_result [RAY_UNITS];

  for (genvar u = 0; u < RAY_UNITS; u++) begin : g_unit
    dalyra_probe_ray #(
      .UNIT        (u),
      .STRIDE      (RAY_UNITS),
      .PASSES      (PASSES),
      .INDEX_WIDTH (INDEX_WIDTH)
    ) u_ray (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .ray_copper    (ray_copper),
      .ray_rows      (ray_rows),
      .ray_columns   (ray_columns),
      .read_index    (read_index),
      .update_active (update_active),
      .update_first  (update_first),
      .update_last   (update_last),
      .result        (unit_result[u])
    );
  end

  // PASS STORE
  // A finished pass is kept while the units walk the next one. The store is loaded at the first
  // step of that pass, when the units still hold the old results.
  for (genvar d = 0; d < DIRECTIONS; d++) begin : g_direction
    if (d < STORED) begin : g_stored
      logic [RESULT_WIDTH-1:0] stored;

      always_ff @(posedge core_clk) begin
        if (update_active && update_index == INDEX_WIDTH'((d / RAY_UNITS + 1) * REACH)) begin
          stored <= unit_result[d % RAY_UNITS];
        end
      end

      assign results[RESULT_WIDTH*d +: RESULT_WIDTH] = stored;
    end else begin : g_last
      assign results[RESULT_WIDTH*d +: RESULT_WIDTH] = unit_result[d - STORED];
    end
  end

endmodule
