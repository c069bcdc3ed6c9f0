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

The picture shows the routed block (301.968 x 215.730 um) with the nine banks
in grey and the cells coloured by unit: row 0 red, row 1 green, row 2 blue,
reports magenta, register port and resets orange and cyan. It is drawn by
`scripts/layout_picture.py` from the final DEF.

## Targets and results

Figures are from the fourth full sign-off run, on commit `ec2a3e1`
(`signoff run signoff/cactus_hcd.toml --record`, quoted in
`runs/signoff.csv` and `runs/signoff_final.rst`), unless the row names another command run on the
same layout. SS is 0.63 V and 100 C, FF 0.77 V and 25 C, both with 5% OCV.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Function, testbench (12 runs) | all pass | 12 of 12 pass | sign-off `bench` |
| Descriptors per kcycle | at least 500 | 500 | bench workload |
| Longest decode | at most 8,192 cycles | 459 | bench workload |
| Pass-through latency | at most 3 cycles | 3 | bench workload |
| Coverage, lines and branches | 90% | 100%, 100% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | sign-off `mutants` |
| Setup, clk_core 1.0 GHz, SS | slack at least 0 | +73.5 ps (func); shift +804.9 ps | sign-off `slack` |
| Hold, FF and SS | slack at least 0 | +5.3 ps at FF | sign-off `slack` |
| Port registers near mean clock arrival | within 50 ps | 43.0 ps | sign-off `clocks` |
| SLVT share of instances | at most 28% | 0% | `make slvt-share` |
| Die ratio west to east over north to south | 1.4 | 1.3997 | `make check-floorplan` |
| Starting utilization | 52% | 51.94% | `make utilization` |
| Static IR drop per rail, SRAMs at 4 mW | at most 3% | 1.09% (7.6 mV, estimate) | sign-off `ir` |
| Strap share of M6 tracks | at most 25% | 23.1% | `make strap-share` |
| Strap share of M7 tracks | at most 25% | 17.0% | `make strap-share` |
| Shapes on M8, M9, V7, V8 in the GDS | none | 0 | `make removed-layers` |
| DRC and LVS, seven-layer kit | clean | 0 DRC, LVS pass (see below) | sign-off `drc`, `lvs` |
| Scan shift through all nine chains | every chain | pass (8,942 flops) | `make scan-shift` |
| No unknown control output after reset | none | pass | `make reset-x` |

The run ends with **SIGNOFF PASS** (28 checks passed; frozen, antenna,
rebuilt, levels, faults and record do not apply). Power on the bench workload
at TT is 69.2 mW, of which the nine banks take 61.9 mW.

## What is closed and what is open

Closed: every target in the table above, on one clean rebuild. The RTL is
frozen at commit `dccb88d`; after it an RTL change needs a reason from a
report, a review or a failing test. Both acceptance reports are made by the
project's own scripts: `make removed-layers` (no shape on M8, M9, V7, V8) and
`make strap-share`.

Open or limited:

- Global routing still reports overflow against its adjusted capacity in the
  centre of the middle band (1,687 gcell edges). Detailed routing closes it
  with no violation, but the flow does not yet reach detailed routing free of
  overflow (`runs/README.rst`, note b).
- The SRAM timing and power views are typical only. Paths that touch a bank
  carry a 10% derate, and the drop figure rests on the specified 4 mW per
  bank, so both are estimates.
- ASAP7 has no LVS deck and no antenna rules: sign-off's LVS traces metal and
  vias to every pin without extracting devices, and antennas are not judged.
  The DRC deck ran on a sample of 137 of the die's 682 windows.
- Five mutants survive, each with its reason in `runs/mutants.rst`; one of
  them (row 1 purity stage 2 bucket register) could be reached by a directed
  test that is not written yet.
- About 4,400 hold buffers, most of them on the scan shift links, because hold
  repair runs with `scan_en` free.

## Building

Everything is rebuilt from this checkout and the installed tools by make:

| Target | What it builds |
|---|---|
| `make kit` | the seven-layer kit under `build/kit` (`scripts/make_kit.py`) |
| `make synth` | the synthesized netlist and its cell count by unit |
| `make place`, `make finish`, `make gds` | the layout stages, each from the checkpoint before it |
| `make views` | GDS, abstract LEF, Liberty per corner, netlist, SPEF and SDC under `build/views` |
| `make own-checks` | the project's own sign-off scripts (scan shift, reset, SLVT share, utilization, strap share, removed layers) |
| `make signoff` | all of the above from a clean build, then the full sign-off and the own checks |
| `make model` | the Murphi models of the peel protocol (outside CI) |
| `make ci` | the checks run on every landing |

The test command, which CI runs through `.ci/run`, is `make ci`. It runs the
sign-off function checks, the flow through placement, the equivalence proof of
the placed netlist, the early sign-off on the placed DEF, the floorplan and
scan check and the reference model's tests. `build/` should be a link to a
folder outside the checkout.

The project needs the machine's sign-off command `signoff`, which judges the
design against `signoff/cactus_hcd.toml` and the locked limits it includes; only
its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools are named only in `tools/`, whose README gives their versions
and the step each one runs. The open tools used beside them are OpenROAD and
KLayout (pictures, GDS merge), Verilator, Yosys and rumur.

## Documents

The specification is `doc/specification.rst`, the port and register behaviour
is `doc/interface.rst`, and the integration notes are `doc/integration.rst`.
`doc/design_review.rst` keeps the review findings and what covers each one,
`doc/models.rst` the protocol models, and `doc/own_checks.rst` the project's
own checks. `runs/README.rst` tables the runs that decided something.
