Integration notes
=================

Dalyra-RPC comes to chip integration as two hardened levels. The partition
``dalyra_probe`` is hardened once and placed four times inside the top
``dalyra_rpc``, and the top is the block that the chip places. These notes are
for the team that places two ``dalyra_rpc`` instances in the inspection
processor, one per line-scan camera. Ports, registers and the response to every
AXI access are in the interface note, and the design and its derivations are in
the specification.

The partition is signed off, with SIGNOFF PASS from ``signoff-probe-16`` on
layout ``probe-16`` (the same figures as ``signoff-probe-15``). The top is
not signed off. Its latest sign-off run, ``signoff-rpc-20``, judged layout
``rpc-62`` (capture registers at their SRAM pins, the clock tree by areas,
diodes at the partitions' edges, the routed repair, the five-pass routed
ECO and the closing ECO) and ends SIGNOFF OPEN with 29 checks passed and
none failed, slack, routing, DRC, LVS, antenna and clocks among them, and
the electrical check open, so every top-level figure below describes an
unfinished layout. Each figure stands
in a table next to the run that gave it.

What ``rpc-62`` gives integration: setup met at ss (+0.518 ns) and hold
met in every mode at every corner (+0.098 ns at least, at ff, with delay cells
on the AXI inputs); flat timing passes in every mode, setup +0.517 ns at ss
(recovery +0.829 ns) and hold +0.098 ns in ``func`` and in ``shift`` at ff;
a latest clock sink at 5.867 ns at ss; no antenna net to ``check_antennas``,
and none on its GDS measured with the partitions' and SRAMs' own metal and
gates (``make gds-antenna``); and 2,536 slew and 3 capacitance pins over
their limits at ss. The MBIST run with its injected faults passes on the
final netlist of ``rpc-62`` in ``signoff-rpc-20``, as in the test section
below.

Clocks
------

``core_clk`` is the only clock pin. It enters at the middle of the north edge
and runs at 12.0 ns in functional use and MBIST and at 50 ns in scan shift. The
chip shares it with the binarizer and the classifier, which are built to the
same insertion delay. The specification's cap on the delay from the top's
clock pin to any sink is 5.5 ns at ss. The SDCs of both levels take that pin as
an ideal source with no source latency, so every latency below counts from it.

Insertion delay of ``core_clk`` in ``func`` mode, with the 5% late derate. The
top's figures come from ``make insertion-delay`` on ``rpc-62``'s final
database, with ``probe-16``, and from ``make partition-edges`` on
``signoff-rpc-20``'s database and extraction (the partitions' pins); they are
not signed off.

.. list-table::
   :header-rows: 1

   * - point
     - ss
     - ff
     - limit
     - run
   * - ``core_clk`` pin of ``dalyra_rpc``
     - 0
     - 0
     -
     - reference
   * - ``core_clk`` pin of each ``dalyra_probe``, latest
     - 2.310 to 2.403 ns (``u_probe_0`` to ``u_probe_1``)
     - 0.873 to 0.920 ns
     -
     - ``rpc-62``
   * - partition's own tree, mean from its pin
     - 2.654 ns
     - 0.964 ns
     - 2.6 ns, planned
     - ``signoff-probe-16``
   * - all sinks, latest
     - 5.867 ns
     - 2.150 ns
     - 5.5 ns
     - ``rpc-62``
   * - all sinks, earliest
     - 3.617 ns
     - 1.364 ns
     -
     - ``rpc-62``
   * - all sinks, mean
     - 4.780 ns
     - 1.785 ns
     -
     - ``rpc-62``
   * - top registers, mean
     - 4.739 ns
     - 1.767 ns
     -
     - ``rpc-62``
   * - partition registers, mean
     - 4.790 ns
     - 1.790 ns
     -
     - ``rpc-62``
   * - SRAM clock pins, mean
     - 4.574 ns
     - 1.688 ns
     -
     - ``rpc-62``

The top's clock check in ``signoff-rpc-20`` passes on these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - spread of the port registers about the mean at ss
     - 0.421 ns (``u_strip_1/u_report_buffer.spare_data[37]`` at 4.081 ns, mean 4.502 ns; no port register over)
     - 0.5 ns
   * - the same at tt
     - 0.205 ns
     - 0.5 ns
   * - clock slew at tt
     - 128 ps (``rule_wr_en``, no pin over)
     - 150 ps
   * - spread of the AXI port registers at ss
     - 0.484 ns
     - 0.72 ns

``axi_clk`` is made inside from ``core_clk`` by a ``sky130_fd_sc_hd__sdlclkp_4``
gate whose enable is the input ``axi_clk_phase`` and whose test enable is
``scan_mode``. It rises with ``core_clk`` and is high for the first 6 ns of every
24 ns. ``axi_clk_phase`` must be high in exactly the core cycle that ends at
each rising edge of the AXI master's ``axi_clk``, which is ``core_clk`` divided
by two. It reaches the gate's latch with no register in between. If it sticks
high the slave runs at core speed, and if it sticks low the slave stops. Both
are integration errors that nothing inside detects. In scan ``scan_mode`` opens
the gate, so the AXI slave shifts on ``core_clk``. The slave's registers count
among the top registers above, and ``axi_clk`` is not reported on its own.

Port budgets at the top count from the mean clock arrival at the top's
registers. Inputs are driven by ``sky130_fd_sc_hd__buf_4``, and outputs carry
20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - modes
     - input, max and min
     - output, max and min
   * - ``pix_*``, ``viol_*``
     - ``core_clk``
     - ``func``, ``mbist``
     - 5.4 ns, 0
     - 6.0 ns, 0
   * - ``axi_clk_phase``
     - ``core_clk``
     - ``func``, ``mbist``
     - 5.4 ns, 0
     -
   * - ``s_axi_*``
     - ``axi_clk``
     - ``func``, ``mbist``
     - 9.6 ns, 0
     - 9.6 ns, 0
   * - every port but the resets and scan controls
     - ``core_clk`` at 50 ns
     - ``shift``
     - 20 ns, 0
     - 20 ns, 0
   * - ``scan_en``, ``scan_mode``
     -
     - all
     - held by case analysis, at 0 in ``func`` and ``mbist`` and at 1 in
       ``shift``
     -
   * - ``core_rst_n``, ``axi_rst_n``
     -
     - ``func``, ``mbist``
     - at most 12.0 ns from the pin, with no hold check; held at 1 by case
       analysis in ``shift``
     -

Resets
------

Both reset pins are asynchronous and active low. Each is synchronized on its
own clock in two stages, assertion and release alike, so a reset acts only
while its clock runs, and it clears only its own domain. The SDC bounds each
pin to its synchronizer with ``set_max_delay`` and takes no hold check there.
In ``scan_mode`` each pin drives its domain directly, past its synchronizer,
and the tester holds both pins high during shift and capture.

What a reset of one domain alone does at the ports:

.. list-table::
   :header-rows: 1

   * - reset
     - low for at least
     - while it acts
     - after release
   * - ``core_rst_n``
     - three core cycles with ``core_clk`` running
     - ``pix_ready`` and ``viol_valid`` are low from the second core edge after
       the pin falls, and a record not yet taken is lost. The AXI readies are
       low, and a transfer already accepted completes with SLVERR.
     - The first beat may be presented in the first core cycle after the
       release reaches the synchronizer, two edges after the pin. The writer
       drops beats, with ``pix_ready`` high, until a beat with ``pix_sof``.
   * - ``axi_rst_n``
     - six core cycles (three of ``axi_clk``)
     - The AXI slave returns to idle and drops a transfer in progress without a
       response. The pixel and violation ports keep working.
     - The first transfer may be presented in the first ``axi_clk`` cycle after
       both resets are released at their synchronizers.

Power
-----

The design has one supply pair, ``VDD`` and ``VSS``, at the kit's core voltage
(1.60 V at ss, 1.80 V at tt and 1.95 V at ff). The banks' ``vccd1`` and
``vssd1`` and the partitions' ``VDD`` and ``VSS`` join them.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - supply pins
   * - ``dalyra_probe``
     - met1 rails along the rows, and met4 straps 1.60 um wide at a pitch of
       27.14 um
     - the met4 straps, 19 shapes for each net
   * - ``dalyra_rpc``
     - met1 rails, upright met4 straps 1.6 um wide at 27.14 um and level met5
       straps 1.6 um wide at 27.2 um, both out to the die edge. The met5 straps
       join the met4 rings of the banks and the met4 pins of the partitions.
     - cut from the strap ends at the die edge, met5 on the west and east
       edges and met4 on the north and south edges

The static IR drop is analysed at each level with ideal supplies at that
level's own pins. Each level has a share of the specification's 3% total, and
the sum of the two is within it.

.. list-table::
   :header-rows: 1

   * - level
     - static drop
     - share
     - run
   * - ``dalyra_probe``
     - 0.0108% on VDD, 0.0096% on VSS
     - 1.0%
     - ``signoff-probe-16``
   * - ``dalyra_rpc``, an estimate
     - 0.41% on VDD, 0.40% on VSS
     - 2.0%
     - ``signoff-rpc-20`` on ``rpc-62``, with each partition at its own run's
       power; not signed off, fed at 460 points of each net

Power on the bench's workload (``test=workload``) in ``func`` mode at 12.0 ns,
at tt. The activity comes from a run without cell delays, so glitch power is
left out. The top's figures are of ``rpc-62`` in ``signoff-rpc-20``; the
split by instance is summed from its instance table.

.. list-table::
   :header-rows: 1

   * - part
     - power
     - run
   * - each ``dalyra_probe``
     - 23.37 mW
     - ``signoff-probe-16``
   * - ``dalyra_rpc``, as the sign-off run totals it, an estimate
     - 235.17 mW
     - ``signoff-rpc-20``, not signed off
   * - of which the four partitions, at their own run's figure
     - 93.48 mW
     - ``signoff-rpc-20``, not signed off
   * - of which standard cells, by its instance table
     - 56.66 mW
     - ``signoff-rpc-20``, not signed off
   * - of which the eight banks, by its instance table
     - 37.04 mW
     - ``signoff-rpc-20``, not signed off
   * - of which the eight banks, by ``power.macro_mw``
     - 48.00 mW
     - ``signoff-rpc-20``, not signed off

The instance table gives no power to the four partition instances; the run
counts each with its own sign-off run's figure, which it reads from the
partition's sign-off record for the GDS in the build. Without that record a
run counts them with none (``signoff-rpc-12``: 145.96 mW). The banks' view
is typical only, so the sign-off configuration adds 6.0 mW for each bank at
full access (``power.macro_mw`` in the specification's limits) to what that
view gives.

Test
----

Every flip-flop is a scan flop, and chains stay inside each partition
instance. The tester's channel depth limits a chain to 1,400 flops.

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in`` and ``scan_out`` bits
     - flops a chain
   * - four in the top's own logic
     - 3 to 0
     - 1,118 to 1,119
   * - four in each ``u_probe_p``
     - 4p + 7 to 4p + 4
     - 1,081 to 1,083, 4,330 a partition

The 20 chains hold 21,795 flops. The chain flush (``make scan-shift-rpc``)
passes on the final netlists of ``rpc-62`` and ``probe-16`` in 1,756
shift cycles. A test runs as follows:

#. Hold ``core_rst_n`` and ``axi_rst_n`` high and ``scan_mode`` at 1 for the
   whole test. ``scan_mode`` opens every clock gate, the AXI gate included,
   holds both chip selects of every bank high and passes each reset pin
   straight to its domain.
#. Shift with ``scan_en`` at 1 and ``core_clk`` at 50 ns. The longest chain
   loads in 1,119 cycles.
#. Capture with ``scan_en`` at 0, ``scan_mode`` still at 1, and one pulse of
   ``core_clk``.
#. Unload while the next pattern shifts in.

Note that no timing mode covers capture, since ``shift`` holds ``scan_en`` at 1
and ``func`` holds ``scan_mode`` at 0. No ATPG patterns exist yet, so the test
coverage is not measured. Flat timing of ``rpc-62`` in ``shift`` gives
setup +23.259 ns at ss and +23.891 ns at ff, and hold +0.408 ns at ss and
+0.098 ns at ff, none of it signed off.

MBIST is started over AXI. Write 0x1 to ``MBIST_CTRL`` and poll
``MBIST_STATUS`` until ``running`` is 0. Bank b passed when ``done`` is 1 and
bit 8 + b (``fail[b]``) is 0. The interface note gives the pass edge by edge
under MBIST. The bench's figure ``mbist_cycles``, which counts from the start
to the first poll that sees ``running`` at 0, is 5,136 cycles in
``signoff-probe-16`` and ``signoff-rpc-20``, against the specification's 6,000.
In ``signoff-rpc-20`` the bench's MBIST run, with a stuck-at fault in bank 3
and a coupling fault in bank 6, passes on the RTL and on the synthesized and
final netlists of the top (``rpc-62``). The SRAM model picks its faulty bank
by the instance path, which must contain ``u_bank_B.u_sram``; the flow keeps
the bank wrapper's hierarchy (``SYNTH_KEEP_MODULES``), so the final netlist
has ``u_bank_B`` of module ``dalyra_bank`` holding ``u_sram``, and the path
survives. A netlist that flattened the wrapper would name the macro
``u_bank_B/u_sram`` as one escaped name, which the model would not match, and
the MBIST run would then fail for want of the expected fail bits. MBIST
paths are timed in the ``mbist`` mode, with the collar select held at 1,
where flat timing of ``rpc-62`` gives setup +0.517 ns at ss, as in
``func``.

Memories
--------

* The eight banks ``u_bank_0`` to ``u_bank_7`` each hold one
  ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.54 um) behind an MBIST
  collar. Port 0 serves the writer, the scanner and MBIST, and port 1 the read
  crossbar and MBIST.
* The kit ships a typical Liberty view only. The flow copies it as the slow
  and the fast view under library names of their own. The plan takes a
  clock-to-``dout`` of 1.1 ns at ss (0.53 ns typical times 2.1), and the flow
  and sign-off derate the macro by 10% each way.
* The view limits the slew on the address and mask pins to 0.04 ns, which no
  cell meets. The flow reads a copy without that limit, and the SDC sets
  0.5 ns on the whole design, the view's own default. Sign-off holds those
  pins to the same 0.5 ns.
* ``scan_mode`` holds both chip selects high, so shifting never writes a bank.
  No cycle reads one port and writes the other at one address, which an
  assertion in the bank wrapper checks.
* The view allows each data output 27.56 fF, so every capture register
  stands beside its data pin (within 10.4 um of it at placement in
  ``rpc-62``), and no data output is over its limit in ``signoff-rpc-20``.
* ``rpc-62`` has 3 pins over their capacitance limit and 2,536 over the
  slew limit at ss in ``signoff-rpc-20``, the worst on repeater nets into
  SRAM input pins (``addr1[2]`` of bank 6, ``csb1`` of bank 4) with 34 to
  56 antenna diodes each.

Partition port budgets
----------------------

Every signal port of ``dalyra_probe`` has a register on both sides of the
partition edge, the top's one in the strip beside the partition, so each port
is a register-to-register path across the edge. The partition's SDC gives the
outside 40% of the period, counted from the mean clock arrival at the
partition's registers. That is the strip-side share, which the top must meet
from the strip register to the partition pin or back. The partition keeps
another 40% for its own side, and the remaining 20% covers the skew between
the partition's tree and the top's. The minimum delay is 0 on both sides, so
each level meets hold at its own registers. In the partition's sign-off the
inputs are driven by ``sky130_fd_sc_hd__buf_4`` and the outputs carry 10 fF.
Its timing views are written without the driving cell, because the top's nets
drive its pins.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - direction
     - ``func``, max and min
     - ``shift``, max and min
     - strip-side share
   * - lane requests
     - ``lane_req_valid``, ``lane_req_slot``, ``lane_req_word``
     - out
     - 4.8 ns, 0
     - 20 ns, 0
     - 40%
   * - lane request ready
     - ``lane_req_ready``
     - in
     - 4.8 ns, 0
     - 20 ns, 0
     - 40%
   * - lane returns
     - ``lane_ret_valid``, ``lane_ret_data``
     - in
     - 4.8 ns, 0
     - 20 ns, 0
     - 40%
   * - edges
     - ``edge_valid``, ``edge_x``, ``edge_y``, ``edge_slot``, ``edge_above``,
       ``edge_below``, ``edge_frame``
     - in
     - 4.8 ns, 0
     - 20 ns, 0
     - 40%
   * - edge ready
     - ``edge_ready``
     - out
     - 4.8 ns, 0
     - 20 ns, 0
     - 40%
   * - reports
     - ``rpt_valid``, ``rpt_data``
     - out
     - 4.8 ns, 0
     - 20 ns, 0
     - 40%
   * - report ready
     - ``rpt_ready``
     - in
     - 4.8 ns, 0
     - 20 ns, 0
     - 40%
   * - rule writes
     - ``rule_wr_en``, ``rule_wr_addr``, ``rule_wr_data``
     - in
     - 4.8 ns, 0
     - 20 ns, 0
     - 40%
   * - status
     - ``stat_done``, ``stat_idle``
     - out
     - 4.8 ns, 0
     - 20 ns, 0
     - 40%
   * - reset, synchronized by the top
     - ``core_rst_n``
     - in
     - 4.8 ns, 0
     - 20 ns, 0
     - 40%
   * - scan data
     - ``scan_in``
     - in
     - 4.8 ns, 0
     - 20 ns, 0
     - 40%
   * - scan data
     - ``scan_out``
     - out
     - 4.8 ns, 0
     - 20 ns, 0
     - 40%
   * - scan controls
     - ``scan_en``, ``scan_mode``
     - in
     - held at 0
     - held at 1
     -
   * - clock
     - ``core_clk``
     - in
     -
     -
     -

The budgets leave 2.4 ns of skew in ``func`` and 10 ns in ``shift``. What the
last layouts measured against them:

.. list-table::
   :header-rows: 1

   * - figure
     - ss
     - ff
     - run
   * - clock latency that the top delivers at each partition's ``core_clk``
       pin, latest
     - 2.310 ns (``u_probe_0``) to 2.403 ns (``u_probe_1``)
     - 0.873 to 0.920 ns
     - ``rpc-62``
   * - worst skew across the edge, the capture register's latency less the
       launch register's
     - +1.444 ns on the resets, +0.749 ns on the data ports
     - +0.547 ns on the resets, +0.258 ns on the data ports
     - ``rpc-62``
   * - partition side, worst setup slack over all its paths, port paths
       included
     - +2.618 ns
     - not recorded
     - ``signoff-probe-16``
   * - partition side, worst hold slack over all its paths
     - not recorded
     - +0.101 ns
     - ``signoff-probe-16``
   * - spread of the partition's port registers about its mean
     - 0.282 ns
     - 0.110 ns
     - ``signoff-probe-16`` at ss, ``signoff-probe-10`` at ff
   * - top side, worst slack by port group
     - table below
     - table below
     - ``rpc-62``, not signed off
   * - whole path across the edge, flat, worst setup slack over the modes
     - +0.829 ns
     - +5.385 ns
     - ``rpc-62``, not signed off
   * - whole path across the edge, flat, worst hold slack over the modes
     - +0.702 ns
     - +0.159 ns
     - ``rpc-62``, not signed off

The top side of each port group in ``func`` mode, from ``make
partition-edges`` on ``signoff-rpc-20``'s database and extraction
(``runs/rpc-62_partition_edges.txt``): the worst slack of the paths that end
at a partition input pin or start at a partition output pin, all four
partitions together, against the budgets that the partition's timing views
carry. The reset has the least to spare, 1.117 ns at ss.

.. list-table::
   :header-rows: 1

   * - group
     - direction
     - setup, ss
     - hold, ss
     - setup, ff
     - hold, ff
   * - lane requests
     - out
     - +6.151 ns
     - +0.642 ns
     - +9.944 ns
     - +0.144 ns
   * - lane request ready
     - in
     - +7.386 ns
     - +1.803 ns
     - +10.169 ns
     - +0.567 ns
   * - lane returns
     - in
     - +7.959 ns
     - +1.228 ns
     - +10.454 ns
     - +0.331 ns
   * - edges
     - in
     - +7.634 ns
     - +1.613 ns
     - +10.371 ns
     - +0.438 ns
   * - edge ready
     - out
     - +6.961 ns
     - +2.446 ns
     - +10.133 ns
     - +0.705 ns
   * - reports
     - out
     - +7.068 ns
     - +0.943 ns
     - +10.248 ns
     - +0.230 ns
   * - report ready
     - in
     - +8.591 ns
     - +1.339 ns
     - +10.691 ns
     - +0.386 ns
   * - rule writes
     - in
     - +8.398 ns
     - +1.614 ns
     - +10.637 ns
     - +0.478 ns
   * - status
     - out
     - +4.432 ns
     - +1.341 ns
     - +9.345 ns
     - +0.391 ns
   * - reset
     - in
     - +1.117 ns
     - +3.649 ns
     - +7.842 ns
     - +1.279 ns
   * - scan data
     - in
     - +2.841 ns
     - +1.033 ns
     - +5.478 ns
     - +0.288 ns
   * - scan data
     - out
     - +2.639 ns
     - +1.748 ns
     - +5.436 ns
     - +0.534 ns

Hand-off views
--------------

``make handoff`` builds both levels (``make probe-abstract``, ``make
rpc-final``, ``make rpc-abstract``) and writes each level's views into
``build/handoff/<level>``, where ``<level>`` is ``dalyra_probe`` or
``dalyra_rpc``. To take them from finished layouts instead, name the build
folders, which are then only read, and the top's abstract goes under
``HANDOFF/abstract``::

   make handoff HANDOFF=/tmp/handoff HANDOFF_PROBE=build/probe9 HANDOFF_RPC=build/dalyra_rpc

Run that way on ``probe-12`` and ``rpc-41``, it took about 9
minutes on 4 threads; every SDC read back in sta with the same slack at every
port (314 ports in the partition, 238 at the top). It has not yet run on an
empty build folder: the release build, which started from one, had not
reached the top's final stage when this was written. None of the files is
committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - make target
     - made by
   * - GDS
     - ``<level>.gds``
     - ``probe-final``, ``rpc-final``
     - the flow's ``6_final.gds``; the top's has the SRAM and partition GDS
       merged in
   * - LEF
     - ``<level>.lef``
     - ``probe-abstract``, ``rpc-abstract``
     - ``flow/common/abstract.tcl``, tt session, abstract with its occupied
       layers bloated
   * - Liberty at ss
     - ``<level>_slow.lib``
     - ``probe-abstract``, ``rpc-abstract``
     - ``flow/common/abstract.tcl``, ss_100C_1v60 with maximum RC
   * - Liberty at tt
     - ``<level>_typ.lib``
     - ``probe-abstract``, ``rpc-abstract``
     - ``flow/common/abstract.tcl``, tt_025C_1v80 with nominal RC
   * - Liberty at ff
     - ``<level>_fast.lib``
     - ``probe-abstract``, ``rpc-abstract``
     - ``flow/common/abstract.tcl``, ff_n40C_1v95 with minimum RC
   * - SPEF at ss, tt and ff
     - ``<level>_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - ``probe-abstract``, ``rpc-abstract``
     - the extraction of each abstract session, with the kit's rules of its
       corner
   * - final netlist
     - ``<level>.v``
     - ``handoff``
     - ``scripts/handoff.tcl`` in openroad, ``write_verilog`` from
       ``6_final.odb``
   * - SDC of each mode
     - ``dalyra_probe_func.sdc``, ``dalyra_probe_shift.sdc``;
       ``dalyra_rpc_func.sdc``, ``dalyra_rpc_mbist.sdc``,
       ``dalyra_rpc_shift.sdc``
     - ``handoff``
     - ``scripts/handoff.tcl`` in openroad, the mode's SDC read on
       ``6_final.odb`` with the three SPEF files, then ``write_sdc``
   * - routed database
     - ``<level>.odb``
     - ``probe-final``, ``rpc-final``
     - the flow's ``6_final.odb``

Both levels' Liberty views are characterized the same way, from the routed
database (``6_final.odb``) by ``flow/common/abstract.tcl``, one corner a
session, so that the fast view keeps the fast clock-to-output. Each session
extracts the block itself with the kit's rules for its corner, reads that SPEF
back, and writes the timing model with propagated clocks and no source
latency, under the flow SDC with the scan controls free and no driving cells.
Each view has a library name of its own (``<level>_slow``, ``_typ``,
``_fast``). The top's sessions read the partition's view of the same corner.
The SRAM has a typical view only: the ss and ff sessions read the flow's
copies of it, which the SDC derates by 10% each way, and the tt session reads
the kit's view. The top's SDC sets driving cells in every session, so
``flow/dalyra_rpc/abstract.sdc`` reads it without them.

The SDCs stand alone. The port budgets, which the sign-off tool's Tcl
procedures compute, are written out as delays against a ``-reference_pin``,
the register nearest the mean clock arrival at all three corners, so neither
``/opt/signoff`` nor the flow is needed to read them. ``make handoff`` reads each one back in sta on the
netlist and SPEF alone, fails on any warning, and compares the slack at every
port with the openroad session, and the file that sta writes back with the
one handed off (``HANDOFF/check``). In ``func`` on ``rpc-41``, ``pix_valid``
counts 5.4 ns from ``u_strip_1/edge_above[3]$_DFF_P_/CLK``, the register
nearest the mean clock arrival (4.538 ns at ss and 1.694 ns at ff in
``signoff-rpc-11``), which puts its external arrival at 9.938 ns at ss and
7.094 ns at ff.

Points to note when using the views:

* The netlists keep the antenna diodes, whose pins the SPEF names, and leave
  out the cells without signal pins (taps, fill, decaps), which it does not.
  The flow's ``6_final.v`` leaves out the diodes as well and is not handed
  off. ``rpc-41``'s netlist has 5,694 diodes.
* ``6_final.spef``, the flow's single extraction with the platform's rules, and
  ``6_final.sdc``, the flow's constraints, are not handed off.
* The top's SDCs name the SRAM by library: the kit's view
  (``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib``) and the flow's ss and
  ff copies (the same name with ``_slow`` and ``_fast``). With the kit's view
  alone, sta warns about the copies and derates the kit's view.
* The LEFs carry no antenna values. The top's flow adds a gate area of
  0.06 um2 to every input pin of its own copy of the partition's (and of
  the SRAM's). No LEF value shows the partition's own wiring on a net that
  crosses its edge: on an output, that wiring joins the top's met3 at the
  pin, and the partition's driver, joined to it only through a higher
  metal, does not protect the gates that the top hangs on it. A user of the
  partition puts a diode beside every gate that it drives and beside every
  input pin, as the top's flow does (``flow/dalyra_rpc/block_diodes.tcl``),
  and measures the GDS with every cell's metal (``make gds-antenna``).
* ``rpc-62`` was laid out with the views of ``probe-16``, which equal
  ``probe-15``'s, and the macros check of ``signoff-rpc-20`` finds the
  partition's LEF equal to them.

Estimates
---------

The kit's SRAM model is typical only, so these figures are estimates:

* the top's setup and hold slack at ss and ff, in sign-off and in flat timing,
  on every path that starts or ends at an SRAM pin (the second worst setup
  path of ``signoff-rpc-3`` started at ``u_bank_3/u_sram``)
* the slew and capacitance at the SRAM pins, whose limits come from the
  typical view
* the read path plan of the specification, with 1.1 ns clock-to-``dout`` at ss
* the power of the banks, and with it the top's power and IR drop

The partition holds no SRAM, so its own figures do not rest on the model.
