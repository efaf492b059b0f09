Runs
====

Every flow run that decided something, failed ones too. Slack is setup slack
at the slow corner (ss, 1.60 V, 100 C) and hold slack at the fast one, with
5% OCV and 0.36 ns setup uncertainty, in ns. It comes from sign-off's own
extraction where a run reached a whole sign-off run, and otherwise from
estimated parasitics at the stage named, one corner a session. Before the
clock tree, hold is not yet repaired and is shown only for reference.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - ``probe-1``
     - partition
     - 464da03, 16 ray units, 3 chains
     - detailed placement
     - +2.419
     - 0
     - -0.214
     - not routed
     - not routed
     - die 562.1 x 843.2 um, 20,475 cells synthesized
   * - ``probe-2``
     - partition
     - 16 ray units, 4 chains
     - detailed placement
     - +2.737
     - 0
     - -0.234
     - not routed
     - not routed
     - 19,394 cells synthesized
   * - ``probe-3``
     - partition
     - 78802e4, 8 ray units
     - detailed placement
     - +2.303
     - 0
     - -0.212
     - not routed
     - not routed
     - die 526.2 x 791.5 um, 18,772 cells synthesized, 53.1% placed
   * - ``probe-4``
     - partition
     - as ``probe-3``
     - clock tree, for the views only
     - see record
     -
     -
     -
     -
     -
   * - ``rpc-2``
     - top
     - 78802e4, views from ``probe-3`` placement
     - detailed placement
     - -11.904
     - -1,759.5
     - -10.475
     - not routed
     - not routed
     - die 2,759.1 x 3,402.7 um
   * - ``rpc-3``
     - top
     - 78802e4, views from ``probe-4``
     - detailed placement
     - -1.705 (top logic +0.467)
     - -5.166
     - +0.037
     - not routed
     - not routed
     - die 2,759.1 x 3,402.7 um, 14,343 cells synthesized
   * - ``rpc-4``
     - top
     - 5c8ae1e, views from ``probe-4``, scan controls free in the flow SDC
     - detailed placement
     - +1.477
     - 0
     - -0.012
     - not routed
     - not routed
     - die 3,301.9 x 2,847.8 um, 14,449 cells synthesized, 47.2% placed
   * - ``rpc-5``
     - top
     - 5c8ae1e, port-0 channel 121.7 um, strips 306 um, centre gap 248 um
     - global route (trial, 15 rounds)
     - +1.727
     - 0
     - -0.036
     - 16,295
     - not routed
     - die 3,301.9 x 2,847.8 um, 47.2% placed
   * - ``probe-5``
     - partition
     - RTL of 78802e4, flow of db31ace
     - GDS, whole sign-off run
     - +2.235
     - 0
     - +0.098
     - 0
     - 0
     - 21,423 cells placed, 59.6%; slew and capacitance misses after routing
   * - ``rpc-6``
     - top
     - db31ace, rows cut out of the bank channels
     - detailed placement
     - -7.156
     - -767.1
     - +0.097
     - not routed
     - not routed
     - die 3,495.1 x 2,690.1 um; reset and ``scan_en`` strung as buffer chains
   * - ``rpc-7``
     - top
     - bd95f5a, fanout limit 32
     - clock tree, stock
     - -1.472 placed
     - -20.5
     - -10.98 after the tree
     - not routed
     - not routed
     - registers at 7.68 ns mean latency; AXI registers at 14.71 ns
   * - ``rpc-8``
     - top
     - de2f143, partition trunks
     - global route, stopped
     - -0.08 after the tree
     - -0.17
     - +0.10
     - about 25,000 after 12 rounds
     - not routed
     - registers 6.65 ns, partition registers 6.69 ns mean latency
   * - ``probe-6``
     - partition
     - RTL of bd95f5a (packed pair arrays), flow of 94315f4
     - GDS, whole sign-off run ``signoff-probe-3``
     - +2.612
     - 0
     - +0.099
     - 0
     - 0
     - 18,795 cells synthesized; die 416,530 um2; 8 slew and 3 capacitance pins over at ss
   * - ``rpc-9``
     - top
     - views from ``probe-6``'s clock tree, centre gap 414 um
     - global route, stopped after 4 h 25 min
     - -0.00 after the tree
     - 
     - +0.10
     - about 5,400, not converged
     - not routed
     - die 3,577.88 x 2,627.52 um; registers 6.56 ns, partition registers 6.48 ns mean latency
   * - ``rpc-10``
     - top
     - floorplan of ``rpc-9``, views from ``probe-7``'s clock tree
     - congestion look after placement (15 rounds, 0.2 on every layer)
     - -3.674
     - -14.279
     - +0.343 before the tree
     - 1,502
     - not routed
     - 16,721 repair buffers; die 3,577.88 x 2,627.52 um
   * - ``probe-8``
     - partition
     - 01ca83e, routed repair in rounds with estimates for its own nets
     - GDS, whole sign-off run ``signoff-probe-5``
     - +2.610
     - 0
     - +0.100
     - 0
     - 0
     - 18,795 cells synthesized; 4 slew and 1 capacitance pin over at ss
   * - ``rpc-11``
     - top
     - 01ca83e, port 0 channel 180 um, gap 483 um, merger slots
     - congestion look after placement
     - -6.477
     - -693.7
     - +0.294 before the tree
     - 734
     - not routed
     - die 3,646.88 x 2,581.28 um
   * - ``rpc-12``
     - top
     - be30ff9, merger region
     - global route, stopped after 15 rounds
     - -0.069 placed
     - -0.069
     - +0.320 before the tree
     - 3,914 after 15 rounds
     - not routed
     - 708 hold buffers after the tree
   * - ``rpc-13``
     - top
     - gap 690 um
     - congestion look after placement
     - -14.012
     - -223.9
     - +0.462 before the tree
     - 647
     - not routed
     - die 3,853.88 x 2,442.56 um
   * - ``rpc-14``
     - top
     - aeceb13, scanner region
     - global route, stopped when it restarted its rounds
     - -1.014 after the tree
     - -1.0
     - +0.021
     - 2,630 after 25 rounds
     - not routed
     - 1,284 hold buffers; registers 6.51 ns mean latency
   * - ``rpc-15``
     - top
     - clock nets without spacing rule
     - global route, 30 rounds
     - -1.014 after the tree
     - -1.0
     - +0.021
     - 1,824
     - not routed
     - stock repair after routing stopped at 4 minutes a thousand nets
   * - ``rpc-18``
     - top
     - 0bf116d, global routing by ``grt_stage.tcl``
     - detailed route, round 8 of 24, stopped by the end of the session
     - -1.014 after the tree
     - -1.0
     - +0.021
     - 1,824
     - 9,559 after round 8
     - violations in the band 1,000 to 1,200 um at the row 1 banks' corners
   * - ``rpc-19``
     - top
     - ``rpc-18``'s global routing, 12 rounds, no routed repair
     - GDS, whole sign-off runs ``signoff-rpc-1`` and ``-2``
     - -10.568
     - -1287
     - -0.968 (-2.821 at ss)
     - 1,824
     - 5,452
     - 1,235 antenna nets; flat insertion delay 11.153 ns at most at ss
   * - ``rpc-20``
     - top
     - repeaters placed again by an incremental global placement
     - placement
     - -12.294
     - -755.2
     - +0.302 before the tree
     - not run
     - not routed
     - 11,994 more repair buffers; taken out
   * - ``rpc-21``
     - top
     - ef6f4e1, four sites of padding on each repeater
     - congestion look after placement
     - -4.139
     - -11.57
     - +0.324 before the tree
     - 517 (``rpc-18``'s placement: 336)
     - not routed
     - taken out (bb40693)
   * - ``rpc-22``
     - top
     - rows kept in the bank channels
     - congestion look after placement
     - -3.166
     - -6.782
     - +0.378 before the tree
     - 1,741
     - not routed
     - 15,942 repair buffers; not kept
   * - ``rpc-23``
     - top
     - rows kept in 20 um bands along the bank edges
     - global placement; legalization failed
     - 
     - 
     - 
     - not run
     - not routed
     - DPL-0036 on 70 repeaters; not kept
   * - ``probe-9``
     - partition
     - ef6f4e1, a buffer for each detoured net in the routed repair
     - GDS, whole sign-off runs ``signoff-probe-6`` and ``-7``
     - +2.612
     - 0
     - +0.0996
     - 0
     - 0
     - SIGNOFF PASS (``signoff-probe-7``)
   * - ``probe-10``
     - partition
     - 60ea188, clock gates copied, one copy to 32 registers
     - GDS, whole sign-off run ``signoff-probe-8``
     - see record
     -
     -
     - 0
     - 0
     - SIGNOFF FAIL: gatesim (a strip assertion before reset) and clocks (port skew 0.446 ns, clock slew 211 ps at tt)
   * - ``probe-11``
     - partition
     - f773dd5, as ``probe-10`` with the stock sink clustering again
     - GDS, whole sign-off run ``signoff-probe-9``
     - +2.626
     - 0
     - +0.100
     - 0
     - 0
     - SIGNOFF PASS (``signoff-probe-9``); tree 2.657 ns mean at ss, port skew 0.282 ns
   * - ``probe-12``
     - partition
     - da09f4b, the flow of ``probe-11`` from a clean build folder, 8 threads
     - GDS, whole sign-off run ``signoff-probe-10``
     - +2.626
     - 0
     - +0.100
     - 0
     - 0
     - SIGNOFF PASS (``signoff-probe-10``), every figure in runs/signoff.csv as ``probe-11``'s
   * - ``probe-13``
     - partition
     - ee2bda2, ``make signoff NUM_CORES=10`` on a clean checkout in an empty build folder (the release build's partition), 10 threads
     - GDS, whole sign-off run (``runs/probe-13_signoff.txt``)
     - +2.618
     - 0
     - +0.101
     - 0
     - 0
     - SIGNOFF PASS, 27 checks (lock not applicable outside the workspace); tree 2.654 ns mean at ss, port skew 0.282 ns, clock slew 128.5 ps at tt, 21,822 cells placed
   * - ``probe-14``
     - partition
     - ``make signoff-probe NUM_CORES=8`` in an empty build folder on a new machine (RTL as ``probe-12``), its sign-off run again at b1fe2a8 with 4 threads
     - GDS, whole sign-off run (``runs/probe-14_signoff.txt``)
     - +2.618
     - 0
     - +0.101
     - 0
     - 0
     - SIGNOFF PASS, 28 checks; power 23.37 mW with the bench of a67a384 (``probe-12``: 22.97 mW), bench and mutant figures of that bench
   * - ``probe-15``
     - partition
     - ``make probe-abstract NUM_CORES=8`` at 58bf659 in an empty build folder on a new machine (RTL and flow as ``probe-14``), its sign-off (signoff-probe-15) at b60299a with 3 threads
     - GDS, whole sign-off run (``runs/probe-15_signoff.txt``)
     - +2.618
     - 0
     - +0.101
     - 0
     - 0
     - SIGNOFF PASS, 28 checks; every figure as ``probe-14``'s (runs/signoff.csv unchanged); 73 minutes from synthesis to the abstract on 8 threads
   * - ``probe-16``
     - partition
     - ``make probe-abstract NUM_CORES=8`` at d4ee11a in an empty build folder on a new machine (RTL and flow as ``probe-14``), its sign-off (signoff-probe-16) at d4ee11a with 3 threads
     - GDS, whole sign-off run (``runs/probe-16_signoff.txt``)
     - +2.618
     - 0
     - +0.101
     - 0
     - 0
     - SIGNOFF PASS, 28 checks; every figure as ``probe-15``'s (runs/signoff.csv unchanged); ``make gds-antenna``'s script on its GDS: no net over a rule (280,791 gates, 65 s)
   * - ``rpc-24``
     - top
     - read crossbar, bank fences of the whole wrapper
     - global placement
     -
     -
     -
     -
     -
     - GPL-0307 (divergence) in the routability rounds
   * - ``rpc-25``
     - top
     - read ports, capture-side fences, fishbone and then chain clock trunks
     - global routing
     - -0.303 placed, top logic +1.411
     -
     -
     - 1,066 after 30 rounds
     - not routed
     - 16,952 repair buffers; clock groups 4.77 to 4.92 ns at ss
   * - ``rpc-26``
     - top
     - as ``rpc-25``, read ports 100 um from the side boxes, moved cells set out 4 um apart, views of ``probe-10``
     - detailed routing, 24 rounds; stopped in the routed repair
     - -0.16 at global route (TNS -0.79); routed and extracted, func: -0.882
     - 
     - routed and extracted, func: -0.771
     - 0 after 15 rounds
     - 56 router violations after 24 rounds
     - 17,000 repair buffers; clock groups 4.28 to 4.50 ns at ss estimated, sinks 3.50 to 5.87 ns routed
   * - ``rpc-27``
     - top
     - d8cd3a2 and the global routing stage of 55de8b4, views of ``probe-11``
     - detailed routing, 11 of 24 rounds when recorded
     - +0.657 placed (top logic +2.040)
     - 
     - +0.347 placed
     - 291 after 30 rounds, at the port 0 channel mouth beside bank 4
     - 1,073 router violations after 11 rounds
     - 16,746 repair buffers; clock groups 4.500 to 4.645 ns at ss estimated
   * - ``rpc-28``
     - top
     - da09f4b on the tree-stage views of ``probe-12``, 6 threads (study)
     - global routing
     - +0.467 placed (top logic +2.026)
     -
     - +0.351 placed
     - 213 after 30 rounds, beside bank 4 at the port 0 channel
     - not routed
     - 16,709 repair buffers; 5,830,168 um of global route
   * - ``rpc-28b``
     - top
     - as ``rpc-28`` with the scanner region 260 um wide (study)
     - detailed routing, stopped after 4 rounds
     - +0.057 placed (top logic +2.149)
     -
     - +0.454 placed
     - 0 after 30 rounds
     - 10,186 router violations after 4 rounds, stopped
     - 5,586,212 um of global route; 6,138 diodes at global routing
   * - ``rpc-29``
     - top
     - 17def7a, views of ``probe-12``, 8 threads
     - detailed routing, 24 rounds; finished before its routed repair for ``signoff-rpc-3``; the routed repair had not ended when recorded
     - signoff-rpc-3: -1.209 (placed: -0.011, top logic +2.149)
     - -4.7
     - signoff-rpc-3: -0.619 at ss, -0.282 at ff
     - 0 after 30 rounds
     - 11 router violations after 24 rounds; 1 deck violation (m5.2)
     - die 3,853.88 x 2,453.44 um; 449,099 um2 of cells; 16,740 repair buffers; clock groups 4.457 to 4.607 ns at ss estimated
   * - ``rpc-30``
     - top
     - as ``rpc-29`` from its placement, clock groups and gate copies limited to 400 and 300 um boxes (study)
     - clock tree, stopped
     -
     -
     -
     -
     -
     - 145 clock groups, 2,103 pad cells, latest group 5.682 ns at ss estimated; not kept
   * - ``rpc-30b``
     - top
     - as ``rpc-30`` with 1,000 um for the clock groups (study)
     - clock tree, stopped
     -
     -
     -
     -
     -
     - 74 clock groups, 1,009 pad cells, latest group 5.389 ns at ss estimated; not kept
   * - ``rpc-29r``
     - top
     - ``rpc-29``'s routed database, routed repair resumed at 03f5fd4 with ROUTE_REPAIR_ROUNDS=0, 8 threads
     - finished: antenna passes, clock leaf edit (47 nets, 93 driver copies), no repair round (GRT-0703 in repair_timing)
     - signoff-rpc-4: -1.133
     - -2.2
     - signoff-rpc-4: -0.577 at ss, -0.268 at ff
     - as ``rpc-29``
     - 5 router violations; 0 deck violations
     - 453,860 um2 of cells; 3 antenna nets; clock slew 306.7 ps at tt; insertion 6.268 ns at ss flat
   * - ``rpc-31``
     - top
     - ``rpc-29r``'s final routed database as the edits database; a repair round in the resumed routed repair (commits bccad7d to 268f058), 8 to 14 threads
     - round's detailed routing, stopped
     - round on extraction: -0.245 (1 endpoint)
     -
     - round on extraction: +0.100 (``axi_clk`` left to sign-off)
     - round's incremental global routing left congestion (GRT-0115)
     - 146,330 to 47,758 violations in 8 router rounds; stopped as not converging
     - 2,305 + 97 + 8 + 249 repair buffers, 2,659 cells added, 7,189 nets routed again; tries stopped on GRT-0232, DRT-1010 and DRT-0206 before (see the record)
   * - ``rpc-32``
     - top
     - ``rpc-29r``'s edits database; the round's repairs, then the wires of every net taken off and the top routed again from a global routing (commit 3cdb60f), 14 threads
     - closing antenna passes, stopped
     - study on the routed round: -4.361 (TNS -125.0)
     -
     - study on the routed round: -1.469 at ss
     - 0 after 22 extra rounds
     - 37,285 to 0 violations in 23 router rounds (36 minutes); 415 antenna nets after it
     - 2,659 cells added in the round; 3,440 diodes and 1,920 jumpers at global routing; 4,752 slew and 282 capacitance pins at ss; stopped to fix its two causes (see the record)
   * - ``rpc-33``
     - top
     - as ``rpc-32``, with no detour buffers on clock nets and a second setup and hold repair on the legalized places (commit 3c9aefa), 14 threads
     - closing antenna passes, stopped
     - study on the routed round: -12.828 (TNS -148.3)
     -
     - study on the routed round: -0.05 at ss (``core_clk``)
     - 0
     - 38,294 to 6 violations in 24 router rounds (52 minutes); 383 antenna nets after it
     - 2,595 cells added in the round, 7,074 nets changed; 3,628 diodes and 1,936 jumpers at global routing; 4,715 slew and 281 capacitance pins at ss; stopped: the round's slew and capacitance repair does not hold once routed
   * - ``rpc-34``
     - top
     - ``rpc-29r``'s edits database; a round of setup and hold repair only, its changes routed around the other wires (commit 8ae8ce6), 14 threads
     - first closing antenna pass, stopped on DRT-0352
     - round on extraction: +0.018
     -
     - round on extraction: +0.102 (``axi_clk`` left to sign-off)
     - allowed in the round's incremental global routing
     - 1,728 to 7 violations in 24 router rounds (about 27 minutes), all at bank 2's ``dout0[7]`` pin; 19 antenna nets
     - 182 cells added, 440 nets routed again; the closing antenna pass put 23 diodes in, and its router stopped on congested guides (DRT-0352); no database kept
   * - ``rpc-35``
     - top
     - ``rpc-29r``'s edits database; the setup and hold round of ``rpc-34``, closing antenna passes skipped (commit 1154752); routed database as saved before the last extraction (commit 9c8e453), 14 threads
     - finished
     - signoff-rpc-6: -0.008
     - -0.008
     - signoff-rpc-6: met in func and mbist at every corner; -0.547 at ss, -0.220 at ff in shift
     - as ``rpc-29``
     - 6 router violations, all at bank 2's ``dout0[7]`` pin
     - 182 cells added in the round; 19 antenna nets; 6,628 slew and 402 capacitance pins at ss; insertion 6.494 ns at ss flat; floorplan check passes
   * - ``rpc-36``
     - top
     - ``rpc-29``'s tree database; banks and partitions open to global routing on met5 (commit 019365a) and the AXI input edit (commit 836e75c), from the global routing stage, 14 threads
     - first antenna pass of the routed repair, stopped on the open-macro guard (status LOCKED to PLACED, no move)
     - study on the routed database before repair: -0.824 (TNS -1.17)
     - -1.17
     - study on the routed database before repair: -0.375 at ss
     - 0 after 30 rounds; wirelength 5,405,874 um
     - 7,166 to 77 violations in 24 router rounds (2 h 19 min), in three spots of dense logic
     - 1,991 jumpers and 6,721 diodes at global routing; routed 4,842,954 um, met5 121,019 um; 6,353 slew and 396 capacitance pins at ss before repair (``rpc-29``: 6,530 and 406)
   * - ``rpc-36c``
     - top
     - the global routing stage of ``rpc-36`` again, after commit 601dfb7 changed one of its scripts, 14 threads
     - global routing
     - -
     - -
     - -
     - 0; log equal to ``rpc-36``'s in every figure but times
     - not routed
     - ``rpc-36``'s routed database kept as this stage's routing (its date renewed by hand)
   * - ``rpc-36d``
     - top
     - ``rpc-36``'s routed database; the routed repair resumed at its antenna passes (commit 601dfb7), 14 threads
     - first antenna pass's detailed routing, round 19 of 24, stopped by hand at the end of the working session
     - -
     - -
     - -
     - -
     - 6,158 to 271 violations in 19 router rounds (about 75 minutes)
     - 810 diodes in the first antenna pass; the guard set ten macros' status back; no database saved
   * - ``rpc-37``
     - top
     - ``rpc-36``'s routed database; the routed repair resumed (commit 3fa3bbb), 14 threads
     - first antenna pass's detailed routing, round 5, stopped by hand when the legalization ahead of detailed routing was found to move 3,190 cells after global routing
     - -
     - -
     - -
     - -
     - 746 violations when stopped
     - no database saved
   * - ``rpc-38b``
     - top
     - ``rpc-29``'s tree database; global routing stage with the diodes held in the legalization and no slew repair (commit 59284ec, ``GRT_REPAIR_DESIGN=0``), 4 threads
     - global routing
     - global routing estimates: -0.739
     - -
     - -
     - 0
     - not routed
     - 6,074 slew and 331 capacitance pins at ss on global routing estimates; 7,682 diodes; 24 antenna nets left
   * - ``rpc-38c``
     - top
     - as ``rpc-38``, with the antenna repair before the slew repair (a study copy of the stage script)
     - the slew repair's legalization, stopped on DPL-0017 in bank 5's fence
     - -
     - -
     - -
     - 0
     - not routed
     - 2,752 buffers, 712 of them joined to the bank fences
   * - ``rpc-38``
     - top
     - ``rpc-29``'s tree database; slew and capacitance repaired on the global routes, diodes held in the legalizations (commit 59284ec), 12 threads, own build folder
     - finished; signoff-rpc-8: SIGNOFF OPEN, 24 checks passed
     - signoff-rpc-8: -0.315 at ss (3 endpoints, the core reset into ``u_probe_2``); -1.540 before the routed repair
     - -0.399
     - signoff-rpc-8: met in every mode at every corner, +0.059 at least (shift at ff)
     - 0
     - 33,967 to 1 violation in 24 router rounds (34 minutes); 1 after the routed repair (met5 spacing on bank 7's north edge, also 1 m5.2 in DRC); LVS clean
     - 1,981 buffers and 2,013 resized cells at global routing; 1,930 slew and 57 capacitance pins at ss before the routed repair (``rpc-36``: 6,353 and 396), 2,809 and 71 in signoff-rpc-8 (``rpc-35``: 6,628 and 402); 14 antenna nets; insertion 6.295 ns at ss flat; floorplan check and chain flush pass; signoff-rpc-7 on the same database failed its gate-level runs on the SRAM model's check before reset
   * - ``rpc-39``
     - top
     - ``rpc-38``'s repaired database; the routed ECO in one pass and its antenna passes, then the final stage (commit 91967bb), 8 threads
     - finished; signoff-rpc-9: SIGNOFF FAIL only on the routing and DRC pending rows, which no longer had a failure (24 checks passed)
     - signoff-rpc-9: -0.091 at ss (1 endpoint, bank 5's read data ``port0_rdata[15]``); the core reset path met
     - -0.091
     - signoff-rpc-9: +0.057 (shift at ff)
     - 1 in the ECO's global routing of 64 nets
     - 0 router violations; DRC and LVS clean
     - 4 hold cells swapped, 22 resized, 10 cells added, 62 nets and ``clkchain_19_net_1`` routed again; antenna nets 17 to 3; 2,907 slew and 70 capacitance pins at ss; flat setup -0.091 (recovery +0.166, shift +0.239); three study tries on a copy came first (record)
   * - ``rpc-40``
     - top
     - ``rpc-38``'s repaired database; the routed ECO in two passes, each on its input's own extraction, and its antenna passes, then the final stage (commit e50d0e4), 8 threads
     - finished; signoff-rpc-10: SIGNOFF OPEN, 26 checks passed (routing, DRC and LVS among them)
     - signoff-rpc-10: -0.063 at ss (1 endpoint, bank 5's read data ``port0_rdata[10]``)
     - -0.063
     - signoff-rpc-10: met in every mode at every corner, +0.052 at least (shift at ff)
     - 1 in each pass's global routing
     - 0 router violations; DRC and LVS clean
     - pass 2: 21 resized, 1 hold buffer, 20 nets routed again; antenna nets 17 to 2; 2,893 slew and 73 capacitance pins at ss; flat setup -0.063 (recovery +0.219, shift +0.302), hold +0.338 at ss and +0.080 at ff; insertion 6.295 at ss; chain flush and floorplan check pass
   * - ``rpc-41``
     - top
     - ``rpc-40``'s pass 2 result; the routed ECO's third pass (by hand, with the three-pass recipe's arguments), then its antenna passes and the final stage by ``make rpc-final`` (commit edd5798), 8 threads
     - finished; signoff-rpc-11: SIGNOFF OPEN, 27 checks passed (slack, routing, DRC and LVS among them)
     - signoff-rpc-11: +0.210 at ss (bank 5's ``port0_rdata[10]``)
     - 0
     - signoff-rpc-11: met in every mode at every corner, +0.052 at least (shift at ff)
     - 1 in the pass's global routing of 4 nets
     - 0 router violations; DRC and LVS clean
     - pass 3: 3 resized, 4 nets routed again; antenna nets 18 to 2; 2,895 slew and 73 capacitance pins at ss; flat timing passes in every mode (setup +0.210 at ss, hold +0.080 at ff); insertion 6.295 at ss; chain flush and floorplan check pass; 43,959 cells
   * - ``rpc-42``
     - top
     - ``rpc-38``'s repaired database; the routed ECO in five passes, the fourth an edit pass (diodes off 589 nets, ``repair_design`` on them, 7 port registers moved, 15 clock buffers), commit ab191cc, 8 threads
     - stopped in pass 5 (RSZ-0074); not kept
     - pass 5's extraction: -4.317 at ss (44 endpoints, ``u_bank_7/read0_sampled``)
     -
     - -0.626 (``u_strip_3/dealt_store``, behind a new clock buffer)
     - 73 in pass 4's global routing of 1,806 nets
     - pass 4: 13 router violations (met5 shorts)
     - passes 1 to 3 repeat ``rpc-41``'s figures; after pass 4, 1,438 slew and 19 capacitance pins (from 2,783 and 72); a 55 um net routed to 0.439 pF; the edit pass is off and ``rpc-41``'s databases were put back (record)
   * - ``rpc-43``
     - top
     - ``rpc-41``'s pass 3 result; passes 4 (the edit pass, antenna nets alone) and 5 and the antenna passes by hand with the five-pass recipe's arguments, 8 threads; the final stage by ``make signoff-rpc`` (commit 69f5213)
     - finished; signoff-rpc-12: SIGNOFF FAIL (levels and LVS, on a partition GDS written anew), open antenna, clocks, electrical; LVS and levels pass on the partition's new sign-off
     - signoff-rpc-12: +0.152 at ss (core reset)
     - 0
     - signoff-rpc-12: met in every mode at every corner, +0.066 at least
     - 49 in pass 4's global routing of 72 nets, 0 in pass 5's
     - 0 router violations; DRC clean
     - clock slew 126.0 ps at tt (passes); port skew 0.765 at ss (1 register); 1 antenna net; 2,630 slew and 67 capacitance pins at ss; flat timing passes (setup +0.096 at ss, hold +0.097 at ff); insertion 6.392 at ss; chain flush and floorplan check pass; 43,737 cells
   * - ``rpc-44``
     - top
     - a67a384 (faults F1 to F3), ``make signoff-rpc NUM_CORES=10`` in an empty build folder on ``probe-14``'s views, the global routing stage of commit 77d1924
     - detailed routing, round 16 of 24 (stopped with the session)
     - +1.347 placed; -1.668 at the global routing stage on estimates
     -
     -
     - 1 after the global routing stage
     - 289 after round 15 (37,194 after round 1)
     - 16,985 cells synthesized; the global routing stage's repair on SPEF read back (1,612 buffers, 1,782 resized), then 2,283 slew and 272 capacitance pins and 51 antenna nets after its antenna passes; its repair on parasitics from global routing, stopped after 50 minutes, and a second repair pass, stopped on DPL-0017, came first (record)
   * - ``rpc-45``
     - top
     - a67a384, ``make signoff-rpc NUM_CORES=8`` at 3e4458d, from ``rpc-44``'s global routing database
     - routed repair, first antenna pass (stopped to start ``rpc-46``)
     - -1.668 at the global routing stage on estimates
     -
     -
     - 1 after the global routing stage
     - 70 router violations after 24 rounds (2 h 35 min), before the routed repair
     - router stalls by read port 0's region (187 of 253 violations after round 15); power 240.40 mW and IR drop 0.434% (VDD) and 0.413% (VSS) on its routed database, ``signoff run --only power,ir`` (record)
   * - ``rpc-45a``
     - top
     - a67a384, global routing stage from ``rpc-44``'s tree database, adjustments 0.4, 0.35, 0.2, 0.15, 0.1
     - global routing
     -
     -
     -
     - 99
     - not routed
     - study: no more room for the lower layers by read port 0's region
   * - ``rpc-45b``
     - top
     - as ``rpc-45a``, adjustments 0.4, 0.35, 0.15, 0.1, 0.1
     - global routing
     -
     -
     -
     - 88
     - not routed
     - study, as ``rpc-45a``
   * - ``rpc-46``
     - top
     - a67a384, ``make signoff-rpc NUM_CORES=12`` at 78ac0af (second global placement after the placement repair), from placement
     - global routing stage, stopped on DPL-0017 in bank 5's fence
     - +1.012 placed; -0.559 at the global routing stage before its repair
     -
     -
     -
     - not routed
     - 25 um bins at 70% or more of cells: 14 (``rpc-44``: 153); 4,504 slew and 463 capacitance pins before the stage's repair (record)
   * - ``rpc-47``
     - top
     - a67a384, ``make signoff-rpc NUM_CORES=12`` at fad92bf (bank fences' cells held through the second placement), from placement
     - placement, stopped on GPL-0304 in the second global placement
     -
     -
     -
     -
     - not routed
     - the held fences left their regions nothing to place (record)
   * - ``rpc-48``
     - top
     - a67a384, ``make signoff-rpc NUM_CORES=12`` at bb14663 (bank fences' cells put back after the second placement, placement repair run again), from placement
     - global routing stage, stopped on DPL-0036 in bank 1
     - +0.347 placed; -0.489 at the global routing stage before its repair
     -
     -
     -
     - not routed
     - 1,686 slew and 310 capacitance pins before the stage's repair (``rpc-44``: 2,639 and 290); the second placement was taken out again at 5f410c4 (record)
   * - ``rpc-49``
     - top
     - a67a384, ``make signoff-rpc NUM_CORES=12`` at 9c00880, from ``rpc-45``'s routed database before the routed repair
     - routed repair, in the repair round's routing (stopped after 11 rounds when its machine time ran out)
     - -2.493 routed, before the round's repair; -0.565 after it (6 endpoints), both on the round's extraction
     - -243.3 after the round's repair
     - +0.100 after the round's repair (axi_clk left to sign-off)
     - 1 after the global routing stage (``rpc-44``)
     - 28, 45 and 55 router violations after the three antenna passes, 70 after the edits and their antenna passes
     - the first antenna pass's routing stopped on DRT-1231 and ran again once the pin's net had no wires (``route_detailed``); 1,113 diodes in the three antenna passes (record)
   * - ``rpc-50``
     - top
     - a67a384, ``make signoff-rpc NUM_CORES=12`` at b6d65ee, from ``rpc-49``'s database after the edits
     - routed repair, the round's setup repair: stopped on RSZ-0074 (``net12872``)
     - -2.493 routed, before the round's repair (64 endpoints)
     - -251.8 before the round's repair
     -
     - 1 after the global routing stage (``rpc-44``)
     - 70 at its input
     - in a new checkout it first began to synthesize the partition again (stopped; the partition's files matched a clean build and kept their dates); 83 RSZ-0075 before the stop (record)
   * - ``rpc-51``
     - top
     - a67a384, ``make signoff-rpc NUM_CORES=12`` at 9e6cafc (guides taken off for the repair)
     - the round's setup repair: segmentation fault in the global router's database callback
     - -2.493 before the round's repair
     -
     -
     -
     -
     - record
   * - ``rpc-52``
     - top
     - a67a384, ``make signoff-rpc NUM_CORES=12`` at 9f6b3aa, from ``rpc-49``'s database after the edits
     - finished; its sign-off stopped after the timing and electrical checks
     - -0.007 after the round's repair on estimates; -0.281 on the round's extraction; -0.236 at pass 5's input; sign-off (stopped): -2.138 at ss (7 endpoints, bank 5 read data to strip 0)
     - sign-off (stopped): -4.542 in all
     - round: +0.059; pass 5: -0.193 on estimates; sign-off (stopped): -0.061 in func (``scan_in[0]``), -0.294 in shift at ss (AXI write data)
     - 0 in the round's and passes' global routings of their changed nets
     - round: 1; ECO passes: 16, 3, 8, 0, 0; ECO antenna passes: 34, all on ``u_bank_3/net19625``
     - round: 42 buffers, 43 resized, 7 hold resizes, 515 nets routed again; pass 4's edit step: 215 diodes off 21 nets, 4 port registers moved, 31 clock buffers; 4,399 slew and 282 capacitance pins at ss; port skew 0.737 at ss; clock slew 249.4 ps at tt (record)
   * - ``rpc-53``
     - top
     - a67a384, ``make rpc-route NUM_CORES=4`` at 7735a1a on ``rpc-52``'s ECO antenna database, then ``make signoff-rpc NUM_CORES=12`` at 76e3810
     - finished; signoff-rpc-13: SIGNOFF FAIL (slack, crossings), open antenna, clocks, electrical; 25 checks pass
     - signoff-rpc-13: -2.138 at ss (7 endpoints)
     - -4.542 in all
     - signoff-rpc-13: -0.061 in func at tt (``scan_in[0]``), -0.294 in shift at ss (7 AXI write data inputs)
     - 0 in the fix's global routing of 3 nets
     - 0 router violations (18 after the fix's first round); DRC and LVS clean
     - route fix on 3 nets with the macros as blocks; flat timing fails (setup -2.138 at ss, hold -0.313 in shift at ss); insertion 7.326 at ss; chain flush passes; floorplan check fails (1 cell in bank 1's fence); 241.83 mW, IR drop 0.44% (VDD) and 0.42% (VSS); 16,973 cells synthesized; 1 antenna net (``net14900``, ratio 19,108.8 against 8,974.2); 4,399 slew and 282 capacitance pins at ss; port skew 0.737 at ss; clock slew 249.4 ps at tt (record)
   * - ``rpc-54``
     - top
     - a67a384, ``make rpc-route NUM_CORES=12`` at 1dc5b1d on ``rpc-53``'s routed database (the fix's result), then ``make signoff-rpc NUM_CORES=12``
     - finished; signoff-rpc-14: SIGNOFF FAIL (slack), open antenna, clocks, electrical; 26 checks pass
     - closing ECO: -2.117 at its input, +0.221 after sizing on its timing; signoff-rpc-14: -0.942 at ss (1 endpoint, ``u_bank_5/port1_rdata[2]``, a net routed far round)
     - -0.942 in all
     - shift hold step: -0.292 to +0.028 on its timing; signoff-rpc-14: +0.036 (shift at ff)
     - 1 to 2 on met2 to met4 in the closing ECO's global routing of its changed nets
     - 0 router violations after the ECO's routing and each antenna pass; DRC and LVS clean
     - 5 detoured runs out (28 buffers, 14 diodes), 1 repeater, 10 cells sized, 13 hold resizes in shift; 241.69 mW, IR drop 0.44%; 4 antenna nets; 4,402 slew and 282 capacitance pins at ss; port skew 0.737 at ss; clock slew 249.4 ps at tt (record)
   * - ``rpc-55``
     - top
     - a67a384, ``make rpc-route NUM_CORES=8`` at c59d550 from the fix's result, then ``make signoff-rpc NUM_CORES=12``
     - finished; signoff-rpc-15: SIGNOFF OPEN, 27 checks pass, none fail; open antenna, clocks, electrical
     - pass 1: +0.125 after sizing on its timing; pass 2: -0.092 at its input, +0.075 after sizing; signoff-rpc-15: +0.087 at ss
     - 0
     - signoff-rpc-15: +0.033 (shift at ff); flat +0.026 (shift at ff)
     - 1 net routed far round in pass 1 (guides over 1,449 um for 362 um), routed again with the macros open
     - 0 router violations after each pass and antenna pass; DRC and LVS clean
     - the same 5 runs and repeater; flat timing passes; insertion 7.326 at ss; chain flush passes; floorplan check fails (1 cell in bank 1's fence); 241.70 mW, IR drop 0.44% (VDD) and 0.41% (VSS); 3 antenna nets; 4,433 slew and 281 capacitance pins at ss; port skew 0.737 at ss; clock slew 249.4 ps at tt (record)
   * - ``rpc-56``
     - top
     - a67a384, ``make rpc-route NUM_CORES=8`` at 6d4d258 from the fix's result (the closing ECO with ``CLOSE_DESIGN_MARGIN`` 30)
     - closing ECO, pass 1: stopped by hand in its second detailed routing
     - +0.056 after sizing on its estimates
     -
     - +0.102 in func on its estimates
     - 2,186 in the global routing of its 9,700 changed nets
     - 179 after 24 rounds; 346 to 673 after 17 more rounds once 389 nets were routed again with the macros open
     - ``repair_design``: 2,485 buffers, 2,509 cells resized, 4,387 slew and 281 capacitance pins to 276 and 1 on estimates; clock edits (2 port registers moved, 1 gate copy, 10 clock buffers upsized) (record, ``rpc-56_route.txt``)
   * - ``rpc-57``
     - top
     - a67a384, ``make rpc-route NUM_CORES=12`` at 086847a from the fix's result, then ``make signoff-rpc NUM_CORES=12``
     - final stage: filler placement stopped on 14 overlaps (DPL-0033) of the upsized clock buffers
     - pass 1 +0.066, pass 2 -0.003 to +0.089 on its timing
     -
     - shift hold -0.292 to +0.101 on estimates (31 hold cells)
     - 45 in pass 1's global routing of its 44 nets, 0 in its routing of 3 nets with the macros open and in pass 2
     - 0 router violations after each pass and antenna run
     - clock edits as ``rpc-56``; 11 antenna nets, 11 diodes, none left by the router's check (record)
   * - ``rpc-58``
     - top
     - a67a384, ``make rpc-route NUM_CORES=12`` at 3331035 from the fix's result, then ``make signoff-rpc NUM_CORES=12`` at 7d01b0b (records only changed)
     - finished; signoff-rpc-16: SIGNOFF OPEN, 27 checks pass, none fail; open antenna, clocks, electrical
     - pass 1 +0.066, pass 2 -0.058 to +0.051 on its timing; signoff-rpc-16: +0.194 at ss
     - 0
     - signoff-rpc-16: +0.094 (shift at ff); flat +0.095 (shift at ff)
     - 49 in pass 1's global routing of its 44 nets, 0 in its routing of 3 nets with the macros open and in pass 2
     - 0 router violations after each pass and antenna run; DRC and LVS clean
     - clock edits (2 port registers moved, 1 gate copy, 10 clock buffers upsized and legalized, 1 buffer out of bank 1's fence); 31 shift hold cells; 2 antenna nets stripped and repaired again; flat timing passes; insertion 7.031 at ss; chain flush and floorplan check pass; 241.83 mW, IR drop 0.44% (VDD) and 0.42% (VSS); 2 antenna nets; 4,369 slew and 282 capacitance pins at ss; port skew 0.511 at ss; clock slew 169.9 ps at tt (record)
   * - ``rpc-59``
     - top
     - a67a384, ``make rpc-grt NUM_CORES=12`` at b60299a in an empty build folder on ``probe-15``'s views (capture registers held at their SRAM pins, capture gates in copies of 8)
     - detailed routing, stopped in its first round to make the tree again
     - -0.201 placed (top logic +0.944); -0.595 at the global routing stage's end
     -
     - +0.078 placed (ff)
     - 0
     - not routed
     - 512 capture registers within 10.3 um of their pins; 16,279 placement repair buffers; tree 4.460 to 4.607 at ss (36 groups, 254 pads), 201 clock pins over 150 ps at tt on estimates; global routing stage 1,114 slew, 0 capacitance pins, 2 antenna nets (record)
   * - ``rpc-60``
     - top
     - a67a384, from ``rpc-59``'s placement: ``make rpc-grt NUM_CORES=12`` at 9ab6dd2 (clock areas, bank taps of 4, spread gates in copies of 8 within 100 um, the balance's pad rule), then ``make rpc-route NUM_CORES=12``
     - finished; signoff-rpc-17: SIGNOFF OPEN, 27 checks pass, none fail; open antenna, clocks, electrical
     - -0.757 at the global routing stage's end; signoff-rpc-17: +0.689 at ss
     -
     - signoff-rpc-17: +0.100 (func and shift at ff); flat +0.100
     - 0
     - 0 router violations after 17 rounds (20 minutes), after each of 3 antenna passes and every ECO routing; DRC and LVS clean
     - tree 4.523 to 4.677 at ss (58 groups, 521 pads), no clock pin over 150 ps at tt on estimates (worst 143.5 ps); global routing stage 957 slew, 0 capacitance pins, 0 antenna nets; 165, 19 and 6 antenna nets in the routed repair's passes (320, 120, 50 diodes); 1 clock leaf split; routed ECO and closing ECO moved no port register (the merger's 4 lie 1.05 ns early); 42 shift hold cells; 1 antenna net left at an SRAM pin; flat timing passes; insertion 5.883 at ss; chain flush and floorplan check pass; 235.20 mW, IR drop 0.41% (VDD) and 0.40% (VSS); 2,434 slew and 6 capacitance pins at ss; port skew 1.047 at ss; clock slew 128.0 ps at tt (record, ``runs/rpc-60_signoff.txt``)
   * - ``rpc-61``
     - top
     - a67a384, ``make rpc-route NUM_CORES=12`` at dcab15c from ``rpc-60``'s databases (the closing ECO again, with the macro pin buffer and the port register pads), then ``make signoff-rpc NUM_CORES=12``
     - finished; signoff-rpc-19: SIGNOFF OPEN, 29 checks pass, none fail; open electrical
     - closing pass 1 +0.058, pass 2 +0.043 to +0.137 on its timing; signoff-rpc-19: +0.689 at ss
     - 0
     - pass 1: -0.031 after the pads, +0.100 after 7 hold cells; signoff-rpc-19: +0.100 (ff); flat +0.100
     - 0 in the closing ECO's routings (none far round)
     - 0 router violations after each pass and antenna run; DRC and LVS clean
     - the merger's 4 port registers behind 5 pad cells; a buffer before ``u_bank_5/u_sram/csb1``, whose net lost its 63 diodes; no antenna net left; flat timing passes; insertion 5.883 at ss; chain flush and floorplan check pass; 235.21 mW, IR drop 0.41% (VDD) and 0.40% (VSS); 2,407 slew and 6 capacitance pins at ss; port skew 0.477 at ss; clock slew 128.0 ps at tt (record, ``runs/rpc-61_signoff.txt``; signoff-rpc-18 at the same commit failed antenna and clocks on their pending rows alone and was stopped)
   * - ``rpc-62``
     - top
     - a67a384, ``make rpc-grt NUM_CORES=12`` in an empty build folder on ``probe-16``'s views, with the partition edge diodes (``flow/dalyra_rpc/block_diodes.tcl``), then ``make rpc-route NUM_CORES=12`` (stopped after the routed ECO's third pass and resumed) and ``make signoff-rpc NUM_CORES=12`` at 41e0607
     - finished; signoff-rpc-20: SIGNOFF OPEN, 29 checks pass, none fail; open electrical
     - -0.565 at the global routing stage's end; signoff-rpc-20: +0.518 at ss
     - 0
     - signoff-rpc-20: +0.098 (ff); flat +0.098
     - 0
     - 0 router violations after each routing; DRC and LVS clean
     - 1,220 partition edge diodes ahead of the first routing, 209 more in the closing ECO, 181 points without a diode within 10 um at the end; 906 repair buffers on 1,118 nets at the global routing stage; antenna nets (``check_antennas``) 169 after detailed routing, 10 after the routed repair, 0 at the end; ``make gds-antenna`` PASS on the final GDS of both levels (``runs/rpc-62_gds_antenna.txt``); flat timing passes; insertion 5.867 at ss (50 sinks over 5.5); chain flush and floorplan check pass; 235.17 mW, IR drop 0.41% (VDD) and 0.40% (VSS); 2,536 slew and 3 capacitance pins at ss; port skew 0.421 at ss; clock slew 128 ps at tt (record, ``runs/rpc-62_signoff.txt``)

Records
-------

- `Partition size and RAY_UNITS <probe_size.rst>`_ (``probe-1`` to ``probe-3``)
- `Partition views and the top's placement <rpc_views.rst>`_ (``probe-4``, ``rpc-2``, ``rpc-3``)
- `Scanner: synthesis and simulation disagreed <scanner_part_select.rst>`_
- `Top floorplan and congestion <rpc_congestion.rst>`_ (``rpc-4``, ``rpc-5``)
- `Partition clock tree, routing and sign-off <probe_route.rst>`_ (``probe-5`` to ``probe-9``)
- `Top placement, clock tree and partition trunks <rpc_clock.rst>`_ (``rpc-6`` to ``rpc-9``)
- `Top routing and first sign-off <rpc_route.rst>`_ (``rpc-9`` to ``rpc-23``)
- `Top bank fences, read ports and clock plan <rpc_fences.rst>`_ (``probe-10``, ``probe-11``, ``rpc-24`` to ``rpc-27``)
- `Top closure on the signed-off partition <rpc_closure.rst>`_ (``probe-12``, ``rpc-28`` to ``rpc-62``, ``probe-13`` to ``probe-16`` and the release build)
