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

The design is **not signed off**. Its RTL is frozen (commit 03ef583) and is
now synthesized with settings that keep every RTL register (141,703 cells).
The last whole sign-off run (eco 6 with its recovery built again, flow of
commit 7baa76d) ended `SIGNOFF OPEN` with 25 checks passed and two open,
both on the pending list: one hold miss in `shift` mode (`core_rst_n` to its
synchronizer, -4.2 ps at TT and -13.7 ps at FF) and the port skew of 2 of
662 port registers at SS in `func` (47.3 ps against 44.45 ps, at the head
of scan chain 4). Setup is met in both modes at every corner (+4.6 ps at
SS), and `rtl`, `lvs`, `drc`, `routing`, `parasitics`, `electrical`,
equivalence, gate-level simulation, crossings, IR and power pass. The own
clock check still fails at the slow corner on 3 tree pins (83 ps). The run
before it (flow 26a1df8) is described in the [routed repair
record](runs/routed_repair.rst), with the faults that it found.

![Clock tree by branch: the trunk from the south pin, the lane gates in the centre band, the bank register gates at the south channel](runs/images/clock_tree.png)

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, cycles per CTU | at most 16,384/LANES = 4,096, and 4,590 for 8K120 | 2,918 | bench `workload`, sign-off bench check | cdf61bf |
| Lanes | 4 to 8 | 4 | sign-off bench check | cdf61bf |
| Bank read to filtered write | at most 14 cycles | 13 | sign-off bench check | cdf61bf |
| Bench runs against the C model | all pass | 12 of 12 | sign-off bench check | cdf61bf |
| Coverage, lines and branches | 90% | 99.8% lines, 99.6% branches | sign-off coverage check | cdf61bf |
| Mutants, all modules / control | 85% / 70% | 29 of 30 / 18 of 20 | sign-off mutants check | cdf61bf |
| Size | planned 139,811 cells at synthesis and about 165,000 placed at LANES = 4 (first estimate about 50,000 placed); at most 150,000 synthesized | 139,811 at synthesis (size check passed), 164,613 placed | [plan, Size](doc/plan.rst), [cells by unit](runs/unit_cells.rst) | 669ce83, 9c178c4 |
| Macro area | 13,151 um2 | 13,151 um2 (8 x 1,556 + 2 x 351) | floorplan | 669ce83 |
| Die aspect | 1.25:1, west edge long | frozen 235.224 x 293.49 um (1.248), core 1.250 | [plan, Floorplan](doc/plan.rst) | 03ef583 |
| Setup at SS, 5% OCV | WNS 0 | met in `func` and `shift` at SS, TT and FF, +4.6 ps at SS (eco 6 with recovery 2, sign-off `slack`); route 1 missed by 23.8 ps | sign-off `slack`, [routed repair](runs/routed_repair.rst) | 7baa76d, 9c178c4 |
| Hold at SS and FF | no violation | met in `func`; in `shift`, `core_rst_n` to its synchronizer misses by 4.2 ps at TT and 13.7 ps at FF (eco 6 with recovery 2, open); route 1 missed by 37.6 ps on scan inputs | sign-off `slack`, [routed repair](runs/routed_repair.rst) | 7baa76d, 9c178c4 |
| Port registers from the mean clock arrival | 5% of the period (44.45 ps) | 47.3 ps at SS in `func`, 2 of 662 registers over, at the head of scan chain 4; passed in every other mode and corner (eco 6, not signed off); route 1 56.7 ps | sign-off `clocks` | 26a1df8, 9c178c4 |
| Clock pin slew at TT | 60 ps | passed (eco 6); route 1 110.8 ps | sign-off `clocks`, [routed repair](runs/routed_repair.rst) | 26a1df8, 9c178c4 |
| Data slew | Liberty's 320 ps | passed (eco 6 with recovery 2); the first recovery of eco 6 left 95 pins over, worst 440.5 ps; route 1 99 pins | sign-off `electrical`, [routed repair](runs/routed_repair.rst) | 7baa76d, 26a1df8, 9c178c4 |
| DRC, LVS, routing | clean | clean (eco 6 with recovery 2); DRC on 144 of 720 windows, markers in rules that stock blocks break not judged; the first recovery of eco 6 left 55 nets open; LVS traces metal to cell pins (no ASAP7 deck) | sign-off `drc`, `lvs`, `routing` | 7baa76d, 26a1df8, 9c178c4 |
| Static IR drop | 3% per rail | 0.85% VDD, 0.80% VSS, from the M9 pins, at 82.5 mW | sign-off `ir`, `power` | 9c178c4 |
| Vt mix at sign-off | SLVT at most 35%, RVT at least 35% | eco 6 before recovery: 11.6% SLVT, 78.1% RVT of 166,293 cells, 2.82 mW at SS (1.53 mW in standard cells); after recovery: 6.9% SLVT, 91.9% RVT, 2.34 mW at SS (1.05 mW in standard cells) (26a1df8); before recovery, route 1: 10.9% SLVT, 78.9% RVT of 164,613 cells, leakage 2.55 mW at SS (1.26 mW in standard cells); after recovery, eco 5: 6.2% SLVT, 92.4% RVT of 164,772 cells, 2.08 mW at SS (0.79 mW in standard cells); macros 1.29 mW in both (`make vt-mix`) | [Vt mix](runs/vt_mix.rst) | 26a1df8, 9c178c4, 0140bbd |
## Status

Closed: the specification ([plan](doc/plan.rst), [interface](doc/interface.rst),
[integration notes](doc/integration.rst), [design review](doc/design_review.rst)),
the C reference model with its self-test and vector generator, the RTL at
`LANES = 4`, frozen as it stands at commit 03ef583 with its outline and pin
order, the self-checking
testbench with twelve runs, the constraints for the `func` and `shift` modes,
the flow with its own floorplan, pin order, power grid, scan-flop swap, scan
stitching, clock tree and routing hooks, and the project's own scan-shift,
four-state, Vt-mix and clock scripts. The RTL bench also runs its reset cases
from random starts, with the design's assertions held off until both resets
have acted ([reset tests](runs/reset_tests.rst)). The frozen RTL is routed at its outline with
no router or antenna violation, and `make signoff` builds it to GDS and the
hand-off views, runs the whole sign-off command and then the own checks.

Open:

- Routed repair: it now routes only the changed nets. The cause of the
  earlier failures was the extraction, which rewrites the wires that it
  reads: each repair session had extracted and then written its database.
  Extraction now runs in a session of its own that writes only a SPEF, and
  eco 6 routed its 68 changed nets in 14 minutes with every other wire kept
  ([routed repair record](runs/routed_repair.rst)).
- Eco 6's whole run: the recovery's setup step (`repair_timing` with VT
  swaps) removed the wires of 55 nets, which failed `lvs` and
  `parasitics`, and its RVT swaps pushed 95 pins over the slew limit. The
  step is now a loop of database swaps, and a recovered cell must keep its
  loads 10% under the limit. The whole run of that flow (7baa76d) ended
  `SIGNOFF OPEN` with `lvs`, `parasitics` and `electrical` passing.
- Hold in `shift` mode: the flow repairs hold in `func` mode only, where the
  reset pins have no hold check, so `core_rst_n` to its synchronizer misses
  by 13.7 ps at FF in `shift`.
- Port skew at SS: the head of scan chain 4 is clocked 47.3 ps after the mean
  (limit 44.45 ps). The chain heads were chosen by distance to their pins.
- Clock tree slew (`make clock-check`): passes at the fast corner; at the slow
  corner the bank 1 register gate's output reaches 83 ps at 3 pins. The gate
  now drives its BUFx24 and a twin that the routed repair placed at the
  centre of the far half of the loads, not beside the original.
- `rtl` passes on eco 6's layout; its pending row is removed.
- Wire RC at placement and global route was compared with extraction
  ([record](runs/parasitic_correlation.rst)). The fitted values remove the
  bias by net class but predict routed slack no better, so they are not in
  the flow.
- Release 1.0 has not been made: it needs one `make signoff` from a clean
  checkout with nothing open.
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
from the final database of eco 6 with recovery 2 (flow of commit 7baa76d),
which is not signed off: the GDS, the LEF abstract (826 pins on the west and south edges,
obstructions through M7, VDD and VSS on M8 and M9), the netlist with scan,
the SPEF of each corner (identical, since the kit has one extraction rule
file), the Liberty timing model at SS and FF, each written in a session of
its own from the `func` constraints without driving cells, and the SDC of
the `func` and `shift` modes as read on the layout. That database has the 55
open nets described above.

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
