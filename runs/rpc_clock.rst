Top placement, clock tree and partition trunks
==============================================

``rpc-6`` to ``rpc-8`` took the top from the floorplan of ``rpc-5`` through
its clock tree. Slack is at the slow corner, one corner a session, with
estimated parasitics.

Channels without cells
----------------------

The overflow of ``rpc-5`` came from repair buffers. The placer put logic into
the channels between banks, and the resizer joined cells in one channel to
cells in the next with buffer chains that ran straight over the bank between
them, where no layer below met5 can carry them. 208 such nets made 3,764 of the
overflowing tiles. The channels now carry wires only: the floorplan cuts the
rows out of them, and the strips and the centre gap grew to 361 um and 331 um
to take their cells. Placement blockages would have served as well, but the
global placer counted every blockage against each strip region's area and
diverged (GPL-0305).

==================  ============  ============
figure              ``rpc-5``     ``rpc-7``
==================  ============  ============
die                 3,301.9 x     3,495.1 x
                    2,847.8 um    2,690.1 um
strips, gap         306, 248 um   361, 331 um
read channels       80.3 um       100.0 um
placed slack (ss)   +1.727 ns     -1.472 ns
==================  ============  ============

``rpc-6`` placed with timing-driven placement off, because its rebuffering
stopped with RSZ-2008 on a port net once the channels had no rows. Its slack
was -7.156 ns. The reset and ``scan_en`` nets, which reach thousands of pins,
had been buffered as chains of 40 buffers one after another. A fanout limit
of 32 in the SDC made the resizer build them trees (``rpc-7``). The remaining
misses of ``rpc-7`` are cross-die paths, the worst from strip 2's
``report_valid`` through the merger to strip 0's ``rpt_ready`` (-1.47 ns),
over 3 mm of wire.

Clock tree
----------

The stock tree builder treated the partitions' clock pins as macros, on an
H-tree with the clock gates that reached them only after 3.8 ns. It then
delayed every register to match the views' latency. The AXI generated clock
made it worse: it found no path to the AXI registers and strung 60 delay
buffers ahead of the AXI gate.

============================  ==========  ==========  ==========
slow corner, estimated        stock       no AXI      trunks
                                          clock
============================  ==========  ==========  ==========
top registers, mean           7.68 ns     8.13 ns     6.65 ns
partition pins                3.4-3.7 ns  3.8-4.0 ns
partition registers, mean                             6.69 ns
AXI registers, mean           14.71 ns    6.39 ns
hold after repair (ss, ff)    -10.98 ns   -1.15 ns    +0.10 ns
============================  ==========  ==========  ==========

What the flow does now (``flow/dalyra_rpc/cts.tcl`` and ``post_cts.tcl``):

* The AXI generated clock is dropped for the tree builder, and the SDC read
  after the tree creates it again.
* The partitions' and banks' clock pins leave the clock net before the tree.
  The banks join the nearest leaf of the register tree afterwards.
* A root buffer at the clock pin drives the tree and four trunks. The port
  alone had taken 1.2 ns to drive its long net.
* Each partition gets a trunk of clkbuf_16, one about every 300 um, north of
  the bank column and down the strip beside it.
* The register tree or the trunks are delayed, one buffer at a time, until
  the mean of the top's registers and the mean of the partitions' registers
  (pin arrival plus the view's latency) agree within 0.15 ns.

This balances the two levels, which flat hold needs, but the insertion delay
of about 6.7 ns at ss is far over the 5.5 ns cap. Most of it is the register
tree itself: eight delay buffers (2.3 ns) that the tree builder puts ahead of
the register tree to match its clock-gate tree, then nine levels of H-tree
across the die.
