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
       response data) have no reset. Only their valid bit is reset, so a reset
       in either domain can drop a transfer but never deliver part of one.
     - Recovery and removal checks in the timing runs; ``test=reset_core`` and
       ``test=reset_axi``.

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
     - A 10% derate understates the SRAM at ss. We plan with 1.1 ns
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
