# Dalyra-RPC

Dalyra-RPC is a width and gap checker for binary line-scan images of printed
circuit boards, on sky130hd at 83.33 MHz. Pixels stream in 32 to a beat into a
32-row line buffer of eight SRAM banks. An edge scanner deals every copper
pixel with a space neighbor to one of four hardened probe partitions, which
walk rays in 16 directions to a reach of 12 pixels and report widths and gaps
below per-axis minimums as 48-bit records. Rules and memory BIST are reached
over AXI4-Lite. The partition is signed off; the top level is not.

![Top level, routed](runs/dalyra_rpc_final.png)

The picture is the finished top level of run `rpc-58` (in
[runs](runs/README.rst)), laid out from this RTL and not signed off (see
Status), from the flow's final routing image (`make rpc-picture`): the bank
column in the middle, two banks wide with the 690 um centre gap between
them, the read ports and the scanner in the gap, the four partitions beside
the column, the east pair mirrored, and met5 across the banks.

## Targets and results

The top's RTL changed at commit `a67a384` (the slot guard, the AXI slave in
reset and `STATUS.scan_pending`; [design review](doc/design_review.rst),
faults F1 to F3). Figures from the bench are of this RTL, and so are the
top's layout figures, from `rpc-58`: `signoff-rpc-16` and the project's
own checks on its final database: layout at `3331035`, sign-off at
`7d01b0b` and the checks at `7d01b0b` and `6c9bfb5`, which changed only
records.

| target | specification | measured | from |
|---|---|---|---|
| clock | 12.0 ns at ss, 1.60 V, 100 C | partition: +2.618 ns setup at ss, +0.101 ns hold; top (`rpc-58`): met in every mode and corner, setup +0.194 ns at ss, hold +0.094 ns in shift at ff and +0.100 ns in func at ff; flat: setup +0.194 ns at ss, hold +0.101 ns in func at ff and +0.095 ns in shift at ff | `signoff-probe-14`, `signoff-rpc-16`, `make flat-timing` on `rpc-58` |
| throughput | at most 32 cycles a probe | 8.588 cycles a probe | bench `test=workload`, `make bench-rpc` at `a67a384` |
| MBIST pass | at most 6,000 cycles | 5,136 cycles | bench `test=mbist`, `make bench-rpc` at `a67a384` |
| partition size | about 18,000 cells | 18,795 cells synthesized | `signoff-probe-14` |
| top logic size | about 16,000 cells | 16,973 cells synthesized | `signoff-rpc-16` |
| scan chain length | at most 1,400 flops | 4 top chains of 1,118 to 1,119 and 4 chains of 1,081 to 1,083 in each partition, 21,795 flops, all flushed on the final netlists | `make scan-shift-rpc` on `rpc-58` |
| global routing | no overflow | partition: 0; top (`rpc-58`): 1 at the global routing stage (`rpc-44`), 0 in the routed repair's and ECO's global routings of their changed nets; the closing ECO's first pass left 49 overflow in its global routing of 44 nets with the macros as blocks, and routed the 3 nets that went far round again with the macros open (0 overflow); 0 in its second pass | `probe-14`, `rpc-44`, `rpc-52`, `rpc-58` |
| detailed routing | no violation | partition: 0, DRC and LVS clean; top (`rpc-58`): 0 router violations, DRC and LVS clean | `signoff-probe-14`, `signoff-rpc-16` |
| insertion delay | at most 5.5 ns | missed: flat at ss 7.031 ns at most, 4.115 ns least, 4.835 ns mean | `make insertion-delay` on `rpc-58` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.0108% (VDD) and 0.0096% (VSS); top 0.44% (VDD) and 0.42% (VSS), with each partition at its own run's power (top total 241.83 mW) | `signoff-probe-14`, `signoff-rpc-16` |
| coverage | 90% of lines and branches | top 100% of lines, 99.4% of branches; partition 100% and 100% | `make bench-rpc` at `a67a384`, `signoff-probe-14` |
| mutants | 26 of 30, and 14 of 20 in control logic | top 29 of 30 and 17 of 20, partition 28 of 30 and 18 of 20; the 8 survivors change nothing at the ports, see [Surviving mutants](doc/surviving_mutants.rst) | `make bench-rpc` at `a67a384`, `signoff-probe-14` |
| utilization | as the floorplan plans it | partition 60.8%, top 48.5% | `make floorplan-final` on `probe-14` and `rpc-58` |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS (28 checks); top: SIGNOFF OPEN (27 passed, none failed; antenna, clocks and electrical open) | `signoff-probe-14`, `signoff-rpc-16`; see Status |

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

- The partition: `signoff-probe-14`, SIGNOFF PASS with 28 checks, run again
  on the same layout after this commit's flow changes with the same
  verdict and figures. Its tree has 2.654 ns mean latency at ss (the
  specification budgets 2.6 ns for this segment), port skew 0.282 ns against
  0.3, and 128.5 ps of clock slew at tt against 150.
- The top's RTL faults F1 to F3 of the [design review](doc/design_review.rst),
  each with bench tests that failed before the fix; the top's bench,
  coverage and mutant checks pass (`make bench-rpc` at `a67a384`, and in
  `signoff-rpc-15`).
- The top of this RTL is laid out to GDS: `rpc-52` (`make signoff-rpc
  NUM_CORES=12` at `9f6b3aa`) took `rpc-49`'s database through the routed
  repair's round and the five-pass routed ECO with its antenna passes;
  `rpc-53` routed again the one net that the router had left in fault
  (`flow/dalyra_rpc/route_fix.tcl`); `rpc-58` (`make rpc-route
  NUM_CORES=12` at `3331035`, then `make signoff-rpc NUM_CORES=12` at
  `7d01b0b`, which changed only records) took
  that database through the closing ECO (`flow/dalyra_rpc/route_close.tcl`,
  `route_close_hold.tcl`, `route_close_antennas.tcl`). Its first pass takes
  out the routed ECO's repeater runs that went far round bank 5 (28
  buffers on 5 runs), moves two late port registers to other clock leaves,
  gives a third a copy of its clock gate, upsizes 10 clock buffers and
  moves a clock buffer out of bank 1's fence; then hold in the shift
  mode, a second pass of sizing and hold in func, and two antenna runs,
  the first of which takes the diodes and wires off the nets still over a
  rule and routes them again.
- Timing of the top: `signoff-rpc-16`
  ([runs/rpc-58_signoff.txt](runs/rpc-58_signoff.txt)) passes slack in
  every mode and corner (setup +0.194 ns at ss, hold +0.094 ns in shift at
  ff), and `make flat-timing` on `rpc-58` passes with the partitions'
  netlists flat (FLAT TIMING PASS: setup +0.194 ns at ss, hold +0.095 ns in
  shift at ff).
- `signoff-rpc-16` also passes routing, LVS, DRC, levels, crossings,
  power and IR drop (241.83 mW; 0.44% on VDD and 0.42% on VSS against the
  top's 2% share), equivalence, gate-level simulation, sdc, constrained,
  exceptions, bench, coverage and mutants: 27 checks, none failed.
- The floorplan check passes on `rpc-58` (the stray clock buffer is out of
  bank 1's fence), and so does the chain flush.

Open:

- `signoff-rpc-16` ends in SIGNOFF OPEN (not signed off): antenna, clocks and
  electrical are open, each listed in [signoff/pending](signoff/pending)
  with its figures:
  - antenna: 2 nets into partition input pins (`u_probe_3`'s
    `lane_ret_data[92]` on met3, `u_probe_2`'s `scan_mode` on met4;
    `signoff-rpc-15`: 3). Taking their diodes off and repairing them afresh
    did not close them: the run of metal to the pin needs to be shorter;
  - clocks: port skew 0.511 ns at ss against 0.5 (1 of 100 port registers,
    `u_bank_7/port0_rdata[31]`, behind its own clock gate copy;
    `signoff-rpc-15`: 0.737 ns, 3 registers), clock slew 169.9 ps at tt
    against 150 on 9 pins (`signoff-rpc-15`: 249.4 ps on 19); the 8 nets
    over 0.2 ns at ss that the closing ECO kept are driven by clock gates
    at their largest size or by `clkbuf_16`;
  - electrical: 4,369 slew and 282 capacitance pins at ss. 256 of the
    capacitance pins are SRAM data outputs, whose view allows 27.56 fF,
    with 30 to 490 fF of wire and diodes to their first repeater; the worst
    slew is on a hold cell's net run 449 fF long to a register 64 um away.
    `repair_design` on the routed top (`rpc-56`) cleared nearly all of them
    on its estimates, but the routing of the 9,700 nets that it changed did
    not converge, and it is left off.
- The project's own checks on `rpc-58`'s final database: insertion delay
  7.031 ns at ss against 5.5 (`rpc-55`: 7.326), where the routed ECO's
  clock buffers add stages and antenna diodes stack on trunk nets.
- The [integration notes](doc/integration.rst) give `rpc-55`'s figures
  (`signoff-rpc-15`, `make insertion-delay`, `make partition-edges`), not
  `rpc-58`'s; the runs of `make handoff` that they describe are of
  `probe-12` and `rpc-41`, on the earlier RTL, and have not been made
  again.
- A clean `make signoff` at one commit, and with it release 1.0.
- The databases are kept in the build folder, which is not committed and
  which a new machine does not have: `make signoff-rpc` takes the flow up
  from the last database saved there, and without them starts from
  synthesis. The record is in [runs/rpc_closure.rst](runs/rpc_closure.rst),
  sections "rpc-49", "rpc-50 to rpc-52", "rpc-54 and rpc-55" and "rpc-56
  and rpc-57".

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
  free), which times the AXI inputs on `axi_clk`. In `rpc-58` it put in 31
  hold cells (+0.100 ns on its own estimates); sign-off measures +0.094 ns
  in shift at ff.
- The router's antenna repair puts diodes on a net into a partition input
  pin without closing the pin's side area rule (20 to 32 diodes a pass in
  `rpc-58`'s last antenna run); those nets need a buffer beside the pin.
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
