# Dalyra-RPC

Dalyra-RPC is a width and gap checker for binary line-scan images of printed
circuit boards, on sky130hd at 83.33 MHz. Pixels stream in 32 to a beat into a
32-row line buffer of eight SRAM banks. An edge scanner deals every copper
pixel with a space neighbor to one of four hardened probe partitions, which
walk rays in 16 directions to a reach of 12 pixels and report widths and gaps
below per-axis minimums as 48-bit records. Rules and memory BIST are reached
over AXI4-Lite. The partition is signed off; the top level is not.

![Top level, routed](runs/dalyra_rpc_final.png)

The picture is the finished top level of run `rpc-38` (in
[runs](runs/README.rst)), from the flow's final routing image
(`make rpc-picture`): the bank column in the middle with the 690 um centre
gap, the read ports and the scanner in it, the four partitions beside it,
the east pair mirrored, met5 across the banks, and the router's marker on
bank 7's north edge. It was laid out on the views of the signed-off
partition (`probe-12`).

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| clock | 12.0 ns at ss, 1.60 V, 100 C | partition: +2.626 ns setup at ss, +0.100 ns hold; top: -0.315 ns setup at ss (3 endpoints, the core reset into `u_probe_2`), hold met in every mode at every corner (+0.059 ns at least, shift at ff); flat: -0.413 ns setup at ss (recovery from the core reset), -0.153 ns in shift, hold +0.313 ns at ss and +0.080 ns at ff in every mode | `signoff-probe-10`, `signoff-rpc-8`, flat timing on `rpc-38` |
| throughput | at most 32 cycles a probe | 9.33 cycles a probe | bench `test=workload` in `signoff-rpc-8` |
| MBIST pass | at most 6,000 cycles | 5,136 cycles | bench `test=mbist` in `signoff-rpc-8` |
| partition size | about 18,000 cells | 18,795 cells synthesized | `signoff-probe-10` |
| top logic size | about 16,000 cells | 16,890 cells synthesized (16,026 logic cells), 43,815 placed in the finished top with repair buffers, the tree and the diodes | `signoff-rpc-8` |
| scan chain length | at most 1,400 flops | 4 top chains of 1,117 to 1,119 and 4 chains of 1,081 to 1,083 in each partition, 21,794 flops, all flushed on the final netlists | `make scan-shift-rpc` on `rpc-38` |
| global routing | no overflow | partition: 0; top: 0 after 30 rounds, and 0 after the slew repair and antenna passes on the global routes | `probe-12`, `rpc-38` |
| detailed routing | no violation | partition: 0; top: 1, a met5 spacing between VSS and a clock chain net on bank 7's north edge | `signoff-probe-10`, `signoff-rpc-8` |
| insertion delay | at most 5.5 ns | flat at ss: 6.295 ns at most, 3.922 ns least, 4.871 ns mean; partition sinks 4.897 ns mean. Missed by three tree attempts (`rpc-29`: 5.979 ns; `rpc-30`, `rpc-30b`; `rpc-29r`'s leaf edit) | `make insertion-delay` on `rpc-38` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.0108% (VDD) and 0.0096% (VSS); top 0.425% | `signoff-probe-10`, `signoff-rpc-8` |
| coverage | 90% of lines and branches | top 100% of lines, 99.4% of branches; partition 100% and 100% | `signoff-rpc-8`, `signoff-probe-10` |
| mutants | 26 of 30, and 14 of 20 in control logic | top 29 of 30 and 18 of 20, partition 28 of 30 and 18 of 20; the 7 survivors are equivalent, see [Surviving mutants](doc/surviving_mutants.rst) | `signoff-rpc-8`, `signoff-probe-10` |
| utilization | as the floorplan plans it | partition 60.8%, top 47.5% placed and 48.5% finished, both within the floorplan targets; both final databases pass the floorplan check | `scripts/check_floorplan.py` on `probe-12`, `rpc-29` and `rpc-38` |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS (28 checks), and with the release bars (29 checks); top: SIGNOFF OPEN on `rpc-38`, LVS clean, routing and DRC (one met5 spacing), antenna (14 nets), slack, clocks and electrical open | `signoff-probe-10`, the partition's release run, `signoff-rpc-8` |

Layout figures come from the runs named in the table, whose records are in
[runs](runs/README.rst). `probe-12` is the flow of commit `da09f4b` from a
clean build folder, and its figures equal those of `probe-11`. `rpc-29` is
the flow of commit `17def7a` on `probe-12`'s views, through detailed
routing. `rpc-38` takes `rpc-29`'s tree database through the global routing
stage, detailed routing, the routed repair and the final stage with the
flow of commit `59284ec` (`make rpc-final NUM_CORES=12`, in a build folder
of its own that then became the build's top folder). `signoff-rpc-8` ran on
it with commit `a09b4aa`, whose only changes after `59284ec` are the SRAM
model's check (below), records and the pending rows. A clean `make signoff`
from one commit has not been run at the top. The partition was not rebuilt
after its routed repair's scripts were split into files and its round's
incremental global routing was given `-allow_congestion` (commits `bccad7d`
to the present); its figures are those of `probe-12`, made with commit
`da09f4b`. SRAM timing rests on the kit's typical-only model, so every
figure that involves an SRAM is an estimate.

## Status

The partition is signed off at this commit; the top is not.

The partition is run `probe-12` (`signoff-probe-10`, SIGNOFF PASS, 28 checks,
[runs/probe-12_signoff.txt](runs/probe-12_signoff.txt)). Its tree has
2.657 ns mean latency at ss (the specification budgets 2.6 ns for this
segment), port skew 0.282 ns against 0.3, and 128 ps of clock slew at tt
against 150. Its chains flush on its final netlist (`make scan-shift-probe`
and its self-test pass), and the floorplan check passes on its final
database.

The top's last run is `rpc-38` ([runs/rpc_closure.rst](runs/rpc_closure.rst),
section "rpc-37 and rpc-38"). Two changes at its global routing stage
(commit `59284ec`) made it:

- the legalization ahead of detailed routing had moved 2,720 antenna diodes
  out of the bank fences, 101 um on average, and 470 other cells, after
  global routing had routed them (`rpc-36`); the diodes are now held where
  the antenna repair put them (`flow/dalyra_rpc/diode_legalize.tcl`), and the
  stage legalizes and routes again itself;
- slew and capacitance are repaired on the global routes, before the antenna
  repair (`GRT_REPAIR_DESIGN`): 1,981 buffers and 2,013 resized cells.

Detailed routing then went from 33,967 violations to 1 in 34 minutes
(`rpc-36`: 77 in 2 h 19 min). Before any routed repair the top had 1,930
slew and 57 capacitance pins over their limits at ss (`rpc-36`: 6,353 and
396). The routed repair's antenna passes, its edits (clock leaves and delay
cells on the AXI inputs) and its setup and hold round followed.

The top's sign-off run (`signoff-rpc-8`,
[runs/rpc-38_signoff.txt](runs/rpc-38_signoff.txt)) ends SIGNOFF OPEN.
Against `signoff-rpc-6` (`rpc-35`):

- LVS is clean (was 1 short);
- hold is met in every mode at every corner (shift was -0.547 ns at ss);
- slew pins at ss went from 6,628 to 2,809 and capacitance pins from 402 to 71;
- antenna nets went from 19 to 14;
- router violations went from 6 to 1, but that one is a met5 spacing that DRC
  also counts (DRC had passed);
- setup went from -0.008 to -0.315 ns at ss, on the same core reset path into
  `u_probe_2`.

Each open check has a row in [signoff/pending](signoff/pending) with its
figure.

The first sign-off run on `rpc-38` (`signoff-rpc-7`) failed every gate-level
run of the final netlist at the first clock edge: the SRAM model's check on a
write and a read of one address in one cycle judged register states that no
reset had set yet, from the random start that sign-off's gate-level runs use.
The check is now armed once both ports have been deselected together
(`make sram-model-selftest` shows it stopping a bad run and passing a good
one), and the gate-level runs pass.

Known misses, also in [signoff/pending](signoff/pending) and the run records:

- Insertion delay: the latest clock sink is at 6.295 ns at ss against 5.5 ns
  (`rpc-38`). Three tree attempts have missed it (`rpc-29`, 5.979 ns; the
  region limits of `rpc-30` and `rpc-30b`; the leaf copies of `rpc-29r`).
  The routed trunk ends are slower than the tree stage's estimate, most of
  all where antenna diodes stack on them (44 on `clkchain_22_net_2` in
  `rpc-38`), and the pad cells balance every group to the latest.
- Clock slew is 276.0 ps at tt on 30 of 4,474 clock pins (at most 150 ps).
- Port skew is 1.088 ns at ss at the writer's input registers. The clock
  regions are split by count alone and take such outliers. Limiting each
  region's box to 400 um or 1,000 um (`rpc-30`, `rpc-30b`) gave 125 or 54
  region taps with a trunk each, and the group balance no longer converged
  (latest group 5.682 and 5.389 ns), so neither was kept.
- Setup misses by 0.315 ns at ss on the core reset from
  `u_core_reset_sync.second_stage` to `u_probe_2/core_rst_n` (3 endpoints).
  The path runs through a 1.2 ns hold delay cell and 27 repeaters across the
  die. Flat timing shows the same reset at -0.413 ns (recovery).
- Slew and capacitance: 2,809 pins over the slew limit and 71 over the
  capacitance limit at ss. The worst are antenna diode pins on nets with
  many diodes (up to 46 on one net) and nets across the bank columns. The
  top's routed round repairs setup and hold only: its slew and capacitance
  repair did not hold once routed (`rpc-31` to `rpc-33`).
- One met5 spacing violation between VSS and the clock chain net
  `clkchain_19_net_1` on bank 7's north edge. Every detailed routing of
  `rpc-38` left it, from the first one on.
- 14 antenna nets. The closing antenna passes after the round stop on
  DRT-0352, so they are skipped.
- The top's repair before the tree adds about 16,700 buffers, the repeaters
  of some 1,700 nets over 600 um between the strips, the read ports and the
  banks, which the floorplan puts 1.5 to 3.5 mm apart.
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
    make sram-model-selftest  # the SRAM model's port-conflict check on a good and a bad run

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
