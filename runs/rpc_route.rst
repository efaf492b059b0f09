Top global routing
==================

``rpc-9`` took the top of ``rpc-8`` through its clock tree and into global
routing, ``rpc-10`` placed the same floorplan again on a new machine for a
measurement of its congestion, and ``rpc-11`` to ``rpc-14`` are the runs that
followed from it. Slack is at the slow corner with estimated parasitics, one corner a
session.

``rpc-9``: global routing that did not converge
-----------------------------------------------

Global routing with met1 to met5 adjusted by 0.45, 0.25, 0.15, 0.1 and 0.1,
30 rounds and ``-allow_congestion`` ran for 4 h 25 min and had not finished,
so it was stopped at about 5,400 overflowing tiles. The congestion report of
an earlier round summed 20,647 of overflow, between x 1,400 and 2,200 um (the
centre gap at 1,583 to 1,997 um and the bank edges facing it) and y 800 to
1,800 um. Placement's repair had added 17,851 buffers on 5,636 nets, 6,400 of
them wire buffers in the gap. After the clock tree: setup -0.00 ns and hold
+0.10 ns at ss; top registers 6.56 ns and partition registers 6.48 ns mean
latency.

``rpc-10``: the same floorplan, measured
----------------------------------------

``make rpc-place`` and then ``make rpc-congestion`` (``flow/dalyra_rpc/
congestion.tcl``: 15 rounds, the platform's adjustment of 0.2 on every layer)
on the placed top, views from the partition's clock tree (``probe-7``)::

    [INFO RSZ-0034] Found 5037 slew violations.
    [INFO RSZ-0036] Found 1429 capacitance violations.
    [INFO RSZ-0038] Inserted 16721 buffers in 4394 nets.

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1           1380200        277354           20.10%             4 /  1 / 408
    met2           1135304        253288           22.31%             1 /  5 / 540
    met3            852218        114199           13.40%             4 /  1 / 380
    met4            523983         51096            9.75%             0 /  3 / 148
    met5            114932         10901            9.48%             2 /  0 / 26
    Total          4006637        706838           17.64%            11 / 10 / 1502
    [INFO GRT-0303] Global routing runtime = 00:03:57

With 0.2 on met1 the same placement overflowed 1,502 after 15 rounds in
4 minutes, where ``rpc-9`` with 0.45 on met1 did not converge in four hours.
``scripts/congestion_map.py`` sums the report over 200 um bins. Two thirds of
the overflow lies in the row of bins from 1,200 to 1,400 um, the height of
the port 0 channel (1,249 to 1,371 um) and of the 30 um gap between the
partitions of each stack::

    overflow by 200 um bin (x across, y up):
      1400      0     0     0     0     1     0     0    53    12     4    28     0     0     2
      1200      0     0     0     0    84     0     0   177   227   277    92     0     0   214
      1000      0     0     0     0    42     0     0    53     8     1     8     0     0   159
            0   200   400   600   800  1000  1200  1400  1600  1800  2000  2200  2400  2600

Horizontal and vertical overflow were about even (813 and 689). Slack at
placement, slow corner: setup -3.674 ns (TNS -14.279 ns), the worst path
from strip 2's ``report_valid`` through the merger's arbitration to strip 0's
``rpt_ready``, 26 wire buffers long.

Fixes for ``rpc-11``
--------------------

* met1 is adjusted by 0.25 in the flow's global routing, as in the
  partition, which routed clean with it.
* The port 0 channel is 180 um (from 120 um) and the centre gap 70 tiles,
  483 um (from 414 um). The core is lower, 2,559.52 um, and keeps 45%
  utilization.
* The merger holds each partition's report in a slot of its own, and a
  strip's ready is that slot's empty flag, a register. No path runs from one
  strip through the merger to another.

``rpc-11`` to ``rpc-13``
------------------------

Each was judged after placement, by its slack and by the same congestion
look (15 rounds, 0.2 on every layer), and the cause of each miss went into
the next run.

==========  =================================  ===========  ==========  ==========
run         change                             setup (ss)   overflow    wire
==========  =================================  ===========  ==========  ==========
``rpc-10``  as ``rpc-9``                       -3.674 ns    1,502       5.61 m
``rpc-11``  port 0 channel 180 um, gap 483 um  -6.477 ns    734         5.30 m
            merger slots
``rpc-12``  merger region                      -0.069 ns    1,172       5.81 m
``rpc-13``  gap 690 um                         -14.012 ns   647         7.00 m
==========  =================================  ===========  ==========  ==========

* ``rpc-11``: the merger's new slots followed their strips, and its
  arbitration crossed the die twice (``u_merger.store[3][22]``, -6.477 ns).
  The merger keeps its hierarchy now and is held to a region 600 um wide south
  of the gap, near its pins.
* ``rpc-12``: timing met but for one endpoint. The flow's own global routing
  (adjustments 0.25, 0.25, 0.15, 0.1, 0.1; after the clock tree and 708 hold
  buffers) stood at 5,104, 4,549 and 3,914 after 5, 10 and 15 rounds, all in
  the gap and at its bank edges between 1,000 and 1,400 um. About 990 nets
  cross the gap's middle there, against about 1,260 vertical tracks on met2
  and met4. It was stopped, and the gap went to 100 tiles, 690 um, with the
  core 2,420.80 um high to keep 45%.
* ``rpc-13``: the overflow halved, nearly all vertical in the gap at the port
  0 channel's height, but the scanner's three 8:1 multiplexers over the banks'
  port 0 registers were strung from bank to bank along the column
  (``u_scanner.held_vertical[11]``, -14.012 ns, five gates 2 to 3 mm apart).
  The scanner keeps its hierarchy now and is held to a region of 480 x 600 um
  in the gap at the port 0 channel (``rpc-14``).

``rpc-14`` and ``rpc-15``: the clock nets' spacing rule
-------------------------------------------------------

``rpc-14`` placed at -4.281 ns (strip 0's lane 1 request buffer, behind the
crossbar's grant); the repair after the clock tree left -1.014 ns at
``u_probe_2/scan_en`` alone, and hold at +0.021 ns after 1,284 hold buffers.
Its global routing stood at 3,062, 2,744, 2,220, 1,286 and 2,630 after 5, 10,
15, 20 and 25 rounds. After the 30th it wrote::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__3524_
    [INFO GRT-0102] Start extra iteration 1/30

and began its 30 rounds again. The tree builder had given the root nets of
the gated trees a double-spacing rule, and the router drops it one net at a
time, each followed by a new series of rounds. With about seventy gated
trees this is how ``rpc-9`` spent four hours without finishing. ``rpc-15``
builds the same tree with ``-apply_ndr none``.

``rpc-16`` to ``rpc-18``: the stock global routing stage
--------------------------------------------------------

After ``rpc-15``'s routing the stock stage began its repair with global-route
parasitics, at four minutes a thousand nets of 37,362; it was stopped and
skipped. With 20 rounds instead of 30 (``rpc-16``) the final overflow was
8,917, so the rounds stay at 30. With the repair skipped (``rpc-17``), the
stage still routes the nets of its power recovery with ``global_route
-end_incremental``, which stops on any overflow left::

    [WARNING GRT-0115] Global routing finished with congestion.
    [ERROR GRT-0116] Global routing finished with congestion.

``rpc-18`` runs ``flow/dalyra_rpc/grt_stage.tcl``, which writes the same
database and guides without the stock stage's repairs; the routed repair
after detailed routing does that work against extracted wires.

``rpc-18``: detailed routing, not finished
------------------------------------------

Global routing by ``grt_stage.tcl`` ended as ``rpc-15``'s had, 1,824
overflowing tiles after 30 rounds in 18 minutes. Detailed routing then ran on
10 threads, about four minutes a round. Violations after each round::

    40596 27066 25741 15527 13177 11655 10727 9559

The report after round 5 (11,655: 9,231 shorts and 2,394 spacing, 6,553 of
them on met1 and 3,507 on met2) puts them where global routing overflowed,
in the band from 1,000 to 1,200 um: the gap's west half beside bank 4
(5,271 in the 200 um square from x 1,600 um), the west edge of bank 5 (1,334)
and the outer edges of banks 4 and 5 (1,859 and 405). That band holds the
top corners of the row 1 banks, which are mirrored, so that their port 1
address pins (gap side), port 0 address and control pins (outer side) and
port 0 data (top edge) all meet the port 0 channel there. The session ended
with detailed routing still running, so the top has no routed database yet.

``rpc-20`` and ``rpc-21``: the repeaters at the channel mouths
--------------------------------------------------------------

Detailed routing's worst band lies in the 75 um of the gap beside bank 4.
Cell area there, in 25 um bins from the placed database of ``rpc-18``, covers
85 to 105% of each bin from y 950 to 1,325 um, against 20 to 40% in the
gap's middle. Most of those cells are repeaters (``wire*``, 16,180 in the
design): repair_design puts one on a long net at each side of a bank that the
net crosses, and the channels between banks have no rows, so every repeater
of a net through the port 0 channel is legalized at one of its two mouths.
The same piles stand beside bank 5 and at the outer edges of both banks.

Two cures were tried on ``rpc-18``'s global placement, each judged by the
congestion look (``flow/dalyra_rpc/congestion.tcl``, 15 rounds) on the placed
database:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed setup WNS (ns)
     - Overflow, congestion look
   * - ``rpc-18``
     - none
     - -4.281
     - 336
   * - ``rpc-20``
     - repeaters taken up and placed again by an incremental global placement
     - -12.294
     - not run
   * - ``rpc-21``
     - four sites of padding on each repeater for the placement's legalization
     - -4.139
     - 517
   * - ``rpc-22``
     - rows kept in the channels between banks
     - -3.166
     - 1,741
   * - ``rpc-23``
     - rows kept in 20 um bands along the banks' edges in each channel
     - not placed
     - not run

``rpc-20`` spread the repeaters evenly over the die, far from their nets; a
second repair_design then added 11,994 more (first try: with every cell
placed, the incremental placement did nothing, GPL-0156). ``rpc-21`` brought
the mouth bins to 50 to 88% of their area, but the overflow beside bank 4 rose
from 95 to 333 in the 200 um square from x 1,500 um, y 1,000 um. The
wires, not the cells, fill the mouth, and spreading the repeaters draws the
wires through more of it. Both changes were taken out again. ``rpc-22`` was
tried after ``rpc-19``'s sign-off run (below) showed SRAM output pins with no
buffer near them. With rows in the channels the mouths held 30 to 80% cell
area and the repair needed 15,942 buffers instead of 17,491, but the cells in
the channels took the tracks that the channel's own wires need: 1,741 tiles
overflowed, most inside the port 0 channel beside both west banks. In
``rpc-23`` only bands of about seven rows along each bank edge kept their
rows, for the SRAM pins' buffers; the repair put 16,047 buffers in, and the
legalizer then found no site for 70 repeaters within its displacement limit
(DPL-0036). The rows stay cut.

The pins explain the band. In the SRAM's own frame, port 1's address bits 2
to 6 lie on the right edge 68 to 97 um above the bottom, bits 7 and 8 on the
bottom edge 616 um from the left corner, and port 0's address and control on
the left edge 40 to 185 um up. Row 1 is mirrored about x (bank 4) or turned
(bank 5), which puts both sets at the top corners of the row 1 banks, where
the port 0 channel opens into the gap and to the strips. Row 2's port 1
address pins stand at the channel's other side. Every read address, every
port 0 address, the port 0 data of four banks and the strips' traffic to the
crossbar thus meet at four corners. A floorplan that keeps those pins away
from the channel mouths, or gives the mouths more room, is the next step.

``rpc-19``: detailed routing of ``rpc-18``'s global routing, 12 rounds
----------------------------------------------------------------------

To give every check of the top a figure, ``rpc-19`` routes ``rpc-18``'s
database again on 8 threads, stops after 12 rounds and skips the routed
repair and the antenna repair after routing. These settings were given on the
command line of the route stage (``DETAILED_ROUTE_END_ITERATION=12
SKIP_ANTENNA_REPAIR_POST_DRT=1 POST_DETAIL_ROUTE_TCL=``) and are not in the
committed configuration, which routes 24 rounds with one routed repair round. The rounds repeat ``rpc-18``'s
counts exactly, and then fall slowly, each taking longer as the violations
gather in one place (16 minutes for round 9)::

    40596 27066 25741 15527 13177 11655 10727 9559 8445 8077 6742 6214 5452

The final report has 5,452 violations (4,400 shorts, 1,040 spacing; 2,890 on
met1, 1,601 on met2). 3,708 of them lie in the 200 um square from x 1,600 um,
y 1,000 um, the mouth of the port 0 channel beside bank 4; the next squares
are bank 4's outer corner (542) and the channel beside it (498). The check
after routing finds 1,235 nets over the antenna rule, which no repair
touched. The database is carried to GDS and a whole sign-off run for its
figures only.

``signoff-rpc-1`` and ``signoff-rpc-2``: the top's first whole sign-off runs
----------------------------------------------------------------------------

``signoff run signoff/dalyra_rpc.toml --record -j 8`` on ``rpc-19``, with
``probe-9``'s GDS and views, took 34 minutes and gave SIGNOFF FAIL. Fourteen
checks failed only because their pending rows, written before the top was
routed, no longer matched a failure (gatesim, equiv, rtl, crossings,
placement, grid, power, ir, corners, parasitics, sdc, constrained,
exceptions, record); those rows are gone. The structure check listed the
AXI data bits 31:16 and the responses' bit 0, which the register map leaves
constant or unread; they are now under ``[[allow]]`` with that reason. The
SRAMs' address and mask pins are listed under ``[[timing.macro_pin]]``, since
the kit's view gives them a 0.04 ns transition limit that no cell meets.
The lvs check also wanted the partition's own passing run on its GDS, which
came after the top's run had started. ``signoff-rpc-2`` on the same layout
(``runs/rpc-19_signoff.txt``) ends SIGNOFF OPEN with 22 checks passed and
macros, routing, antenna, drc, lvs, slack, clocks and electrical open:

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-rpc-2``
   * - slack
     - setup -10.568 ns at ss (``u_strip_1`` lane 0 request buffer to
       ``u_bank_0.u_sram/addr1[2]``, 594 of 10,008 endpoints), -0.636 ns at ff;
       hold -2.821 ns at ss, -0.968 ns at ff
   * - clocks
     - mean latency 7.478 ns at ss, skew 4.946 ns, port skew 2.655 ns, clock
       slew 456.5 ps at tt
   * - electrical
     - 3,947 slew and 613 capacitance pins over at ss (4,085 slew pins in
       ``signoff-rpc-1``, before the SRAM pins were held to 0.5 ns); worst
       ``u_bank_4.u_sram/dout0[26]`` at 804.5 fF against 27.56 fF
   * - routing, drc, lvs
     - 5,067 rule violations and 1,388 shorted net pairs, 858 deck
       violations, 74 shorts at LVS
   * - macros
     - the partition's LEF differs from probe-7's, which the top was laid
       out with
   * - antenna
     - 1,235 nets
   * - power, ir
     - 138.74 mW (86.50 mW in the macros), IR drop 0.452% on VSS and 0.374% on
       VDD
   * - area
     - die 3,853.88 x 2,445.28 um (9,423,816 um2), core 3,830.88 x
       2,423.52 um (9,284,214 um2), 35,273 cells placed, 47.9% utilization

Two of these findings decide the next floorplan. The port 0 and read
channels have no rows, so the SRAM pins that face them (port 0 data and
address of rows 1 and 2, port 1 data of every row) have no buffer within
reach, and a 27.56 fF output limit cannot be met across a channel. And the
top's clock tree, unrepaired after routing, reaches its registers between
5.96 and 11.15 ns at ss (``make insertion-delay``), against the 5.5 ns cap.

The chain flush on the final netlists (``make scan-shift-rpc``) passes: 19
chains, 21,442 flops, 1,756 shift cycles, 208.6 s in Icarus. Flat timing
(``make flat-timing``) first failed on 868 partly annotated nets: the flow's
final netlists leave out the antenna diodes, whose pins the extracted SPEF
names. It now writes each level's netlist from the same database as its
SPEF, and gives the same slack as sign-off: setup -10.568 ns at ss and
-0.636 ns at ff, hold -2.821 ns at ss and -0.968 ns at ff in func mode
(``runs/rpc-19_flat_timing.txt``). The worst setup path
(``runs/rpc-19_worst_paths.txt``) runs from strip 1's lane 0 request buffer
through the crossbar's arbitration to bank 0's port 1 address, and loses
most of its time on three wires that no repair has buffered since routing
(0.638, 0.807 and 0.166 pF, 1.961, 2.985 and 1.881 ns). Registering the grant
would take that path out of one cycle, but at placement it stood at
-4.281 ns and the repair after the tree met it, so the RTL stays as it is
until a repaired route shows it short.
