# Dalyra-RPC

Dalyra-RPC is a width and gap checker for binary line-scan images of printed
circuit boards, on sky130hd at 83.33 MHz. Pixels stream in 32 to a beat into a
32-row line buffer of eight SRAM banks. An edge scanner deals every copper
pixel with a space neighbor to one of four hardened probe partitions, which
walk rays in 16 directions to a reach of 12 pixels and report widths and gaps
below per-axis minimums as 48-bit records. Rules and memory BIST are reached
over AXI4-Lite. The partition is signed off; the top level is not.

![Top level, routed](runs/dalyra_rpc_final.png)

The picture is the finished top level of run `rpc-29r` (in
[runs](runs/README.rst)), without its supply grid: the bank column in the
middle with the 690 um centre gap, the read ports and the scanner in it, the
four partitions beside it, the east pair mirrored. It was laid out on the
views of the signed-off partition (`probe-12`).

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| clock | 12.0 ns at ss, 1.60 V, 100 C | partition: +2.626 ns setup at ss, +0.100 ns hold; top, with no repair round after routing: -1.133 ns setup and -0.577 ns hold at ss, -0.268 ns hold at ff; flat: -1.384 ns setup and -0.577 ns hold at ss | `signoff-probe-10`, `signoff-rpc-4`, flat timing on `rpc-29r` |
| throughput | at most 32 cycles a probe | 9.33 cycles a probe | bench `test=workload` in `signoff-rpc-4` |
| MBIST pass | at most 6,000 cycles | 5,136 cycles | bench `test=mbist` in `signoff-rpc-4` |
| partition size | about 18,000 cells | 18,795 cells synthesized | `signoff-probe-10` |
| top logic size | about 16,000 cells | 16,890 cells synthesized (16,026 logic cells), 42,068 placed with repair buffers, the tree and the diodes | `signoff-rpc-4`, `rpc-29` |
| scan chain length | at most 1,400 flops | 4 top chains of 1,117 to 1,119 and 4 chains of 1,081 to 1,083 in each partition, 21,794 flops, all flushed on the final netlists | `make scan-shift-rpc` on `rpc-29r` |
| global routing | no overflow | partition: 0; top: 0 after 30 rounds | `probe-12`, `rpc-29` |
| detailed routing | no violation | partition: 0; top: 5, all at bank 2's dout0[7] pin, after the antenna passes and the clock leaf edit; 0 violations of the kit's DRC deck | `signoff-probe-10`, `signoff-rpc-4` |
| insertion delay | at most 5.5 ns | flat at ss: 6.268 ns at most, 3.920 ns least, 4.873 ns mean; 544 of 21,810 sinks over, all of the top's own; partition sinks at most 5.419 ns. Missed by three tree attempts (`rpc-29`: 5.979 ns; `rpc-30`, `rpc-30b`; `rpc-29r`'s leaf edit) | `make insertion-delay` on `rpc-29r` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.0108% (VDD) and 0.0096% (VSS); top 0.424% (VDD) and 0.407% (VSS) | `signoff-probe-10`, `signoff-rpc-4` |
| coverage | 90% of lines and branches | top 100% of lines, 99.4% of branches; partition 100% and 100% | `signoff-rpc-4`, `signoff-probe-10` |
| mutants | 26 of 30, and 14 of 20 in control logic | top 29 of 30 and 18 of 20, partition 28 of 30 and 18 of 20; the 7 survivors are equivalent, see [Surviving mutants](doc/surviving_mutants.rst) | `signoff-rpc-4`, `signoff-probe-10` |
| utilization | as the floorplan plans it | partition 60.8%, top 47.5% placed and 48.1% finished, both within the floorplan targets; the top's finished database fails the check's fence rule (12 clock leaf copies in bank fences) | `scripts/check_floorplan.py` on `probe-12`, `rpc-29` and `rpc-29r` |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS (28 checks), and with the release bars (29 checks); top: SIGNOFF FAIL on `rpc-29r`, 23 checks passed, routing, antenna (3 nets), LVS (1 short), slack, clocks and electrical open | `signoff-probe-10`, the partition's release run, `signoff-rpc-4` |

Layout figures come from the runs named in the table, whose records are in
[runs](runs/README.rst). `probe-12` is the flow of commit `da09f4b` from a
clean build folder, and its figures equal those of `probe-11`. `rpc-29` is
the flow of commit `17def7a` on `probe-12`'s views, through detailed
routing. `rpc-29r` takes `rpc-29`'s routed database through the routed
repair's antenna passes and clock leaf edit and the final stage with the
flow of commit `03f5fd4` (`make rpc-route rpc-final ROUTE_REPAIR_ROUNDS=0`,
no repair round), and `signoff-rpc-4` ran on it with that commit's tree. A
clean `make signoff` from one commit has not been run at the top. The
partition was not rebuilt after its routed repair's scripts were split into
files and its round's incremental global routing was given
`-allow_congestion` (commits `bccad7d` to the present); its figures are those
of `probe-12`, made with commit `da09f4b`. SRAM timing rests on the kit's
typical-only model, so every figure that involves an SRAM is an estimate.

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
narrowed to 260 um. `rpc-29`'s detailed routing ended its 24 rounds with 11
violations. Its routed repair now resumes from the saved routed database
(`make rpc-route`): in `rpc-29r` three antenna passes took the antenna nets
from 325 to 12, a clock leaf edit split the 47 leaf nets over 0.2 ns of
clock slew at ss with 93 copies of their drivers, and three closing antenna
passes left 3. Its repair round, which repairs slew, capacitance, setup and
hold, stopped on GRT-0703 in the resumed process, so `rpc-29r` was finished
without it. The top's sign-off run (`signoff-rpc-4`,
[runs/rpc-29r_signoff.txt](runs/rpc-29r_signoff.txt)) ends SIGNOFF FAIL with
23 checks passed: DRC now passes (0 violations of the kit's deck) and failed
only on its stale pending row, since removed. Routing (5 violations and the
LVS short, all at bank 2's `dout0[7]` pin), antenna (3 nets), slack,
electrical and clocks are open, each in [signoff/pending](signoff/pending)
with its figure. `rpc-31` ran the repair round from `rpc-29r`'s routed database after its
three causes of failure were found and fixed (buffer removal under
incremental global routing, `axi_clk`'s latency with two corners loaded, an
extraction in the router's own process); its detailed routing of the
round's 7,189 changed nets did not converge within the session and was
stopped, so the top's figures remain those of `rpc-29r`. The partition's run with the release bars
(`signoff run signoff/dalyra_probe.toml --release`) ends SIGNOFF PASS with
29 checks.

Known misses, also in [signoff/pending](signoff/pending) and the run records:

- Insertion delay: 544 of 21,810 clock sinks are over 5.5 ns at ss (at most
  6.268 ns, bank 4's capture registers). Three tree attempts have missed it
  (`rpc-29`, 5.979 ns; the region limits of `rpc-30` and `rpc-30b`; the
  leaf copies of `rpc-29r`, which fixed most of the clock slew and loaded
  the nets above them). The routed trunk ends are slower than the tree
  stage's estimate, most of all where antenna diodes stack on them, and the
  pad cells balance every group to the latest.
- Clock slew is 306.7 ps at tt on 55 of 4,474 clock pins (at most 150 ps),
  down from 1,347 ps on 698 pins; the leaf edit's copies stand in three bank
  fences, which the floorplan check counts as other logic.
- Port skew is 1.068 ns at ss at the writer's input registers (1.129 ns in
  `rpc-29`). The clock regions
  are split by count alone and take such outliers, so one leaf net ran
  1,920 um. Limiting each region's box to 400 um or 1,000 um (`rpc-30`,
  `rpc-30b`) gave 125 or 54 region taps with a trunk each, and the group
  balance no longer converged (latest group 5.682 and 5.389 ns), so neither
  was kept.
- The top's repair before the tree adds about 16,700 buffers, the repeaters
  of some 1,700 nets over 600 um between the strips, the read ports and the
  banks, which the floorplan puts 1.5 to 3.5 mm apart.
- The routed repair's round (repairs of slew, capacitance, setup and hold
  on the extracted top) has not yet finished at the top. In `rpc-31` it ran
  in the resumed process for the first time: GRT-0703 came from the setup
  repair's buffer removal (now skipped at the top), the hold repair's stall
  from the timer giving `axi_clk` the other corner's latency with both
  corners loaded (its hold checks are left to sign-off), and DRT-1010 from
  an extraction in the router's own process (now run apart). The repairs
  then reach setup -0.245 ns (one endpoint, `u_probe_2`'s `core_rst_n`) and
  hold +0.100 ns on the extraction, with 2,659 cells added and 7,189 nets to
  route again, but the detailed routing of those changes, after an
  incremental global routing left with overflow, started at 146,330
  violations and stood at 47,758 after 8 rounds, when it was stopped as not
  converging within the session (see [the closure record](runs/rpc_closure.rst),
  section "rpc-31"). `rpc-29r` stays the top's finished database.
- Antenna repair at global routing stacks diodes on long clock trunk nets
  (33 and 17 on two chain ends, +0.14 pF each), which makes the regions
  behind them the latest; it is the largest part of the 0.93 ns by which the
  routed tree is later than the tree stage's estimate on the worst path.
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
Verilator, Python 3 and pytest. The sky130A kit with its SRAM macros comes from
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
