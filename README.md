# Cactus-HCD

Cactus-HCD is the heavy-change detection sketch of a network anomaly-monitoring
ASIC. A 96-bit descriptor stream crosses the block from west to east in exactly
three cycles, and the destination /24 prefix of each descriptor is counted in
three hashed rows of 256 buckets. At every epoch boundary the rows turn their
three SRAM copies over, write the change from the last epoch into the decode
copy and peel it apart, and every prefix whose count changed by at least
THRESHOLD leaves on the north edge as a 48-bit report. The block is one flat
level, `cactus_hcd`, on ASAP7 with the metal stack cut to M1 to M7, at 1.0 GHz,
with about 45,000 cells and nine `fakeram7_256x256` banks. It is placed four
times on the chip.

<img src="doc/images/cactus_hcd_layout.png" width="450" alt="Routed layout: nine banks in two tiers, logic coloured by row">

The picture shows the routed block of release 1.1 (301.968 x 215.730 um) with
the nine banks in grey and the cells coloured by unit: row 0 red, row 1
green, row 2 blue, reports magenta, register port and resets orange and cyan.
It is drawn by `scripts/layout_picture.py` from the final DEF.

## Targets and results

Figures are from the release run on commit `c491a8f`: `make signoff` in a
fresh clone with an empty build folder, which rebuilt the kit, synthesis, every
layout stage, the GDS and the views and then ran `signoff run --release`, the
check of the hand-off views against its figures, the project's own checks and
the module-level mutant proofs (runs/release_1_1.rst). SS is 0.63 V and 100 C,
FF 0.77 V and 25 C, both with 5% OCV.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Function, testbench (12 runs) | all pass | 12 of 12 pass | sign-off `bench` |
| Descriptors per kcycle | at least 500 | 500 | bench workload |
| Longest decode | at most 8,192 cycles | 459 | bench workload |
| Pass-through latency | at most 3 cycles | 3 | bench workload |
| Coverage, lines and branches | 90% | 100% (505), 100% (223) | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | sign-off `mutants` |
| Setup, clk_core 1.0 GHz, SS | slack at least 0 | +88.1 ps (func); shift +809.9 ps | sign-off `slack` |
| Hold, FF and SS | slack at least 0 | +9.0 ps at FF, +27.3 ps at SS | sign-off `slack` |
| Scan enable within the 4.5 ns scan budget (shift) | slack at least 0 | setup +4,274.8 ps at SS, hold +16.8 ps at FF; chain 8 on clk_reg +4,834.9 / +172.1 ps | `make scan-enable` (sign-off `slack` times the same paths in shift, chain 8 aside) |
| Port registers near mean clock arrival | within 50 ps | 23.0 ps | sign-off `clocks` |
| Clock slew | at most 60 ps | 23.9 ps | sign-off `clocks` |
| Hand-off views timed in a plain timer against sign-off | within 5 ps | 0.43 ps at most (12 figures) | `make check-handoff-timing` |
| SLVT share of instances | at most 28% | 0% (0 of 49,467) | `make slvt-share` |
| Die ratio west to east over north to south | 1.4 | 1.3997 | `make check-floorplan` |
| Die area (outline at RTL freeze) | at most 65,150 um2 | 65,143.6 um2 | sign-off `goals` |
| Cells | about 50,000 (at most 75,000) | 44,641 at synthesis, 49,467 placed | sign-off `size` |
| Starting utilization | 52% | 51.94% | `make utilization` |
| Static IR drop per rail, SRAMs at 4 mW | at most 3% | 1.13% (7.9 mV, estimate) | sign-off `ir` |
| Strap share of M6 tracks | at most 25% | 23.1% | `make strap-share` |
| Strap share of M7 tracks | at most 25% | 17.0% | `make strap-share` |
| Shapes on M8, M9, V7, V8 in the GDS | none | 0 | `make removed-layers` |
| DRC, seven-layer kit | no violation | 0 in the run's 137 of 682 windows | sign-off `drc` |
| LVS | clean | pass (metal and vias traced, no device extracted) | sign-off `lvs` |
| Router violations | 0 | 0 | sign-off `routing` |
| Scan shift through all nine chains | every chain | pass (8,942 flops) | `make scan-shift` |
| No unknown control output after reset | none | pass | `make reset-x` |

The sign-off command ended with **SIGNOFF PASS** (29 checks passed, lock and
record among them; frozen, antenna, rebuilt, levels and faults do not apply)
after 31 minutes, the whole rebuild took 40 minutes, and the hand-off check,
all seven own checks and the seven mutant proofs passed. Power on the bench
workload at TT is 69.4 mW, of which the nine banks take 61.8 mW.

## What is signed off, what is open

Signed off: every target in the table above, on one clean rebuild at the
release bars with nothing pending (`signoff/pending` is empty). Both
acceptance reports come from the project's own scripts: `make removed-layers`
(no shape on M8, M9, V7, V8) and `make strap-share`. The RTL is frozen at
commit `dccb88d`.

Open, with figure and cause (none of them is a sign-off item):

- Global routing ends 12 gcell edges over its adjusted capacity, one track
  each, down from 1,800 (runs/routing_hold_closure.rst and
  runs/scan_enable.rst). The router stops there because each edge still has
  free tracks, and detailed routing ends with no violation. The cause is each
  row's 256-bit word buses crossing between the bank tiers where the channels
  meet the middle band; removing it needs another arrangement of the row
  copies.
- A bucket that the row hash takes as pure although it holds several keys
  can make a decode report one mixed key again and again, with alternating
  sign, until the decode budget ends. The `report-count` bench builds the
  case on purpose (2,659 reports in one decode). The RTL is frozen, so this
  behaviour is now stated in the specification (Limits of the decoder) and
  the interface specification rather than changed.
- The nine mutants that survived sign-off's three draws (the default draw and
  seeds 2 and 3) are answered outside sign-off: seven by module-level proofs,
  two of them only at the interface, where `rpt_data` is undefined while
  `rpt_valid` is low, and two by the long benches `report-count` and
  `epoch-wrap` (runs/mutants.rst). Sign-off's own draws still count them as
  survivors, and every draw passes its bars.
- The scan enable of the 60 `clk_reg` flops of chain 8 is timed by the
  project's own script only, because sign-off would count a `clk_core` budget
  into them as a crossing of 1 ns (runs/scan_enable.rst).
- Each bank's clock leads its launching flops by only 3.1 to 17.6 ps at FF,
  less than the 30 to 45 ps the specification planned, and 25 SRAM inputs are
  still driven from a hold buffer.

Not checked, and why:

- LVS without device extraction: ASAP7 has no LVS deck, so sign-off traces the
  GDS's metal and vias to every cell pin and extracts no device.
- Antennas: the kit has no antenna rules.
- DRC on the whole die: sign-off's deck judges a fifth of the die's 682
  windows a run. On the layout of release 1.1 the release run's draw and two
  more (`make drc-seed-2`, `drc-seed-3`) found no violation and covered 35.5%
  of the die together (53.2% outside the banks, 7.5% over them), against
  45.2% with nine draws on release 1.0's layout (runs/release_1_1.rst).
- The SRAM timing and power views are typical only. Paths that touch a bank
  carry a 10% derate, and power and drop rest on the specified 4 mW per bank,
  so those figures are estimates.

## Release 1.1

Release 1.1 is commit `c491a8f` (runs/release_1_1.rst). For a chip team, it
changes the following against release 1.0 (`a13c624`), which stays buildable
from its own commit:

- The hand-off SDCs now state the port budgets that the layout was signed off
  against. 1.0's counted them from the clock pin, about 225 ps earlier at SS
  than the mean register arrival that sign-off used, so timed with them
  `rpt_data` looked 110 ps late. Each mode's file now names one register
  clock pin per clock as `-reference_pin` and sets propagated clocks, and a
  plain timer reads it without any helper.
- The hand-off SPEF is now the extraction that sign-off times with. 1.0's came
  from the layout tool's own extractor, with about 18% more capacitance.
  `make check-handoff-timing` times the views in plain sessions and matches
  sign-off's worst setup and hold within 0.43 ps in every mode and corner.
  The integration notes compare the Liberty models' port arcs with flat
  timing (the models leave out the clock uncertainty and the 5% derate).
- `scan_en` is timed in the `shift` mode with the 4.5 ns scan budget, and its
  buffer tree is repaired for hold and slew. The tester must keep `scan_en`
  within 4.5 ns of the shift edges of both clocks. The timing models still
  describe `func` only.
- The `clk_core` pin no longer reaches 42 nm below the die, and neither do the
  abstract's obstructions.
- The layout was rebuilt from the floorplan: setup +88.1 ps and hold +9.0 ps
  (+73.4 and +5.7 in 1.0), 975 hold buffers (1,211), same outline, pin order
  and grid.
- `runs/worst_paths.rst` lists the worst paths of the release layout by what
  limits them.

The views are written by `make views` into `build/views`:

| View | File |
|---|---|
| GDS | `cactus_hcd.gds` |
| abstract | `cactus_hcd.lef` |
| Liberty at SS, TT, FF | `cactus_hcd_SS.lib`, `cactus_hcd_TT.lib`, `cactus_hcd_FF.lib` |
| netlist | `cactus_hcd.v` |
| parasitics | `cactus_hcd_SS.spef`, `cactus_hcd_TT.spef`, `cactus_hcd_FF.spef` |
| constraints | `cactus_hcd_func.sdc`, `cactus_hcd_shift.sdc` |

`doc/integration.rst` says what each was checked against. The kit script is
`scripts/make_kit.py` (`make kit`), and the two acceptance reports are
`make removed-layers` and `make strap-share`.

## Building

Everything is rebuilt from this checkout and the installed tools by make:

| Target | What it builds |
|---|---|
| `make kit` | the seven-layer kit under `build/kit` (`scripts/make_kit.py`) |
| `make synth` | the synthesized netlist and its cell count by unit |
| `make place`, `make finish`, `make gds` | the layout stages, each from the checkpoint before it |
| `make views`, `make check-views` | GDS, abstract LEF, Liberty and SPEF per corner, netlist and the SDC of each mode under `build/views`, and their read-back |
| `make check-handoff-timing` | the views timed in plain sessions against a sign-off report (`HANDOFF_REPORT`) |
| `make own-checks` | the project's own sign-off scripts (scan shift, reset, SLVT share, utilization, strap share, removed layers, scan enable) |
| `make signoff` | all of the above, then the sign-off command at the release bars, the hand-off check, the own checks and the mutant proofs |
| `make worst-paths` | the worst paths of the layout with a sign-off run's parasitics (`runs/worst_paths.rst`) |
| `make signoff-record` | a full sign-off run that renews `runs/signoff.csv` |
| `make drc-seed-N`, `make drc-windows` | a further DRC draw, and the share of the die that the draws covered |
| `make epoch-wrap`, `make report-count` | the EPOCH_COUNT wrap bench and the bench of a decode with more than 2,048 reports |
| `make model`, `make mutant-proofs` | the Murphi models of the peel protocol (outside CI) and the module-level mutant proofs |
| `make ci` | the checks run on every landing |

The test command, which CI runs through `.ci/run`, is `make ci`. It runs the
sign-off function checks, the epoch-wrap and report-count benches, the flow through placement,
the equivalence proof of the placed netlist, the early sign-off on the placed
DEF, the floorplan and scan check and the reference model's tests. `build/`
should be a link to a folder outside the checkout.

The project needs the machine's sign-off command `signoff`, which judges the
design against `signoff/cactus_hcd.toml` and the locked limits it includes; only
its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools are named only in `tools/`, whose README gives their versions
and the step each one runs. The open tools used beside them are OpenROAD and
KLayout (pictures, GDS merge, DRC windows), Verilator, Yosys with SBY, and
rumur.

## Documents

The specification is `doc/specification.rst`, the port and register behaviour
is `doc/interface.rst`, and the integration notes are `doc/integration.rst`.
`doc/design_review.rst` keeps the review findings and what covers each one,
`doc/models.rst` the protocol models, and `doc/own_checks.rst` the project's
own checks. `runs/README.rst` tables the runs that decided something.
