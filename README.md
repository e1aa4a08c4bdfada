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

Release 1.1 (run "release 1.1", built from a clean clone of commit
da7c28f, flow of commit 9e2f94b) is the current release. Its RTL is frozen
(commit 03ef583) and is synthesized with settings that keep every RTL
register (141,693 cells). `signoff run signoff/pupuke_dbf.toml --release`
on its results ended `SIGNOFF PASS pupuke_dbf: 29 passed`, among them setup
and hold in `func` and `shift` at SS, TT and FF (worst setup +7.5 ps at SS,
worst hold +1.7 ps at FF), port skew (30.6 ps against 44.45 ps), clock pin
slew, data slew and capacitance, DRC, LVS, routing, parasitics, the RTL and
netlist benches, equivalence, crossings, IR drop and power. Every own check
passed on the same results, among them the clock check, which holds every
clock tree pin to the kit's 60 ps clock-pin limit at SS and FF (worst
51.9 ps at SS and 47.7 ps at FF; release 1.0 had 4 pins over at SS and 2 at
FF). The tree step and global route now build the tree to that limit, and
the routed repair's clock edits are checked on the extraction ([clock tree
build record](runs/clock_tree_build.rst), [release 1.1
record](runs/release_1_1.rst)).

One uninterrupted `make signoff NUM_CORES=8 "SIGNOFF_ARGS=--record -j 7"`
from a clean clone of commit c581d9c, with `build` a link to an empty
folder, built every stage to the views in 4 h 1 min, ran the sign-off
command beside every own check, and exited 0 after 5 h 39 min. The sign-off
command ended `SIGNOFF PASS pupuke_dbf: 28 passed`, the `lock` check among
them, every own check passed, and the record that it wrote equals release
1.1's `runs/signoff.csv` figure for figure. The block is signed off at
release 1.1 ([release notes](doc/release.rst)). Commits after c581d9c
change the tests and the flow (scan chains stitched clock gate by clock
gate, a data slew margin at global route, the routed repair's single route
and its check rounds on the extraction, and the threshold recovery's slack
readings), and have not yet been through a whole `make signoff` (see Open
below).

![Clock tree by branch: the trunk from the south pin, the lane gates in the centre band, the bank register gates at the south channel](runs/images/clock_tree.png)

## Targets and results

Figures are from release 1.1 (built from commit da7c28f, flow of commit
9e2f94b; sign-off figures from its release run) unless the row names another
run. The bench, coverage and mutant figures are the same as release 1.0's.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, cycles per CTU | at most 16,384/LANES = 4,096, and 4,590 for 8K120 | 2,918 | bench `workload`, sign-off bench check | da7c28f |
| Lanes | 4 to 8 | 4 | sign-off bench check | da7c28f |
| Bank read to filtered write | at most 14 cycles | 13 | sign-off bench check | da7c28f |
| Bench runs against the C model | all pass | 12 of 12 | sign-off bench check | da7c28f |
| Coverage, lines and branches | 90% | 99.8% lines, 99.6% branches | sign-off coverage check | da7c28f |
| Mutants, all modules / control | 85% / 70% | 96.7% (29 of 30) / 90% (18 of 20); with the SRAM reset check and the workload's regression bound, 100% (30 of 30) / 95% (19 of 20) | sign-off mutants check | da7c28f; 212b5be |
| Size | planned 139,811 cells at synthesis and about 165,000 placed at LANES = 4 (first estimate about 50,000 placed); at most 150,000 synthesized | 141,693 at synthesis with every register kept (132,866 counted by the size check, buffers and ties aside, passed), 164,047 placed (release 1.0: 166,300) | [plan, Size](doc/plan.rst), [cells by unit](runs/unit_cells.rst) | da7c28f |
| Macro area | 13,151 um2 | 13,151 um2 (8 x 1,556 + 2 x 351) | sign-off report | da7c28f |
| Die aspect | 1.25:1, west edge long | frozen 235.224 x 293.49 um (1.248), core 233.064 x 291.33 um | sign-off `design`, [plan, Floorplan](doc/plan.rst) | 03ef583, da7c28f |
| Setup at SS, 5% OCV | WNS 0 | met in `func` and `shift` at SS, TT and FF, +7.5 ps at SS in `func` (release 1.0: +6.4 ps) | sign-off `slack` | da7c28f |
| Hold at SS and FF | no violation | met in both modes at every corner, worst +1.7 ps at FF (release 1.0: +5.1 ps; the cause is in the [release 1.1 record](runs/release_1_1.rst)) | sign-off `slack` | da7c28f |
| Port registers from the mean clock arrival | 5% of the period (44.45 ps) | 30.6 ps at SS, 27.4 ps at TT, 26.5 ps at FF (`core_clk`, 662 port registers); 5.5 ps on `ring_clk` | sign-off `clocks` | da7c28f |
| Clock pin slew at TT | 60 ps | 47.1 ps, 0 of 22,065 pins over | sign-off `clocks` | da7c28f |
| Clock tree slew at every corner (own check) | 60 ps, the kit's clock-pin limit | 0 of 24,149 `core_clk` and 1,172 `ring_clk` tree pins over in both modes; worst 51.9 ps at SS and 47.7 ps at FF (release 1.0: 4 pins over at SS, worst 62.2 ps) | `make clock-check` | da7c28f |
| Data slew | Liberty's 320 ps | 0 pins over, worst 319.5 ps at SS | sign-off `electrical` | da7c28f |
| DRC, LVS, routing | clean | clean; DRC on the kit's deck, markers in rules that stock blocks also break not judged; LVS traces metal to cell pins (no ASAP7 deck) | sign-off `drc`, `lvs`, `routing` | da7c28f |
| Static IR drop | 3% per rail | 0.80% VDD, 0.78% VSS, from the M9 pins, at 84.2 mW | sign-off `ir`, `power` | da7c28f |
| Vt mix at sign-off | SLVT at most 35%, RVT at least 35% | after recovery: 7.0% SLVT, 91.8% RVT of 164,047 cells, 2.34 mW at SS (1.055 mW in standard cells); macros 1.29 mW (`make vt-mix`) | [release 1.1 record](runs/release_1_1.rst), [Vt mix](runs/vt_mix.rst) | da7c28f |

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
the hand-off views, and runs the whole sign-off command with the own checks beside it.

Open:

- Hold margin: release 1.1's worst hold slack is +1.7 ps at FF (release
  1.0: +5.1 ps), because the clock check on the extraction added a clock
  buffer after the last hold repair ([release 1.1 record](runs/release_1_1.rst)).
  The routed repair now ends with check rounds on the extraction that mend
  clock pins and functional hold together and time hold after every clock
  edit, to the 10 ps margin that the [plan](doc/plan.rst) (Hold margin)
  derives. On a copy of release 1.1's routed database they ended with worst
  hold +10.0 ps on the extraction ([routed repair in fewer
  routes](runs/repair_rounds.rst)). Not yet in a whole `make signoff`.
- Data slew: release 1.1 has 0.5 ps of margin at SS (319.5 ps against
  320 ps). Global route now repairs data loads to 220 ps on the guides, and
  the recovery gives drivers whose loads still read over 288 ps faster
  twins ([data slew at global route](runs/grt_slew.rst), [data slew
  record](runs/data_slew.rst)). The sign-off figure per corner is not yet
  measured on a build with both.
- The routed repair's incremental global route keeps the trunk clock nets
  that it changes on the clock layers, as its guides show; leaf nets, which
  reach register clock pins, are on the signal layers in the first route
  too. A trunk net that it routes again can still come out slower, which the
  check rounds mend ([record](runs/repair_rounds.rst)).
- The router's DRT-1231 stop in the routed repair is traced to wire contacts
  outside the access point's routing worker, and such nets' wires are taken
  off before each route. The retry on DRT-1231 stays as a fallback; whether
  the check misses a kind of pin is not known.
- In a rehearsal of the merged flow, the routed repair moved 24 port
  registers onto the net above their leaf buffer on its placement estimate,
  and that net read 71.4 ps at their clock pins once routed. The check
  rounds mended it with a halfway buffer; the registers' final distance
  from the mean is not yet read ([record](runs/repair_rounds.rst)).
- Mutant survivor: the Cb row compare of the input writer's picture-end
  hold. It only holds `recon_ready` low for a few more cycles before a
  picture ends, which the interface specification leaves free, and delays
  a picture's last block by at most 8 cycles in the bench runs. See the
  survivor table in the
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
the same 15 cores, with the same result; at commit f886373 it took 917 s
(15.3 minutes) at `NUM_CORES=8` on an idle machine, with the same result;
at commit 00ab9d2, with the SRAM reset check in the bench, it took 1,186 s
(19.8 minutes) beside a `make signoff` run at 8 threads, with the same
result; at commit 3f9f1cf, with the scan chains stitched gate by gate, it
took 1,525 s (25.4 minutes, run at a lower priority) beside a detailed
route at 8 threads, with the same result. The flow step (synthesis to
global placement) is most of it.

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
from the final database of release 1.1 (built from commit da7c28f). They lie in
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
