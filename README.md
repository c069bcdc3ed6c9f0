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

The picture shows the routed block of release 1.0 (301.968 x 215.730 um) with
the nine banks in grey and the cells coloured by unit: row 0 red, row 1
green, row 2 blue, reports magenta, register port and resets orange and cyan.
It is drawn by `scripts/layout_picture.py` from the final DEF.

## Targets and results

Figures are from the release run on commit `a13c624`: `make signoff` in a
fresh clone with an empty build folder, which rebuilt the kit, synthesis, every
layout stage, the GDS and the views and then ran `signoff run --release` and
the project's own checks (runs/release_1_0.rst). SS is 0.63 V and 100 C, FF
0.77 V and 25 C, both with 5% OCV.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Function, testbench (12 runs) | all pass | 12 of 12 pass | sign-off `bench` |
| Descriptors per kcycle | at least 500 | 500 | bench workload |
| Longest decode | at most 8,192 cycles | 459 | bench workload |
| Pass-through latency | at most 3 cycles | 3 | bench workload |
| Coverage, lines and branches | 90% | 100% (505), 100% (223) | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | sign-off `mutants` |
| Setup, clk_core 1.0 GHz, SS | slack at least 0 | +73.4 ps (func); shift +812.2 ps | sign-off `slack` |
| Hold, FF and SS | slack at least 0 | +5.7 ps at FF, +21.0 ps at SS | sign-off `slack` |
| Port registers near mean clock arrival | within 50 ps | 13.3 ps | sign-off `clocks` |
| Clock slew | at most 60 ps | 22.8 ps | sign-off `clocks` |
| SLVT share of instances | at most 28% | 0% (0 of 49,961) | `make slvt-share` |
| Die ratio west to east over north to south | 1.4 | 1.3997 | `make check-floorplan` |
| Die area (outline at RTL freeze) | at most 65,150 um2 | 65,143.6 um2 | sign-off `goals` |
| Cells | about 50,000 (at most 75,000) | 44,641 at synthesis, 49,961 placed | sign-off `size` |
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

The sign-off command ended with **SIGNOFF PASS** (29 checks passed; frozen,
antenna, rebuilt, levels and faults do not apply) after 29 minutes, the whole
rebuild took 31 minutes, and all six own checks passed. Power on the bench
workload at TT is 69.4 mW, of which the nine banks take 61.8 mW.

## What is signed off, what is open

Signed off: every target in the table above, on one clean rebuild at the
release bars with nothing pending (`signoff/pending` is empty). Both
acceptance reports come from the project's own scripts: `make removed-layers`
(no shape on M8, M9, V7, V8) and `make strap-share`. The RTL is frozen at
commit `dccb88d`.

Open, with figure and cause (none of them is a sign-off item):

- Global routing ends 14 gcell edges over its adjusted capacity, one track
  each, down from 1,800 (runs/routing_hold_closure.rst). The router stops
  there because each edge still has free tracks, and detailed routing ends
  with no violation. The cause is each row's 256-bit word buses crossing
  between the bank tiers where the channels meet the middle band; removing it
  needs another arrangement of the row copies.
- Nine mutants survive over three draws (the default draw and seeds 2 and 3),
  none of them caught by a sign-off bench run. Six are judged without effect at the ports
  (one proved at module level, one undecided, four not proved), one changes
  `rpt_data` only while `rpt_valid` is low, where the specification leaves
  it open, and two need runs far longer than the bench, one of which the
  epoch-wrap bench catches (runs/mutants.rst).
- Each bank's clock leads its launching flops by only 3.8 to 9.8 ps at FF,
  less than the 30 to 45 ps the specification planned, and 32 SRAM inputs are
  still driven from a hold buffer.

Not checked, and why:

- LVS without device extraction: ASAP7 has no LVS deck, so sign-off traces the
  GDS's metal and vias to every cell pin and extracts no device.
- Antennas: the kit has no antenna rules.
- DRC on the whole die: sign-off's deck judges a fifth of the die's 682
  windows a run. The release run and eight further draws on the same layout
  covered 45.2% of the die together (63.6% outside the banks,
  16.0% over them), all with no violation. The draws favour the windows
  with logic, so each new draw added less than 2% (runs/release_1_0.rst).
- The SRAM timing and power views are typical only. Paths that touch a bank
  carry a 10% derate, and power and drop rest on the specified 4 mW per bank,
  so those figures are estimates.

## Release 1.0

Release 1.0 is commit `a13c624`. `make views` writes the hand-off views into
`build/views`, and `doc/integration.rst` says what each was checked against:

| View | File |
|---|---|
| GDS | `cactus_hcd.gds` |
| abstract | `cactus_hcd.lef` |
| Liberty at SS, TT, FF | `cactus_hcd_SS.lib`, `cactus_hcd_TT.lib`, `cactus_hcd_FF.lib` |
| netlist | `cactus_hcd.v` |
| parasitics | `cactus_hcd_SS.spef`, `cactus_hcd_TT.spef`, `cactus_hcd_FF.spef` |
| constraints | `cactus_hcd_func.sdc`, `cactus_hcd_shift.sdc` |

The kit script is `scripts/make_kit.py` (`make kit`), and the two acceptance
reports are `make removed-layers` and `make strap-share`.

## Building

Everything is rebuilt from this checkout and the installed tools by make:

| Target | What it builds |
|---|---|
| `make kit` | the seven-layer kit under `build/kit` (`scripts/make_kit.py`) |
| `make synth` | the synthesized netlist and its cell count by unit |
| `make place`, `make finish`, `make gds` | the layout stages, each from the checkpoint before it |
| `make views` | GDS, abstract LEF, Liberty and SPEF per corner, netlist and the SDC of each mode under `build/views` |
| `make own-checks` | the project's own sign-off scripts (scan shift, reset, SLVT share, utilization, strap share, removed layers) |
| `make signoff` | all of the above, then the sign-off command at the release bars and the own checks |
| `make signoff-record` | a full sign-off run that renews `runs/signoff.csv` |
| `make drc-seed-N`, `make drc-windows` | a further DRC draw, and the share of the die that the draws covered |
| `make epoch-wrap` | the EPOCH_COUNT wrap bench |
| `make model`, `make mutant-proofs` | the Murphi models of the peel protocol and the module-level mutant proofs (outside CI) |
| `make ci` | the checks run on every landing |

The test command, which CI runs through `.ci/run`, is `make ci`. It runs the
sign-off function checks, the epoch-wrap bench, the flow through placement,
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
