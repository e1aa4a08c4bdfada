# Pupuke-DBF

Pupuke-DBF is the HEVC/VVC in-loop deblocking filter of an 8K120 television
decoder SoC. It takes reconstructed 4x4 blocks of 10-bit luma and 4:2:0
chroma, filters every edge of the 8x8 grid under HEVC or VVC Main 10 rules
(VVC's long luma filters included), and returns the final blocks to SAO/ALF.
Blocks are stored in eight skewed 64x256 pixel banks, filtered in place by a
vertical and then a horizontal pass over 16-column stripes, and read out in
order. It is one flat block on ASAP7 at 1.125 GHz with ten SRAM macros. The
slice settings arrive over the chip's 8-bit register ring on its own 200 MHz
clock.

![Placement by unit: banks along the north and south edges, parameter macros west of the centre band, the four edge lanes in the centre](runs/images/units.png)

The block is not signed off. The design is signed off only when one `make
signoff` from a clean checkout gives `SIGNOFF PASS` and every one of the
project's own checks passes, and the last whole build exited 1 because the
own clock check found clock tree pins over the kit's 60 ps limit (below).
The sign-off command itself passed on that build's results: `signoff run
signoff/pupuke_dbf.toml --release` ended `SIGNOFF PASS pupuke_dbf: 29
passed`.
Its RTL is frozen (commit 03ef583) and is
synthesized with settings that keep every RTL register (141,693 cells). The
last whole build, `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from a
clean checkout of commit 2f73b53 on a new machine (run "eco 8" in the [run
table](runs/index.rst)), built the design to GDS and the hand-off views and
ran the whole sign-off command. Every item of every sign-off check that
ran passed, among them setup and hold in `func` and `shift` at SS, TT and FF
(worst setup +6.4 ps at SS, worst hold +5.1 ps at FF), port skew (39.3 ps
against 44.45 ps), clock pin slew, data slew and capacitance, DRC, LVS,
routing, parasitics, the RTL and netlist benches, equivalence, crossings,
IR drop and power. The run still ended `SIGNOFF FAIL` (26 checks passed,
`slack` and `clocks` failed), because two rows of the pending list had
nothing left failing under them, and sign-off fails a stale row. Those rows were removed, and the release
run on the same results then passed every check. The project's own
clock check, which holds every clock tree pin to the kit's 60 ps clock-pin
limit at every corner, fails: 4 tree pins are over at SS (worst 62.2 ps) and
2 at FF (worst 61.8 ps). The other own checks of
`make signoff` passed (floorplan, Vt mix, four-state, scan shift through the
8 chains, and the random-start reset runs), and `make signoff` exited 1 on
the clock check. That item stays open in `signoff/pending` ([release
notes](doc/release.rst)).

The flow now builds the clock tree to that limit at the tree step and at
global route, and checks what the routed repair does to clock nets on the
extraction ([clock tree build record](runs/clock_tree_build.rst)). Its first
build on this machine (trial 3, run tree 13, flow of commit 9e2f94b) passed `make clock-check` in both modes at SS and FF on its final database
(worst tree pin 51.9 ps at SS and 47.7 ps at FF, against 62.2 ps and
61.8 ps; 92.5 ps of skew at SS against 111.4 ps), with the routed repair
making no twin and moving no port register. Its flow's final report read
+7.47 ps setup and +1.74 ps hold (release 1.0: +6.39 ps and +5.06 ps). A whole
`make signoff` of that flow, which is release 1.1, has not run yet.

![Clock tree by branch: the trunk from the south pin, the lane gates in the centre band, the bank register gates at the south channel](runs/images/clock_tree.png)

## Targets and results

Figures are from eco 8 (flow of commit 2f73b53, sign-off run recorded in
`runs/signoff.csv`) unless the row names another run.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, cycles per CTU | at most 16,384/LANES = 4,096, and 4,590 for 8K120 | 2,918 | bench `workload`, sign-off bench check | 2f73b53 |
| Lanes | 4 to 8 | 4 | sign-off bench check | 2f73b53 |
| Bank read to filtered write | at most 14 cycles | 13 | sign-off bench check | 2f73b53 |
| Bench runs against the C model | all pass | 12 of 12 | sign-off bench check | 2f73b53 |
| Coverage, lines and branches | 90% | 99.8% lines, 99.6% branches | sign-off coverage check | 2f73b53 |
| Mutants, all modules / control | 85% / 70% | 96.7% (29 of 30) / 90% (18 of 20) | sign-off mutants check | 2f73b53 |
| Size | planned 139,811 cells at synthesis and about 165,000 placed at LANES = 4 (first estimate about 50,000 placed); at most 150,000 synthesized | 141,693 at synthesis with every register kept (132,866 counted by the size check, buffers and ties aside, passed), 166,300 placed | [plan, Size](doc/plan.rst), [cells by unit](runs/unit_cells.rst) | 2f73b53 |
| Macro area | 13,151 um2 | 13,151 um2 (8 x 1,556 + 2 x 351) | sign-off report | 2f73b53 |
| Die aspect | 1.25:1, west edge long | frozen 235.224 x 293.49 um (1.248), core 233.064 x 291.33 um | sign-off `design`, [plan, Floorplan](doc/plan.rst) | 03ef583, 2f73b53 |
| Setup at SS, 5% OCV | WNS 0 | met in `func` and `shift` at SS, TT and FF, +6.4 ps at SS in `func` | sign-off `slack` | 2f73b53 |
| Hold at SS and FF | no violation | met in both modes at every corner, worst +5.1 ps at FF (the `shift`-mode reset miss of eco 6 is mended by the routed repair) | sign-off `slack`, [routed repair](runs/routed_repair.rst) | 2f73b53 |
| Port registers from the mean clock arrival | 5% of the period (44.45 ps) | 39.3 ps at SS, 36.2 ps at TT, 35.4 ps at FF (`core_clk`, 662 port registers); 5.5 ps on `ring_clk` | sign-off `clocks` | 2f73b53 |
| Clock pin slew at TT | 60 ps | 50.0 ps, 0 of 22,065 pins over | sign-off `clocks` | 2f73b53 |
| Clock tree slew at every corner (own check) | 60 ps, the kit's clock-pin limit | 4 tree pins over at SS, worst 62.2 ps, and 2 at FF, worst 61.8 ps (open); register and SRAM clock pins at most 52.8 ps at SS | `make clock-check`, flow final report | 2f73b53 |
| Data slew | Liberty's 320 ps | 0 pins over, worst 318.4 ps at SS | sign-off `electrical` | 2f73b53 |
| DRC, LVS, routing | clean | clean; DRC on the kit's deck, markers in rules that stock blocks also break not judged; LVS traces metal to cell pins (no ASAP7 deck) | sign-off `drc`, `lvs`, `routing` | 2f73b53 |
| Static IR drop | 3% per rail | 0.78% VDD, 0.76% VSS, from the M9 pins, at 84.3 mW | sign-off `ir`, `power` | 2f73b53 |
| Vt mix at sign-off | SLVT at most 35%, RVT at least 35% | before recovery: 11.6% SLVT, 78.1% RVT of 166,300 cells, 2.82 mW at SS (1.53 mW in standard cells); after recovery: 6.9% SLVT, 91.9% RVT, 2.34 mW at SS (1.05 mW in standard cells); macros 1.29 mW (`make vt-mix`) | [Vt mix](runs/vt_mix.rst) | 2f73b53 |

## Status

Closed: the specification ([plan](doc/plan.rst), [interface](doc/interface.rst),
[integration notes](doc/integration.rst), [design review](doc/design_review.rst)),
the C reference model with its self-test and vector generator, the RTL at
`LANES = 4`, frozen as it stands at commit 03ef583 with its outline and pin
order, the self-checking testbench, the constraints for the `func` and
`shift` modes, the flow with its own floorplan, pin order, power grid,
scan-flop swap, scan stitching, clock tree, routing hooks, routed repair and
Vt recovery, and the project's own scan-shift, four-state, Vt-mix and clock
scripts. The RTL bench also runs its reset cases from random starts, with
the design's assertions held off until both resets have acted ([reset
tests](runs/reset_tests.rst)). `make signoff` builds the design to GDS and
the hand-off views, runs the whole sign-off command and then the own checks.

Open:

- Clock tree slew (`make clock-check`): release 1.0 has 4 tree pins over
  60 ps at SS (worst 62.2 ps) and 2 at FF, on nets that its routed repair
  made. The flow that should close it (trial 3 of the [clock tree build
  record](runs/clock_tree_build.rst)) has not yet been through a whole
  `make signoff` and the release run.
- The incremental global route of the routed repair routes the clock nets
  that it changes in the signal layer range (M2 and M3), not on the clock
  layers. On trial 3 this took one trunk net that the repair had resized
  from 52.5 ps to 60.7 ps, which the check on the extraction after the
  repair then mended.
- Mutant survivors: bank 0's chip enable stuck at 1 at the macro pin, the
  Cb row compare of the input writer's picture-end hold, and the output
  unit's staged bank choice. The first changes nothing at the ports in any
  bench run (its extra SRAM reads fall only during core reset), and the
  other two move only the timing of `recon_ready` and `filt_valid`, which
  the interface specification leaves free. See the survivor table in the
  [design review](doc/design_review.rst).
- A smaller filter path (about 10,000 fewer cells) passed the testbench but
  failed its coverage build, because its rotations read an `always_comb`
  loop's later stage before writing it, and is not in the design
  ([event order](runs/bench_clock_gate_race.rst)).
- Wire RC at placement and global route was compared with extraction
  ([record](runs/parasitic_correlation.rst)). The fitted values remove the
  bias by net class but predict routed slack no better, so they are not in
  the flow.

The block is one flat level, so no separate flat-timing script applies.

## Running it

Required tools: the sign-off command `signoff`, OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, GCC and
Python 3, all as
installed on the project's build machine, and the ASAP7 platform of
OpenROAD-flow-scripts. Only `SIGNOFF PASS` from `signoff` counts as signed
off.

The test command that CI calls:

    make ci

It runs `signoff run signoff/pupuke_dbf.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks, `signoff run --early` on the
placed database, and the floorplan and scan-target check, and ends with a
line `N passed, N failed`. `.ci/run` installs any missing Debian package and
then calls it. The bench, coverage and mutants run beside the flow. At
commit 7e75b64, `.ci/run` in a clean clone with an empty home took 943 s
(15.7 minutes) at `NUM_CORES=8` and printed `4 passed, 0 failed`, against an
aim of 20 minutes; at commit 4cc092d it took 1,159 s (19.3 minutes) at
`NUM_CORES=4`, with the same result; at commit 2f73b53 it took 1,317 s
(22.0 minutes) at `NUM_CORES=8` beside a `make signoff` run at 8 threads on
the same 15 cores, with the same result. The flow step (synthesis to global placement) is most of
it.

Other targets:

| Command | What it does |
|---|---|
| `make model` | builds the C model and runs its self-test |
| `make cases` | regenerates the bench vectors in `tests/cases/` |
| `make bench` | the sign-off bench check |
| `make synth`, `make floorplan`, `make place` | the flow by stage, in `build/flow` |
| `make place-report` | slack at both corners, Vt mix and worst paths after placement |
| `make ir-place` | static IR drop on the placed database |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow after placement, by stage |
| `make eco`, `make recover` | the repair of the routed and extracted database with its new route, and the Vt recovery, ahead of `make final` |
| `make image-units`, `make image-clock`, `make image-routed` | pictures of the final layout by unit, of the clock tree and of the routed layout |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty and SPEF for both corners, each written in a session of its own, netlist, and the SDC of both modes) |
| `make vt-mix-placed`, `make vt-mix` | Vt mix and leakage at SS and TT, of the placed and the final database |
| `make vt-mix-database VT_DATABASE=...` | the same report on any database |
| `make clock-check-cts`, `make clock-check` | clock skew, insertion delay and tree slew in every mode and corner |
| `make four-state`, `make scan-shift` | the four-state netlist run and the shift through every scan chain |
| `make bench-random` | the reset runs and `settings_order` of the RTL bench from four random starts each, in about 2 minutes |
| `make signoff` | everything from a clean checkout to GDS and the views, `signoff run`, and the own checks; fails where any fails |
| `scripts/unit_cells.sh` | synthesis of each unit alone, for its cell count |
| `scripts/lanes_sweep.sh` | synthesis at every `LANES` from 4 to 8 |

The last hand-off views were written by `make views` (inside `make signoff`)
from the final database of eco 8 (flow of commit 2f73b53), the database of
release 1.0, with the clock-slew item above open. They lie in
`build/views`: the GDS, the LEF abstract (826 pins on the west and south
edges, obstructions through M7, VDD and VSS on M8 and M9), the netlist with
scan, the SPEF of each corner (identical, since the kit has one extraction
rule file), the Liberty timing model at SS and FF, each written in a session
of its own from the `func` constraints without driving cells, and the SDC
of the `func` and `shift` modes as read on the layout.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the top-level testbench and the behavioural SRAM models |
| `model/` | the C reference model, vector generator and schedule model |
| `tests/` | bench vectors (`tests/cases/`) and unit tests (`tests/unit/`) |
| `constraints/` | SDC by mode |
| `flow/` | flow settings and the Tcl hooks by stage |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification and integration notes |
| `runs/` | the run table and the records of runs that decided something |
