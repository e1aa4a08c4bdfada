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

The block is signed off as release 1.4, the layout of the current RTL
(commit e269cef). One `make signoff` of commit e81e8e7 in a clean clone
ended `SIGNOFF PASS pupuke_dbf: 28 passed`, every own check passed, and
the release run on the same results ended `SIGNOFF PASS pupuke_dbf: 29
passed` ([release 1.4 record](runs/release_1_4.rst)). Its build folder held the
stages of run "release 1.4", and no stage input had changed since e269cef,
so no stage was built again. The RTL gives each 64-row half of a CTU row
four settings set numbers of its own, eight in all, so that HEVC pictures of
16x16 CTBs, which can hold eight slices in one 16-column stripe, have every
edge filtered with the offsets of its own slice. It takes the LADF table
with the picture fields.

Release 1.3, the layout of the earlier RTL (commit e8411cc), is not signed
off. Its one `make signoff` failed the `rtl` check, and the sign-off command
passed only when it was run again on its own on the same results. Release
1.3 has four set numbers and other software rules. No ECO or metal-change
script was made for it, so none is kept for its commit.

![Clock tree by branch: the trunk from the south pin, the lane gates in the centre band, the bank register gates at the south channel](runs/images/clock_tree.png)

## Targets and results

Every figure is from run "release 1.4" (RTL of commit e269cef): the
sign-off figures from the one `make signoff` of commit e81e8e7, which ran
the sign-off command and every own check on that run's results, and the
flow figures from the run's own stage reports.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, cycles per CTU | at most 16,384/LANES = 4,096, and 4,590 for 8K120 | 2,918 | bench `workload`, sign-off bench check | e81e8e7 |
| Lanes | 4 to 8 | 4 | sign-off bench check | e81e8e7 |
| Bank read to filtered write | at most 14 cycles | 13 | sign-off bench check | e81e8e7 |
| Bench runs against the C model | all pass | 12 of 12; on release 1.3's RTL, which has four set numbers and no `VALID` register, every run fails (`hevc_slices` first at core cycle 3,799) | sign-off bench check, [release 1.4 record](runs/release_1_4.rst) | e81e8e7 |
| Coverage, lines and branches | 90% | 99.8% lines, 99.5% branches | sign-off coverage check | e81e8e7 |
| Mutants, all modules / control | 85% / 70% | 100% (30 of 30) / 95% (19 of 20); mutant 100 survives | sign-off mutants check | e81e8e7 |
| Size | first estimate about 50,000 placed at LANES = 4; at most 150,000 synthesized | 148,974 standard cells at synthesis with every register kept (139,276 counted by the size check, buffers and ties aside); 165,890 placed | sign-off `size`, [plan, Size](doc/plan.rst), [cells by unit](runs/unit_cells.rst) | e81e8e7 |
| Macro area | 13,151 um2 | 13,151 um2 (8 x 1,556 + 2 x 351) | sign-off report | e81e8e7 |
| Die aspect | 1.25:1, west edge long | frozen 235.224 x 293.49 um (1.248), core 233.064 x 291.33 um | sign-off `design`, [plan, Floorplan](doc/plan.rst) | 03ef583, da7c28f |
| Setup at SS, 5% OCV | WNS 0 | met in `func` and `shift` at SS, TT and FF, +3.8 ps at SS in `func` | sign-off `slack` | e81e8e7 |
| Hold at SS and FF | no violation; the plan's margin 10 ps | met in both modes at every corner with the margin: +10.0 ps at FF, +18.5 ps at TT, +33.0 ps at SS in `func` | sign-off `slack` | e81e8e7 |
| Port registers from the mean clock arrival | 5% of the period (44.45 ps) | 31.0 ps at SS, 26.0 ps at TT, 23.7 ps at FF (`core_clk`, 661 port registers); 6.5 ps on `ring_clk` | sign-off `clocks` | e81e8e7 |
| Clock pin slew at TT | 60 ps | 47.0 ps, 0 of 22,983 pins over | sign-off `clocks` | e81e8e7 |
| Clock tree slew at every corner (own check) | 60 ps, the kit's clock-pin limit | 0 of 25,004 `core_clk` and 1,331 `ring_clk` tree pins over in both modes; worst 53.0 ps at SS and 48.7 ps at FF | `make clock-check` | e81e8e7 |
| Data slew | Liberty's 320 ps; the plan's bar 288 ps | 0 pins over 320 ps; worst 287.2 ps at SS, 267.8 ps at TT, 275.4 ps at FF, under the bar at every corner | sign-off `electrical` | e81e8e7 |
| DRC, LVS, routing | clean | clean; DRC on the kit's deck over 144 of 720 windows, markers in rules that stock blocks also break not judged; LVS traces metal to cell pins (no ASAP7 deck) | sign-off `drc`, `lvs`, `routing` | e81e8e7 |
| Static IR drop | 3% per rail | 1.06% VDD, 0.90% VSS, from the M9 pins, at 82.3 mW | sign-off `ir`, `power` | e81e8e7 |
| Vt mix at sign-off | SLVT at most 35%, RVT at least 35% | after recovery (`make vt-mix`): 7.0% SLVT, 1.2% LVT, 91.8% RVT of 165,890 cells, 2.356 mW at SS (1.068 mW in standard cells, 1.289 mW in the macros). Before recovery (`make vt-mix-eco`, the routed repair's database): 11.5% SLVT, 10.7% LVT, 77.8% RVT, 2.826 mW at SS | [release 1.4 record](runs/release_1_4.rst), [Vt mix](runs/vt_mix.rst) | e81e8e7 |

## Status

Closed: the specification ([plan](doc/plan.rst), [interface](doc/interface.rst),
[integration notes](doc/integration.rst), [design review](doc/design_review.rst)),
the C reference model with its self-test and vector generator, the RTL at
`LANES = 4`, frozen at commit 03ef583 with its outline and pin order and
changed since only in its settings path (commits 52687a1, e8411cc and
e269cef), the self-checking testbench, the unit tests in `tests/unit`, the constraints for the `func` and
`shift` modes, the flow with its own floorplan, pin order, power grid,
scan-flop swap, scan stitching, clock tree, routing hooks, routed repair and
Vt recovery, and the project's own scan-shift, four-state, Vt-mix and clock
scripts. The RTL bench also runs its reset cases from random starts, with
the design's assertions held off until both resets have acted ([reset
tests](runs/reset_tests.rst)). `make signoff` builds the design to GDS and
the hand-off views, and runs the whole sign-off command with the own checks beside it.

Open:

- Sign-off: the `make signoff` that signed off release 1.4 reused the
  stages that `make views` had built for the same stage inputs. No `make
  signoff` of this RTL has run from an empty build folder, which takes
  about 6 hours (4 h 17 min of stages and 1 h 40 min of checks).
- CI runs only the `lock`, `design`, `bench`, `coverage` and `mutants`
  checks of the sign-off command, so a missing `[[crossing]]` entry shows
  only at sign-off, as it did for release 1.4's first `make signoff`.
- Settings: that a ring program that follows the interface specification's
  settings rules can never stop the block rests on reasoning and on the
  bench's pictures, not on a proof.
- Back-pressure: only the backpressure bench run drives `filt_ready`,
  `ls_rd_ready` and `ls_wr_ready` low, and only at seed 1, since `make
  bench-random` does not run it. On commit 33363a1 it holds a line-store
  read request in 52 cycles and a line-store write in 54, and the run fails
  if any of the three is never held
  ([line-store read hold](runs/line_store_read_hold.rst)).
- The unit tests in `tests/unit` (`make -C tests/unit/ports test`,
  `make -C tests/unit/filter`, and those of the lane and the clock gate) are
  run by hand. Neither CI nor `make signoff` runs them.
- Data slew: release 1.4 meets the plan's 288 ps bar with 0.8 ps to spare
  at SS (287.2 ps). The recovery's slew pass takes only RVT and LVT
  drivers, so its log line "0 drivers over the 288.0 ps slew bar" does not
  mean that no net is over, and nothing in the flow splits a net of high
  fanout. A fanout limit of 32 on every net at global route, tried on a
  copy of release 1.2, cost 300 ps of setup before repair and is not in the
  flow ([data slew at global route](runs/grt_slew.rst)).
- The `rtl` check needs `u_output_unit.read_history*` under `[[retimed]]`
  in the sign-off configuration: synthesis maps that array as a memory and
  packs its stages into wider words (on this RTL six 16-bit words for
  twelve 8-bit stages), so netlist names match other stages' RTL names.
  With the entry the check proves every register. Why the packing differs
  from release 1.2's RTL is not traced, and release 1.4 was not checked
  without the entry ([release 1.3 record](runs/release_1_3.rst)).
- The tree step's hold repair put in 3,901 buffers on release 1.4 (6,666
  on release 1.3 and 3,810 on release 1.2); not traced.
- Static IR drop is 1.06% (VDD), at the same clock buffer as in releases
  1.2 and 1.3 (`clkbuf_4_9_0_core_clk_regs`), and 0.90% (VSS); not traced.
- The routed repair judges a port register move on the placement
  estimate, which on release 1.2's moved net read 20.4 ps against 71.4 ps
  once routed, and the mend cost a route. Releases 1.3 and 1.4 moved no
  port register. Why the estimate reads so low is not traced.
- The router's DRT-1231 stop in the routed repair is traced to wire contacts
  outside the access point's routing worker, and such nets' wires are taken
  off before each route (no stop in release 1.2). The retry on DRT-1231
  stays as a fallback; whether the check misses a kind of pin is not known.
- Mutant survivor: the Cb row compare of the input writer's picture-end
  hold. It only holds `recon_ready` low for a few more cycles before a
  picture ends, which the interface specification leaves free, and delays
  a picture's last block by at most 8 cycles in the bench runs of release
  1.3's vectors (not measured again on the current ones). See the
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
route at 8 threads, with the same result; at commit c91fe1d, with the
eight settings sets, it took 1,297 s (21.6 minutes) at `NUM_CORES=4` beside
a `make views` run at 12 threads, with the same result. The flow step
(synthesis to global placement) is most of it.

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
| `make vt-mix-placed` | Vt mix and leakage at SS and TT of the placed database |
| `make vt-mix-eco`, `make vt-mix` | the same of the routed repair's database, where the recovery starts, and of the final database, each copied into `build/views`; both run in `make signoff`, and only `make vt-mix` fails on the specification's bars |
| `make vt-mix-database VT_DATABASE=...` | the same report on any database |
| `make clock-check-cts`, `make clock-check` | clock skew, insertion delay and tree slew in every mode and corner |
| `make four-state`, `make scan-shift` | the four-state netlist run and the shift through every scan chain |
| `make bench-random` | the reset runs and `settings_order` of the RTL bench from four random starts each, in about 2 minutes |
| `make signoff` | everything from a clean checkout to GDS and the views, `signoff run`, and the own checks; fails where any fails |
| `scripts/unit_cells.sh` | synthesis of each unit alone, for its cell count |
| `scripts/lanes_sweep.sh` | synthesis at every `LANES` from 4 to 8 |

The hand-off views of release 1.4 were written by `make views` from its
final database. They lie in `build/views`: the
GDS, the LEF abstract (826 pins on the west and south edges, obstructions
through M7, VDD and VSS on M8 and M9), the netlist with scan, the SPEF of
each corner (identical, since the kit has one extraction rule file), the
Liberty timing model at SS and FF, each written in a session of its own
from the `func` constraints without driving cells, the SDC of the `func`
and `shift` modes as read on the layout, and the Vt reports from before
and after the recovery (`pupuke_dbf_vt_mix_before_recovery.txt` and
`pupuke_dbf_vt_mix_after_recovery.txt`).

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
