Top bank fences, read ports and clock plan
==========================================

``rpc-24`` and ``rpc-25`` took the top through placement, the clock tree
and global routing with three changes that ``signoff-rpc-2`` called for:
rows and an exclusive region beside each bank's pins, the read path's sixth
cycle in four read ports beside the banks, and a clock plan built to one
latency. Slack is at the slow corner with estimated parasitics, one corner
a session, and the partition's views come from ``probe-9``.

Fences
------

The first fences held every cell of the bank wrapper. Synthesis had merged
the eight banks' write data muxes into one set, since their inputs are the
same, so one cell drove ``din0[i]`` of all eight banks and the first fence
took 114 cells of every other bank::

    fence bank_1: 114 cells already in another fence

The bank wrapper now keeps its hierarchy. With routability-driven placement
the global placer then diverged twice, after inflating cells by 139% and
23%::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

and placement runs without the routability rounds; congestion is judged at
global routing. The legalizer then failed::

    [INFO DPL-0035]  wire9977
    [INFO DPL-0035] message limit (1000) reached. This message will no longer print.
    [ERROR DPL-0036] Detailed placement failed.

The repair had put over 1,000 repeaters on the Steiner paths of nets that
now reached the bands, straight over the banks, and their nearest rows were
the bands, closed to them. This is the failure of ``rpc-23`` at a larger
scale. Two changes followed:

* The fence holds only what must stand at the pins: the capture registers
  that load ``dout0`` and ``dout1``, their clock gates and the registers
  that enable them, 68 cells a bank. The collar muxes stay outside. In the
  fence each would have brought both its inputs, shared by all banks,
  through the channel mouths, where one output wire to the pin served
  before.
* Before every legalization, buffers on a bank's own nets that stand in its
  fence join it, and every other cell over a bank or partition, in a fence
  or in a channel's rowless middle is moved to the nearest point beside
  them (``flow/dalyra_rpc/fence_strays.tcl``). In ``rpc-25`` 433 buffers
  joined and 8,857 cells were moved.

The legalizer then crashed whenever the fences were regions and the tie
cells had their padding::

    Signal 11 received
     4# dpl::PlacementDRC::checkPadding(dpl::Node const*, ...)

It ran clean with either alone, so each legalization now runs twice: once
with the fences as regions and no padding, and once with the padding and no
regions, which moved cells 0.0 um on average and 28.5 um at most. A fence's
cells carry it as a property between stages.

Read ports
----------

The crossbar's arbitration is now four read ports, one for banks l and
l + 4, each with a region of 200 x 400 um in the gap beside the read channel
between its banks. At placement the top's own logic has +1.411 ns of setup
slack at ss, where ``rpc-14`` had -4.281 ns on the request path; the only
miss left is ``u_probe_2/scan_en`` (-0.303 ns), a port budget that the
repair after the tree meets.

Clock plan
----------

The first plan ran the trunks as a fishbone, one bar north and three
corridors, with each tap hanging from the nearest corridor buffer. The
corridor buffers drove several stubs each, and the taps were reached
between 2.3 and 6.1 ns, the trees below the largest regions (852 sinks)
added 2.5 ns more, and the latest group stood at 7.65 ns. Each tap and
partition pin now has a chain of its own, the regions have at most 200
sinks, and clock nets route on met3 to met5:

====================================  ========  ========  ========
figure, ss, estimated                 fishbone  chains,   chains,
                                                800 um    1,200 um
                                                on met3   met3-met5
====================================  ========  ========  ========
south partition pin                   3.96 ns   3.05 ns   2.32 ns
latest region tap's sinks, mean       7.63 ns   4.97 ns   4.34 ns
====================================  ========  ========  ========

A clkbuf_16 with its segment costs about 0.6 ps a micron at ss whatever
the segment's length, so the segments are as long as the slew allows.
After the tree the 36 groups (24 taps, 4 partition pins with the views'
2.564 ns, and the SRAM pins) lay between 1.68 and 4.89 ns, and 327 pad
cells at the taps brought them to 4.77 to 4.92 ns in three rounds. Hold in
core_clk is met after the tree (-0.01 ns at ff, estimated). The axi_clk
hold misses of up to -1.85 ns in the flow's two-corner session mix the
slow capture clock with the fast data, as the generated clock's latency
does with both corners loaded, and are judged by sign-off one corner at a
time.

``rpc-26``: global routing without overflow
-------------------------------------------

In ``rpc-25`` global routing still overflowed 1,066 after 30 rounds, nearly
all in the west half of the gap beside the west read ports. The placer had
packed each read port into the corner of its region nearest the banks, 80%
of the area of a 100 um bin, right where every net from the west strips
leaves the channels for the gap. ``rpc-26`` keeps the read port regions
100 um from the banks' side boxes and sets cells moved out of the keep-outs
4 um apart, and takes the views of ``probe-10``:

==========================  ==========  ==========
figure                      ``rpc-25``  ``rpc-26``
==========================  ==========  ==========
overflow after 5 rounds     1,620       392
overflow after 10 rounds    958         103
overflow after 15 rounds    781         24
final overflow              1,066       0
global routing time         10 min 49   1 min 54
setup at global route, ss   not run     -0.16 ns
==========================  ==========  ==========

::

    met1           1288934        266345           20.66%             0 /  0 /  0
    met2           1075911        206710           19.21%             0 /  0 /  0
    Total          3955193        695080           17.57%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:01:54

The repair before the tree still adds 17,000 buffers, more than the top's
own logic, and 8,760 cells are moved out of the banks and channels before
legalization: repair places repeaters on the Steiner path of a net straight
over the banks. The floorplan check on the placed database fails on 6 to 64
cells in each fence of banks 2 to 7, repair buffers on the chains to the
SRAMs' side pins that the padded second legalization moved back into the
side boxes.

Detailed routing of ``rpc-26`` ran on 6 threads, on ``probe-10``'s views,
so its layout cannot be signed off against the partition that is signed off
next. The violations after each round fell steadily, where ``rpc-19`` had
5,452 left after 12 rounds. All 24 rounds ran, in 76 minutes, and 56
violations were left (an earlier version of this record read the log at
round 13, while the router was still running)::

    32425 20512 19295 8276 5275 3500 2621 2310 1936 1692 844 666 398
    356 266 261 203 206 130 92 61 60 59 56 56

The routed repair then found 1,214 nets over an antenna rule, put 3,205
diodes on them and moved 1,322 cells for them, and its detailed routing
started again from 42,201 violations. It was stopped there, and the flow now
repairs antennas after global routing instead (``rpc-27``).

The routed database before that repair (``5_2_route_unrepaired.odb``) was
extracted with the kit's rules for ss and timed with the scan controls held
at 0, as sign-off's func mode holds them (a script of the session, not
committed)::

    func, ss: setup -0.882 ns (TNS -2.165), hold -0.771 ns (TNS -2.283)
    3,829 pins over the slew limit, 315 over the capacitance limit

The worst setup path without the case analysis starts at ``scan_mode``,
which the flow's SDC leaves free; with it, the worst hold path is
``pix_sof`` into ``u_writer.beat_sof`` (-0.771 ns), whose flop is clocked at
5.586 ns against the port budget's reference at 3.971 ns. The clock arrival
at the sinks, at ss, after the tree with estimated wires and after routing
with extracted wires:

==========================  ==================  ==================
sinks                       after the tree      routed, extracted
==========================  ==================  ==================
top registers (201)         4.075 to 5.283      4.334 to 5.871
strips (2,220)              4.205 to 4.803      4.119 to 5.523
bank wrappers (528)         3.503 to 5.102      3.577 to 5.760
read ports (416)            3.800 to 4.831      3.887 to 5.132
merger (446)                3.973 to 4.907      4.034 to 5.161
scanner (483)               3.925 to 4.864      4.039 to 5.081
clock gates (114)           3.397 to 4.493      3.504 to 5.019
SRAM clock pins (16)        not measured        3.639 to 4.860
partition clock pins (4)    2.314 to 2.408      2.191 to 2.372
==========================  ==================  ==================

The latest sinks are the AXI registers (``req_wdata``, ``s_axi_rdata``) at
5.87 ns, over the specification's 5.5 ns at the top alone. The group means
that the tree step reported (4.28 to 4.50 ns) hide a spread of up to 1.6 ns
inside each group, and routing adds up to 0.7 ns at the latest sinks while
the partition pins come out 0.1 ns earlier: the tree's wire estimate is not
uniform against the extracted wires, so balancing groups on it does not hold
after routing.

Long nets. Before repair, 1,685 signal nets of the placed top are longer
than 600 um (half perimeter): 550 from the read ports (mean 1,692 um), 425
from the strips (1,658 um), 504 from the bank wrappers (837 um), 61 from the
scanner (2,960 um) and 32 write data nets (3,686 um). These are the strip to
read port requests and returns and the bank data between the column and the
partitions, which the floorplan puts 1.5 to 3.5 mm apart, and the 17,000
repair buffers are their repeaters.

``probe-10`` and ``probe-11``: the partition with gate copies
-------------------------------------------------------------

``probe-10`` is the partition with its clock gates copied, one copy to 32
registers, and sink clusters of 24 over 60 um. Its view gives 2.564 ns of
tree latency, against 2.935 ns measured for ``probe-9``. Its whole sign-off
run (``signoff-probe-8``) failed two checks:

* gatesim: the strip's new lane assertion fired before the first reset in
  the netlist runs that start every flop at 1, since the synchronized reset
  still read high. The assertion now waits for a reset.
* clocks: port skew 0.446 ns at ss (at most 0.3, ``u_report_queue``'s
  ``ready_seen`` at 2.129 ns against a mean of 2.576 ns) and 211 ps of clock
  slew at tt on 5 pins (at most 150). Both sit on leaf nets of 15 registers
  over 170 um that the sink clustering left without a leaf buffer.

``probe-11`` builds the tree again with the gate copies and the stock sink
clustering, which ``probe-9`` passed with. Its detailed routing was first
stopped to free the machine, and a resumed repair from the saved routed
database stopped with DRT-1010 (non-orthogonal wires on 19 nets whose pins
the repair had moved), so the route stage ran again from global routing on
8 threads: 64 minutes, no violation, then three rounds of routed repair (22
cells, then 4, then none). Its whole sign-off run (``signoff-probe-9``,
``probe-11_signoff.txt`` in this folder) ends SIGNOFF PASS with 28 checks:

==========================  ==================
figure                      ``probe-11``
==========================  ==================
setup slack, ss             +2.626 ns
hold slack                  +0.100 ns
tree latency, ss            2.657 ns mean
port skew, ss               0.282 ns (at most 0.3)
clock slew, tt              128.4 ps (at most 150)
cell area                   238,631 um2
power at the workload       22.97 mW
==========================  ==================

The tree's mean latency is 2.657 ns at ss, 0.057 ns over the 2.6 ns that
the Clock plan section of the specification budgets for the partition
segment, against 2.564 ns for ``probe-10``, whose clustering made it shorter
but left leaf nets unbuffered.
The first abstract step after this run wrote no views: make kept the old
date of the routed database, which an earlier run had left, and took the
old views as current. The stage databases now have empty recipes, so that
make reads their dates again.

The placed top of ``rpc-26`` (``dalyra_rpc_place.png`` in this folder) shows
the read ports in the gap beside the read channels and the cells set out
along the banks' edges.

``rpc-27``: the top on ``probe-11``'s views
--------------------------------------------

``rpc-27`` is the top of commit ``d8cd3a2`` on the signed-off partition's
views, with the fences held free in the padded legalization and the antenna
repair moved to global routing.

* Global placement diverged (GPL-0307, at its 240th round) at 8 threads and
  again at 4. With ``MAX_PLACE_STEP_COEF`` 1.03 in place of the stock 1.05
  it converged in 820 rounds (87 s, 8 threads). The first start, which
  still read ``probe-10``'s views because make had kept the partition's old
  views (see ``probe-11`` above), had placed with the stock step and was
  stopped.
* Placement: setup +0.657 ns at ss (top logic +2.040 ns), hold +0.347 ns;
  16,746 repair buffers in 3,944 nets; 387 buffers joined their fences and
  8,871 cells were set out of banks, fences and channels. No cell of other
  logic is left in a fence (``bank fences: 0 cells of other logic in the
  fences after legalization``). ``dalyra_rpc_place.png`` in this folder is
  this placement.
* Clock tree: six balance rounds and 275 pad cells took the 36 groups to
  4.500 to 4.645 ns mean at ss (estimated).
* Global routing ended 30 extra rounds with 291 overflow (met3 155, met4
  86), 56 of the 82 overflowing tiles at x 1,600 to 1,800 um, y 1,000 to
  1,200 um: the mouth of the port 0 channel beside bank 4, where ``rpc-19``
  also crowded and ``rpc-26`` had none. The antenna repair then found 2,181
  nets, put in 3,118 diodes and stopped in its incremental routing of 3,461
  nets with GRT-0232 (congestion too high), so the stage wrote no database.
  The stage now repairs antennas only where global routing left no overflow,
  and leaves them to the routed repair otherwise.

The floorplan check fails on ``rpc-27``'s placed database (68, 36, 9 and 7
cells of other logic in the fences of banks 2, 3, 6 and 7) although the
fence legalization reported none: the stock placement improvement that
follows the legalization (``improve_placement``) swaps cells across the
fences, which by then are only a property. The legalization of the tree
stage sets them out again, and the check passes on the database after
global routing. The flow now leaves the improvement out at the top
(``ENABLE_DPO`` = 0); no run has placed with that yet.

With no antenna repair before it, the detailed routing of ``rpc-27`` (8
threads) fell over its first 11 rounds as ``rpc-26``'s had::

    29443 18294 16867 6423 4111 3264 2718 2138 1886 1648 1073

Its rounds took 4 to 5 minutes up to the 8th, then 7, 10 and 18 minutes, with
the load falling to one thread. The router's report after the 11th round
puts 999 of the 1,073 violations at x 1,600 to 1,800 um, y 1,000 to
1,200 um, the tile of the global routing's overflow at the port 0 channel
mouth beside bank 4, and 74 just south of it, so one worker routes that
spot while the others wait. It had not ended when this record was written, so ``rpc-27``
has no routed figure here.
