Partition size and RAY_UNITS
============================

Runs ``probe-1`` to ``probe-3`` took the partition through synthesis and
detailed placement at 12.0 ns to fix its size, its ray-unit count and its scan
chains.

``probe-1`` (16 ray units, three chains) synthesized to 20,475 cells with
4,920 flops. The floorplan step then removed 528 flops that nothing reads::

    cells 20475, flops 4920 ... 4392 flops after unread registers are removed
    chain_0 1464 flops, chain_1 1464 flops, chain_2 1464 flops

The unread flops were the 176 window pixels of each window, and of the rays'
copy, that lie on no ray path and next to none. The RTL now stores only the
449 pixels that some ray step or its neighbor reads. Even so, 4,392 flops need
four chains of at most 1,400, so each partition got a fourth scan port.

``probe-2`` and ``probe-3`` compare the two ends of the allowed range of ray
units, with everything else equal:

=============  ======  =====  ==========  ==============
``RAY_UNITS``  cells   flops  WNS (ss)    run
=============  ======  =====  ==========  ==============
16             19,394  4,392  +2.737 ns   ``probe-2``
8              18,772  4,330  +2.303 ns   ``probe-3``
=============  ======  =====  ==========  ==============

Eight ray units come nearer the plan's 18,000 cells, so ``RAY_UNITS`` is 8 and
a probe takes two passes. The workload still gives 9.295 cycles a probe,
against a target of 16, because the fetch and not the rays sets the pace.

In ``probe-3`` the worst setup path starts at ``scan_en``, which the flow
times with a 40% input budget so that shift paths get hold repair::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_ray_array/ray_copper[438]$_DFF_P_
                                     2.303   slack (MET)

The partition is placed at 53.1% of its 517 x 781 um core, and the
floorplan check passes (pins on the east edge on met3 in their order, four
chains of at most 1,083 flops, every flop a scan flop). Hold before the tree,
-0.212 ns, is left to the clock-tree stage, which has not been run for closure
yet.
