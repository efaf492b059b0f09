# Dalyra-RPC

Dalyra-RPC is a width and gap checker for binary line-scan images of printed
circuit boards, on sky130hd at 83.33 MHz. Pixels stream in 32 to a beat into a
32-row line buffer of eight SRAM banks. An edge scanner deals every copper
pixel with a space neighbor to one of four hardened probe partitions, which
walk rays in 16 directions to a reach of 12 pixels and report widths and gaps
below per-axis minimums as 48-bit records. Rules and memory BIST are reached
over AXI4-Lite. The design is not signed off.

![Top level after detailed placement](runs/dalyra_rpc_place.png)

The picture is the top level after detailed placement (run `rpc-5` in
[runs](runs/README.rst)): the bank column in the middle, the four partitions
beside it, the east pair mirrored.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| clock | 12.0 ns at ss, 1.60 V, 100 C | partition routed: +2.612 ns setup at ss, +0.099 ns hold at ff (sign-off extraction); top after its clock tree: -0.00 ns setup, +0.10 ns hold at ss (estimated) | `signoff-probe-3`, `rpc-9` |
| throughput | at most 16 cycles a probe | 9.295 cycles a probe | bench `test=workload` |
| MBIST pass | at most 6,000 cycles | 5,136 cycles | bench `test=mbist` |
| partition size | about 18,000 cells | 18,772 cells at `RAY_UNITS` = 8 (19,394 at 16) | `probe-3` synthesis |
| top logic size | about 16,000 cells | 14,449 cells | `rpc-5` synthesis |
| scan chain length | at most 1,400 flops | 4 chains of about 1,083 in each partition | `probe-3`, floorplan check |
| global routing | no overflow | partition: 0; top: about 5,400 overflowing tiles, not converged | `probe-6`, `rpc-9` |
| insertion delay | at most 5.5 ns | about 6.6 ns at ss from the top's estimated tree; not yet measured flat | `rpc-9` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.0096% (VSS); top not routed | `signoff-probe-3` |
| coverage | 90% of lines and branches | top 99.7% lines, 99.8% branches; partition 100% and 100% | `signoff --only coverage` |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 and 17 of 20 at both levels | `signoff --only mutants` |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF OPEN, 26 checks pass, open: electrical (8 slew and 3 capacitance pins at ss); top: not routed, early checks only | `signoff-probe-3`, CI |

Bench, coverage and mutant figures come from commit `6ce61a7`, and layout
figures from the runs named in the table, whose commits
[runs](runs/README.rst) gives. SRAM
timing rests on the kit's typical-only model, so every figure that involves an
SRAM is an estimate.

## Status

The partition is routed to GDS (run `probe-6`) and its whole sign-off run
(`signoff-probe-3`, figures in [runs/signoff.csv](runs/signoff.csv)) ends
SIGNOFF OPEN: 26 checks pass and the electrical check is open, with 8 pins over
the slew limit and 3 over the capacitance limit at ss. Its chain flush, floorplan
check and four-state run pass. The top is placed and has its clock tree
(`rpc-9`), but global routing does not converge: the overflow lies in and beside
the centre gap, where the capture registers, the return crossbar and about
6,400 repair buffers sit since the bank channels lost their rows. The top has
no GDS and no whole sign-off run, so flat timing and the flat insertion-delay
measurement have not run on final netlists. The RTL is not frozen, because the
top's routing may call for moving the capture registers and the crossbar back
into the read channels. Every open item, with its figure, is in
[signoff/pending](signoff/pending).

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and OpenROAD-flow-scripts with yosys, openroad and OpenSTA,
Verilator, Python 3 and pytest. The sky130A kit with its SRAM macros comes from
`$PDK_ROOT`, and the flow from `$FLOW_HOME`.

## Use

    make check            # the test command: what CI runs
    make probe-place      # partition through detailed placement
    make probe-abstract   # partition views for the top
    make rpc-place        # top level through detailed placement
    make cases            # regenerate tests/cases from the reference model

Results go under `build/`, which may be a link to a cache folder.

## Documents

- [Specification](doc/specification.rst): the design, its pipeline, clocks,
  floorplan and the sizes derived from them.
- [Interface](doc/interface.rst): ports, registers, records and the outcome
  where requests meet.
- [Integration notes](doc/integration.rst): clocks, resets, memories and the
  partition's port budgets.
- [Design review](doc/design_review.rst): the findings and what covers them.
- [Runs](runs/README.rst): every flow run that decided something.
