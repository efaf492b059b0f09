// Ray unit that walks its directions a pixel a cycle and keeps both runs and their end exposures.
module dalyra_probe_ray
  import dalyra_probe_pkg::*;
#(
  parameter int UNIT = 0,
  parameter int STRIDE = 16,
  parameter int PASSES = 1,
  parameter int INDEX_WIDTH = 4
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic [PIXELS-1:0]       ray_copper,
  input  logic [SPAN-1:0]         ray_rows,
  input  logic [SPAN-1:0]         ray_columns,
  input  logic [INDEX_WIDTH-1:0]  read_index,
  input  logic                    update_active,
  input  logic                    update_first,
  input  logic                    update_last,
  output logic [RESULT_WIDTH-1:0] result
);

  localparam int READS = REACH * PASSES;

  // PATH PIXELS
  // Each read picks from this unit's own path, a few pixels per step.
  logic [READS-1:0] path_copper;
  logic [READS-1:0] path_inside;
  logic [READS-1:0] path_exposed [4];

  for (genvar p = 0; p < PASSES; p++) begin : g_pass
    localparam int DIRECTION = UNIT + p * STRIDE;
    for (genvar k = 1; k <= REACH; k++) begin : g_step
      localparam int READ = p * REACH + k - 1;
      if (DIRECTION < DIRECTIONS) begin : g_walk
        localparam int PIXEL = ray_pixel(DIRECTION, k, SIDE_NONE);
        assign path_copper[READ] = ray_copper[PIXEL];
        assign path_inside[READ] = ray_rows[PIXEL / SPAN] && ray_columns[PIXEL % SPAN];
        for (genvar s = 0; s < 4; s++) begin : g_side
          localparam int NEIGHBOR = ray_pixel(DIRECTION, k, s);
          // A neighbor beyond the window counts as copper.
          if (NEIGHBOR < 0) begin : g_beyond
            assign path_exposed[s][READ] = 1'b0;
          end else begin : g_within
            assign path_exposed[s][READ] = !ray_copper[NEIGHBOR];
          end
        end
      end else begin : g_spare
        assign path_copper[READ] = 1'b0;
        assign path_inside[READ] = 1'b0;
        for (genvar s = 0; s < 4; s++) begin : g_side
          assign path_exposed[s][READ] = 1'b0;
        end
      end
    end
  end

  // READ REGISTERS
  logic       read_copper;
  logic       read_outside;
  logic [3:0] read_exposed;

  always_ff @(posedge core_clk) begin
    read_copper <= path_copper[read_index];
    read_outside <= !path_inside[read_index];
    for (int s = 0; s < 4; s++) begin
      read_exposed[s] <= path_exposed[s][read_index];
    end
  end

  // WALK
  localparam logic [1:0] RUN_COPPER = 2'd0;
  localparam logic [1:0] RUN_SPACE = 2'd1;
  localparam logic [1:0] STOPPED = 2'd2;

  logic [1:0] phase;
  logic       found_copper;
  logic       found_space;
  logic [3:0] copper_run;
  logic [3:0] space_run;
  logic [3:0] near_exposed;
  logic [3:0] far_exposed;

  logic [1:0] phase_now;
  logic       found_copper_now;
  logic       found_space_now;
  logic [3:0] copper_run_now;
  logic [3:0] space_run_now;
  logic [1:0] phase_next;
  logic       found_copper_next;
  logic       found_space_next;
  logic [3:0] copper_run_next;
  logic [3:0] space_run_next;
  logic       near_take;
  logic       far_take;

  // The first step of a pass starts from a clear walk, so no separate clear cycle is needed.
  assign phase_now = update_first ? RUN_COPPER : phase;
  assign found_copper_now = !update_first && found_copper;
  assign found_space_now = !update_first && found_space;
  assign copper_run_now = update_first ? 4'd0 : copper_run;
  assign space_run_now = update_first ? 4'd0 : space_run;

  always_comb begin
    phase_next = phase_now;
    found_copper_next = found_copper_now;
    found_space_next = found_space_now;
    copper_run_next = copper_run_now;
    space_run_next = space_run_now;
    near_take = 1'b0;
    far_take = 1'b0;
    case (phase_now)
      RUN_COPPER: begin
        if (read_outside) begin
          phase_next = STOPPED;
        end else if (read_copper) begin
          copper_run_next = copper_run_now + 4'd1;
          near_take = 1'b1;
          if (update_last) begin
            phase_next = STOPPED;
          end
        end else begin
          found_copper_next = 1'b1;
          space_run_next = 4'd1;
          phase_next = update_last ? STOPPED : RUN_SPACE;
        end
      end
      RUN_SPACE: begin
        if (read_outside) begin
          phase_next = STOPPED;
        end else if (!read_copper) begin
          space_run_next = space_run_now + 4'd1;
          if (update_last) begin
            phase_next = STOPPED;
          end
        end else begin
          found_space_next = 1'b1;
          far_take = 1'b1;
          phase_next = STOPPED;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= STOPPED;
      found_copper <= 1'b0;
      found_space <= 1'b0;
    end else if (update_active) begin
      phase <= phase_next;
      found_copper <= found_copper_next;
      found_space <= found_space_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (update_active) begin
      copper_run <= copper_run_next;
      space_run <= space_run_next;
      if (near_take) begin
        near_exposed <= read_exposed;
      end
      if (far_take) begin
        far_exposed <= read_exposed;
      end
    end
  end

  assign result[RESULT_COPPER +: 4] = copper_run;
  assign result[RESULT_SPACE +: 4] = space_run;
  assign result[RESULT_FOUND_COPPER] = found_copper;
  assign result[RESULT_FOUND_SPACE] = found_space;
  assign result[RESULT_NEAR +: 4] = near_exposed;
  assign result[RESULT_FAR +: 4] = far_exposed;

endmodule
