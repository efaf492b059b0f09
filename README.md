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
| clock | 12.0 ns at ss, 1.60 V, 100 C | partition: +2.626 ns setup at ss, +0.100 ns hold at ff; top and flat: -10.568 ns setup at ss, -0.968 ns hold at ff (-2.821 ns at ss), routed without repair | `signoff-probe-9`, `signoff-rpc-2`, flat timing on `rpc-19` |
| throughput | at most 32 cycles a probe | 9.33 cycles a probe with the six-cycle read path (9.294 with five) | bench `test=workload` in `signoff-probe-8` |
| MBIST pass | at most 6,000 cycles | 5,136 cycles | bench `test=mbist` |
| partition size | about 18,000 cells | 18,795 cells synthesized | `signoff-probe-7` |
| top logic size | about 16,000 cells | 15,220 cells synthesized (14,473 logic cells), 35,273 placed with repair buffers and the tree | `signoff-rpc-2` |
| scan chain length | at most 1,400 flops | 3 top chains of 1,374 and 4 chains of about 1,083 in each partition, 21,442 flops, all flushed on the final netlists | `make scan-shift-rpc` on `rpc-19` |
| global routing | no overflow | partition: 0; top: 0 after 15 rounds | `probe-10`, `rpc-26` |
| detailed routing | no violation | partition: 0; top: 398 after 13 of 24 rounds, stopped | `probe-10`, `rpc-26` |
| insertion delay | at most 5.5 ns | flat at ss on `rpc-19`: 11.153 ns at most, 6.729 ns mean; new plan, estimated after the tree: clock groups 4.28 to 4.50 ns mean, partition tree 2.564 ns (view of `probe-10`), not yet measured flat | flat timing on `rpc-19`, `rpc-26` tree stage |
| static IR drop | 1.0% partition, 2.0% top | partition 0.0096%; top 0.452% (VSS) and 0.374% (VDD), estimated | `signoff-probe-7`, `signoff-rpc-2` |
| coverage | 90% of lines and branches | top 100% of lines, 99.8% of branches; partition 100% and 100% | `signoff-rpc-2`, `signoff-probe-7` |
| mutants | 26 of 30, and 14 of 20 in control logic | top 28 of 30 and 18 of 20, partition 28 of 30 and 18 of 20; 7 of the 8 survivors are equivalent, and one in the read port's round robin is a weakness of the bench, see [Surviving mutants](doc/surviving_mutants.rst) | mutants step of the CI run of `1f466d6` |
| utilization | as the floorplan plans it | partition 60.0%, top 47.9%, both within the floorplan targets | `make floorplan-final` on `probe-9` and `rpc-19` |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, `signoff-probe-9` on `probe-11` (28 checks); top: SIGNOFF OPEN on `rpc-19`, not run on the new plan | `signoff-probe-9`, `signoff-rpc-2` |

Layout figures come from the runs named in the table, whose records are in
[runs](runs/README.rst): `probe-9` ran the flow of commit `ef6f4e1`, `rpc-19`
routed the global routing of `rpc-18` (commit `0bf116d`), and `probe-10`,
`rpc-25` and `rpc-26` ran the RTL and flow of the commit that adds their
records, with `probe-10`'s sink clustering and without the strip assertion's
reset guard, both changed since. Bench, coverage and mutant figures of the
top come from `signoff-rpc-2` at commit `45e521e` unless the table names a
later run. SRAM timing rests on the kit's typical-only model, so every figure
that involves an SRAM is an estimate.

## Status

Neither level is signed off at this commit.

The partition is signed off: run `probe-11` (`signoff-probe-9`, SIGNOFF
PASS, 28 checks, [runs/probe-11_signoff.txt](runs/probe-11_signoff.txt)),
with its clock gates copied beside their registers and the stock sink
clustering. Its tree has 2.657 ns mean latency at ss (the specification
budgets 2.6 ns for this segment), port skew 0.282 ns against 0.3, and
128 ps of clock slew at tt against 150.

The top has a new read path, floorplan and clock plan, and has not been
routed or signed off with them. The crossbar's arbitration is now four read
ports beside the banks, with a register stage that takes the read path from
five cycles to six, the specification's limit, so no path crosses the die and
back in one cycle. Each bank's capture registers stand in rows beside its
pins, in an exclusive region. Every partition pin and clock tap has a trunk
of its own, and all clock groups are balanced to one latency. `rpc-26` routed
globally with no overflow after 15 rounds (`rpc-18`: 1,824), with setup
-0.16 ns at ss at global route and every clock group between 4.28 and
4.50 ns (estimated), on `probe-10`'s views. Its detailed routing fell to 398
violations after 13 rounds (`rpc-19`: 5,452 after 12) and was stopped there,
before the routed repair. The top's last sign-off figures (`signoff-rpc-2`
on `rpc-19`) stand in [signoff/pending](signoff/pending) until the top is
routed again.

Known misses, also in [signoff/pending](signoff/pending) and the run records:

- The floorplan check on `rpc-26`'s placed database finds 6 to 64 repair
  buffers of other nets in the side boxes of the fences of banks 2 to 7.
- The top's repair before the tree still adds about 17,000 buffers, because
  repair places repeaters straight over the banks, and 8,760 cells are moved
  out of the banks and channels before legalization.
- Flat timing and the flat insertion delay have not been measured on the new
  plan; the figures in the table are those of `rpc-19`.

The RTL changed after the freeze at `01ca83e` for the read path, with its
reason in `signoff-rpc-2` and a review in the
[design review](doc/design_review.rst), section "Read path register stage
and bank regions". The top's scan ports went from 19 to 20 bits for a fourth
top chain.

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
