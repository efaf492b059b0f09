# Dalyra-RPC

Dalyra-RPC is a width and gap checker for binary line-scan images of printed
circuit boards, on sky130hd at 83.33 MHz. Pixels stream in 32 to a beat into a
32-row line buffer of eight SRAM banks. An edge scanner deals every copper
pixel with a space neighbor to one of four hardened probe partitions, which
walk rays in 16 directions to a reach of 12 pixels and report widths and gaps
below per-axis minimums as 48-bit records. Rules and memory BIST are reached
over AXI4-Lite. The design is not signed off.

![Top level after its clock tree](runs/dalyra_rpc_cts.png)

The picture is the top level after its clock tree (run `rpc-15` in
[runs](runs/README.rst)): the bank column in the middle with the 690 um centre
gap, the four partitions beside it, the east pair mirrored.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| clock | 12.0 ns at ss, 1.60 V, 100 C | partition routed: +2.610 ns setup at ss, +0.100 ns hold at ff (sign-off extraction); top after its clock tree: -1.014 ns setup (one endpoint, `u_probe_2/scan_en`), +0.021 ns hold at ss (estimated) | `signoff-probe-5`, `rpc-15` |
| throughput | at most 16 cycles a probe | 9.294 cycles a probe | bench `test=workload` |
| MBIST pass | at most 6,000 cycles | 5,136 cycles | bench `test=mbist` |
| partition size | about 18,000 cells | 18,795 cells synthesized | `signoff-probe-5` |
| top logic size | about 16,000 cells | 14,545 cells synthesized, about 31,000 placed with repair buffers | `rpc-14` |
| scan chain length | at most 1,400 flops | 4 chains of about 1,083 in each partition | floorplan check |
| global routing | no overflow | partition: 0; top: 1,824 after 30 rounds, and 9,559 detailed-routing violations after round 8 of 24 | `probe-8`, `rpc-15`, `rpc-18` |
| insertion delay | at most 5.5 ns | partition tree 2.936 ns (budget 1.8 ns); top about 6.5 ns at ss from its estimated tree; not yet measured flat | `signoff-probe-5`, `rpc-15` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.0096%; top not routed | `signoff-probe-5` |
| coverage | 90% of lines and branches | top 99.7% lines, 99.8% branches; partition 100% and 100% | `signoff --only coverage` |
| mutants | 26 of 30, and 14 of 20 in control logic | top 28 of 30 and 18 of 20, partition 28 of 30 and 18 of 20; the 8 survivors are equivalent, see [Surviving mutants](doc/surviving_mutants.rst) | `signoff --only mutants` |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF OPEN, 26 checks pass, open: electrical (4 slew and 1 capacitance pin at ss); top: not routed, early checks only | `signoff-probe-5`, CI |

Bench, coverage and mutant figures come from commit `aeceb13`, layout
figures from commits `aeceb13` and `0bf116d` and the runs named in the table, whose records are in [runs](runs/README.rst). SRAM
timing rests on the kit's typical-only model, so every figure that involves an
SRAM is an estimate.

## Status

The partition is routed to GDS (run `probe-8`) and its whole sign-off run
(`signoff-probe-5`, figures in [runs/signoff.csv](runs/signoff.csv)) ends
SIGNOFF OPEN: 26 checks pass and the electrical check is open, with 4 pins
over the slew limit and 1 over the capacitance limit at ss, all on or behind
`g_window[0].u_window/pixels[207]`, which the routed repair does not size up.
Its chain flush, floorplan check and four-state run pass.

The top has a new floorplan (centre gap 690 um, port-0 channel 180 um, the
merger and the scanner held to regions) and its clock tree (`rpc-15`). Its
global routing now ends, with 1,824 overflowing tiles after 30 rounds, where
`rpc-9` ran four hours without an end: the tree builder's spacing rule on the
gated trees' root nets made the router restart its rounds once for each such
net. Detailed routing (`rpc-18`) went from 40,596 violations to 9,559 in
eight rounds, nearly all at the corners of the mirrored row 1 banks where
their address and port 0 pins meet the port-0 channel, and had not finished
when the session ended. The top has no GDS and no whole sign-off run, so flat timing and the flat
insertion-delay measurement have not run on final netlists. The RTL is not
frozen: the top's lane grant and its scan-enable fanout still need a look, and
the merger changed in this pass. Every open item, with its figure, is in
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
- [Surviving mutants](doc/surviving_mutants.rst): why the mutants that
  survive change nothing at the ports.
- [Runs](runs/README.rst): every flow run that decided something.
