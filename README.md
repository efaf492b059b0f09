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
the east pair mirrored, and met5 across the banks. It was laid out on the
views of the signed-off partition (`probe-12`).

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| clock | 12.0 ns at ss, 1.60 V, 100 C | partition: +2.626 ns setup at ss, +0.100 ns hold; top: +0.152 ns setup at ss, hold met in every mode at every corner (+0.066 ns at least); flat: +0.096 ns setup at ss in func and mbist, +0.301 ns in shift, hold +0.324 ns at ss and +0.083 ns at ff in every mode | `signoff-probe-11`, `signoff-rpc-12`, flat timing on `rpc-43` |
| throughput | at most 32 cycles a probe | 9.33 cycles a probe | bench `test=workload` in `signoff-rpc-12` |
| MBIST pass | at most 6,000 cycles | 5,136 cycles | bench `test=mbist` in `signoff-rpc-12` |
| partition size | about 18,000 cells | 18,795 cells synthesized | `signoff-probe-10` |
| top logic size | about 16,000 cells | 16,890 cells synthesized (16,026 logic cells), 43,737 placed in the finished top with repair buffers, the tree and the diodes | `signoff-rpc-12` |
| scan chain length | at most 1,400 flops | 4 top chains of 1,117 to 1,119 and 4 chains of 1,081 to 1,083 in each partition, 21,794 flops, all flushed on the final netlists | `make scan-shift-rpc` on `rpc-41` |
| global routing | no overflow | partition: 0; top: 0 after 30 rounds, and 0 after the slew repair and antenna passes on the global routes; 1 in each of the first three routed ECO passes' global routing of their changed nets and 49 in the edit pass's (72 nets), which the detailed router absorbs | `probe-12`, `rpc-38`, `rpc-43` |
| detailed routing | no violation | partition: 0; top: 0, DRC clean, LVS clean on the partition's new sign-off | `signoff-probe-11`, `signoff-rpc-12` and its LVS run again |
| insertion delay | at most 5.5 ns | flat at ss: 6.392 ns at most, 3.922 ns least, 4.837 ns mean; partition sinks 4.850 ns mean (`rpc-41`: 6.295 ns at most). Missed by three tree attempts (`rpc-29`: 5.979 ns; `rpc-30`, `rpc-30b`; `rpc-29r`'s leaf edit) | `make insertion-delay` on `rpc-43` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.0108% (VDD) and 0.0096% (VSS); top 0.372% | `signoff-probe-11`, `signoff-rpc-12` |
| coverage | 90% of lines and branches | top 100% of lines, 99.4% of branches; partition 100% and 100% | `signoff-rpc-11`, `signoff-probe-10` |
| mutants | 26 of 30, and 14 of 20 in control logic | top 29 of 30 and 18 of 20, partition 28 of 30 and 18 of 20; the 7 survivors are equivalent, see [Surviving mutants](doc/surviving_mutants.rst) | `signoff-rpc-11`, `signoff-probe-10` |
| utilization | as the floorplan plans it | partition 60.8%, top 47.5% placed and 48.5% finished, both within the floorplan targets; both final databases pass the floorplan check | `scripts/check_floorplan.py` on `probe-12`, `rpc-29` and `rpc-43` |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS (28 checks), and with the release bars (29 checks), and again from a clean checkout of `ee2bda2` (`probe-13`, 27 checks, lock not compared outside the workspace); top: not signed off. `signoff-rpc-12` on `rpc-43` ends SIGNOFF FAIL with 25 checks passed (slack, routing and DRC among them): LVS and levels failed on a partition GDS that the flow had written anew, and pass on the partition's new sign-off (`signoff-probe-11`, then LVS and levels run again); antenna (1 net), clocks (port skew, 1 register) and electrical open | `signoff-probe-10`, the partition's release run, `probe-13`, `signoff-probe-11`, `signoff-rpc-12` |

Layout figures come from the runs named in the table, whose records are in
[runs](runs/README.rst). `probe-12` is the flow of commit `da09f4b` from a
clean build folder, and its figures equal those of `probe-11`. `rpc-29` is
the flow of commit `17def7a` on `probe-12`'s views, through detailed
routing. `rpc-38` takes `rpc-29`'s tree database through the global routing
stage, detailed routing and the routed repair with the flow of commit
`59284ec`. `rpc-41` takes `rpc-38`'s repaired database through the routed
ECO's three passes and the final stage with the flow of commit `edd5798`
(`make rpc-final NUM_CORES=8`; its first two passes are those of `rpc-40`,
and its third ran by hand with the recipe's arguments before `make` took
the rest); `signoff-rpc-11` ran on it with commit `c2516df`. `rpc-43`
takes `rpc-41`'s third pass result through the routed ECO's edit pass (the
fourth of five), the fifth pass and the antenna passes, run by hand with the
five-pass recipe's arguments and the scripts of commit `69f5213`, and
through the final stage by `make signoff-rpc NUM_CORES=8` at that commit,
which also ran `signoff-rpc-12`; the first three passes of that recipe
repeat `rpc-41`'s figures (`rpc-42`). `signoff-probe-11` judged the
partition's GDS again after that run had written it anew, and LVS and
levels were then run again on the top (commit `d39bb56` keeps the
partition's final stage from running again when nothing changed). A clean
`make signoff` has not yet finished at the top: the release build started
on a clean checkout of `ee2bda2` in an empty build folder, passed sign-off
for its partition (`probe-13`: setup +2.618 ns, hold +0.101 ns,
[runs/probe-13_signoff.txt](runs/probe-13_signoff.txt)) and had reached the
top's detailed routing when this was written; the build folder keeps its
saved stages. Its top would meet the GDS fault above, which `d39bb56`
removes.
The partition was not rebuilt after its routed repair's scripts were split
into files and its round's incremental global routing was given
`-allow_congestion` (commits `bccad7d` to the present); its figures are
those of `probe-12`, made with commit `da09f4b`. SRAM timing rests on the
kit's typical-only model, so every figure that involves an SRAM is an
estimate.

## Status

The partition is signed off at this commit; the top is not.

The partition is run `probe-12` (`signoff-probe-10` and, on its GDS written
anew, `signoff-probe-11`: SIGNOFF PASS, 28 checks,
[runs/probe-12_signoff.txt](runs/probe-12_signoff.txt)). Its tree has
2.657 ns mean latency at ss (the specification budgets 2.6 ns for this
segment), port skew 0.282 ns against 0.3, and 128 ps of clock slew at tt
against 150. Its chains flush on its final netlist (`make scan-shift-probe`
and its self-test pass), and the floorplan check passes on its final
database.

The top's last run is `rpc-43` ([runs/rpc_closure.rst](runs/rpc_closure.rst),
sections "rpc-39" to "rpc-43"). After the routed repair, a routed ECO
(`flow/dalyra_rpc/route_eco.tcl`, in five passes, the fourth an edit pass,
and its antenna passes in `route_eco_antennas.tcl`) works on the repaired
database:

- the hold repair's delay cells on setup paths are swapped for a buffer
  where the hold slack through them, less their own delay at ff, stays at
  0.1 ns (on the core reset into `u_probe_2`, `hold17768` had 0.574 ns of
  hold slack and gave 0.43 ns of delay at ss); each pass repairs setup to a
  0.2 ns margin on its input's own extraction, and the next pass sees the
  result routed;
- the router's one violation, a met5 spacing of `clkchain_19_net_1` to the
  VSS strap 3.88 um above bank 7, where no met5 track has a legal via
  landing between the bank's edge and the strap, is routed again with the
  clock nets' guides on met3 and met4;
- the antenna passes run in a process of their own, where the detailed
  router no longer stops on congested guides (DRT-0352), and took the
  antenna nets from 18 to 2;
- the edit pass (`flow/dalyra_rpc/route_eco_edits.tcl` and `clock_eco.tcl`)
  takes the diodes and wires off the nets that break an antenna rule, so
  that the antenna passes repair them afresh, moves port registers far
  from the mean clock arrival to leaves near it, and gives the register
  clock pins over 0.22 ns of slew at ss a clock buffer for their far loads;
  the antenna passes first number the diodes from 0 again, since the
  router's repair names a new diode from their count.

`signoff-rpc-12` on `rpc-43` ([runs/rpc-43_signoff.txt](runs/rpc-43_signoff.txt))
ends SIGNOFF FAIL with 25 checks passed. Against `signoff-rpc-11` on `rpc-41`:
setup +0.210 to +0.152 ns at ss, hold +0.052 to +0.066 ns; clock slew at tt
276.0 ps on 30 pins to 126.0 ps (the item passes); port skew 1.089 ns (7
registers) to 0.765 ns (1 register, which the edit pass's search of port
registers missed); antenna nets 2 to 1; slew pins 2,895 to 2,630 and
capacitance pins 73 to 67 at ss; routing and DRC clean; IR drop 0.372%.
`lvs` and `levels` failed because `make signoff-rpc` had run the
partition's final stage again and the flow's GDS merge wrote its GDS
anew; after `signoff-probe-11` judged that GDS, `signoff run --only
lvs,levels` on the same top passed both (LVS 11 of 11 items, levels 1 of 1). Flat timing on `rpc-43`
passes in every mode ([runs/rpc-43_flat_timing.txt](runs/rpc-43_flat_timing.txt)),
and the chain flush and floorplan check pass. The power figure fell from
237.69 to 145.96 mW with the same bench; its cause was not studied.

Earlier, on `rpc-41`:

The top's sign-off run (`signoff-rpc-11`,
[runs/rpc-41_signoff.txt](runs/rpc-41_signoff.txt)) ends SIGNOFF OPEN with
27 checks passed. Against `signoff-rpc-8` (`rpc-38`, before the ECO):

- slack passes: setup went from -0.315 ns (3 endpoints, the core reset) to
  +0.210 ns, and hold stays met in every mode at every corner (+0.052 ns,
  shift at ff); one pass left -0.091 ns and two -0.063 ns, each time on
  another of bank 5's read data bits (`rpc-39`, `rpc-40`);
- routing, DRC and LVS are clean (the router's met5 spacing and its m5.2
  DRC violation are gone);
- antenna nets went from 14 to 2;
- slew (2,895 pins at ss), capacitance (73) and the clock items are as
  they were.

An edit pass for the open electrical, antenna and clock items was tried as
the fourth of five ECO passes (`rpc-42`, commit `ab191cc`; record in
[runs/rpc_closure.rst](runs/rpc_closure.rst), section "rpc-42"). It takes
the antenna diodes off the 589 nets over a slew or capacitance limit or an
antenna rule, repairs them with `repair_design` (held to those nets, since
over the whole top its timing graph relevelization recursed without end),
moves the 7 port registers to clock leaves near the mean arrival and
buffers the far loads of slow clock leaves. Routed, it took the slew pins
from 2,783 to 1,438 and the capacitance pins from 72 to 19, but its global
routing of 1,806 nets left 73 overflow and setup fell to -4.317 ns at ss (a
55 um net in bank 7 routed to 0.439 pF) and hold to -0.626 ns; the fifth
pass stopped on RSZ-0074. With the antenna nets alone stripped (`rpc-43`,
by hand), passes 4 and 5 routed clean with setup +0.257 ns at ss and hold
repaired, but the antenna passes after them stopped on a segmentation
fault in the router's antenna repair, among nets that include the edited
clock nets. The cause was the diodes' names (above); with it removed,
that run is `rpc-43`.

Flat timing on `rpc-41` and `probe-12` also passed in every mode at ss and ff
([runs/rpc-41_flat_timing.txt](runs/rpc-41_flat_timing.txt)). `make
partition-edges` now reports the clock arrival at each partition's
`core_clk` pin and the top side of each port group
([runs/rpc-41_partition_edges.txt](runs/rpc-41_partition_edges.txt)). It
has not been run on `rpc-43`, and the integration notes' figures for clocks,
power and the partition edges are `rpc-41`'s.

Each open check has a row in [signoff/pending](signoff/pending) with its
figure.

Known misses, also in [signoff/pending](signoff/pending) and the run records:

- Insertion delay: the latest clock sink is at 6.392 ns at ss against 5.5 ns
  (`rpc-43`; 6.295 ns in `rpc-41`, before the edit pass's clock buffers).
  Three tree attempts have missed it (`rpc-29`, 5.979 ns; the region limits
  of `rpc-30` and `rpc-30b`; the leaf copies of `rpc-29r`). The routed trunk
  ends are slower than the tree stage's estimate, most of all where antenna
  diodes stack on them (44 on `clkchain_22_net_2`), and the pad cells
  balance every group to the latest.
- Port skew is 0.765 ns at ss at one register, `u_writer.guard_dealt_line[4]`
  (`rpc-43`; 1.089 ns at 7 registers in `rpc-41`). The clock regions are
  split by count alone and take such outliers; the edit pass moves them to
  leaves near the mean, but finds port registers on the flow's SDC with the
  scan ports left out by name (93), where sign-off uses the func mode's case
  analysis (100), and missed this one. Limiting each region's box to 400 um
  or 1,000 um (`rpc-30`, `rpc-30b`) gave 125 or 54 region taps with a trunk
  each, and the group balance no longer converged, so neither was kept.
- Bank 5's read data met setup by 0.210 ns only after three ECO passes
  (`rpc-41`). The SRAM's `dout0` pins are on the bank's north edge and the
  capture registers in the bank's side boxes, so the read, launched on the
  falling edge, runs through up to 12 repeaters, and each routing of them
  moved the path by about 0.2 ns. In `rpc-43` the worst setup path is the
  core reset (+0.152 ns).
- Slew and capacitance: 2,630 pins over the slew limit and 67 over the
  capacitance limit at ss (`rpc-43`). The worst are antenna diode pins on
  long repeater nets with many diodes (100 over 2.9 mm on one net) and nets
  across the bank columns. The top's routed round and ECO repair setup and
  hold only: its slew and capacitance repair did not hold once routed
  (`rpc-31` to `rpc-33`), and `rpc-42`'s edit pass with those nets stripped
  halved the pins but broke setup once routed, so the edit pass strips the
  antenna nets alone.
- 1 antenna net (`net16551` on met4 at `u_probe_2/scan_mode`, a ratio of
  19,150.93 against 19,144.52, `rpc-43`).
- The top's repair before the tree adds about 16,700 buffers, the repeaters
  of some 1,700 nets over 600 um between the strips, the read ports and the
  banks, which the floorplan puts 1.5 to 3.5 mm apart.
- `repair_design` over the whole routed top does not finish (OpenROAD
  26Q2): a repeater sets off a relevelization of the timing graph that
  recursed past the 8 MB stack after about 8,000 of its 40,371 drivers;
  held to chosen nets it takes seconds. One ECO run stopped with a Tcl
  error ("missing )") in the incremental global routing's closing call that
  the next two runs of the same step did not repeat; its cause is unknown.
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
