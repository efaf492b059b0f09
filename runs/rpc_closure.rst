Top closure on the signed-off partition
=======================================

``probe-12``: the partition from a clean build folder
-----------------------------------------------------

The build folder of the earlier runs was gone, so we rebuilt the partition
with ``make probe-abstract NUM_CORES=8`` at commit ``da09f4b``, the flow of
``probe-11``. Synthesis to the clock tree took 5 minutes and the route stage
with its three routed repair rounds 68 minutes. Detailed routing ended with
no violation, and the routed repair left no slew or capacitance pin over its
limit.

``signoff run signoff/dalyra_probe.toml --record -j 4`` (``signoff-probe-10``,
``probe-12_signoff.txt`` in this folder) ends SIGNOFF PASS with 28 checks in
15 minutes, and every figure it writes to ``runs/signoff.csv`` equals
``probe-11``'s (setup +2.626 ns at ss, hold +0.100 ns, 238,631 um2 of
cells, 22.97 mW). At a fixed thread count the flow repeats exactly.
``make scan-shift-probe scan-shift-selftest`` passes on its final netlist
(four chains of 1,083, 1,083, 1,083 and 1,081 flops, and the cut chain
fails), and ``scripts/check_floorplan.py`` passes on its final database at
60.8% utilization.

``rpc-28`` and ``rpc-28b``: the port 0 channel mouth
----------------------------------------------------

While the partition routed, we placed the top on views written from the
partition's clock tree stage (``rpc-28``, 6 threads, in a build folder of
its own). It is a study of the top's congestion only: those views block
fewer layers over the partitions than the routed block's.

Global routing of ``rpc-28`` ended its 30 extra rounds as ``rpc-27``'s had::

    Total          3991958        731069           18.31%             5 /  6 / 213

``scripts/congestion_map.py`` put 74 of the 84 overflow in the report at
x 1,400 to 1,800 um, y 800 to 1,200 um, beside bank 4 at the mouth of the
port 0 channel. We listed the drivers and loads of the 681 nets that cross
those tiles. Most are the top's own logic that no region holds: the writer's
address and word registers, ``line_count``, ``line_last`` and their gates,
all placed between x 1,608 and 1,692 um. That is the strip of the centre gap
between bank 4's side box (ending at 1,608 um) and the scanner region
(starting at 1,688 um). The placer keeps other cells out of a region's box,
and the scanner's box was 480 um of the 690 um gap, for 35,500 um2 of
scanner cells, so the logic that serves port 0 of every bank had 80 um on
each side.

``rpc-28b`` is the same run with the scanner region 260 um wide
(``SCANNER_HALF`` 130 um), which leaves about 200 um on either side:

================================  ===============  ================
figure                            ``rpc-28``       ``rpc-28b``
================================  ===============  ================
placed setup slack, ss            +0.467 ns        +0.057 ns
placed setup slack, top logic     +2.026 ns        +2.149 ns
global routing overflow           213              0
global route wire length          5,830,168 um     5,586,212 um
diodes put in at global routing   none (skipped)   6,138
================================  ===============  ================

With no overflow left, the stage repaired antennas at global routing, down
to 27 pins. Detailed routing of ``rpc-28b`` fell 41,160, 27,564, 24,468,
10,186 over its first four rounds, close to ``rpc-27``'s start, and was
stopped there to give its threads to ``rpc-29``. The narrower region is in
the floorplan from commit ``17def7a``.

``rpc-29``: the top on ``probe-12``'s views
-------------------------------------------

``rpc-29`` is ``make rpc-final NUM_CORES=8`` at commit ``17def7a`` (the
narrower scanner region) on the routed partition's views.

* Placement: global placement converged at its 714th round. Repair put in
  16,740 buffers on 3,987 nets, 346 of them joined their fences and 8,904
  cells were set out of banks, fences and channels. Setup slack +2.149 ns at
  ss for the top's own logic and -0.011 ns in all (TNS -0.011), hold
  +0.454 ns. The floorplan check passes on the placed database (47.5%), so
  leaving out the placement improvement kept the fences clear.
* Clock tree: four balance rounds and 265 pad cells took the 36 groups to
  4.457 to 4.607 ns at ss (estimated).
* Global routing: no overflow after its rounds, 5,596,389 um of wire. With no
  overflow left the stage repaired antennas, with 6,113 diodes in five
  passes, down to 31 pins. The floorplan check fails on that database: 16
  diodes stand in four fences and their supply pins are not yet connected.
  The legalization ahead of detailed routing sets them out and connects them,
  and the check passes on the routed database.
* Detailed routing (8 threads, 24 rounds in about 90 minutes)::

    40345 28149 24234 9784 6007 4364 3471 2851 2126 1713 905 643
    550 471 347 236 200 358 133 45 36 36 11 11

  The 905 left after round 11 were at the stack gaps beside the partitions
  (x 800 and 3,000 um, y 1,000 to 1,400 um), at bank 4's east edge and at
  the dout1 pins of bank 0, not at one spot.
* The routed repair first repairs antennas, in up to three passes, and
  each pass routes the whole top again:

  ====  ==============  ========  ==========================  ===============
  pass  nets over rule  diodes    router start                router end
  ====  ==============  ========  ==========================  ===============
  1     325             752       18,517                      12
  2     63              184       5,489                       14
  3     17              40        1,516                       not ended
  ====  ==============  ========  ==========================  ===============

  Each pass took 35 to 55 minutes, so the repair round itself, with its own
  detailed routing, could not run in this session.

``signoff-rpc-3``: the top routed, before its routed repair
-----------------------------------------------------------

The routed repair of ``rpc-29`` runs detailed routing again after each of
its antenna and repair passes, and it could not end in this session. So we
finished ``rpc-29``'s routed database as it was before that repair
(``5_2_route_unrepaired.odb``, 11 router violations) through fill and the
final stage in a build folder of its own, with the partition's build linked
in, and ran ``signoff run signoff/dalyra_rpc.toml --record -j 6`` there from
a copy of this commit's tree (``rpc-29_signoff.txt`` in this folder). It ends
SIGNOFF FAIL, with 20 checks passed:

* Passed, among others: equiv, bench (15 runs), gatesim (24 netlist runs,
  MBIST with its injected faults among them), coverage, mutants, grid, ir,
  power (143.3 mW), placement, crossings, constrained, exceptions, sdc and
  goals. The macros check now finds the partition's LEF equal to the one the
  top was laid out with, so its pending row is gone.
* Failed: levels, and LVS left ``inside/dalyra_probe`` undecided, because
  that build folder held no sign-off run of the partition. With the
  partition's run (``signoff-probe-10``) linked in, ``--only levels`` passes
  and ``--only lvs`` takes the partition as a passed black box, leaving the 3
  shorts. The lock was not compared from that folder. None of this counts as
  a pass of this run.
* Open: routing (11 violations), drc (1, m5.2), lvs (3 shorts), all at the
  router's violations; antenna (325 nets); slack, electrical and clocks.

==============================  ===================  ===================
figure                          ``signoff-rpc-2``    ``signoff-rpc-3``
                                (``rpc-19``)         (``rpc-29``)
==============================  ===================  ===================
router rule violations          5,067                11
deck (DRC) violations           858                  1
LVS shorts                      74                   3
antenna nets                    1,235                325
setup slack, ss                 -10.568 ns           -1.209 ns
hold slack, ss                  -2.821 ns            -0.619 ns
slew pins over, ss              3,947                6,534
port skew, ss                   2.639 ns             1.129 ns
==============================  ===================  ===================

Neither run had its routed repair, so slew, capacitance and much of the
slack are still to be repaired. Three findings are new:

* Clock slew at tt reaches 1,347 ps at ``u_bank_4/port1_rdata[10]``, and 698
  of 4,474 clock pins are over 150 ps. We have not found the cause yet.
* Port skew is the writer's input registers: ``u_writer.beat_seen`` is
  clocked at 5.66 ns at ss against a mean of 4.531 ns over the port
  registers, which is also the worst hold path (``pix_valid``, -0.619 ns).
* The worst setup paths are the core reset's synchronizer to the
  partitions' ``core_rst_n`` pins (-1.209 ns to ``u_probe_2``) and bank reads
  into the strips' return registers, which the repair had not yet buffered.

The worst paths are in ``rpc-29_worst_paths.txt``.

Flat timing and insertion delay
-------------------------------

``make flat-timing`` and ``make insertion-delay`` on the same routed database
(``FLAT_TOP_ODB`` set to it) with ``probe-12``'s final database
(``rpc-29_flat_timing.txt``):

==================================  ==============  ==============
figure                              ``rpc-19``      ``rpc-29``
==================================  ==============  ==============
func setup, ss                      -10.568 ns      -1.461 ns
func hold, ss                       -2.821 ns       -0.614 ns
func hold, ff                       -0.968 ns       -0.282 ns
shift setup, ss                     -1.816 ns       -0.342 ns
insertion delay at ss, most         11.153 ns       5.979 ns
insertion delay at ss, least        5.709 ns        3.834 ns
insertion delay at ss, mean         6.729 ns        4.867 ns
==================================  ==============  ==============

438 of the 21,810 clock sinks are over the 5.5 ns cap, all of them the
top's own: the writer reaches 5.979 ns, ``u_strip_3`` 5.868 ns and bank 4's
registers 5.859 ns. The partitions' sinks stay within 4.338 to 5.339 ns.
The sinks of one block spread by up to 2 ns after routing (the writer
3.974 to 5.979 ns, bank 4's wrapper 3.834 to 5.859 ns), where the tree
stage had balanced its clock groups to 4.457 to 4.607 ns on estimated
wires, as ``rpc-26`` showed. The chain flush (``make scan-shift-rpc`` on the finished
netlist) passes for all 20 chains and 21,794 flops, and the floorplan check
passes on the finished database (48.0%).

Why the top's clock sinks spread
--------------------------------

We listed every clock net of ``rpc-29``'s routed database whose sinks span
more than 300 um (half-perimeter of their locations): there are 74, and 20
span more than 800 um. Two kinds stand out:

* Leaf nets below the region taps with a few sinks far apart. The worst,
  ``clknet_4_5__leaf_clktap_region_7_net_regs``, drives three of strip 0's
  request buffer registers at x 570 um and two writer registers at the top
  edge (``u_writer.beat_data[15]`` at 1,321, 2,418 um), 1,920 um in all. The
  region taps split the top's sinks by count alone (at most 200 a region),
  by halving along the longer side, so a region can take outliers such as
  the writer's input registers beside the pixel pins, and the tree below the
  tap then reaches them with one leaf net. That is where ``u_writer.beat_seen``
  gets its 5.66 ns and the port skew its 1.129 ns.
* Bank capture gates with their 32 registers split between the two side
  boxes of a bank. ``u_bank_4/_117_`` (an ``sdlclkp_4`` at 1,599, 1,085 um)
  drives 32 ``port1_rdata`` registers from x 876 to 1,597 um with no buffer,
  843 um in all, which is the 1,347 ps of clock slew at tt. Five bank gates
  are like it.

``rpc-30`` tried a limit on each group's box: region groups and gate copies
halved further until the box spanned at most 400 um and 300 um. It was run
from ``rpc-29``'s placement through the tree stage only and was stopped
there: the tree stage then had 49 gate copies (27 before) and 125 region
taps in place of 16, each with its own trunk chain, and balancing 145 groups
took the latest from 4.978 ns after the first round to 5.682 ns after 15,
with 2,103 pad cells. One trunk for each tap does not scale to that many
taps. ``rpc-30b`` kept the 300 um limit for gate copies and took 1,000 um for
the regions: 54 region taps and 74 groups, and the latest group went from
4.695 ns after the first balance round to 5.389 ns after 15, with 1,009 pad
cells, where ``rpc-29`` settled at 4.607 ns after four rounds. Each round's
pads load the trunks that the latest groups share, so the balance does not
converge with this many groups either, and neither change was kept. The next attempt has to keep the regions
few and take the outliers out of them, for example with a tap of their own
beside the pixel pins, and split the bank gates by side box.

``rpc-29r``: the routed repair resumed from the saved database
---------------------------------------------------------------

``rpc-29``'s routed repair had not ended when its session stopped, and its
routed database from before the repair was saved
(``5_2_route_unrepaired.odb``). ``make rpc-route NUM_CORES=8`` at commit
``93d9d3d`` and later takes the repair up from there
(``flow/dalyra_rpc/route_resume.tcl``), in a process of its own, with the
detailed router's arguments of the stock stage. Earlier resumed repairs had
stopped with DRT-1010 (``probe-8``, ``probe-11``); this one did not, with the
flow's present OpenROAD.

Before it started, the date test of the stage restarts removed the tree
stage, because ``flow/common/clock_gate_clones.tcl`` was newer than it after
``rpc-30``'s edit was taken back. The tree stage ran again with the same
figures (36 groups, 4.457 to 4.607 ns, 265 pads) and the same database
checksum, and the run was stopped before global routing wrote its database.
The stages now restart on their hooks' content (``stage_restart`` in the
Makefile), not their dates.

Antenna passes, each a whole detailed routing of the top (8 threads):

====  ==============  ========  =============  ==========  ========
pass  nets over rule  diodes    router start   router end  minutes
====  ==============  ========  =============  ==========  ========
1     325             752       5,936          0           30
2     45              185       2,855          6           21
3     12              22        872            12          13
====  ==============  ========  =============  ==========  ========

The router's minutes are its own elapsed times. In ``rpc-29``'s own process
the same first pass had started from 18,517 violations and ended with 12.

The database after the passes is saved (``5_2_route_antennas.odb``), so that
a fault in the rounds costs no antenna pass. The repair round failed twice
from it:

* The first try stopped after repair_design (2,306 buffers, 1,630 cells
  resized) on a port in the timer's violator list (``scan_out[6]``, 0.65 ns
  against 0.5 ns). ``flow/common/detoured_nets.tcl`` now reads ports as well
  and buffers a net that reaches only ports halfway to the farthest one.
* The second try passed repair_design (2,309 buffers) and the 96 detoured
  nets, and stopped in repair_timing's first move on GRT-0703 ("no segment
  was found in the routing that connects to the pin position"; 27 setup
  endpoints, -1.560 ns, ``u_probe_2/core_rst_n``). A study from the saved
  database after the antenna passes, in a process of its own with a full
  global routing first, stopped the same way in repair_timing's first move
  (29 endpoints, -0.393 ns, after repair_design's 1,905 buffers), so stale
  guides are not the cause. Which net the router could not find was not
  reported. A third study ran the same repairs from that database with no
  incremental global routing at all (placement estimates only): repair_design
  put in 1,889 buffers, repair_timing took setup from -0.393 ns (29
  endpoints) to +0.069 ns with 5 buffers and 1 copy, and the hold repair
  ended at -0.511 ns (``s_axi_rdata[13]``) with 1 buffer, without an error.
  So the stop comes from the router's incremental mode in a resumed process;
  the round needs another way to route what it changes, and the hold repair
  on its own stalls as well.

With too little of the session left for a third try, ``rpc-29r`` was
finished with ``make rpc-route NUM_CORES=8 ROUTE_REPAIR_ROUNDS=0`` (commit
``03f5fd4``): the leaf edit, its routing and the closing antenna
passes, and no repair round. Its slew, capacitance, setup and hold are
therefore those of the routed database as the tree and placement left them.

Clock leaves
~~~~~~~~~~~~

``signoff-rpc-3`` found 703 clock pins over the 150 ps slew limit at tt. 512
of them are behind the sixteen bank capture gates, which drive their 32
registers across both side boxes with no buffer; the rest are on leaf nets
of the region trees and on three top-level gates. ``flow/dalyra_rpc/
clock_leaves.tcl`` runs in the routed repair after the antenna passes: every
net that gives a register clock pin more than 0.2 ns at ss (placement
estimates) has its loads clustered, 12 at most within 150 um, and each
cluster but the one nearest the driver gets a copy of the driver. The new
cells are legalized with all others held and then held themselves, and the
nets are routed again before the rounds. Tried on ``rpc-29``'s routed
database at ss, with the kit's extraction for the nets left alone and
placement estimates for the edited ones:

==========================================  ============  ===========  =============
edit                                        pins over     pins over    latest sink
                                            0.2 ns slew   5.5 ns
==========================================  ============  ===========  =============
none (``rpc-29`` as routed)                 730           438          5.979 ns
a clock buffer after each driver            not read      128 (1)      6.367 ns (1)
copies, 12 loads within 150 um (kept)       104           486          6.011 ns
copies, 16 loads within 250 um              290           501          6.344 ns
copies, trunk nets split as well            104           1,253        7.108 ns
==========================================  ============  ===========  =============

(1) placement estimates for every net; on them the unedited database has
none over 5.5 ns and 5.228 ns at most.

In ``rpc-29r`` it split 47 nets with 93 driver copies and 1 buffer, and the
detailed routing of the edited nets went from 4,763 violations to 20 in 23
minutes. The
copies of a bank's capture gate first stopped the fenced legalization
(DPL-0017 on a capture register of bank 5), hence the legalization without
regions. The edit trades insertion delay for slew: the copies load the nets
above them.

Why the routed tree is later than the tree stage's estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock path of ``u_strip_3/dealt_store[12][5]`` (region 9) reaches its
sink at 4.351 ns at ss on the tree stage's estimates and at 5.282 ns once
routed and extracted. 0.58 ns of the 0.93 ns is at the end of one trunk
chain: ``clkchain_29_2`` drives 0.218 pF on the estimate and 0.415 pF once
routed, with 0.638 ns of slew, so it takes 0.912 ns in place of 0.546 ns and
the pad behind it 0.500 ns in place of 0.289 ns. The antenna repair at global
routing had put 33 diodes on that net, and 17 on ``clkchain_22_net_2``, the
only two trunk nets whose capacitance grew by more than 0.1 pF (0.242 ->
0.380 pF and 0.224 -> 0.369 pF with the diodes in both). Over all 558 trunk,
tap and pad nets the extracted wire capacitance is 11% above the estimate.
87 diodes stand on clock nets in all. The next tree should keep long trunk
segments off the antenna rule by layer or by length rather than by diodes,
since each diode pass of ``repair_antennas -iterations 5`` adds to the same
net.

``signoff-rpc-4``: ``rpc-29r`` finished
---------------------------------------

``make rpc-final NUM_CORES=8 ROUTE_REPAIR_ROUNDS=0`` finished the database
(fill, final report, GDS), and ``signoff run signoff/dalyra_rpc.toml --record
-j 10`` ran on it in the build folder that holds ``signoff-probe-10``
(``rpc-29r_signoff.txt`` and ``rpc-29r_worst_paths.txt`` in this folder). It
ends SIGNOFF FAIL with 23 checks passed: drc passed, with no violation of the
kit's deck, and failed only because its pending row no longer matched a
failure (the row is now removed). Open: routing, antenna, lvs, slack, clocks
and electrical.

==============================  ===================  ===================
figure                          ``signoff-rpc-3``    ``signoff-rpc-4``
                                (``rpc-29``, before  (``rpc-29r``)
                                its routed repair)
==============================  ===================  ===================
router violations               11                   5 (bank 2 dout0[7])
DRC (kit's deck)                1                    0
LVS shorts                      3                    1
antenna nets                    325                  3
setup, ss                       -1.209 ns            -1.133 ns
hold, ss / ff                   -0.619 / -0.282 ns   -0.577 / -0.268 ns
slew pins over, ss              6,534                6,625
capacitance pins over, ss       406                  405
clock slew, tt                  1,347 ps, 698 pins   306.7 ps, 55 pins
port skew, ss                   1.129 ns             1.068 ns
power                           143.3 mW             236.1 mW
==============================  ===================  ===================

The power of ``signoff-rpc-3`` left out the four partitions, whose sign-off
run was not in that build folder; each counts with its own 22.97 mW
(91.9 mW for the four), and the top's own instances sum to 95.3 and 96.2 mW
in the two runs.

The remaining router violations and the LVS short are one spot: bank 2's
``dout0[7]`` pin against the SRAM's inner met4 and the met5 supply. The slew
and capacitance misses are the ones that the repair round would address
(``u_bank_5/u_sram/addr1[0]`` 4.657 ns, ``dout0[22]`` 464.6 fF); the worst
setup path is the core reset to ``u_probe_2``, the worst hold path a scan path
between two of strip 0's registers.

Flat timing and the project's checks on the same database:

* ``make flat-timing`` (``rpc-29r_flat_timing.txt``): func setup -1.384 ns
  and hold -0.577 ns at ss, hold -0.268 ns at ff; shift setup -0.335 ns and
  hold -0.577 ns at ss.
* ``make insertion-delay``: 6.268 ns at most at ss (``rpc-29``: 5.979 ns),
  3.920 ns least, 4.873 ns mean; 544 of 21,810 sinks over 5.5 ns, all the
  top's own (``u_strip_3`` 106, ``u_merger`` 96, ``u_bank_4`` 64, latest bank
  4's port 0 capture registers); partition sinks at most 5.419 ns. The leaf
  edit fixed most of the clock slew and moved the latest sinks later, as its
  trial had shown.
* ``make scan-shift-rpc``: all 20 chains flush, 21,794 flops (239 s).
* ``make floorplan-final``: the partition passes; the top fails with 12
  cells of other logic in the fences of banks 3, 4 and 5. They are the leaf
  edit's driver copies, which it legalizes without the fences as regions and
  does not join to a fence.

The insertion limit has now been missed by three different tree attempts:
``rpc-29``'s trunks, regions and balance (5.979 ns routed), the region
limits of ``rpc-30`` and ``rpc-30b`` (5.682 and 5.389 ns at the tree stage,
against 4.607 ns), and ``rpc-29r``'s leaf copies (6.268 ns routed). The cause
found above is at the trunks: routed trunk ends slower than the estimate,
most of all where diodes stack on them, with the pad cells that balance the
groups to the latest one on top.

The partition with the release bars
-----------------------------------

``signoff run signoff/dalyra_probe.toml --release -j 4`` on ``probe-12``'s
final database (tree of commit ``de3b8c7``, its own output folder) ends
SIGNOFF PASS with 29 checks (not applicable: frozen, macros, rebuilt, levels,
faults), with the figures of ``signoff-probe-10``: setup +2.626 ns at ss,
hold +0.100 ns, 22.967 mW. The partition's flow files changed after
``probe-12`` only in the routed repair (its edit hook, the checkpoint, and
clock nets among the nets routed again after a round), which the partition
was not rebuilt with.

``rpc-31``: a repair round in the resumed routed repair
--------------------------------------------------------

``rpc-29r`` had no repair round: the round stopped on GRT-0703 in the resumed
process. Its causes were found on ``rpc-29r``'s routed database, each in a
short study of its own (4 threads, the repairs without routing):

* GRT-0703 comes from the setup repair's buffer removal: under incremental
  global routing the router joins the routes of a removed buffer's two nets,
  and fails at a pin that the saved guides do not reach. With
  ``-skip_buffer_removal`` the same repairs run under incremental global
  routing (setup to +0.103 ns on estimates, with 17 cells resized and 4
  buffers).
* The hold repair's stall is the timer's, not the design's. With both
  corners loaded, ``axi_clk``, generated from ``core_clk`` at the AXI clock
  gate, gets the other corner's source latency: ``s_axi_rdata[10]`` missed
  hold by 1.52 ns in that session and meets it by 2.83 ns with the slow
  corner alone, as sign-off times it (``signoff-rpc-4``: ``axi_clk`` hold
  +0.49 ns at ss, +0.137 ns at ff). The repair stopped on those endpoints
  (RSZ-0064) with one buffer. With ``axi_clk``'s hold checks left out of the
  repair session only, the hold repair took the ``core_clk`` endpoints from
  -0.868 ns to +0.102 ns with 32 buffers and 16 resized cells (signoff's
  extraction read in).
* The floorplan check's 12 cells in the bank fences are clock leaf copies
  that their edit leaves locked. The round's legalization
  (``flow/dalyra_rpc/route_legalize.tcl``) now frees every locked cell of
  other logic inside a fence and legalizes new and moved cells through
  ``flow/dalyra_rpc/fence_strays.tcl``: on the routed database it freed 15,
  joined 5 to their bank's fence (they drive that bank's registers) and
  moved 10 out.
* The nets that the router's last report or the antenna check name are
  routed again in the round, whether the repair touches them or not: here
  ``u_bank_2/sram_dout0[7]`` and ``net118`` (the 5 router violations) and the
  3 antenna nets.

The routed repair was split so that a change to its rounds does not cost the
antenna passes or the edits again: ``flow/common/route_antennas.tcl`` (the
antenna step), ``route_edits.tcl`` (the level's edits), ``route_settle.tcl``
(legalizing and rerouting what changed), and the driver. The routing stage
now also saves ``5_2_route_edits.odb`` after the edits and their antenna
passes, and ``flow/rpc.mk`` removes each saved database when the scripts of
its own steps change. ``rpc-29r``'s final routed database, which is the
edits step followed by antenna passes and no round, was taken as ``rpc-31``'s
edits database (its cached hooks were written by hand once, for the split
files, whose antenna and edit steps are unchanged); a build from scratch
would legalize the leaf copies with the fences already in the edit step.

The round itself (``make rpc-final``), repeated on each try with the same
figures: the extraction of both corners, repair_design with 2,305 buffers in
2,152 nets and 1,633 cells resized, 97 drivers still over a limit buffered
halfway (``flow/common/detoured_nets.tcl``), the setup repair from 27
endpoints to 1 (-0.245 ns on ``u_probe_2``'s ``core_rst_n``, RSZ-0062), the
hold repair to +0.100 ns with 249 buffers; the legalization moved 1,259 new
cells out of banks, fences and channels and joined 480 to a fence; 2,659
cells added and 7,189 nets to route again. Routing those changes took four
tries:

====  ==============================================  ==================================
try   routing of the round's changes                  outcome
====  ==============================================  ==================================
1     incremental global routing, defaults            stopped by hand after 25 minutes
                                                      on one thread in FastRoute's maze
                                                      rounds
2     same, ``-allow_congestion`` at its start         stopped by hand after over an hour
                                                      in the same rounds
2b    a global routing of the whole top instead       detailed routing stopped on
      (study, a copy of the results)                  DRT-1010
2c    3 rounds against overflow (study, a copy)       GRT-0232 after 8 minutes:
                                                      ``-allow_congestion`` had been set
                                                      anew by the ending call
3     3 rounds, ``-allow_congestion`` at start and    detailed routing stopped on
      end                                             DRT-1010: 80 wires on 76 nets read
                                                      as diagonals
3b    as 3, and nets whose guides the global          the same DRT-1010; no routed net's
      routing changed lose their wires                guides had changed
3c    as 3, and the 1,935 nets with an extended       689,870 violations in the first
      wire point lose their wires                     detailed routing round, then
                                                      DRT-0206 (broken connectivity)
4     as 3, with the round's extraction in a          detailed routing ran; stopped by
      process of its own                              hand after 8 rounds at 47,758
                                                      violations (below)
====  ==============================================  ==================================

DRT-1010 ("unsupported non-orthogonal wire") names wires such as
``u_bank_0/net546`` on met3 from (897.46, 238.34) to (900.22, 238.67) um.
The database has no such wire: the net's paths are two-point segments, one
of them ending in an extended point (``( 897460 238670 ) ( 900220 * 0 )``),
and the router joined it to the point before. All 76 nets had such a path
(2,546 nets of the database do), but taking those wires off (try 3c) showed
that the router misread far more than it reported. Two studies on the saved
database settled the cause: one detailed routing round right after loading
it reads 6 violations; after an extraction in the same process it stops on
the same 80 DRT-1010 wires. Why the extraction changes what the router reads
was not traced in the tools' sources. The round now
writes the database, extracts it in a process of its own
(``flow/common/route_extract.tcl``, ``ROUTE_REPAIR_EXTRACT_APART`` at the
top) and reads the SPEF files; the closing antenna passes come before the
last extraction, which is for the figures only. ``rpc-29r``'s own closing
passes had run after such an extraction without this error, and earlier
resumed repairs of the partition (``probe-8``, ``probe-11``) had stopped on
DRT-1010, which this may explain; neither was studied further.

Try 4 (``make rpc-final NUM_CORES=14``, commit ``268f058``) reached the
detailed routing of the round's changes 10 minutes after loading, with the
same repairs. Its router rounds counted 146,330, 71,063, 74,225, 56,099,
52,499, 50,310, 48,885 and 47,758 violations, about 4 minutes a round, and
the run was stopped there: at that rate it would not have ended within the
session, and ``rpc-29r``'s own detailed routing had started from 18,517.
The report of the fifth round (capped at 10,000 a kind: 10,000 shorts and
10,000 spacing violations) puts 10,646 of its 20,336 entries on met5 and
9,362 in two 200 um bins at x 2,200 to 2,400 um, y 400 to 800 um: the
east edge of the centre gap, the west ends of banks 1 and 5 (from
x 2,273 um) and the channel between them. Whether the round's global
routing (which runs without the top's layer adjustments and clock layers,
since the routing stage clears PRE_GLOBAL_ROUTE_TCL) sent the changed nets
there on met5 is studied below. No database of the round was saved.

A study repeated the round's repairs and incremental global routing on the
same database twice (7 threads each), once as the stage runs it and once
with the top's layer adjustments and clock layers set first. Both gave the
same guides for the 7,233 nets without wires: 1,506 guides on met5, 51 of
them over an SRAM, against 42,861 on met1 and 30,314 on met2. So the met5
violations do not come from the changed nets' guides, and the missing
settings change nothing in the incremental mode. Relative to its size the
first round is not worse than the clock leaf edit's (4,763 violations for
152 nets, 31 a net, in ``rpc-29r``; here 20 a net), but it routes 47 times
as many nets through the overflow that the 3 rounds of global routing left,
and converges far more slowly. What is left for the next attempt:

* fewer nets changed after detailed routing: the repair before routing on
  estimates that match the routed top better, so that the round has less
  to do, or the round's repairs done at the global routing stage with
  the router's own parasitics, before the first detailed routing;
* or, with the round as it is, the wires of the whole top taken off after
  the round (the diodes and repair cells kept) and the top routed again
  from a full global routing, as ``rpc-29`` routed from 18,517 violations
  to 11 in 24 rounds;
* the repair buffers that the fenced legalization moves out of banks,
  fences and channels (1,259 here, up to 349 um) lengthen their nets; those
  moves are worth reading before the next round.

``rpc-32``: the round's repairs with the whole top routed again
----------------------------------------------------------------

After ``rpc-31`` the round keeps its repairs but no longer routes only
their changes around the other wires: with ``ROUTE_REPAIR_REROUTE_ALL``
(commit ``3cdb60f``) it takes the wires off every signal and clock net once
the repairs are legalized, and routes the top again with the settings of
its global routing stage (the layer adjustments and clock layers of
``flow/dalyra_rpc/global_route.tcl``, 30 rounds against overflow, and the
antenna repair of ``flow/common/antenna.tcl`` where no overflow is left).
The diodes of the earlier antenna passes and the clock leaf copies stay.

``make rpc-final NUM_CORES=14`` resumed at the rounds step from
``rpc-29r``'s edits database. The repairs were those of ``rpc-31`` (2,659
cells added, 7,189 nets changed). Then:

* wires taken off 32,250 nets; global routing in 4 minutes 15 seconds, no
  overflow after 22 of its 30 extra rounds, 6,338,871 um;
* the antenna repair at global routing: 3,440 diodes and 1,920 jumpers in
  5 iterations, 18 nets left;
* detailed routing from 37,285 violations to 0 in 23 rounds, in 36 minutes
  (``rpc-29``'s routing from its guides: 40,345 to 11 in 24 rounds);
* 415 antenna nets after it; the first closing antenna pass put 943 diodes
  in, and its detailed routing went 19,122, 7,403, 6,156, 3,719 when the
  run was stopped by hand to fix what the study below found.

The routing after the round converges, so this part of the round stays.
Its database (``5_2_route_rerouted.odb``, saved before the closing antenna
passes) was extracted in a study (both corners in one session, 2 threads):
setup -4.361 ns at ss (TNS -125.0 ns), hold -1.469 ns at ss, 4,752 slew and
282 capacitance pins over their limits, 137 diode pins on clock nets.
Two causes:

* Hold, and part of setup: the detoured-net step had put two buffers on
  trunk chain 29 (``detour_buf_1_8420179`` and ``detour_buf_1_2920124``,
  ``buf_8``), whose halfway point lay over bank 5, so the legalization set
  them out at the bank's east end. ``clkchain_29_2`` then drove a net to
  ``clkpad_102`` 743 um away with 34 diodes on it, and clock region 9
  reached ``u_merger/slot_data[3][43]`` at 7.958 ns, 2.8 ns later than
  before: its hold from ``u_strip_3/report_data[43]`` missed by 1.469 ns.
  The step now leaves clock nets to the tree (``flow/common/detoured_nets.tcl``).
* Setup: bank 5's read data to strip 0 (``u_bank_5/port1_rdata[4]`` to
  ``u_strip_0/lane_ret_data[36]``) ran through ``wire19208`` at
  (2265, 762), ``wire19207`` at (2960, 811), ``wire12821`` at (3060, 862),
  ``wire19073`` at (2969, 770) and ``wire12820`` at (2160, 843) um: east along
  bank 5 and back. The repair's buffers that stand over a bank are set out at
  its nearest end (1,259 cells moved, up to 349.4 um). The round now
  estimates the moved nets from their new places and repairs setup and hold
  once more before the whole top is routed.

``rpc-33``: the round's slew and capacitance repair does not hold once routed
------------------------------------------------------------------------------

``rpc-33`` is ``rpc-32`` with both fixes (commit ``3c9aefa``): no detour
buffers on clock nets, and, once the repairs are legalized, the moved nets
estimated from their new places and setup and hold repaired once more and
legalized. ``make rpc-final NUM_CORES=14`` from ``rpc-29r``'s edits
database:

* the round on the extraction: repair_design as before (2,305 buffers), 83
  drivers given a detour buffer, setup from 25 endpoints (-1.306 ns) to 1
  (-0.167 ns, ``u_probe_2``'s ``core_rst_n``), hold from -0.845 ns to
  +0.102 ns with 177 buffers; the legalization moved 1,245 cells (up to
  349.4 um) and joined 480 to a fence;
* on estimates after the legalization, 6 setup endpoints at -0.611 ns (bank
  5's ``port0_rdata``), repaired by 12 resized cells, and 26 hold buffers;
  2,595 cells added and 7,074 nets changed in all;
* global routing with no overflow (6,311,706 um), 3,628 diodes and 1,936
  jumpers at global routing, 21 antenna nets left; detailed routing from
  38,294 violations to 6 in 24 rounds (52 minutes; 6 met1 shorts in strips
  2 and 3); 383 antenna nets after it. The first closing antenna pass put
  819 diodes in and its router went 18,529, 7,567, 6,091, 4,031, 3,158 in
  five rounds of about 3 minutes each; the run was stopped there, since
  three such passes would not have ended in the session.

The study of its routed database (extraction of both corners, one session)
shows the clock fix working, and the round's other repairs not holding:

* hold -0.05 ns at ss on ``core_clk`` (``rule_wr_data[3]``), against
  -1.469 ns in ``rpc-32``; no clock net has a detour buffer;
* setup -12.828 ns at ss: bank 5's ``dout0[27]`` reaches its capture
  register through four of the round's fanout buffers, two of them delay
  cells (``clkdlybuf4s15_1``, ``dlymetal6s2s_1``) that drive 0.559 and
  0.481 pF with 8.2 and 7.0 ns of slew. ``fanout18466`` at (2255, 781) um
  and its load ``fanout18465`` at (2395, 702) um are 220 um apart, and the
  extracted net (``net18461``) is 0.554 pF, most of it coupling;
* 4,715 pins over the slew limit and 281 over the capacitance limit at ss
  (``rpc-29r``: 6,625 and 405), the worst at 8.34 ns, all on the round's own
  buffers and the diodes of their nets in the west ends of banks 1 and 5,
  where ``rpc-31``'s router had left most of its violations.

So the round's repair of slew and capacitance changes some 7,000 nets on
estimates that the routed top does not keep, routed around the other wires
or routed whole. The top's round now repairs setup and hold only
(``ROUTE_REPAIR_TIMING_ONLY``), routed around the other wires as in the
clock leaf edit; ``ROUTE_REPAIR_REROUTE_ALL`` stays in the flow and is not
set. Slew and capacitance stay open, with their cause: long nets in and
beside the centre gap whose routed wires are far above their estimates.

``rpc-34``: a round of setup and hold repair only
-------------------------------------------------

With ``ROUTE_REPAIR_TIMING_ONLY`` (commit ``8ae8ce6``) the top's round
leaves out repair_design and the detour buffers, and routes its changes
around the other wires as ``rpc-31`` did. ``make rpc-final NUM_CORES=14``
from ``rpc-29r``'s edits database, with ``rpc-29r``'s last router report in
place for the nets to route again:

* on the extraction of ``rpc-29r``, setup from 30 endpoints at -1.133 ns
  (``u_probe_2``'s ``core_rst_n``) to +0.018 ns with 42 cells resized, 7
  buffers and 2 clones; hold from 186 endpoints at -0.868 ns
  (``u_writer.beat_seen``) to +0.102 ns with 32 buffers and 16 cells
  resized (``axi_clk`` left to sign-off, as in ``rpc-31``);
* 182 cells added and 440 nets to route again, 5 of them named by the
  router's or the antenna check's report;
* the detailed routing of those changes went from 1,728 violations to 7 in
  24 rounds, about 27 minutes; all 7 are at bank 2's ``dout0[7]`` pin (5
  met4 shorts with the SRAM and ``u_bank_2/net8380``, 2 met5 shorts with
  VDD), where ``rpc-29r`` had left its 5. ``rpc-32``'s routing of the whole
  top had left none there;
* 19 antenna nets. The first closing antenna pass put 23 diodes in, and its
  detailed routing stopped on DRT-0352 (input route guides are congested):
  the round's global routing had allowed congestion, and the antenna
  repair's own incremental routing, which does not, marked the guides
  congested. No database after the round had been saved.

The top now skips the closing antenna passes after a round
(``ROUTE_REPAIR_SKIP_CLOSING_ANTENNAS``) and saves the round's routed
database (``5_2_route_round_routed.odb``).

``rpc-35``: the top finished with a setup and hold round
--------------------------------------------------------

``rpc-35`` is ``rpc-34`` with the closing antenna passes skipped after the
round (commit ``1154752``), ``make rpc-final NUM_CORES=14`` from
``rpc-29r``'s edits database with ``rpc-29r``'s last router report in place.
The round repeated ``rpc-34``'s figures exactly (setup +0.018 ns and hold
+0.102 ns on the extraction, 182 cells added, 440 nets routed again, 1,728
to 7 router violations in 24 rounds, 19 antenna nets). The final extraction
counts 6,628 slew and 402 capacitance pins over their limits, as before the
round, since the round leaves them alone. The final stage, the picture
(``make rpc-picture``) and these checks followed on its final database, with
``probe-12``'s:

* ``make flat-timing`` (``rpc-35_flat_timing.txt``): func and mbist setup
  -0.116 ns at ss, the recovery of ``u_probe_2``'s registers from the core
  reset synchronizer (57 endpoints, TNS -3.184 ns), where ``rpc-29r`` had
  -1.384 ns; func hold +0.322 ns at ss and +0.079 ns at ff (``rpc-29r``:
  -0.577 and -0.268 ns). Shift hold is -0.482 ns at ss and -0.201 ns at ff,
  on the AXI write data inputs into the ``req_wdata`` registers, which the
  round's hold repair left out with ``axi_clk``.
* ``make insertion-delay``: 6.494 ns at most at ss (``rpc-29r``: 6.268 ns),
  3.920 ns least, 4.874 ns mean; the round adds no clock cells, and the
  rerouted leaf nets move the latest sinks.
* ``make scan-shift-rpc``: all 20 chains flush, 21,794 flops (233 s).
* ``make floorplan-final``: both levels pass. The round's legalization
  freed the 15 clock leaf copies that stood in bank fences; the top's
  fence rule, open since ``rpc-29r``, is met.

Its first sign-off run, ``signoff-rpc-5`` (commit ``1154752``'s tree), ends
SIGNOFF FAIL on drc: 2,047 met3 minimum-area violations (m3.6), 6 of met2
width at ``s_axi_rdata[2]``, ``[4]`` and ``[6]``, and 4 of met1 width and
spacing, with the same shapes in the routing check. The routing stage's
last step had been the extraction for its figures, in its own process, and
the extraction drops the router's patches before the database is written
(the routing check notes as much). Commit ``9c8e453`` runs that extraction
apart as well. The round's routed database, saved before that extraction
(``5_2_route_round_routed.odb``), is the database that the fixed script
writes, so it became ``rpc-35``'s routed database, with the step's record
of its scripts written by hand; the final stage ran again from it.

``signoff-rpc-6`` (``signoff run signoff/dalyra_rpc.toml --record -j 10``,
``rpc-35_signoff.txt`` and ``rpc-35_worst_paths.txt`` in this folder) ends
SIGNOFF OPEN with 24 checks passed: DRC passes with no violation of the
kit's deck, and every failing check is listed open in the pending rows.

==============================  ===================  ===================
figure                          ``signoff-rpc-4``    ``signoff-rpc-6``
                                (``rpc-29r``)        (``rpc-35``)
==============================  ===================  ===================
router violations               5 (bank 2 dout0[7])  6 (bank 2 dout0[7])
DRC (kit's deck)                0                    0
LVS shorts                      1                    1
antenna nets                    3                    19
setup, ss                       -1.133 ns            -0.008 ns
hold, func and mbist            -0.577 / -0.268 ns   met at ss, tt and ff
                                at ss / ff
hold, shift (ss / ff)           not listed apart     -0.547 / -0.220 ns
slew pins over, ss              6,625                6,628
capacitance pins over, ss       405                  402
clock slew, tt                  306.7 ps, 55 pins    301.3 ps, 55 pins
port skew, ss                   1.068 ns             1.070 ns
IR drop                         0.424%               0.424%
==============================  ===================  ===================

The flat checks, repeated on the final database of ``signoff-rpc-6``, gave
the figures above to the last digit (flat timing, insertion delay, floorplan
check). The worst setup path is the core reset synchronizer to
``u_probe_2``'s ``core_rst_n`` (-0.008 ns); the worst hold path is
``s_axi_wdata[1]`` into ``req_wdata[1]`` in shift mode, where those
registers take ``core_clk`` and the round's hold repair, which leaves
``axi_clk``'s endpoints out, did not see them.

Next for the top: the hold repair of the shift-mode AXI input paths (a
session with the slow corner alone for ``axi_clk``, or the shift SDC), the
closing antenna passes with the round's congestion allowed, bank 2's
``dout0[7]`` net routed from a clean global routing, and slew and
capacitance at their cause, the long nets in and beside the centre gap.
