"""Reference model of the Dalyra-RPC width and gap check."""

from dataclasses import dataclass, field

LINE_PIXELS = 4096
LINE_BEATS = 128
BEAT_PIXELS = 32
REACH = 12
RULE_COUNT = 16
DROP_COUNT_MAX = 0xFFFF

WIDTH = 0
GAP = 1

# round(k * tan(22.5 degrees)) for k = 1 to 12
MINOR_STEP = (0, 1, 1, 2, 2, 2, 3, 3, 4, 4, 5, 5)

# Sides by direction number
SIDES = {0: (1, 0), 4: (0, 1), 8: (-1, 0), 12: (0, -1)}


# FRAMES

@dataclass
class Frame:
    number: int
    lines: list = field(default_factory=list)
    ended: bool = False


@dataclass
class Beat:
    sof: int
    sol: int
    data: int


def split_frames(beats, frame_height):
    """Cut a beat stream into frames and count the lines dropped past the height.

    Beats ahead of the first pix_sof are dropped without being counted, as after
    a core reset.
    """
    frames = []
    drop_count = 0
    frame = None
    accepting = False
    line_bits = 0
    line_beats = 0
    frame_number = 63

    for beat in beats:
        if beat.sof:
            if frame is not None:
                if accepting and line_beats:
                    frame.lines.append(line_bits)
                frame.ended = True
            frame_number = (frame_number + 1) % 64
            frame = Frame(frame_number)
            frames.append(frame)
            accepting = True
            line_bits = 0
            line_beats = 0
        elif not accepting:
            if beat.sol and frame is not None:
                drop_count = min(drop_count + 1, DROP_COUNT_MAX)
            continue
        elif beat.sol:
            if line_beats:
                frame.lines.append(line_bits)
            line_bits = 0
            line_beats = 0
            if frame_height and len(frame.lines) >= frame_height:
                frame.ended = True
                accepting = False
                drop_count = min(drop_count + 1, DROP_COUNT_MAX)
                continue
        elif line_beats == 0:
            raise ValueError("beat after a complete line without pix_sol")

        line_bits |= (beat.data & 0xFFFFFFFF) << (BEAT_PIXELS * line_beats)
        line_beats += 1

        # A line is complete at its 128th beat
        if line_beats == LINE_BEATS:
            frame.lines.append(line_bits)
            line_bits = 0
            line_beats = 0
            if frame_height and len(frame.lines) == frame_height:
                frame.ended = True
                accepting = False

    return frames, drop_count


def pixel(lines, x, y):
    """1 for copper, 0 for space, None outside the frame."""
    if x < 0 or x >= LINE_PIXELS or y < 0 or y >= len(lines):
        return None
    return (lines[y] >> x) & 1


# EDGE SCANNER

def edge_pixels(lines):
    """Copper pixels with a space or outside 4-neighbor, in line order then x."""
    mask = (1 << LINE_PIXELS) - 1
    edges = []
    for y, row in enumerate(lines):
        above = lines[y - 1] if y > 0 else 0
        below = lines[y + 1] if y + 1 < len(lines) else 0

        # The shifts bring in space at x = 0 and x = 4095, which stand for outside
        interior = row & above & below & (row >> 1) & (row << 1) & mask
        edge = row & ~interior
        x = 0
        while edge:
            if edge & 1:
                edges.append((x, y))
            edge >>= 1
            x += 1
    return edges


# PROBE

def ray_offset(direction, k):
    """Window offset (u, v) of step k of ray direction."""
    m = MINOR_STEP[k - 1]
    table = {
        0: (k, 0), 1: (k, m), 2: (k, k), 3: (m, k),
        4: (0, k), 5: (-m, k), 6: (-k, k), 7: (-k, m),
        8: (-k, 0), 9: (-k, -m), 10: (-k, -k), 11: (-m, -k),
        12: (0, -k), 13: (m, -k), 14: (k, -k), 15: (k, -m),
    }
    return table[direction]


class Window:
    """The 25 x 25 neighborhood of a probe, with the frame's inside rule."""

    def __init__(self, lines, x, y):
        self.lines = lines
        self.x = x
        self.y = y

    def value(self, u, v):
        return pixel(self.lines, self.x + u, self.y + v)

    def exposed(self, u, v, side):
        """The neighbor on side is space or outside the frame.

        A neighbor beyond the 25 x 25 window counts as copper, even where it
        would also lie outside the frame.
        """
        du, dv = SIDES[side]
        nu = u + du
        nv = v + dv
        if abs(nu) > REACH or abs(nv) > REACH:
            return False
        return self.value(nu, nv) != 1

    def exposed_sides(self, u, v):
        return {side for side in SIDES if self.exposed(u, v, side)}


def opposite_pair(sides_a, sides_b):
    """Some side exposed on the first pixel has its opposite exposed on the second."""
    return any((side + 8) % 16 in sides_b for side in sides_a)


# Axis selection

NORMAL_DIRECTION = {
    (1, 0): 0, (1, 1): 2, (0, 1): 4, (-1, 1): 6,
    (-1, 0): 8, (-1, -1): 10, (0, -1): 12, (1, -1): 14,
}


def sign(value):
    return (value > 0) - (value < 0)


def circular_distance(a, b):
    distance = (a - b) % 16
    return min(distance, 16 - distance)


def measured_axes(sides):
    """Axes within two steps of the normal, or of every exposed side when it cancels."""
    nx = sum(SIDES[side][0] for side in sides)
    ny = sum(SIDES[side][1] for side in sides)
    if (nx, ny) != (0, 0):
        targets = [NORMAL_DIRECTION[(sign(nx), sign(ny))]]
    else:
        targets = sorted(sides)
    axes = []
    for d in range(8):
        if any(circular_distance(d, t) <= 2 or circular_distance(d + 8, t) <= 2
               for t in targets):
            axes.append(d)
    return axes


# Ray walk

@dataclass
class Ray:
    a: int = 0
    b: int = 0
    found_a: bool = False
    found_b: bool = False


def walk_ray(window, direction):
    """Ray walk: the copper run a, then the space run b."""
    ray = Ray()
    for k in range(1, REACH + 1):
        value = window.value(*ray_offset(direction, k))
        if value is None:
            break
        if not ray.found_a:
            if value == 1:
                ray.a += 1
            else:
                ray.found_a = True
                ray.b = 1
        else:
            if value == 0:
                ray.b += 1
            else:
                ray.found_b = True
                break
    return ray


# Measurements

def near_end(direction, ray):
    return ray_offset(direction, ray.a) if ray.a else (0, 0)


def far_end(direction, ray):
    return ray_offset(direction, ray.a + ray.b + 1)


def record(line, x, direction, value, kind, frame_number):
    """48-bit violation record."""
    return ((line & 0xFFFF) << 32 | (x & 0xFFF) << 20 | (direction & 0xF) << 16
            | (value & 0xFF) << 8 | (kind & 0x3) << 6 | (frame_number & 0x3F))


def probe(lines, x, y, rules, frame_number):
    """Records of one probe, in the order d = 0 to 7, width, gap d, gap d + 8."""
    window = Window(lines, x, y)
    center_sides = window.exposed_sides(0, 0)
    records = []
    for d in measured_axes(center_sides):
        rays = {q: walk_ray(window, q) for q in (d, d + 8)}

        # Width
        forward = rays[d]
        backward = rays[d + 8]
        if forward.found_a and backward.found_a:
            width = forward.a + backward.a + 1
            near_forward = window.exposed_sides(*near_end(d, forward))
            near_backward = window.exposed_sides(*near_end(d + 8, backward))
            if opposite_pair(near_forward, near_backward) and width < rules[2 * d]:
                records.append(record(y, x, d, width, WIDTH, frame_number))

        # Gap
        for q in (d, d + 8):
            ray = rays[q]
            if ray.found_a and ray.a == 0 and ray.found_b:
                far_sides = window.exposed_sides(*far_end(q, ray))
                if opposite_pair(center_sides, far_sides) and ray.b < rules[2 * d + 1]:
                    records.append(record(y, x, q, ray.b, GAP, frame_number))
    return records


# STREAM

@dataclass
class Result:
    records: list
    probes: int
    drop_count: int
    frames: list


def check_stream(beats, frame_height, rules):
    """Every ended frame is scanned and every edge pixel probed."""
    if len(rules) != RULE_COUNT:
        raise ValueError("expected 16 rules")
    frames, drop_count = split_frames(beats, frame_height)
    records = []
    probes = 0
    for frame in frames:
        if not frame.ended:
            continue
        for x, y in edge_pixels(frame.lines):
            probes += 1
            records.extend(probe(frame.lines, x, y, rules, frame.number))
    return Result(records, probes, drop_count, frames)


# FILES

def read_hex(path):
    with open(path) as handle:
        return [int(text, 16) for text in handle.read().split()]


def read_stimulus(path):
    beats = []
    for word in read_hex(path):
        beats.append(Beat((word >> 33) & 1, (word >> 32) & 1, word & 0xFFFFFFFF))
    return beats


def beat_word(beat):
    return beat.sof << 33 | beat.sol << 32 | beat.data
