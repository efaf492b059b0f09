// Sizes, field layouts and ray geometry of the probe partition.
package dalyra_probe_pkg;

  // WINDOW
  localparam int REACH = 12;
  localparam int SPAN = 2 * REACH + 1;
  localparam int PIXELS = SPAN * SPAN;
  localparam int CENTER = REACH * SPAN + REACH;
  localparam int DIRECTIONS = 16;
  localparam int AXES = 8;
  localparam int LANES = 4;
  localparam int RULES = 2 * AXES;
  localparam int CANDIDATES = 3 * AXES;

  // EDGE ENTRY
  localparam int EDGE_X = 0;
  localparam int EDGE_Y = 12;
  localparam int EDGE_SLOT = 28;
  localparam int EDGE_ABOVE = 33;
  localparam int EDGE_BELOW = 37;
  localparam int EDGE_FRAME = 41;
  localparam int EDGE_WIDTH = 47;

  // READ TAG
  localparam int TAG_HALF = 0;
  localparam int TAG_ROW = 1;
  localparam int TAG_WINDOW = 6;
  localparam int TAG_WIDTH = 7;

  // RAY RESULT
  localparam int RESULT_COPPER = 0;
  localparam int RESULT_SPACE = 4;
  localparam int RESULT_FOUND_COPPER = 8;
  localparam int RESULT_FOUND_SPACE = 9;
  localparam int RESULT_NEAR = 10;
  localparam int RESULT_FAR = 14;
  localparam int RESULT_WIDTH = 18;

  // SIDES
  // Exposure vectors hold east, south, west and north in bits 0 to 3.
  localparam int SIDE_EAST = 0;
  localparam int SIDE_SOUTH = 1;
  localparam int SIDE_WEST = 2;
  localparam int SIDE_NORTH = 3;
  localparam int SIDE_NONE = 4;

  // RAY GEOMETRY
  // Bresenham walk with slope 70/169, which rounds k tan(22.5 degrees) exactly for k up to 12.
  function automatic int minor_step(input int step);
    int error;
    int minor;
    error = 169;
    minor = 0;
    for (int i = 0; i < step; i++) begin
      error = error + 140;
      if (error >= 338) begin
        minor = minor + 1;
        error = error - 338;
      end
    end
    return minor;
  endfunction

  // Window pixel index of step k of a ray or of its neighbor on one side, or -1 beyond the window.
  function automatic int ray_pixel(input int direction, input int step, input int side);
    int u;
    int v;
    int turned;
    case (direction % 4)
      0: begin
        u = step;
        v = 0;
      end
      1: begin
        u = step;
        v = minor_step(step);
      end
      2: begin
        u = step;
        v = step;
      end
      default: begin
        u = minor_step(step);
        v = step;
      end
    endcase
    for (int i = 0; i < direction / 4; i++) begin
      turned = u;
      u = -v;
      v = turned;
    end
    case (side)
      SIDE_EAST: u = u + 1;
      SIDE_SOUTH: v = v + 1;
      SIDE_WEST: u = u - 1;
      SIDE_NORTH: v = v - 1;
      default: ;
    endcase
    if (u < -REACH || u > REACH || v < -REACH || v > REACH) begin
      return -1;
    end
    return (v + REACH) * SPAN + u + REACH;
  endfunction

  // Window pixels that a ray step, or a neighbor of one, reads. Pixels that none reads are never
  // stored.
  function automatic logic [PIXELS-1:0] read_mask();
    logic [PIXELS-1:0] mask;
    int pixel;
    mask = '0;
    for (int direction = 0; direction < DIRECTIONS; direction++) begin
      for (int step = 1; step <= REACH; step++) begin
        for (int side = 0; side <= SIDE_NONE; side++) begin
          pixel = ray_pixel(direction, step, side);
          if (pixel >= 0) begin
            mask[pixel] = 1'b1;
          end
        end
      end
    end
    return mask;
  endfunction

  localparam logic [PIXELS-1:0] READ_MASK = read_mask();

endpackage
