# Dalyra-RPC

Dalyra-RPC is a width and gap checker for binary line-scan images of printed
circuit boards, on sky130hd at 83.33 MHz. Pixels stream in 32 to a beat into a
32-row line buffer of eight SRAM banks. An edge scanner deals every copper
pixel with a space neighbor to one of four hardened probe partitions, which
walk rays in 16 directions to a reach of 12 pixels and report widths and gaps
below per-axis minimums as 48-bit records. Rules and memory BIST are reached
over AXI4-Lite. The design is not signed off.

![Top level, routed](runs/dalyra_rpc_final.png)

The picture is the routed top level (run `rpc-19` in [runs](runs/README.rst)),
without its supply grid: the bank column in the middle with the 690 um centre
gap, the four partitions beside it, the east pair mirrored. The routing is not
clean.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| clock | 12.0 ns at ss, 1.60 V, 100 C | partition: +2.612 ns setup at ss, +0.0996 ns hold at ff; top and flat: -10.568 ns setup at ss, -0.968 ns hold at ff (-2.821 ns at ss), routed without repair | `signoff-probe-7`, `signoff-rpc-2`, flat timing on `rpc-19` |
| throughput | at most 16 cycles a probe | 9.294 cycles a probe | bench `test=workload` |
| MBIST pass | at most 6,000 cycles | 5,136 cycles | bench `test=mbist` |
| partition size | about 18,000 cells | 18,795 cells synthesized | `signoff-probe-7` |
| top logic size | about 16,000 cells | 15,220 cells synthesized (14,473 logic cells), 35,273 placed with repair buffers and the tree | `signoff-rpc-2` |
| scan chain length | at most 1,400 flops | 3 top chains of 1,374 and 4 chains of about 1,083 in each partition, 21,442 flops, all flushed on the final netlists | `make scan-shift-rpc` on `rpc-19` |
| global routing | no overflow | partition: 0; top: 1,824 after 30 rounds | `probe-9`, `rpc-18` |
| detailed routing | no violation | partition: 0; top: 5,452 after 12 rounds, 3,708 of them at one mouth of the port-0 channel | `probe-9`, `rpc-19` |
| insertion delay | at most 5.5 ns | flat at ss: 11.153 ns at most, 6.729 ns mean (top 7.836, partition 6.465, SRAM 7.184); partition tree alone 2.935 ns (budget 1.8 ns) | flat timing on `rpc-19`, `signoff-probe-7` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.0096%; top 0.452% (VSS) and 0.374% (VDD), estimated | `signoff-probe-7`, `signoff-rpc-2` |
| coverage | 90% of lines and branches | top 100% of lines, 99.8% of branches; partition 100% and 100% | `signoff-rpc-2`, `signoff-probe-7` |
| mutants | 26 of 30, and 14 of 20 in control logic | top 28 of 30 and 18 of 20, partition 28 of 30 and 18 of 20; the 8 survivors are equivalent, see [Surviving mutants](doc/surviving_mutants.rst) | `signoff --only mutants` |
| utilization | as the floorplan plans it | partition 60.0%, top 47.9%, both within the floorplan targets | `make floorplan-final` on `probe-9` and `rpc-19` |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 27 checks; top: SIGNOFF OPEN, 22 checks pass, 8 open | `signoff-probe-7`, `signoff-rpc-2` |

Bench, coverage and mutant figures come from commit `45e521e`. Layout
figures come from the runs named in the table: `probe-9` ran the flow of
commit `ef6f4e1`, and `rpc-19` routed the global routing of `rpc-18` (commit
`0bf116d`). Their records are in [runs](runs/README.rst). SRAM
timing rests on the kit's typical-only model, so every figure that involves an
SRAM is an estimate.

## Status

The partition is signed off: its whole sign-off run (`signoff-probe-7` on run
`probe-9`, figures in [runs/signoff.csv](runs/signoff.csv)) gives SIGNOFF PASS
with 27 checks passed. Its chain flush, floorplan check and four-state run
pass.

The top is routed to GDS and has had its first whole sign-off runs, which
leave it open. Run `rpc-19` stopped detailed routing after 12 rounds with 5,452
violations and skipped the routed repair, so that every check could give a
figure. Its whole sign-off run `signoff-rpc-2` ends SIGNOFF OPEN: 22 checks
pass, and macros, routing, antenna, drc, lvs, slack, clocks and electrical
are open, with setup -10.568 ns at ss, hold -0.968 ns at ff (-2.821 ns at
ss), 858 DRC violations, 74 shorts, 1,235 antenna nets, and SRAM pins over
their slew and capacitance limits. Flat
timing across both levels gives the same slack, and the flat insertion delay
reaches 11.153 ns at ss against the 5.5 ns cap. The chains flush on both
final netlists. The violations gather where the port 0 channel meets the
centre gap and the strips, at the corners of the row 1 banks, and the SRAM
pins that face the row-less channels have no buffer within reach. Four
placement experiments (`rpc-20` to `rpc-23`) did not cure it, and the next
step is a floorplan that keeps those pins away from the channel mouths. Every
open item, with its figure, is in [signoff/pending](signoff/pending).

The RTL is frozen at commit `01ca83e`, the last commit that changed `rtl/`.
No run since has called for an RTL change: the top's misses come from its
floorplan, clock tree and unrepaired routing. One path stays under watch: a
strip's lane request reaches an SRAM's port 1 address through the crossbar's
arbitration in one cycle, which stood at -4.281 ns at placement and was met
by the repair after the clock tree. A later RTL change needs a reason from a
report, a review or a failing test.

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
    make signoff          # both levels to GDS, sign-off and the project's own checks
    make flat-timing      # both levels flat in sta, every mode at ss and ff
    make insertion-delay  # flat clock latency from core_clk against the 5.5 ns cap
    make scan-shift-rpc   # chain flush on the top's and the partition's final netlists
    make handoff          # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels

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
