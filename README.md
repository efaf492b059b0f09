# Dalyra-RPC

Dalyra-RPC is a width and gap checker for binary line-scan images of printed
circuit boards, on sky130hd at 83.33 MHz. Pixels stream in 32 to a beat into a
32-row line buffer of eight SRAM banks. An edge scanner deals every copper
pixel with a space neighbor to one of four hardened probe partitions, which
walk rays in 16 directions to a reach of 12 pixels and report widths and gaps
below per-axis minimums as 48-bit records. Rules and memory BIST are reached
over AXI4-Lite. The partition is signed off; the top level is not.

![Top level, routed](runs/dalyra_rpc_final.png)

The picture is the finished top level of run `rpc-35` (in
[runs](runs/README.rst)), from the flow's final routing image
(`make rpc-picture`): the bank column in the middle with the 690 um centre
gap, the read ports and the scanner in it, the four partitions beside it,
the east pair mirrored, and the router's marker at bank 2's `dout0[7]` pin.
It was laid out on the views of the signed-off partition (`probe-12`).

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| clock | 12.0 ns at ss, 1.60 V, 100 C | partition: +2.626 ns setup at ss, +0.100 ns hold; top: -0.008 ns setup at ss (1 endpoint, the core reset into `u_probe_2`), hold met in func and mbist at every corner, -0.547 ns hold in shift at ss (AXI write data inputs); flat: -0.116 ns setup at ss (recovery), +0.322 ns hold at ss and +0.079 ns at ff in func, -0.482 ns hold in shift at ss | `signoff-probe-10`, `signoff-rpc-6`, flat timing on `rpc-35` |
| throughput | at most 32 cycles a probe | 9.33 cycles a probe | bench `test=workload` in `signoff-rpc-6` |
| MBIST pass | at most 6,000 cycles | 5,136 cycles | bench `test=mbist` in `signoff-rpc-6` |
| partition size | about 18,000 cells | 18,795 cells synthesized | `signoff-probe-10` |
| top logic size | about 16,000 cells | 16,890 cells synthesized (16,026 logic cells), 42,068 placed with repair buffers, the tree and the diodes | `signoff-rpc-6`, `rpc-29` |
| scan chain length | at most 1,400 flops | 4 top chains of 1,117 to 1,119 and 4 chains of 1,081 to 1,083 in each partition, 21,794 flops, all flushed on the final netlists | `make scan-shift-rpc` on `rpc-35` |
| global routing | no overflow | partition: 0; top: 0 after 30 rounds, also with met5 open over the macros | `probe-12`, `rpc-29`, `rpc-36` |
| detailed routing | no violation | partition: 0; top: 6, all at bank 2's `dout0[7]` pin | `signoff-probe-10`, `signoff-rpc-6` |
| insertion delay | at most 5.5 ns | flat at ss: 6.494 ns at most, 3.920 ns least, 4.874 ns mean; partition sinks 4.893 ns mean. Missed by three tree attempts (`rpc-29`: 5.979 ns; `rpc-30`, `rpc-30b`; `rpc-29r`'s leaf edit) | `make insertion-delay` on `rpc-35` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.0108% (VDD) and 0.0096% (VSS); top 0.424% | `signoff-probe-10`, `signoff-rpc-6` |
| coverage | 90% of lines and branches | top 100% of lines, 99.4% of branches; partition 100% and 100% | `signoff-rpc-6`, `signoff-probe-10` |
| mutants | 26 of 30, and 14 of 20 in control logic | top 29 of 30 and 18 of 20, partition 28 of 30 and 18 of 20; the 7 survivors are equivalent, see [Surviving mutants](doc/surviving_mutants.rst) | `signoff-rpc-6`, `signoff-probe-10` |
| utilization | as the floorplan plans it | partition 60.8%, top 47.5% placed and 48.1% finished, both within the floorplan targets; both final databases pass the floorplan check | `scripts/check_floorplan.py` on `probe-12`, `rpc-29` and `rpc-35` |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS (28 checks), and with the release bars (29 checks); top: SIGNOFF OPEN on `rpc-35`, 24 checks passed (DRC with no violation of the kit's deck), routing, antenna (19 nets), LVS (1 short), slack, clocks and electrical open | `signoff-probe-10`, the partition's release run, `signoff-rpc-6` |

Layout figures come from the runs named in the table, whose records are in
[runs](runs/README.rst). `probe-12` is the flow of commit `da09f4b` from a
clean build folder, and its figures equal those of `probe-11`. `rpc-29` is
the flow of commit `17def7a` on `probe-12`'s views, through detailed
routing. `rpc-29r` took `rpc-29`'s routed database through the routed
repair's antenna passes and clock leaf edit (commit `03f5fd4`). `rpc-35`
takes `rpc-29r`'s routed database as its edits database and runs the
routed repair's round of setup and hold repair with the flow of commit
`1154752` (`make rpc-final`); its routed database is the round's, saved
before the last extraction, which is what commit `9c8e453` writes (that
commit runs the last extraction apart, since in the stage's process it
dropped the router's patches; its cached step record was written by hand).
The final stage and `signoff-rpc-6` ran with commit `9c8e453`. A clean
`make signoff` from one commit has not been run at the top. The partition
was not rebuilt after its routed repair's scripts were split into files and
its round's incremental global routing was given `-allow_congestion`
(commits `bccad7d` to the present); its figures are those of `probe-12`,
made with commit `da09f4b`. `rpc-36` (commits `019365a` to `601dfb7`)
reached the routed database and a study of it, not a sign-off run, so no
figure in the table comes from it. SRAM timing rests on the kit's typical-only
model, so every figure that involves an SRAM is an estimate.

## Status

The partition is signed off at this commit; the top is not.

The partition is run `probe-12` (`signoff-probe-10`, SIGNOFF PASS, 28 checks,
[runs/probe-12_signoff.txt](runs/probe-12_signoff.txt)). Its tree has
2.657 ns mean latency at ss (the specification budgets 2.6 ns for this
segment), port skew 0.282 ns against 0.3, and 128 ps of clock slew at tt
against 150. Its chains flush on its final netlist (`make scan-shift-probe`
and its self-test pass), and the floorplan check passes on its final
database.

The top routes with no global overflow since the scanner's region was
narrowed to 260 um. Its routed repair resumes from saved routed databases
(`make rpc-route`): `rpc-29r`'s antenna passes and clock leaf edit, then,
in `rpc-35`, a round that repairs setup and hold on the extracted top and
routes its 440 changed nets around the other wires (1,728 router violations
to 6 in 24 rounds). The top's sign-off run (`signoff-rpc-6`,
[runs/rpc-35_signoff.txt](runs/rpc-35_signoff.txt)) ends SIGNOFF OPEN with
24 checks passed and every failing check listed as open in the pending rows;
DRC passes with no violation of the kit's deck.
Against `signoff-rpc-4` (`rpc-29r`), setup went from -1.133 to -0.008 ns at
ss and hold in func and mbist from -0.577 ns to met at every corner; the
floorplan check's fence rule is now met. Routing and LVS (at bank 2's
`dout0[7]` pin), antenna (19 nets), slack (the one reset endpoint, and hold
in shift), electrical and clocks are open, each in
[signoff/pending](signoff/pending) with its figure.

`rpc-36` opened met5 over the banks and partitions to global routing,
which gave it no capacity there while they were blocks
(`flow/common/grt_macros.tcl`): on the routed database before any repair,
setup at ss went from -1.207 to -0.824 ns and the routed length down 3.7%,
but slew and capacitance pins over their limits only from 6,530 to 6,353
and 406 to 396 ([runs/rpc_closure.rst](runs/rpc_closure.rst), section
"rpc-36"). Its detailed routing ended at 77 violations in three spots of
dense logic. Its routed repair, with the new AXI input edit, has not run
to the end.

Known misses, also in [signoff/pending](signoff/pending) and the run records:

- Insertion delay: the latest clock sink is at 6.494 ns at ss against 5.5 ns
  (`rpc-35`). Three tree attempts have missed it (`rpc-29`, 5.979 ns; the
  region limits of `rpc-30` and `rpc-30b`; the leaf copies of `rpc-29r`).
  The routed trunk ends are slower than the tree stage's estimate, most of
  all where antenna diodes stack on them, and the pad cells balance every
  group to the latest.
- Clock slew is 301.3 ps at tt on 55 of 4,474 clock pins (at most 150 ps).
- Port skew is 1.070 ns at ss at the writer's input registers. The clock
  regions are split by count alone and take such outliers, so one leaf net
  ran 1,920 um. Limiting each region's box to 400 um or 1,000 um (`rpc-30`,
  `rpc-30b`) gave 125 or 54 region taps with a trunk each, and the group
  balance no longer converged (latest group 5.682 and 5.389 ns), so neither
  was kept.
- Slew and capacitance: 6,628 pins over the slew limit and 402 over the
  capacitance limit at ss. The routed repair's slew and capacitance repair
  changes some 7,000 nets, and no routing of those changes has kept it:
  routed around the other wires it did not converge (`rpc-31`), and with the
  whole top routed again (`rpc-32`, `rpc-33`) the repaired nets came back
  over their limits (4,715 pins) and setup fell to -12.828 ns, on nets in the
  west ends of banks 1 and 5 whose routed capacitance is many times their
  estimate. The top's round therefore repairs setup and hold only. The
  cause is the horizontal routing capacity across the two bank columns:
  1,188 of the 2,166 nets over a limit in `signoff-rpc-6` cross a macro,
  their repeaters stand at the bank edges, and their wires run round
  through the channels and margins, 60% of it on met1 (one ran 2,685 um
  for 730 um between its pins). Opening met5 over the macros (`rpc-36`)
  took off 3% of them; the met5 adjustment of 0.1 leaves about one track
  in two gcell rows over a bank.
- The top's repair before the tree adds about 16,700 buffers, the repeaters
  of some 1,700 nets over 600 um between the strips, the read ports and the
  banks, which the floorplan puts 1.5 to 3.5 mm apart.
- Hold in shift mode (-0.547 ns at ss) is on the AXI write data inputs,
  whose registers run on `axi_clk` in func; the round's hold repair leaves
  `axi_clk`'s endpoints out, since with both corners loaded the timer gives
  that generated clock the other corner's latency. The top's edit on the
  routed database now puts delay cells on the 45 AXI inputs
  (`flow/dalyra_rpc/axi_input_delay.tcl`); a timing study on `rpc-35`'s
  database with sign-off's parasitics and the shift SDC put every AXI input
  at +0.173 ns or more at ss with them, but no finished top has them yet.
- Bank 2's `dout0[7]` net keeps 6 router violations and an LVS short when it
  is routed around the other wires; `rpc-32`'s routing of the whole top
  left none there.
- The closing antenna passes after the round stop on DRT-0352 (the antenna
  repair's own routing marks the round's guides congested), so they are
  skipped, and 19 antenna nets stay.
- Antenna repair at global routing stacks diodes on long clock trunk nets
  (33 and 17 on two chain ends, +0.14 pF each), which makes the regions
  behind them the latest.
- The rays test's bound on the read port's round robin (48 cycles) is
  reasoned, not proved, and a milder unfairness would pass it.

The RTL changed after the freeze at `01ca83e` for the read path, with its
reason in `signoff-rpc-2` and a review in the
[design review](doc/design_review.rst), section "Read path register stage
and bank regions". The top's scan ports went from 19 to 20 bits for a fourth
top chain.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and OpenROAD-flow-scripts with yosys, openroad and OpenSTA,
Verilator, Python 3 and pytest, and ImageMagick's `convert` for the
routed top's picture (`make rpc-picture`). The sky130A kit with its SRAM macros comes from
`$PDK_ROOT`, and the flow from `$FLOW_HOME`.

## Use

    make check            # the test command: what CI runs
    make probe-place      # partition through detailed placement
    make probe-abstract   # partition views for the top
    make rpc-place        # top level through detailed placement
    make rpc-route        # top through detailed routing; resumes the routed repair from a saved routed database
    make cases            # regenerate tests/cases from the reference model
    make signoff          # both levels to GDS, sign-off and the project's own checks
    make flat-timing      # both levels flat in sta, every mode at ss and ff
    make insertion-delay  # flat clock latency from core_clk against the 5.5 ns cap
    make scan-shift-rpc   # chain flush on the top's and the partition's final netlists
    make handoff          # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
    make rpc-picture      # runs/dalyra_rpc_final.png from the top's final report

Results go under `build/`, which may be a link to a cache folder.

## Documents

- [Specification](doc/specification.rst): the design, its pipeline, clocks,
  floorplan and the sizes derived from them.
- [Interface](doc/interface.rst): ports, registers, records and the outcome
  where requests meet.
- [Integration notes](doc/integration.rst): clocks, resets, memories and the
  partition's port budgets.
- [Design review](doc/design_review.rst): the findings and what covers them.
- [Surviving mutants](doc/surviving_mutants.rst): why the mutants that
  survive change nothing at the ports.
- [Runs](runs/README.rst): every flow run that decided something.
