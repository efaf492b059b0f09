# Dalyra-RPC

Dalyra-RPC is a width and gap checker for binary line-scan images of printed
circuit boards, on sky130hd at 83.33 MHz. Pixels stream in 32 to a beat into a
32-row line buffer of eight SRAM banks. An edge scanner deals every copper
pixel with a space neighbor to one of four hardened probe partitions, which
walk rays in 16 directions to a reach of 12 pixels and report widths and gaps
below per-axis minimums as 48-bit records. Rules and memory BIST are reached
over AXI4-Lite. The partition is signed off; the top level is not.

![Top level, routed](runs/dalyra_rpc_final.png)

The picture is the finished top level of run `rpc-43` (in
[runs](runs/README.rst)), from the flow's final routing image
(`make rpc-picture`): the bank column in the middle with the 690 um centre
gap, the read ports and the scanner in it, the four partitions beside it,
the east pair mirrored, and met5 across the banks. `rpc-43` was laid out
from the top's RTL before commit `a67a384`.

## Targets and results

The top's RTL changed at commit `a67a384` (the slot guard, the AXI slave in
reset and `STATUS.scan_pending`; [design review](doc/design_review.rst),
faults F1 to F3). Figures from the bench are of this RTL, and so are the
top's power and IR drop, measured on `rpc-45`, its routed layout before the
routed repair, and the router's counts where a row names `rpc-45` or `rpc-49`. The top's
other layout figures are of `rpc-43`, laid out from the RTL before that
commit, and describe no layout of this RTL (see Status).

| target | specification | measured | from |
|---|---|---|---|
| clock | 12.0 ns at ss, 1.60 V, 100 C | partition: +2.618 ns setup at ss, +0.101 ns hold; top (`rpc-43`, earlier RTL): +0.152 ns setup at ss, hold +0.066 ns at least in every mode at every corner; flat (`rpc-43`): +0.096 ns setup at ss, hold +0.083 ns at ff | `signoff-probe-14` (run `probe-14`), `signoff-rpc-12`, flat timing on `rpc-43` |
| throughput | at most 32 cycles a probe | 8.588 cycles a probe | bench `test=workload`, `make bench-rpc` at `a67a384` |
| MBIST pass | at most 6,000 cycles | 5,136 cycles | bench `test=mbist`, `make bench-rpc` at `a67a384` |
| partition size | about 18,000 cells | 18,795 cells synthesized | `signoff-probe-14` |
| top logic size | about 16,000 cells | 16,890 cells synthesized (16,026 logic cells) in `rpc-43`, 43,737 placed in that finished top with repair buffers, the tree and the diodes | `signoff-rpc-12` |
| scan chain length | at most 1,400 flops | 4 top chains of 1,117 to 1,119 and 4 chains of 1,081 to 1,083 in each partition, 21,794 flops, all flushed on the final netlists | `make scan-shift-rpc` on `rpc-41` |
| global routing | no overflow | partition: 0; top (`rpc-43`): 0 at the global routing stage, 49 in the routed ECO's edit pass's global routing of 72 nets, which the detailed router absorbs | `probe-14`, `rpc-43` |
| detailed routing | no violation | partition: 0, DRC and LVS clean; top (`rpc-43`): 0, DRC clean, LVS clean; this RTL: 70 router violations after detailed routing (`rpc-45`), 70 after the routed repair's antenna passes and edits (`rpc-49`); its repair round, ECO and sign-off have not run | `signoff-probe-14`, `signoff-rpc-12` and its LVS run again, `rpc-45`, `rpc-49` |
| insertion delay | at most 5.5 ns | missed: flat at ss 6.392 ns at most, 3.922 ns least, 4.837 ns mean (`rpc-43`) | `make insertion-delay` on `rpc-43` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.0108% (VDD) and 0.0096% (VSS); top 0.434% (VDD) and 0.413% (VSS) on `rpc-45`, routed before its routed repair, with each partition at its own run's power (top total 240.40 mW) | `signoff-probe-14`; `signoff run --only power,ir` on `rpc-45` at `3e4458d` |
| coverage | 90% of lines and branches | top 100% of lines, 99.4% of branches; partition 100% and 100% | `make bench-rpc` at `a67a384`, `signoff-probe-14` |
| mutants | 26 of 30, and 14 of 20 in control logic | top 29 of 30 and 17 of 20, partition 28 of 30 and 18 of 20; the 8 survivors change nothing at the ports, see [Surviving mutants](doc/surviving_mutants.rst) | `make bench-rpc` at `a67a384`, `signoff-probe-14` |
| utilization | as the floorplan plans it | partition 60.8%, top 48.5% finished (`rpc-43`), both within the floorplan targets | `scripts/check_floorplan.py` on `probe-12` and `rpc-43` |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS (28 checks); top: not signed off | `signoff-probe-14`; see Status |

Layout records are in [runs](runs/README.rst). `probe-14` is `make
signoff-probe NUM_CORES=8` in an empty build folder, with its sign-off run
again at commit `b1fe2a8`
([runs/probe-14_signoff.txt](runs/probe-14_signoff.txt)); its partition RTL
and flow are those of `probe-12`, and its figures differ from `probe-12`'s
only where the bench changed (power 23.37 mW, against 22.97). SRAM timing
rests on the kit's typical-only model, so every figure that involves an
SRAM is an estimate.

## Status

The partition is signed off at this commit; the top is not.

Closed at this commit:

- The partition: `signoff-probe-14`, SIGNOFF PASS with 28 checks. Its tree
  has 2.654 ns mean latency at ss (the specification budgets 2.6 ns for this
  segment), port skew 0.282 ns against 0.3, and 128.5 ps of clock slew at tt
  against 150.
- The top's RTL faults F1 to F3 of the [design review](doc/design_review.rst),
  each with bench tests that failed before the fix; the top's bench,
  coverage and mutant checks pass (`make bench-rpc` at `a67a384`).
- The top's power and static IR drop with each partition counted at its own
  run's power, on the routed top of this RTL (`rpc-45`, before its routed
  repair; `signoff run --only power,ir` at `3e4458d` with the partition's
  sign-off record for its GDS): 240.40 mW, and 0.434% on VDD and 0.413% on
  VSS against the top's 2% share. The sign-off of the finished top measures
  them again.

Open:

- The top's layout of this RTL. `rpc-45` (`make signoff-rpc NUM_CORES=8`,
  taking up `rpc-44`'s global routing database) routed the top to 70
  violations in 24 rounds of 2 h 35 min. `rpc-49` (`make signoff-rpc
  NUM_CORES=12` at `9c00880`) took its routed database up: the routed
  repair's three antenna passes (1,113 diodes) and the top's own edits
  (39 clock leaves, delay cells on 45 AXI inputs) with their antenna passes
  ran. Their routings ended with 28 to 70 violations; 27 of the first
  pass's 28 lay in one pile of repair repeaters by read port 0's region.
  The repair round was stopped in its routing (setup at ss on its
  extraction: -2.493 ns before its repair, -0.565 ns after it); the routed
  ECO, the final stage and the top's sign-off of this RTL have not run.
  The databases are kept in the build folder, which is not
  committed and which a new machine does not have: `make signoff-rpc` takes
  the repair up from the last database saved there, and without them starts
  from synthesis. The record is in [runs/rpc_closure.rst](runs/rpc_closure.rst),
  sections "rpc-45" and "rpc-49".
- On `rpc-43` (earlier RTL, `signoff-rpc-12`,
  [runs/rpc-43_signoff.txt](runs/rpc-43_signoff.txt)) these checks were
  open, and each has a row in [signoff/pending](signoff/pending) with its
  figure: antenna (1 net), clocks (port skew 0.765 ns at one register) and
  electrical (2,630 slew and 67 capacitance pins at ss). Until commit
  `b1fe2a8` the routed ECO's search for port registers left out the
  registers that drive `scan_out`, which the func mode times; on `rpc-44`'s
  clock tree those are 4 of 97. Whether `rpc-43`'s outlier is one of them
  was not checked. Its levels and LVS checks failed on a partition
  GDS that the flow had written anew and passed once the partition's sign-off
  judged that GDS (commit `d39bb56` keeps the partition's final stage from
  running again).
- Insertion delay, 6.392 ns at ss against 5.5 (`rpc-43`); three tree
  attempts missed it (`rpc-29`, `rpc-30` and `rpc-30b`, `rpc-29r`). The
  routed trunk ends are slower than the tree stage's estimate, most of all
  where antenna diodes stack on them, and the pad cells balance every group
  to the latest.
- The integration notes' figures for the top's clocks and partition edges
  are `rpc-41`'s, on the earlier RTL; their power and IR tables are
  `rpc-45`'s.
- A clean `make signoff` at one commit, and with it release 1.0.

Known weaknesses:

- The detailed router spends its last rounds on a few piles of the
  placement repair's repeaters, the largest by the corner of read port 0's
  region (226 repeaters in a square of 100 um, `rpc-44`); every antenna and
  ECO pass routes through them again. Spreading them by a second global
  placement (`rpc-46` to `rpc-48`) cost 1.0 ns of setup at placement and
  overfilled a bank fence in the global routing stage's repair, and was
  taken out again.
- The router can stop on DRT-1231 (a pin without access point) when it
  routes a database saved by another process: the new process computes
  access points that need not meet the saved wires. The flow then takes the
  wires off the named pin's net and routes once more (`route_detailed` in
  `flow/common/route_antennas.tcl`); in `rpc-49` this happened once, on
  a net of 15 pins.
- Slew and capacitance on the routed top come from antenna diodes stacked
  on long repeater nets (100 diodes over 2.9 mm on one net in `rpc-43`) and
  nets across the bank columns whose routes run round the banks.
- `repair_design` over the whole routed top does not finish (OpenROAD
  26Q2): a repeater sets off a relevelization of the timing graph that
  recursed past the 8 MB stack; the routed ECO holds it to chosen nets. With
  parasitics from global routing it routes a net again for every repeater,
  so the global routing stage's repair reads those parasitics back as SPEF.
- One ECO run stopped with a Tcl error ("missing )") in the incremental
  global routing's closing call that the next runs of the same step did not
  repeat; its cause is unknown.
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
Verilator, Python 3 and pytest, and ImageMagick's `convert` for the
routed top's picture (`make rpc-picture`). The sky130A kit with its SRAM macros comes from
`$PDK_ROOT`, and the flow from `$FLOW_HOME`.

## Use

    make check            # the test command: what CI runs
    make bench-rpc        # the top's bench, coverage and mutants (make bench-probe: the partition's)
    make probe-place      # partition through detailed placement
    make probe-abstract   # partition views for the top
    make rpc-place        # top level through detailed placement
    make rpc-route        # top through detailed routing, the routed repair and the routed ECO; resumes from the saved routed databases
    make cases            # regenerate tests/cases from the reference model
    make signoff          # both levels to GDS, sign-off and the project's own checks
    make flat-timing      # both levels flat in sta, every mode at ss and ff
    make insertion-delay  # flat clock latency from core_clk against the 5.5 ns cap
    make partition-edges  # clock arrival at the partitions' pins and the top side of each port group
    make scan-shift-rpc   # chain flush on the top's and the partition's final netlists
    make handoff          # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
    make rpc-picture      # runs/dalyra_rpc_final.png from the top's final report
    make sram-model-selftest  # the SRAM model's port-conflict check on a good and a bad run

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
