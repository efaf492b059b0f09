Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
who worked concrete cases through it. A second reading of the plan against the
requirements added cases S1 to S5. Each row gives the failing case, its
severity, the fix, and the test or run that covers it. Bench runs are named by
their plusargs (``test=...``) and belong to the top testbench.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 32 28

   * - id
     - failing case
     - fix
     - covered by
   * - R1
     - With ``axi_clk_phase`` registered ahead of the clock gate, the gated
       edge fell one core cycle after the master's, leaving AXI paths
       2.4 ns instead of 14.4 ns, hidden by a divide-by-two declaration.
     - The phase drives the gate enable directly. ``axi_clk`` is a generated
       clock on the gate output with ``-edges {1 2 5}``.
     - Bench assertion in every run that the design's AXI outputs change only
       at the bench master's own ``axi_clk`` edges; ``mbist`` and
       ``registers`` runs on RTL and netlists.
   * - R2
     - A legal 5-pixel trace end gave diagonal chords of 1 and 2 steps, so every
       line end and pad corner reported false widths.
     - Axes are measured only within 45 degrees of the edge normal.
     - ``test=geometry`` (line ends, pad corners, L bend, staircase, checked
       against the model with no record on legal geometry).
   * - R3
     - With a blank band at full input rate the writer's lead grew until line
       c - 12 was overwritten before the scanner dealt line c.
     - The oldest needed line includes the scanner's line less 12 and every
       unfinished probe, in free-running line numbers. The top keeps the dealt
       lines and retires them on ``stat_done``.
     - ``test=stall`` (blank band then dense copper) and the writer's assertion
       that no line starts over a needed one.
   * - R4
     - A core reset alone froze the AXI port or let a write land in a register
       file in reset.
     - The clock gate has no reset. AXI readies are low while either reset is
       active, and an accepted transfer completes with SLVERR.
     - ``test=reset_core`` and ``test=reset_axi``.
   * - R5
     - MBIST started or aborted in traffic returned X to a lane and lost pixel
       beats. Case analysis on the collar select left its path untimed.
     - A start stops the writer and scanner, drains, and switches with chip
       selects high a cycle on each side. The buffer is emptied at exit, and
       ``func`` holds no case analysis on the select.
     - ``test=mbist_abort`` followed by a frame checked against the model; the
       ``func`` timing report shows the select paths.
   * - R6
     - A frame end from two sources left rows unprobed or in no frame, and
       probes of the last rows read slots of the next frame.
     - A frame ends at the height or at ``pix_sof``, whichever is first. Rows of
       another frame are outside, and no read is issued outside the frame.
     - ``test=frames`` (short, exact and long frames back to back).
   * - R7
     - A clock split of 3.5 ns at the top and 2.0 ns in the partition left top
       registers 2 ns ahead, and flat hold missed by about 0.55 ns on about 760
       bits.
     - Every sink is balanced to one target. The partition tree is at most
       1.8 ns, and top CTS takes its latency at the clock pin.
     - Flat timing script at ss and ff, and the insertion-delay script.
       Neither has run yet.
   * - R8
     - Handshakes across the partition edge had no reachable budget, and report,
       edge and rule paths run up to 2.3 mm.
     - Every partition port is registered on both sides, with a strip of top
       logic beside each partition.
     - The partition's port budgets in its configuration, and the flat timing
       run (not run yet).
   * - S1
     - With ``viol_ready`` low, probes of line 100 wait unfetched while the
       scanner runs through blank lines to 112. The limit min(112 - 12, 100) + 31
       lets lines 120 to 131 overwrite the rows above line 100.
     - The unfinished probe's center line less 12 enters the guard. Undealt
       edges belong to the scanner's line, which the first term covers.
     - ``test=stall`` with the output stalled and blank lines after an edge
       line, and the writer's assertion.
   * - S2
     - A one-pixel line has opposite exposed sides, so the normal sum is zero
       and no axis was measured. The narrowest defect was never reported.
     - When the sum is zero, axes within 45 degrees of each exposed side are
       measured.
     - ``test=geometry`` (one-pixel line and isolated pixel), and the model's
       hand-computed unit tests.
   * - S3
     - At an inside corner a ray 22.5 degrees off the normal crossed one space
       pixel into the same copper shape and gave a false gap of 1. Outside
       corners gave short widths in the same way.
     - A measurement is accepted only when its two end pixels have a pair of
       opposite exposed sides.
     - ``test=geometry`` (inside corners and legal bends give no record), and
       the model's unit tests.
   * - S4
     - Rules written right after clearing ``probe_en`` could reach probes still
       in flight, so one probe mixed old and new minimums.
     - A rule write is accepted only while ``probe_en`` is 0 and ``STATUS.idle``
       is 1, and answers SLVERR otherwise.
     - ``test=registers``.
   * - S5
     - A reset asserted asynchronously in one domain could clear the address and
       enable flops feeding the other domain at different instants, so a
       partial write could land or MBIST could start.
     - Each reset synchronizer synchronizes assertion as well as release, so
       every change of a reset is launched by a clock edge and reaches the
       clears through a net that STA times for recovery and removal. The words
       that cross between the domains (request address, data and strobes,
       response data) have no reset. Only their valid bit is reset, and the
       slave takes a request only at an edge where a ready and its valids are
       high, so a reset in either domain can drop a transfer but never deliver
       part of one, nor one that the master withdrew in reset. The
       ``axi_rst_n`` pin gates ``s_axi_bvalid`` and ``s_axi_rvalid``, which are
       low from its fall, as AXI4 (section A3.1.2) asks.
     - Recovery and removal checks in the timing runs; ``test=reset_core`` and
       ``test=reset_axi`` (a reset between ready and handshake, with a
       response held, and two or three core edges after acceptance), and the
       bench's monitor that both valids are low while the pin is.

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - id
     - case and fix
     - covered by
   * - M1
     - Stacks could not be level with their bank rows and 30 um apart. The
       stacks are 30 um apart and centered on the column.
     - Floorplan check in CI.
   * - M2
     - Port 1 pins lie on three edges of the SRAM. Orientations were chosen
       with this in mind.
     - Floorplan check (macro orientation).
   * - M3
     - A 10% derate understates the SRAM at ss. The plan takes 1.1 ns
       clock-to-``dout``.
     - Sign-off timing with the 10% derate; figures marked as estimates.
   * - M4
     - A separate port 1 pass would take 15N = 7,680 cycles. Both ports read the
       same address in one cycle.
     - ``test=mbist`` (FIGURE ``mbist_cycles``).
   * - M5
     - An AXI write lasts two core cycles, so a self-clearing start fired
       twice. Core-side access is qualified by the phase.
     - ``test=registers`` and ``test=mbist``.
   * - M6
     - A ray without a transition needs a found bit, so no measurement is not
       read as a zero gap.
     - ``test=geometry``, ``test=frames`` (copper at the frame border).
   * - M7
     - Writer and scanner meet on port 0. The writer has priority, and the
       loss counts in the throughput figure.
     - ``test=workload`` (FIGURE ``cycles_per_probe``).
   * - M8
     - After a core reset in mid-line the writer drops beats until ``pix_sof``.
     - ``test=reset_core``.
   * - M9
     - ``axi_clk_phase`` stuck high or low gives a core-speed or stopped
       ``axi_clk``. Stated as an integration error.
     - Integration notes. No test, since it is outside the interface.
   * - M10
     - A rule write during a probe could mix minimums. See S4.
     - ``test=registers``.
   * - M11
     - In shift, chip selects followed the shifting flops. The collars hold
       both chip selects high in ``scan_mode``.
     - Scan shift simulation (not run yet).
   * - M12
     - A second MBIST start while running is ignored. An unmapped address
       answers SLVERR. A status read at the edge it changes returns the old
       value.
     - ``test=mbist_abort`` and ``test=registers``.
   * - M13
     - Meeting R7 with hold buffers would add about 1,500 cells. The tree is
       balanced instead.
     - Flat hold at ff (not run yet).

Read path register stage and bank regions
-----------------------------------------

This section covers the change to the read path in the specification's
Pipeline section, which adds a bank-side lane buffer in the centre gap and
makes an uncontended read exactly six cycles, together with the bank fences
and the clock plan proposed for the next top layout, which are not yet in the
specification. They are read against the requirements, the earlier plan, the
interface note's Read lanes paragraph and the RTL that the change starts from
(``dalyra_read_crossbar``, ``dalyra_strip``, ``dalyra_skid_buffer``,
``dalyra_bank``, ``dalyra_rpc``, ``dalyra_probe_lane`` and
``dalyra_probe_fetch``). Figures come from the run records, the top's last
clock-tree database and the kit's ss Liberty. Each failing case starts with
its severity.

.. list-table::
   :header-rows: 1
   :widths: 6 34 32 28

   * - id
     - failing case
     - fix
     - covered by
   * - P1
     - Serious. The partition pins cannot be fed at 2.1 ns. The trunks that
       the clock tree stage builds now, one clkbuf_16 every 300 um, reach the
       pin of ``u_probe_1`` about 3.7 ns after the clock pin at ss on the
       top's last clock-tree database (ten buffers over 2,973 um, 0.32 ns at
       the root buffer and about 0.34 ns a stage), and the north pair's pins
       after about 2.9 ns. The ss Liberty gives the same 0.32 ns a stage on
       the platform's met3 clock wire. With the partition's tree at 2.7 ns and
       its latest register about 0.3 ns after its mean, the south partitions'
       latest registers come to about 6.7 ns, or 7.0 ns with the 5% late
       derate that the insertion-delay figure carries, against 5.5 ns.
       Segments of about 600 um, the longest that keep the clock slew at tt
       under 150 ps (about 127 ps), still bring the south pins to about
       2.4 ns and those registers to about 5.7 ns with the derate. The plan
       also raises the partition's tree from the 1.8 ns of R7 to 2.7 ns
       without saying so.
     - Budget the latest sink of each level, with the derate, so that the
       two levels sum to at most 5.5 ns with a margin. Trunk segments of
       about 600 um bring the south pins to about 2.6 ns with the derate,
       which leaves the partition's tree at most about 2.6 ns to its latest
       register (about 2.3 ns mean) for a margin of about 0.3 ns. The common
       target then stays near 4.8 ns, with the north trunks padded to match.
       The budget goes into the specification before the layout is started.
     - A clock-tree run of both levels, then ``make insertion-delay`` at ss
       with the derate, with the latest registers of ``u_probe_1`` and
       ``u_probe_3`` at most 5.5 ns. Flat hold at ff on the same layout.
   * - P2
     - Serious. Nothing holds the bank-side lane buffers or the round robins
       in the centre gap. The top places without timing
       (``GPL_TIMING_DRIVEN`` is 0), and in ``rpc-11`` the merger's slots
       followed their strips in the same way, so that its arbitration crossed
       the die twice. A lane buffer that settles beside its strip puts the
       cross-die wire back between the buffer and the round robin, and the
       grant again returns across the die in one cycle, which is the path of
       the -10.568 ns in ``signoff-rpc-2``. The buffers also cannot be near
       the port 1 address pins of both banks at once, since ``addr1[2:6]`` and
       ``addr1[7:8]`` of banks l and l + 4 lie on their far edges, 320 to
       420 um from the read channel between them.
     - Put the four bank-side buffers of lane l and the round robins and
       address muxes of banks l and l + 4 in one module instance that
       synthesis keeps. Hold it with a placement region in the centre gap at
       the level of the read channel between the two banks, outside the bank
       fences. ``csb1`` and ``addr1[0:1]`` of both banks face that channel.
     - The top's placement run, with a check in the CI floorplan script that
       every bank-side buffer lies in its region. Placed and routed setup
       slack on the paths from the strips to the bank-side buffers and into
       ``addr1`` and ``csb1``.
   * - P3
     - Serious. The rule that repair and clock buffers placed in a band join
       its bank's group keeps every repeater that the repair drops there,
       also on nets that only cross the channel, such as the scanner's and
       the strips' wires through the port 0 channel. Without rows in a
       channel, ``rpc-18`` legalized every repeater of such a net at the
       channel's mouths, and with bands the nearest rows are the bands. In
       ``rpc-23``, with bands of about seven rows, the repair put 16,047
       buffers in and the legalizer found no site for 70 repeaters
       (DPL-0036). The bank's own capture registers and collar muxes are then
       pushed along the band away from their pins, which the 27.56 fF limit
       on ``dout0`` does not allow (804.5 fF in ``signoff-rpc-2``), and the
       cells take the channel's tracks as in ``rpc-22``.
     - Join only buffers on the bank's own nets, where the driver or a load
       is already in the group. Buffer the nets that cross a channel at its
       two mouths, as the repair of detoured nets does, so that none needs a
       repeater inside it. The floorplan check counts the cells in each fence
       that are not the bank's and fails on any.
     - The top's placement run with that check in CI, and the electrical
       check of sign-off on the SRAM pins.
   * - P4
     - Minor. Copying every clock gate to groups of at most 32 registers
       would split the AXI gate, which clocks about 90 registers of the AXI
       slave, into three copies. The SDC creates ``axi_clk`` on
       ``u_axi_clock_gate/u_cell/GCLK`` alone, so the registers on the copies
       would be timed on ``core_clk``, and neither the AXI budgets nor the
       phase relation of R1 would be checked. The flow's configuration
       already keeps that gate whole (``CLOCK_GATE_KEEP``), but the clock
       plan does not say so.
     - State in the specification's clock plan that the AXI gate is never
       copied and that its registers hang on one tree below it.
     - The ``func`` and ``mbist`` timing reports, with every AXI slave
       register on ``axi_clk``, and ``test=registers`` on the final netlist.
   * - P5
     - Minor. The fourth top chain is not in the documents yet. The
       specification's Test section still gives three top chains and 19 in
       all, the interface note gives ``scan_in`` and ``scan_out`` 19 bits with
       the partitions' chains from bit 3, the integration notes list three
       top chains, and the top's configuration asks for three
       (``SCAN_MAX_CHAINS``). A new chain at bit 3 would move every
       partition's bits.
     - Give the new chain bit 19, so that bits 2 to 0 and 18 to 3 keep their
       meaning, and change the Test section, the interface note's scan table,
       the integration notes' chain table, the top's port widths and the
       chain count together.
     - ``make scan-shift-rpc`` on the next final netlists with 20 chains, and
       the scan check of the CI floorplan script (at most 1,400 flops a
       chain).
   * - P6
     - Minor. The specification's Floorplan section still gives 306 um
       strips, a 248 um centre gap, 80 um read channels and a 122 um port 0
       channel, where the flow uses 360, 690, 100 and 180 um, and it places
       each lane's return mux between the ``dout1`` edges of its two banks.
       With rows only in the banks' exclusive bands, the return muxes have no
       site in the read channel. The CI floorplan check also counts every row
       in a bank channel as a fault, so the bands would fail it.
     - Write the fences and the present widths into the Floorplan section,
       place the return muxes at the read channels' mouths in the centre gap
       and beside the strips, and let the check accept rows in a channel only
       inside a bank's band.
     - The CI floorplan check on the placed top, and the placed slack on the
       paths from the bank read registers to the strips' return registers.
   * - P7
     - Minor. The testbench compares records only, so a read path that
       returns a word late, twice or out of order shows only where it changes
       a record. The six-cycle limit is checked nowhere, and the interface
       note's table of meeting requests has no row for lanes of different
       partitions on one bank.
     - Bind a monitor to each partition's lane ports that checks every return
       against the line buffer, in request order and exactly once, six edges
       after its transfer when no other lane asks for that bank, with at most
       eight reads outstanding. Add the row to the table (round robin between
       the partitions, order kept on each lane, latency free under
       contention).
     - ``test=lanes``, a new directed run with all four partitions on one
       bank and a lane alternating between banks l and l + 4, and the monitor
       in every bench run.

These cases were traced through the RTL and the new pipeline and found
correct: back-to-back requests on one lane (one read a cycle, exactly six
cycles, at most seven reads outstanding against the limit of eight), four
partitions on one bank, a lane alternating between banks l and l + 4 under
contention (only the head of a bank-side buffer can be granted, so returns
come back in order and exactly once), a full strip buffer behind a full
bank-side buffer, a request while ``collar_select`` rises, MBIST entry
(``STATUS.idle`` cannot rise while a read is outstanding, because a window is
freed only after its last word, so the wait holds although ``lanes_idle`` as
written sees only the round robin's inputs and the SRAM tags), ``scan_mode``,
a core reset in mid-transfer, the throughput against 32 cycles a probe
(9.294 measured, and the extra cycle only delays the last word of a window),
the unchanged partition and its chains, and a top of about 4,474 flops (4,538
with the strip's 12-bit entry) in four chains of at most about 1,135. Nothing
in the RTL or the testbench counts the old five-cycle latency, since the
lanes and windows work from handshakes, tags and fill counts.

Faults found after the RTL freeze
---------------------------------

Tests written against the specification, the interface note and AXI4 found
these in the top level's RTL after its freeze. Each test named failed on the
RTL before the fix and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 32 28

   * - id
     - failing case
     - fix
     - covered by
   * - F1
     - With two line starts in flight (lines of one beat, or frames of one
       beat, at the guard), the writer started line N + 32 over a line that
       the scanner or a dealt probe still needed. Any beat while line N + 30
       was open also dropped ``pix_ready`` for a cycle, so blank lines took
       196 cycles each against the scanner's 135.
     - ``pix_ready`` counts the line start of the beat in the input register
       and a ``pix_sol`` or ``pix_sof`` on the beat taken at the same edge, and
       admits the next beat only if the line that it may start is within the
       guard, for every term.
     - ``test=wrap`` (short lines and one-beat frames with probing paused),
       ``test=stall`` (case ``guard_short``, with the probes of one partition
       held), ``test=frames`` (blank-line intake) and the writer's assertion.
   * - F2
     - A write whose ready was high when the master entered reset and dropped
       its valids still reached a register. ``s_axi_bvalid`` and
       ``s_axi_rvalid`` stayed high for two ``axi_clk`` edges after the
       ``axi_rst_n`` pin fell.
     - See S5.
     - ``test=reset_axi``.
   * - F3
     - ``STATUS.scan_pending`` was 0 while complete lines of a frame that had
       not reached its height waited for the next ``pix_sof``, so a host could
       take an unfinished frame for done.
     - The scanner counts any complete line beyond the next one to scan as
       pending.
     - ``test=frames`` (open frames of 1, 13 and 30 lines).
