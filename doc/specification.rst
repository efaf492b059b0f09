Dalyra-RPC specification
========================

Dalyra-RPC checks copper widths and spacings on a binary line-scan image of a
printed circuit board. Pixels arrive 32 to a beat. They are held in a line
buffer of 32 rows in eight SRAM banks, and an edge scanner finds every copper
pixel that has a non-copper 4-neighbor. Each such edge pixel becomes a probe,
dealt round-robin to four hardened probe partitions. A partition fetches the
25 x 25 neighborhood of the probe through four read lanes, steps rays outward in
16 directions to a reach of 12 pixels, pairs opposite rays into a width and a
gap, and compares them with per-axis minimums. Violations leave as 48-bit
records. Rules and memory BIST are reached over AXI4-Lite. Ports, registers and
the record format are in the interface note.

Levels and names
----------------

==========================================  ==========================================
item                                        name
==========================================  ==========================================
top level                                   ``dalyra_rpc``
partition, hardened once and placed four    ``dalyra_probe``
times
partition instances                         ``u_probe_0`` (north-west), ``u_probe_1``
                                            (south-west), ``u_probe_2`` (north-east),
                                            ``u_probe_3`` (south-east)
bank wrappers                               ``u_bank_0`` to ``u_bank_7``
SRAM macro                                  ``sky130_sram_2kbyte_1rw1r_32x512_8``,
                                            683.1 x 416.54 um
clocks                                      ``core_clk`` (both levels), ``axi_clk``
                                            (top only)
modes                                       ``func``, ``mbist``, ``shift`` at the top;
                                            ``func``, ``shift`` in the partition
sizing parameter                            ``RAY_UNITS``, 8 to 16
==========================================  ==========================================

Line buffer
-----------

Lines are numbered by a free-running line counter L, so a new frame follows
the old one without a gap. Line L is kept in row slot s = L mod 32, which is
bank s mod 8 at address (s div 8) x 128 + w for word w. The writer takes one
beat a cycle and writes it through port 0 of the line's bank. A line is
complete when its 128th beat is written, or early at the next ``pix_sol``,
which also sets ``STATUS.line_error``. The words past its last beat keep what
the slot held before, line L - 32.

The slot guard. The oldest needed line N is the least of

* the scanner's current line less 12, and
* for every probe that has been dealt and whose partition has not yet
  reported ``stat_done``, its center line less 12.

Edge pixels that the scanner has marked but not yet dealt belong to its current
line, so the first term covers them. The writer may start line w only while
w <= N + 31, and it holds ``pix_ready`` low otherwise. Line w overwrites line
w - 32, so every line from N upward stays intact until it is released. The
center less 12 is needed because a probe reads the twelve rows above its center.
``pix_ready`` is registered, so at each edge the writer decides on the beat
that it admits at the next. Two line starts can come before that beat: the
beat in its input register, and a beat with ``pix_sol`` or ``pix_sof`` taken at
the same edge. The writer admits the next beat only while the line that it may
start, the next line number plus those starts, is at most N + 31, for the
scanner's term and for every probe's term. It therefore drops ``pix_ready`` as
soon as line N + 31 has been started, may stop with line N + 31 begun but not
filled, and never starts line N + 32. A beat with ``pix_sol`` taken while the
writer drops lines counts as a start as well, which only makes it more
cautious. Short of the guard, beats within a line never lower ``pix_ready``.

Frames
------

A beat with ``pix_sof`` starts a frame and a line. A frame ends after
``FRAME_HEIGHT`` lines, or at the next ``pix_sof``, whichever is first. Lines
past the height are dropped and counted until the next ``pix_sof``. After a core
reset, and after MBIST, the writer drops beats until ``pix_sof``. A frame that
has not reached its height waits for the next ``pix_sof`` before its last
twelve rows are scanned.

A pixel is inside the frame when 0 <= x <= 4095 and its line belongs to the
frame. Pixels outside are space for the scanner and for the exposure tests
below. The scanner knows, for each line that it scans, how many lines above and
below it lie in the same frame, up to 12, and passes both counts with every
probe. A probe issues no read for a row or word outside the frame, so it never
reads a slot that the next frame is filling.

Edge scanner
------------

The scanner takes the lines of a frame in order. It starts line c only when
lines c + 1 to c + 12 are complete or lie outside the frame. For each word w of
line c, from 0 to 127, it reads word w of lines c - 1, c and c + 1 through port 0
of their three banks in one cycle, and keeps the neighboring words of line c.
A pixel (x, c) is an edge pixel when it is copper and at least one of
(x - 1, c), (x + 1, c), (x, c - 1) and (x, c + 1) is space or outside.

The writer has priority on port 0. In a cycle where it writes one of the three
banks, the scanner waits. Edge pixels are dealt in line order and, within a
line, in order of x. Probe n after reset goes to partition n mod 4, and the
scanner waits for that partition's strip buffer if it is full.

Probe
-----

A probe is centered on an edge pixel (x, y). Window offsets are (u, v) with
u, v in -12..12, for the pixel (x + u, y + v). The partition reads lines y - a
to y + b, where a and b are ``edge_above`` and ``edge_below``, and in each the
words that hold columns max(x - 12, 0) to min(x + 12, 4095), one or two words a
line.

Directions. Direction r (0 to 15) points at r x 22.5 degrees, measured from
east (+x) toward south (+y). Step k (1 to 12) of ray r is at the offset given
below, with m(k) = round(k x tan 22.5 degrees), which is 0, 1, 1, 2, 2, 2, 3, 3,
4, 4, 5, 5 for k = 1 to 12.

===  ===========  ===  ===========  ===  ===========  ===  ===========
r    offset       r    offset       r    offset       r    offset
===  ===========  ===  ===========  ===  ===========  ===  ===========
0    (k, 0)       4    (0, k)       8    (-k, 0)      12   (0, -k)
1    (k, m(k))    5    (-m(k), k)   9    (-k, -m(k))  13   (m(k), -k)
2    (k, k)       6    (-k, k)      10   (-k, -k)     14   (k, -k)
3    (m(k), k)    7    (-k, m(k))   11   (-m(k), -k)  15   (k, -m(k))
===  ===========  ===  ===========  ===  ===========  ===  ===========

Axis d (0 to 7) is the pair of rays d and d + 8. The four sides of a pixel are
directions 0 (east), 4 (south), 8 (west) and 12 (north). A pixel is exposed on a
side when the neighbor on that side is space or outside the frame. A neighbor
outside the 25 x 25 window counts as copper for this test. Sides s and s + 8
are opposite.

Axis selection. Let S be the center's exposed sides and n the sum of their unit
vectors.

* If n is not zero, its direction is one of 0, 2, 4, ..., 14. Axis d is
  measured when d or d + 8 lies within two steps (45 degrees) of it.
* If n is zero (two opposite sides exposed, or all four), axis d is measured
  when d or d + 8 lies within two steps of any side in S.

The rule keeps chords across a convex corner out of the width check, and the
second case keeps one-pixel lines and isolated pixels, whose normal cancels, in
it.

Ray walk. A ray steps through k = 1 to 12. It first counts a, the run of copper
pixels from step 1. The first space pixel ends that run (``found_a``), and the
ray then counts b, the run of space pixels, until a copper pixel (``found_b``).
A pixel outside the frame ends the ray, and the run in progress is not found.
A run still going at step 12 is not found. The near end of the ray is the
pixel at step a (the center when a = 0), and its far end is the pixel at step
a + b + 1.

Measurements on a measured axis d, with rays r = d and r' = d + 8:

* Width. When ``found_a`` holds on both rays, W = a(r) + a(r') + 1. It is
  accepted when the near ends of the two rays have a pair of opposite exposed
  sides.
* Gap. On each ray q of r and r', when ``found_a`` holds with a(q) = 0 and
  ``found_b`` holds, G = b(q). It is accepted when the center and the far end of
  q have a pair of opposite exposed sides.

Details that follow from these rules:

* Opposite exposed sides means some side s exposed on the first pixel and
  s + 8 on the second. Both may be the same pixel, such as the center when
  a = 0 on both rays.
* b counts from the first space pixel, so a found gap is at least 1.
* If step 12 is space while a is counting, ``found_a`` holds and ``found_b``
  does not. If step 12 is copper while b is counting, ``found_b`` holds.
* An outside pixel met during run b leaves ``found_a`` as it was, so the width
  can still be measured.
* The window test comes first: a neighbor beyond the window counts as copper
  even where it is also outside the frame.
* Beats before the first ``pix_sof`` are dropped and not counted. Each line
  start after a frame reached its height adds one to ``DROP_COUNT``, and the
  ``pix_sof`` that ends the drop adds nothing.
* A frame that reaches its height ends at the 128th beat of its last line.

The acceptance test keeps out chords that end on an edge of the same copper
shape running along the ray, as at inside corners and at the pixels next to an
outside corner. An accepted width below ``RULE[2d]`` gives a width record with
dir = d. An accepted gap below ``RULE[2d + 1]`` gives a gap record with dir = q.

Pipeline
--------

Read path, in core edges from the partition's request register:

======  ==========  =========================================================
edge    where       what
======  ==========  =========================================================
0       partition   lane request register drives ``lane_req_*``
1       top strip   lane request buffer, two entries, registered ready
2       centre gap  bank-side lane buffer beside banks l and l + 4, two
                    entries, registered ready back to the strip
2 to 3  centre gap  per-bank round robin over the four bank-side buffers that
                    reach the bank, address mux, collar mux, SRAM ``addr1``
                    and ``csb1``
3 to 4  bank        SRAM read, with ``dout1`` after the falling edge, captured
                    in the bank read register at edge 4
4 to 5  top         return mux, two banks into each lane, to the lane return
                    register beside the partition
6       partition   return register behind ``lane_ret_*``
======  ==========  =========================================================

Without contention a read takes exactly six cycles, from edge 0 to edge 6, and
a lane issues one read every cycle. A partition counts a read as outstanding
from edge 0 to edge 7, so its limit of eight leaves an uncontended lane at
full rate.

Paths between a strip and the bank column run one way, from a register to a
register. The request crosses from edge 1 to edge 2, and the ready of the
bank-side buffer, which is a flop, crosses back in a cycle of its own. The
round robin, the address mux and the SRAM pins stay beside the banks.

A request that loses arbitration waits in its bank-side buffer. When that
buffer is full the strip's buffer fills, and then ``lane_req_ready`` falls.
Each buffer takes a transfer only in a cycle in which its registered ready is
high, so a request moves on once and is never lost, and the partition sees a
later return. While ``collar_select`` is high the round robin grants nothing,
and MBIST switches the collars only when the lane buffers at both ends are
empty. The bank-side buffers stand before the collar mux, so MBIST drives the
SRAM pins as before, and in ``scan_mode`` the collar still holds both chip
selects high.

Clocks, resets and modes
------------------------

``core_clk`` has a period of 12.0 ns. ``axi_clk`` is ``core_clk`` gated by a
clock-gate wrapper whose enable is ``axi_clk_phase``, with no register in
between, and whose test enable is ``scan_mode``. The gate's latch takes the
phase while ``core_clk`` is low, so the gated clock rises at exactly the core
edge at which the master's ``axi_clk`` rises. It is high for 6 ns of every
24 ns. The AXI slave is the only logic on ``axi_clk``. Core-side registers take
an AXI request at one core edge only, qualified by ``axi_clk_phase``.

Each reset has a synchronizer wrapper of two stages on its own clock, which
synchronizes both assertion and release. The synchronized reset drives the
asynchronous clear of the domain's registers, so that both edges of every
reset are timed by STA as recovery and removal checks. In ``scan_mode`` the
wrapper passes its pin straight through, because both of its flops sit on a
scan chain and shifting through them would otherwise reset the domain. The
tester holds both reset pins high during shift and capture.

==========  =============================  ============================  ==========================
mode        clocks                         held by case analysis         timed
==========  =============================  ============================  ==========================
``func``    core_clk 12.0, axi_clk 24.0    ``scan_en`` 0, ``scan_mode``  every functional path,
                                           0                             the collar select paths,
                                                                         every port budget
``mbist``   core_clk 12.0, axi_clk 24.0    ``scan_en`` 0, ``scan_mode``  MBIST controller through
                                           0, collar select 1            the collars, AXI status
``shift``   core_clk 50.0                  ``scan_en`` 1, ``scan_mode``  scan chains and ports
                                           1, ``core_rst_n`` 1,
                                           ``axi_rst_n`` 1
==========  =============================  ============================  ==========================

Clock plan
----------

Every flop, clock gate and SRAM clock pin, in both levels, is balanced to one
latency at ss, about 4.9 ns, so that flat hold holds across the partition edge
and the port registers on both sides of it sit within the skew that the port
budgets leave. The cap is 5.5 ns at every sink. The partitions set the
target: their pins are the farthest sinks from the root, and their own tree
follows. The budget by segment, at ss, for the mean of a segment's sinks:

=========================================  ========  =========================
segment                                    budget    how
=========================================  ========  =========================
``core_clk`` pin to the first trunk        0.7 ns    root buffer at the pin,
segment                                              head buffers beside it
trunk to a partition's clock pin           1.7 ns    one clkbuf_16 a segment of
                                                     up to 1,200 um, about
                                                     0.6 ps a micron
partition pin to its registers             2.6 ns    the partition's own tree,
                                                     gates copied beside their
                                                     registers, 2.9 ns at the
                                                     latest register
trunk to a region or bank tap              up to     as above, then pad cells
                                           3.4 ns    at the tap to the target
region tap to its registers                1.5 ns    tree below the tap, at
                                                     most 200 sinks a region
bank tap to its capture registers and      1.0 ns    tap, gate copy, registers
SRAM clock pins
=========================================  ========  =========================

The latest sinks are the partitions' registers farthest from their pins, at
2.4 + 2.9 = 5.3 ns, which leaves 0.2 ns under the cap.

The root buffer at the mid-north pin drives a row of head buffers beside it,
and each head the first buffers of up to four chains. Every tap and every
partition pin has a chain of its own, so no trunk buffer drives more than
one segment, and the partitions' chains start at the root itself. A chain
runs level through the north region to the corridor nearest its end (the
west strip, the centre gap or the east strip), down the corridor and level
again to its end. Clock nets route on met3 to met5, and the estimates
before routing assume those layers. The top's registers are split into
regions of at most 200 sinks, each with a tap at its centre and each within
one of the areas that have rows (the west strip, the centre gap, the east
strip, north and south of the column), and the tree builder builds only the
trees below those taps. A clock gate with registers in two areas is copied
into each. Each side of a bank has taps of at most 4 sinks in its fence. Clock gates with more than 32 registers are copied, each copy
beside its own group, so that a gated register sits one gate below its tap.
A capture gate, whose registers stand along 390 um of its SRAM's edge, is
copied for every 8 registers.
The AXI clock gate keeps one instance, because ``axi_clk`` is created on its
output. After the tree every group's mean latency is measured, and a group
that arrives early gets pad cells at its tap (a partition's ahead of the
trunk buffer that drives its pin), as many as its lead holds at about
0.16 ns each, until all groups agree within 0.15 ns or none is early by a
whole pad. No delay stands ahead of the whole tree.

Memories
--------

Each bank wrapper holds one ``sky130_sram_2kbyte_1rw1r_32x512_8``, its MBIST
collar and the read capture registers of both ports. Port 0 (read-write) serves
the writer, the scanner and MBIST, and port 1 (read) serves the crossbar and
MBIST. The collar muxes sit on address, write data, chip selects, write enable
and mask only. Read data of each port goes straight into its capture register,
which loads only at the edge after a read on that port, so it never takes the
undefined output of a cycle without a read. The MBIST comparator reads the
capture registers. In ``scan_mode`` the collar holds both chip selects high, so
shifting never writes a bank. No cycle reads one port and writes the other at
the same address, and an assertion in the bank wrapper checks it.

The kit ships typical timing only. The plan takes clock-to-``dout`` at ss of
1.1 ns (0.53 ns typical times 2.1, the ratio of the kit's cells between ss and
typical). Read data then arrives 7.1 ns after the rising edge and leaves about
4.5 ns to the capture register, less setup and uncertainty. Every SRAM figure
is an estimate, and sign-off derates the macro by 10%.

Test
----

Every flip-flop is a scan flop. Clock gates are ``sky130_fd_sc_hd__sdlclkp_4``
cells whose test enable is ``scan_en`` or ``scan_mode``. A chain holds at most
1,400 flops, the tester's channel depth, and chains stay inside each partition
instance. A partition has 4,330 flops after synthesis, so it needs four chains
of about 1,080. The top's own logic has about 4,500 flops with the bank-side
lane buffers, more than three chains hold, so it has four chains of about
1,120. With four partitions that is 20 chains at the top. ``scan_in[3:0]`` are
the top's own chains, because the flow's chain stitcher numbers a level's
chains from bit 0, and ``scan_in[19:4]`` the partitions', four each in
partition order.

MBIST is one controller at the top with a collar on every bank. All banks run
in parallel, and every read operation reads the same address on both ports in
the same cycle. March C- over 512 words is 10 x 512 = 5,120 operations. With
four cycles to settle, one cycle of chip selects high on each side of the
switch, and the read pipeline, a pass from an idle design takes 5,136 cycles
in the testbench, under the limit of 6,000. A separate pass for port 1 would
take 15N = 7,680 cycles, which is why both ports read together.

Sizes and margins
-----------------

Throughput. A probe reads at most 25 rows of two words, 50 reads. The eight
read ports give 8 words a cycle, so the line buffer bounds the design at about
6.3 cycles a probe. Each partition has four lanes, and lane l takes the rows
whose slot is l mod 4, at most 7 rows or 14 reads, so a partition needs at least
14 cycles a probe for its fetch. The target of 32 cycles a probe for the four
partitions together, at ``RAY_UNITS`` = 8, gives each partition 128 cycles. A
probe then takes two passes of 12 steps, and the next probe is fetched while
the rays walk the current one. The sixth cycle of the read path leaves a lane
at one read a cycle and only delays the last word of each window, so it costs a
partition at most one cycle a probe, a quarter of a cycle for the four
together.

Line buffer. The scanner needs lines c - 12 to c + 12, and the writer may run
to N + 31, which is c + 19 when no probe is waiting. The writer can therefore
be seven lines ahead of what the scanner needs before it stalls, which covers
the loss on port 0 when writer and scanner meet. Blank lines at full input
rate then pass at the scanner's pace: 135.0 cycles a line once the writer
meets the guard, in the bench's ``test=frames`` run.

``RAY_UNITS``. The first synthesis gave 19,394 cells a partition with 16 ray
units and 18,772 with 8. The plan's estimate is 18,000, so ``RAY_UNITS`` is 8.

Floorplan
---------

Partition. A rectangle 1.5 tall by 1 wide at 50% starting utilization, routed
on met1 to met4 with its grid on met4 and its supply pins on met4. The
synthesized area of 172,991 um2 grows to about 200,100 um2 with scan flops, so
the core is 517 x 781 um. Every signal port is on the east edge on met3, in the
order that the top's strip meets them: lanes 0 to 3, then edges, reports,
rules, status and scan, with ``core_clk`` and ``core_rst_n`` at the middle of
the edge.

Top. The banks stand in a central column two wide and four tall. The west
column is R0 and the east column MY, so the port-1 address pins on the SRAM's
east edge face the centre gap. Rows alternate R0 and MX from the south, so the
``dout1`` edges of rows 0 and 1 face one read channel and those of rows 2 and
3 another. Port 0 of rows 1 and 2 shares the middle channel. The partitions
stand in two stacks beside the column, 30 um apart and centered on its height,
the west pair R0 and the east pair MY, so that every partition's port edge
faces the column. The strip of top logic beside each port edge holds its lane
buffers and port registers. Pixel input, writer and scanner are north of the
column's middle, and merger, AXI slave and MBIST controller south of it.

The widths come from routing, because only the strips and the centre gap
carry vertical wires past the column, and about 1,300 nets cross its middle.
The floorplan script prints them with the derivation:

================  ========  ==================================================
corridor          width     reason
================  ========  ==================================================
strip             361.1 um  strip logic beside 791.5 um of port edge
centre gap        690.0 um  100 route tiles: 990 nets crossed the gap's middle
                            against 1,260 vertical tracks at 70 tiles
read channel      100.0 um  ``dout1`` of two banks and the return wires
port 0 channel    180.0 um  port 0 of two banks and the wires between the
                            partition stacks and the gap
================  ========  ==================================================

Each bank wrapper's cells (the collar muxes, both capture registers and their
clock gates) stand in an exclusive region of rows beside the SRAM pins. The
region is a band of 8 rows along the port 0 edge, a band of 6 rows along the
``dout1`` edge, and boxes 25 um wide beside the side-edge pins (``addr0[8:2]``,
``csb0``, ``web0`` and ``clk0`` on one side, ``addr1[6:2]`` and ``csb1`` on
the other). Each capture register stands in the band along its SRAM data
pin's edge, its D pin within about 12 um of the pin, and is held there from
before global placement, since the SRAM's view allows its data outputs
27.56 fF. Between the bands the channels have no rows and carry wires only,
because cells there were joined by buffers straight over the neighboring bank.
A buffer that repair or the tree inserts on a bank's own net, inside its
region, joins the region. Repeaters of other nets stay outside it.

Each read port, the bank-side lane buffers, round robins and return muxes of
banks l and l + 4, stands in a region of the centre gap level with the read
channel between them, since the placer is not timing driven and would draw it
toward the strips. The region keeps 100 um from the banks' side boxes, where
the nets from the strips leave the channels for the gap. The scanner has a
region in the gap at the port 0 channel, where it meets the port 0 registers
of all eight banks, and the merger one south of the column near its pins. The
placer keeps other cells out of a region's box, so the scanner's box is
260 um wide, centred in the 690 um gap, and leaves the writer and the line
control about 200 um on either side.

The top routes met1 to met5, with its grid on met4 and met5 and macro grids
joining the SRAM and partition supply pins.

Top utilization counts standard cells, taps, banks and partitions by their
outlines over the core, as the flow's ``CORE_UTILIZATION`` does. The floorplan
script derives the core from the synthesized top and the macro outlines for
45%, and prints the derivation.
