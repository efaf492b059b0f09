#!/usr/bin/env python3
"""Write the testbench cases to tests/cases from the reference model."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dalyra_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# DRAWING

class Canvas:
    """The lines of one frame as they are sent, dropped lines included."""

    def __init__(self, height):
        self.lines = [0] * height

    def rect(self, x0, y0, x1, y1):
        """Copper on x0..x1, y0..y1, both ends included."""
        bits = ((1 << (x1 - x0 + 1)) - 1) << x0
        for y in range(y0, y1 + 1):
            self.lines[y] |= bits

    def clear(self, x0, y0, x1, y1):
        bits = ((1 << (x1 - x0 + 1)) - 1) << x0
        for y in range(y0, y1 + 1):
            self.lines[y] &= ~bits

    def dot(self, x, y):
        self.rect(x, y, x, y)

    def staircase(self, x0, y0, y1, width):
        """A 45 degree trace running south-east, width pixels across each line."""
        for y in range(y0, y1 + 1):
            start = x0 + y - y0
            self.rect(start, y, start + width - 1, y)


# STIMULUS

def frame_beats(canvas):
    beats = []
    for y, line in enumerate(canvas.lines):
        for k in range(model.LINE_BEATS):
            data = (line >> (model.BEAT_PIXELS * k)) & 0xFFFFFFFF
            beats.append(model.Beat(int(y == 0 and k == 0), int(k == 0), data))
    return beats


def next_frame_beat():
    return model.Beat(1, 1, 0)


# CASES

def workload():
    """Vertical and horizontal traces and spaces of 4 to 8 pixels."""
    canvas = Canvas(48)
    sizes = [4, 6, 8, 5, 7, 4, 8, 6]
    x = 64
    for index, width in enumerate(sizes):
        canvas.rect(x, 0, x + width - 1, 47)
        x += width + sizes[(index + 3) % len(sizes)]
    y = 2
    index = 0
    while y < 46:
        width = sizes[index % len(sizes)]
        space = sizes[(index + 5) % len(sizes)]
        canvas.rect(x + 8, y, x + 67, min(y + width - 1, 45))
        y += width + space
        index += 1
    rules = [5] * 16
    return 48, rules, frame_beats(canvas)


def geometry():
    """Legal shapes at minimums of 4 beside deliberate width and gap defects."""
    canvas = Canvas(40)

    # Legal
    canvas.rect(20, 5, 60, 9)                  # 5-pixel trace with two line ends
    canvas.rect(80, 5, 89, 14)                 # pad
    canvas.rect(110, 5, 114, 30)               # L bend
    canvas.rect(110, 26, 150, 30)
    canvas.rect(170, 5, 215, 10)               # jog through a 45 degree trace
    canvas.staircase(210, 5, 30, 8)
    canvas.rect(235, 25, 280, 30)
    canvas.rect(300, 5, 340, 10)               # right-angle bend, inside corner
    canvas.rect(335, 5, 340, 34)

    # Defects
    canvas.rect(380, 10, 410, 10)              # one pixel wide
    canvas.dot(430, 10)                        # isolated pixel
    canvas.rect(460, 5, 465, 30)               # 2-pixel gap
    canvas.rect(468, 5, 473, 30)
    canvas.rect(500, 5, 505, 34)               # 3-pixel neck
    canvas.clear(500, 18, 500, 20)
    canvas.clear(504, 18, 505, 20)

    rules = [4] * 16
    return 0, rules, frame_beats(canvas) + [next_frame_beat()]


def frame_edges(canvas, height, edge_width, offset):
    """Copper on the first and last lines and at both ends of every line."""
    last = height - 1
    canvas.rect(0, 0, edge_width - 1, last)
    canvas.rect(4096 - edge_width, 0, 4095, last)
    canvas.rect(0, 0, 40, 0)
    canvas.rect(4060, last, 4095, last)
    canvas.rect(100 + offset, 0, 106 + offset, 3)
    canvas.rect(130 + offset, last - 2, 133 + offset, last)
    canvas.rect(200 + offset, 0, 202 + offset, last)
    canvas.rect(500, 0, 540, 2)
    canvas.rect(600, last - 2, 640, last)


def frames():
    """Short, exact and long frames back to back, then a short one."""
    height = 16
    beats = []

    # Short, ended by pix_sof
    canvas = Canvas(10)
    frame_edges(canvas, 10, 6, 0)
    beats += frame_beats(canvas)

    # Exact
    canvas = Canvas(16)
    frame_edges(canvas, 16, 3, 7)
    canvas.rect(300, 6, 303, 9)
    beats += frame_beats(canvas)

    # Long, the last four lines dropped
    canvas = Canvas(20)
    frame_edges(canvas, 16, 6, 14)
    canvas.rect(0, 16, 4095, 19)
    canvas.rect(300, 14, 302, 19)
    beats += frame_beats(canvas)

    # Short after the drop
    canvas = Canvas(6)
    frame_edges(canvas, 6, 3, 21)
    beats += frame_beats(canvas)

    rules = [4] * 16
    return height, rules, beats + [next_frame_beat()]


def stall():
    """An edge row before a blank band, then a blank band before dense copper."""
    height = 44
    beats = []

    canvas = Canvas(height)
    canvas.rect(0, 1, 249, 3)
    for x in range(8, 64, 14):
        canvas.rect(x, 38, x + 5, 43)
    beats += frame_beats(canvas)

    canvas = Canvas(height)
    for x in range(0, 160, 8):
        canvas.rect(x, 32, x + 3, 43)
    beats += frame_beats(canvas)

    rules = [4] * 16
    return height, rules, beats


def small():
    """A tiny frame of a few traces."""
    height = 16
    canvas = Canvas(height)
    canvas.rect(10, 2, 12, 13)
    canvas.rect(16, 2, 21, 13)
    canvas.rect(40, 4, 70, 8)
    canvas.rect(40, 11, 70, 11)
    rules = [4, 3, 4, 3, 4, 3, 4, 3, 4, 3, 4, 3, 4, 3, 4, 3]
    return height, rules, frame_beats(canvas)


def wrap():
    """Frames of one to three lines, past frame number 63 and back to 0."""
    beats = []
    for number in range(65):
        canvas = Canvas(1 + (number % 7 == 0) + (number % 13 == 0))
        x = 17 * number
        canvas.rect(x, 0, x + 1 + number % 3, 0)
        beats += frame_beats(canvas)
    rules = [4] * 16
    return 0, rules, beats + [next_frame_beat()]


CASES = {
    "workload": workload,
    "geometry": geometry,
    "frames": frames,
    "stall": stall,
    "small": small,
    "wrap": wrap,
}


# FILES

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(directory, name, frame_height, rules, beats):
    result = model.check_stream(beats, frame_height, rules)
    records = sorted(result.records)
    info = [frame_height, len(beats), len(records), result.probes, result.drop_count] + rules
    base = os.path.join(directory, name)
    write_lines(base + ".stim.hex", [model.beat_word(beat) for beat in beats], 9)
    write_lines(base + ".expect.hex", records, 12)
    write_lines(base + ".info.hex", info, 8)
    return result, len(beats)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("names", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names:
        frame_height, rules, beats = CASES[name]()
        result, beat_count = write_case(arguments.out, name, frame_height, rules, beats)
        print(f"{name:10s} beats {beat_count:6d}  probes {result.probes:5d}  "
              f"records {len(result.records):5d}  drops {result.drop_count}")


if __name__ == "__main__":
    main()
