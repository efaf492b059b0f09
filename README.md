# Dalyra-RPC

Dalyra-RPC is a width and gap checker for binary line-scan images of printed
circuit boards, on sky130hd at 83.33 MHz. Pixels stream in 32 to a beat into a
32-row line buffer of eight SRAM banks. An edge scanner deals every copper
pixel with a space neighbor to one of four hardened probe partitions, which
walk rays in 16 directions to a reach of 12 pixels and report widths and gaps
below per-axis minimums as 48-bit records. Rules and memory BIST are reached
over AXI4-Lite. The partition is signed off; the top level is not.

![Top level, routed](runs/dalyra_rpc_final.png)

The picture is the finished top level of run `rpc-62` (in
[runs](runs/README.rst)), laid out from this RTL and not signed off (see
Status), from the flow's final routing image (`make rpc-picture`): the bank
column in the middle, two banks wide with the 690 um centre gap between
them, the read ports and the scanner in the gap, the four partitions beside
the column, the east pair mirrored, and met5 across the banks.

## Targets and results

The top's RTL changed at commit `a67a384` (the slot guard, the AXI slave in
reset and `STATUS.scan_pending`; [design review](doc/design_review.rst),
faults F1 to F3). Figures from the bench are of this RTL, and so are the
top's layout figures, from `rpc-62`: `signoff-rpc-20` and the project's
own checks on its final database. `rpc-62` is the top laid out from an
empty build folder with the flow of `3292288`, which puts diodes at the
partitions' edges (global routing stage at `3292288`, routing and ECOs
resumed at `7baebfb`); `make signoff-rpc`, `make gds-antenna` and the
other checks ran at `41e0607`. The commits after it change records,
documents and the limits' pending rows, not the flow. The partition's
figures are those of `signoff-probe-16` (`probe-16`, built again on a new
machine), equal to `signoff-probe-15`'s and `signoff-probe-14`'s.

| target | specification | measured | from |
|---|---|---|---|
| clock | 12.0 ns at ss, 1.60 V, 100 C | partition: +2.618 ns setup at ss, +0.101 ns hold; top (`rpc-62`): met in every mode and corner, setup +0.518 ns at ss, hold +0.098 ns at ff; flat: setup +0.517 ns at ss, hold +0.098 ns in func and in shift at ff | `signoff-probe-16`, `signoff-rpc-20`, `make flat-timing` on `rpc-62` |
| throughput | at most 32 cycles a probe | 8.588 cycles a probe | bench `test=workload`, `make bench-rpc` at `a67a384` |
| MBIST pass | at most 6,000 cycles | 5,136 cycles | bench `test=mbist`, `make bench-rpc` at `a67a384` |
| partition size | about 18,000 cells | 18,795 cells synthesized | `signoff-probe-16` |
| top logic size | about 16,000 cells | 16,973 cells synthesized | `signoff-rpc-20` |
| scan chain length | at most 1,400 flops | 4 top chains of 1,118 to 1,119 and 4 chains of 1,081 to 1,083 in each partition, 21,795 flops, all flushed on the final netlists | `make scan-shift-rpc` on `rpc-62` |
| global routing | no overflow | partition: 0; top: 0 at the global routing stage | `probe-16`, `rpc-62` |
| detailed routing | no violation | partition: 0, DRC and LVS clean; top (`rpc-62`): DRC and LVS clean | `signoff-probe-16`, `signoff-rpc-20` |
| antennas | the kit's rules | partition and top: `check_antennas` finds no net over a rule; `make gds-antenna` finds none on either level's final GDS with every cell's metal and gates | `signoff-probe-16`, `signoff-rpc-20`, `make gds-antenna` on `probe-16` and `rpc-62` |
| insertion delay | at most 5.5 ns | missed: flat at ss 5.867 ns at most, 3.617 ns least, 4.780 ns mean; 50 of 21,811 sinks over 5.5 ns, all AXI registers behind the AXI gate | `make insertion-delay` on `rpc-62` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.0108% (VDD) and 0.0096% (VSS); top 0.41% (VDD) and 0.40% (VSS), with each partition at its own run's power (top total 235.17 mW) | `signoff-probe-16`, `signoff-rpc-20` |
| coverage | 90% of lines and branches | top 100% of lines, 99.4% of branches; partition 100% and 100% | `make bench-rpc` at `a67a384`, `signoff-probe-16` |
| mutants | 26 of 30, and 14 of 20 in control logic | top 29 of 30 and 17 of 20, partition 28 of 30 and 18 of 20; the 8 survivors change nothing at the ports, see [Surviving mutants](doc/surviving_mutants.rst) | `make bench-rpc` at `a67a384`, `signoff-probe-16` |
| utilization | as the floorplan plans it | partition 60.8%, top 48.3% | `make floorplan-final` on `probe-16` and `rpc-62` |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS (28 checks); top: SIGNOFF OPEN (29 passed, none failed; electrical open) | `signoff-probe-16`, `signoff-rpc-20`; see Status |

Layout records are in [runs](runs/README.rst). `probe-16` is `make
probe-abstract NUM_CORES=8` in an empty build folder on a new machine
([runs/probe-16_signoff.txt](runs/probe-16_signoff.txt)); its partition
RTL and flow are those of `probe-12` to `probe-15`, and every figure of its
sign-off equals `probe-15`'s. SRAM timing
rests on the kit's typical-only model, so every figure that involves an
SRAM is an estimate.

## Status

The partition is signed off at this commit; the top is not.

Closed at this commit:

- The partition: `signoff-probe-16`, SIGNOFF PASS with 28 checks, on the
  partition built again in an empty build folder (`probe-16`,
  [runs/probe-16_signoff.txt](runs/probe-16_signoff.txt)), with every
  figure equal to `signoff-probe-15`'s and `signoff-probe-14`'s. Its tree
  has 2.654 ns mean latency at ss (the specification budgets 2.6 ns for
  this segment), port skew 0.282 ns against 0.3, and 128.5 ps of clock
  slew at tt against 150.
- The top's RTL faults F1 to F3 of the [design review](doc/design_review.rst),
  each with bench tests that failed before the fix; the top's bench,
  coverage and mutant checks pass (`make bench-rpc` at `a67a384`, and in
  `signoff-rpc-20`).
- The top of this RTL is laid out to GDS from an empty build folder
  (`rpc-62`: `make rpc-grt`, `make rpc-route` and `make signoff-rpc`,
  `NUM_CORES=12`), with each of the 512 SRAM capture registers held beside
  its data pin (`flow/dalyra_rpc/capture_place.tcl`), the clock tree built
  by areas (`flow/dalyra_rpc/clock_plan.tcl`, `post_cts.tcl`), diodes at
  the partitions' edges (`flow/dalyra_rpc/block_diodes.tcl`), and the
  routed repair, the five-pass routed ECO, the route fix and the closing
  ECO.
- Antennas, the partitions' edges included. The partition's LEF shows none
  of its own wiring, so `check_antennas` cannot judge a net that crosses a
  partition's edge; on `rpc-61` a measurement with the partitions' own
  metal found 8 top gates on partition outputs over the met3 side area
  rule (447 to 1,522 against 400). The top's flow now puts a diode beside
  every gate that a partition drives and outside every partition input pin
  (1,220 at the global routing stage and 209 in the closing ECO of
  `rpc-62`), and `make gds-antenna` (`scripts/gds_antenna.py`) measures
  each level's final GDS read flat, every cell's metal and gates included,
  against the technology LEF's side area rules. On `rpc-62` and `probe-16`
  it finds no net over a rule on li1 or met1 to met5
  ([runs/rpc-62_gds_antenna.txt](runs/rpc-62_gds_antenna.txt)), and
  `check_antennas` in `signoff-rpc-20` finds none either.
- Timing of the top: `signoff-rpc-20`
  ([runs/rpc-62_signoff.txt](runs/rpc-62_signoff.txt)) passes slack in
  every mode and corner (setup +0.518 ns at ss, hold +0.098 ns at ff), and
  `make flat-timing` on `rpc-62` passes with the partitions' netlists flat
  (FLAT TIMING PASS: setup +0.517 ns at ss, hold +0.098 ns in func and in
  shift at ff).
- Clocks of the top: `signoff-rpc-20` passes its clock check: port skew
  0.421 ns at ss against 0.5 (`core_clk`) and 0.484 ns against 0.72
  (`axi_clk`), clock slew 128 ps at tt against 150.
- `signoff-rpc-20` also passes antenna, routing, LVS, DRC, levels,
  crossings, power and IR drop (235.17 mW; 0.41% on VDD and 0.40% on VSS
  against the top's 2% share), equivalence, gate-level simulation, sdc,
  constrained, exceptions, bench, coverage and mutants: 29 checks, none
  failed; no SRAM data output is over its load limit.
- The floorplan check and the chain flush pass on `rpc-62`; `make
  partition-edges` on it gives the reset the least to spare at the
  partitions' edges, 1.117 ns at ss
  ([runs/rpc-62_partition_edges.txt](runs/rpc-62_partition_edges.txt)).

Open:

- `signoff-rpc-20` ends in SIGNOFF OPEN (not signed off): electrical is
  open, listed in [signoff/pending](signoff/pending) with its figures:
  2,536 slew and 3 capacitance pins at ss (`signoff-rpc-19` on `rpc-61`:
  2,407 and 6). The worst are repeater nets into SRAM input pins that
  carry 34 to 56 antenna diodes each (`u_bank_6/net384`, 56 diodes into
  `addr1[2]`, 3.039 ns of slew against 0.5); on `rpc-60`'s routed repair
  extraction 1,547 of the 2,594 slew pins were diode pins, on 146 of 584
  nets. `repair_design` stays off in the closing ECO; on the routed
  repair's database a study of it put in 804 buffers on 1,142 nets.
- Insertion delay: 5.867 ns at ss against 5.5 (`make insertion-delay` on
  `rpc-62`; `rpc-61`: 5.883 ns), on 50 of the AXI registers behind the
  AXI gate and its copies; listed in [signoff/pending](signoff/pending).
- At the end of `rpc-62`'s closing ECO, 181 partition edge points have no
  diode within 10 um, most of them input pins whose diodes the legalizer
  set further out. The GDS check passes regardless, but a layout change
  near the edges must be measured again.
- The [integration notes](doc/integration.rst) give `rpc-62`'s figures;
  the runs of `make handoff` that they describe are of `probe-12` and
  `rpc-41`, on the earlier RTL, and have not been made again.
- A clean `make signoff` at one commit, and with it release 1.0.
- The databases are kept in the build folder, which is not committed and
  which a new machine does not have: `make signoff-rpc` takes the flow up
  from the last database saved there, and without them starts from
  synthesis (about 3 hours for the top from synthesis to sign-off on 12
  threads, after 73 minutes for the partition on 8). The record is in
  [runs/rpc_closure.rst](runs/rpc_closure.rst), sections "probe-15, rpc-59
  and rpc-60", "rpc-61" and "Antennas across the partitions' edges, and
  rpc-62".

Known weaknesses:

- The placement repair puts in about 16,000 repeaters (16,279 on 3,589
  nets in `rpc-59`). In `rpc-44` a pile of 226 of them in a square of
  100 um by the corner of read port 0's region held the detailed router's
  last rounds; `rpc-60`'s detailed routing ended at 0 violations in 17
  rounds, and whether such piles remain was not looked at.
- The router can stop on DRT-1231 (a pin without access point) when it
  routes a database saved by another process: the new process computes
  access points that need not meet the saved wires. The flow then takes the
  wires off the named pin's net and routes once more (`route_detailed` in
  `flow/common/route_antennas.tcl`); in `rpc-49` this happened once, on
  a net of 15 pins.
- Slew and capacitance on the routed top come mostly from antenna diodes
  stacked on repeater nets: in `rpc-60` the worst carry 33 to 55 diodes on
  nets into SRAM input pins (`addr1[4]`, `csb1`), where diodes do not close
  the pin's rule and each antenna pass adds more.
- `repair_design` over the whole routed top (OpenROAD 26Q2) did not finish
  where the same session had taken diodes off (a repeater set off a
  relevelization of the timing graph that recursed past the 8 MB stack;
  the routed ECO holds it to chosen nets). On a database loaded with its
  extraction it finished in 13 s (a study on `rpc-55`'s database), but in
  `rpc-56` its 2,485 buffers and 2,509 resized cells sent 9,700 nets back
  to the router, whose global
  routing overflowed by the banks and whose detailed routing did not
  converge; the closing ECO leaves it off (`CLOSE_DESIGN_MARGIN`). With
  parasitics from global routing it routes a net again for every repeater,
  so the global routing stage's repair reads those parasitics back as SPEF.
- In a process that loads the routed top, the resizer cannot buffer on the
  global router's routes (RSZ-0075, then RSZ-0074 in `rpc-50`), so the
  routed repair and ECO take the guides off and buffer on Steiner trees
  (`flow/common/route_guides.tcl`). Their buffers are placed for straight
  wires, and legalization out of the bank fences can set them far from
  their nets: `signoff-rpc-13`'s worst setup paths were such runs, which
  the closing ECO takes out again. Asking the router for its routes before
  the guides come off keeps its database callback from a segmentation
  fault (`rpc-51`); why was not traced.
- The routed ECO (`flow/dalyra_rpc/route_eco.tcl`) reads the extracted
  SPEF after the placement estimate, which leaves every net that the SPEF
  does not hold (the nets that it changes) with no wire load at all; its
  repairs judged those nets so. The closing ECO gives them a lumped wire
  load; the routed ECO is unchanged, since a change to it makes its five
  passes again.
- The global router, with the macros as blocks and short of room in the
  channels round the SRAMs, can route a changed net far round (a 134 um
  net over 530 um in `rpc-54`, 496 fF); the closing ECO routes such nets
  again with the macros open, and a third or later pass is not tried.
- Only the closing ECO repairs hold on the shift mode's SDC; the routed
  repair and ECO repair on the flow's SDC (func with the scan controls
  free), which times the AXI inputs on `axi_clk`. In `rpc-60` it put in 42
  hold cells (-0.077 to +0.100 ns on its own estimates); sign-off measures
  +0.100 ns in shift at ff.
- The router's antenna repair puts diodes on a net into a macro input pin
  without closing the pin's side area rule (20 to 32 diodes a pass into
  partition pins in `rpc-58`, 3 to 11 into the SRAM's `csb1` in `rpc-60`).
  The closing ECO puts a buffer beside a macro input pin left over a rule,
  as it did for bank 5's `csb1` in `rpc-61`; the nets into SRAM pins that
  end within the rule keep their diode stacks, the worst slew of the
  layout.
- The tree balance matches each clock group's mean latency. Below a region
  tap, registers behind a clock gate and its tree arrive later than the
  group's ungated registers: in `rpc-60` the merger's port registers lay
  1.047 ns before the port registers' mean, and the AXI registers, two
  gates deep, reached 5.883 ns, where the balance had set the latest
  group's mean to 4.677 ns on estimates. The closing ECO pads early port
  registers (`rpc-62`: 0.421 ns of port skew against 0.5), and the AXI
  registers set the insertion delay (`rpc-62`: 5.867 ns).
- Each capture register takes the widest cell of its footprint
  (`sdfxtp_4`), 512 in all, so that it can be held through the placement
  repair's sizing.
- On the tree's placement estimates the worst clock pin has 143.5 ps of
  slew at tt against 150 (`rpc-60`); sign-off passes on the routed wires,
  with little to spare on estimates.
- The rays test's bound on the read port's round robin (48 cycles) is
  reasoned, not proved, and a milder unfairness would pass it.
- The partition's GDS merge writes new bytes at every run of the flow's
  final stage, so a partition sign-off record holds only for the GDS that it
  judged.

The RTL changed after the freeze at `01ca83e` for the read path (the
[design review](doc/design_review.rst), section "Read path register stage and
bank regions") and at `a67a384` for faults F1 to F3.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and OpenROAD-flow-scripts with yosys, openroad and OpenSTA,
Verilator, Python 3 with pytest and KLayout's Python module, and ImageMagick's `convert` for the
routed top's picture (`make rpc-picture`). The sky130A kit with its SRAM macros comes from
`$PDK_ROOT`, and the flow from `$FLOW_HOME`.

## Use

    make check            # the test command: what CI runs
    make bench-rpc        # the top's bench, coverage and mutants (make bench-probe: the partition's)
    make probe-place      # partition through detailed placement
    make probe-abstract   # partition views for the top
    make rpc-place        # top level through detailed placement
    make rpc-route        # top through detailed routing, the routed repair, the routed ECO and the closing ECO; resumes from the saved routed databases
    make cases            # regenerate tests/cases from the reference model
    make signoff          # both levels to GDS, sign-off and the project's own checks
    make flat-timing      # both levels flat in sta, every mode at ss and ff
    make insertion-delay  # flat clock latency from core_clk against the 5.5 ns cap
    make partition-edges  # clock arrival at the partitions' pins and the top side of each port group
    make scan-shift-rpc   # chain flush on the top's and the partition's final netlists
    make handoff          # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
    make rpc-picture      # runs/dalyra_rpc_final.png from the top's final report
    make sram-model-selftest  # the SRAM model's port-conflict check on a good and a bad run
    make gds-antenna      # antenna ratios on each level's final GDS, macros' metal and gates included
    make gds-antenna-selftest  # that check on four drawn layouts, two passing and two failing

Results go under `build/`, which may be a link to a cache folder. A build
folder kept beside a new checkout is rebuilt only where an input's content
changed: each `make` gives unchanged tracked files the dates recorded in
`build/input_dates.txt` (scripts/input_dates.py), and the levels' make files
redo a stage whose hook scripts changed.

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
