Partition clock tree, routing and first sign-off
================================================

``probe-5`` took the placed partition of ``probe-3`` through its clock tree,
routing and GDS, and ``signoff run signoff/dalyra_probe.toml`` judged it whole.
``probe-6`` is the same flow after two fixes that this run called for.
``probe-7`` and ``probe-8`` rebuilt it on a new machine with the routed
repair in rounds.

Clock tree
----------

The stock tree builder treats the clock gates as macros. It builds them an
H-tree of their own, builds the registers another, and delays the register
tree's root with three buffers until the two meet. ``-balance_levels`` changed
the spread little. It was kept, with timing repaired after the tree against
the SDC read again. Clock arrivals at the slow corner, from sign-off's
extraction:

==========================  ==========  =========
figure                      ``probe-5`` budget
==========================  ==========  =========
mean latency, with driver   2.916 ns    1.8 ns
clock skew                  0.982 ns
port registers' skew        0.567 ns    0.3 ns
clock slew at typical       117 ps      150 ps
==========================  ==========  =========

The latest port registers are ``rules[*]``, behind their clock gate. 125 of
642 port registers lie more than 0.3 ns from the mean at ss, 12 at tt and none
at ff. This stays open.

Routing
-------

Global routing with adjustments of 0.6, 0.45, 0.2 and 0.15 on met1 to met4
had not converged after three rounds of 30 iterations, and was stopped. With
0.25, 0.25, 0.15 and 0.1 it routed with no overflow (met2 at 74.8%). Antenna
repair with a margin of 30 took the violations from 402 to 0 in five rounds.
Detailed routing took 46 minutes on 8 threads and ended clean::

    violations by iteration   22548 14936 13805 3632 1009 352 230 186 165 157 71 32 3 3 0
    after antenna repairs     2500 ... 0, then 230 ... 0

Sign-off
--------

The whole run (``runs/probe-5_signoff.txt``) found four real faults. Every
other check passed and failed only on its pending row, which the next run
drops.

* Slew and capacitance: 247 pins over at ss, worst 2.466 ns at
  ``g_window[0].u_window/pixels[515]``, and 42 pins over capacitance. The
  flow repaired against estimated wires. A routed repair now extracts the
  routed block with the kit's rules, repairs slew, capacitance and timing
  against it, and routes the touched nets again (``POST_DETAIL_ROUTE_TCL``),
  and the earlier repairs keep a 20% margin.
* Registers: 26 registers of ``u_pair.width`` had no RTL partner, because
  synthesis merged the words of the unpacked array into two wide words. The
  array and its neighbour ``gap`` are packed now.
* Fill: the flow's metal fill did not reach the GDS, and it put met5 fill
  into a partition that the top crosses on met5. Fill is left out. Sign-off
  does not check density.
* Port skew, as above.

Figures of ``probe-5`` at sign-off: setup slack +2.235 ns (func, ss), hold
slack +0.098 ns (ff), 21.8 mW on the workload, IR drop 0.009%, 0 DRC
violations, 0 router violations, 59.6% utilization. These rest on the netlist
before the packed arrays, and the next run replaces them.

The partition's timing views were first written without their wire
parasitics, because the extractor does not annotate the timer. They are now
read back from a SPEF, which moved the slow view's clock tree latency from
1.57 to 2.09 ns up to 2.07 to 3.05 ns.

Routed repair in rounds (``probe-7``, ``probe-8``)
--------------------------------------------------

``probe-6``'s whole sign-off run (``signoff-probe-3``) was open on electrical
only: 8 pins over the slew limit at ss (worst ``_2283_/Y``, 1.873 ns against
1.491 ns) and 3 over the capacitance limit. One round of the routed repair had
left them within limits, and routing the touched nets again moved them over.
``probe-7`` repeats the repair, with a fresh extraction, up to three rounds::

    routed repair round 1: 25 cells added, 188 nets to route again
    routed repair round 2: 0 cells added, 16 nets to route again
    routed repair round 3: 11 cells added, 22 nets to route again
    routed repair: 9 slew and 3 capacitance pins over their limits after the last round

The rounds did not converge. ``signoff-probe-4`` on ``probe-7`` passed 26
checks and left electrical open with 9 slew pins at ss (worst
``ANTENNA_118/DIODE`` and ``u_ray_array/_1450_/A0``, 2.893 ns against 1.5 ns)
and 3 capacitance pins (worst ``wire3162/X``, 158.7 fF against 81.49 fF). Setup
slack +2.6145 ns at ss, hold slack +0.0986 ns at ff, 21.967 mW. Two causes
show in the names:

* ``wire3162`` is a buffer that the repair itself added. Nets that the repair
  creates have no extracted wires, and with no estimate to fall back on they
  counted none. Each round now starts with placement estimates, which the
  extracted wires then replace where they exist.
* The antenna diodes went in after the repair, and a diode loads its net. The
  antenna repair now runs before the rounds and once more after them.

Applying the repair to a routed database read back from disk stopped, as the
routed ECO of ``probe-6`` had, with DRT-1010 (non-orthogonal wires on nets
that the repair had not touched). The detailed router accepts the repair only
in the process that routed the block, so ``probe-8`` routes the partition
again from global routing.

``probe-8``, routed again with the two fixes::

    routed repair round 1: 22 cells added, 185 nets to route again
    routed repair round 2: 0 cells added, 16 nets to route again
    routed repair round 3: 1 cells added, 2 nets to route again
    routed repair: 4 slew and 1 capacitance pins over their limits after the last round

``signoff-probe-5`` (``runs/probe-8_signoff.txt``): SIGNOFF OPEN, 26 checks
pass, electrical open with 4 slew pins at ss (worst ``u_ray_array/_1992_/A0``,
1.609 ns against 1.5 ns) and 1 capacitance pin (``g_window[0].u_window/
pixels[207]`` Q, 210.4 fF against 194.1 fF), nothing over at tt. All of them
sit on the net of ``pixels[207]``, which no round sized up or buffered; why the
repair leaves that net alone is not yet known. Setup slack +2.610 ns at ss,
hold slack +0.100 ns at ff, 21.966 mW, IR drop 0.0096%, clock latency
2.936 ns, port skew 0.233 ns, 0 DRC violations, LVS clean.

``probe-9``: a buffer for the detoured net
------------------------------------------

The net of ``pixels[207]`` runs from its flop at (18.9, 772.5) um to
``u_ray_array/_1992_`` at (74.1, 386.2) um, 428 um apart, with 897 um of
routed wire. repair_design sizes and buffers by Steiner estimates, on which
the net is well within its limits, so each round reported the violation and
changed nothing::

    [INFO RSZ-0034] Found 12 slew violations.
    [INFO RSZ-0036] Found 8 capacitance violations.
    [INFO RSZ-0038] Inserted 1 buffers in 12 nets.

The routed repair now reads the timer's slew and capacitance violators after
repair_design and gives each driver still over a limit a buffer halfway to
its farthest load, driving every load at least half that distance away
(``flow/common/detoured_nets.tcl``). ``probe-9`` routes ``probe-8``'s global
routing again on 6 threads; the rounds repeat ``probe-8``'s counts up to the
repair, which then wrote::

    detoured nets: g_window[0].u_window/pixels[207]$_DFFE_PP_/Q drives 2 pins, the farthest 428.4 um away; a buffer at (53.9, 580.6) takes 1
    routed repair round 1: 23 cells added, 187 nets to route again
    routed repair round 2: 0 cells added, 12 nets to route again
    routed repair round 3: 1 cells added, 2 nets to route again
    routed repair: 0 slew and 0 capacitance pins over their limits after the last round

A first try did the same as a script on the routed database, in a process of
its own. It stopped again on DRT-1010, on the same nets as before. Those nets'
wires have end points that the router wrote with an extension (POINT_EXT, 345
nets), and a new process reads them back as diagonal segments. With those
nets' wires destroyed as well, the router reported 321,595 violations after
its second round and did not fall, so that approach was dropped.

``signoff-probe-6`` failed only because the pending row for the electrical
check no longer matched a failure. With the row removed, ``signoff-probe-7``
(``runs/probe-9_signoff.txt``) gives SIGNOFF PASS, 27 checks passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``probe-8`` (``signoff-probe-5``)
     - ``probe-9`` (``signoff-probe-7``)
   * - slew and capacitance pins over at ss
     - 4 and 1
     - 0 and 0
   * - setup slack at ss
     - +2.610 ns
     - +2.612 ns
   * - hold slack at ff
     - +0.100 ns
     - +0.0996 ns
   * - power
     - 21.966 mW
     - 21.966 mW
   * - IR drop
     - 0.0096%
     - 0.0096%
   * - clock latency and port skew at ss
     - 2.936 and 0.233 ns
     - 2.935 and 0.233 ns
   * - DRC and LVS
     - 0, clean
     - 0, clean
