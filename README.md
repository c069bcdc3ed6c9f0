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
A second grade, release 1.3, runs the same function at 1.2 GHz in the same
outline and pins (section Release 1.3), and release 1.4, the low-power build
`cactus_hcd_lp`, runs it at 1.0 GHz with clock gates on the banks and on the
decode's registers, in release 1.2's place on the chip (section Release 1.4).
Release 1.5 is the chip's tapeout database, revision A0 `cactus_hcd_a0`, the
low-power build laid out with an array of spare cells, and its first metal
fix, revision A1 `cactus_hcd_a1`, which adds rise-only reports from A0's
spares (section Release 1.5). Release 1.6 is the compact derivative
`cactus_hcd_compact`, A1's function in the next chip's smaller slot (section
Release 1.6), and release 1.7 mends the register port's handling of withdrawn
requests in A1 and the compact derivative (section Release 1.7).

<img src="doc/images/cactus_hcd_layout.png" width="450" alt="Routed layout: nine banks in two tiers, logic coloured by row">

The picture shows the routed block of release 1.1 (301.968 x 215.730 um) with
the nine banks in grey and the cells coloured by unit: row 0 red, row 1
green, row 2 blue, reports magenta, register port and resets orange and cyan.
It is drawn by `scripts/layout_picture.py` from the final DEF.

## Targets and results

Release 1.2 is release 1.1 with functional ECO 1 on its routed layout (section
Release 1.2), release 1.3 is the 1.2 GHz grade of release 1.2's function in
release 1.1's outline and pins (section Release 1.3), and release 1.4 is the
low-power build of release 1.2's function at 1.0 GHz in the same outline and
pins (section Release 1.4). Release 1.5 is revision A0, the low-power build
with a spare-cell array, and revision A1, its metal fix (section Release 1.5).
Release 1.6 is the compact derivative, A1's function in the next chip's
smaller slot (section Release 1.6). Release 1.7 is A1 and the compact
derivative with the register port mended (section Release 1.7), and their
columns give its figures.
Each has its own configuration, `signoff/cactus_hcd.toml`,
`signoff/cactus_hcd_eco1.toml`, `signoff/cactus_hcd_1200.toml`,
`signoff/cactus_hcd_lp.toml`, `signoff/cactus_hcd_a0.toml`,
`signoff/cactus_hcd_a1.toml` and `signoff/cactus_hcd_compact.toml`. The first
two include the same locked limits, the third the locked 1.2 GHz limits, the
fourth and A0's the locked limits of the low-power build, which add a power
goal, A1's those limits with the two goals of its rise-only reports, and the
compact derivative's A1's limits with the slot in place of the outline.
Release 1.1's and 1.2's figures are from their own release runs on commits
`c491a8f` and `9438fdb` (runs/release_1_1.rst, runs/release_1_2.rst),
release 1.3's from the release run on commit `7c0fec4` (runs/release_1_3.rst)
and release 1.4's from the release run on commit `eff8a82`
(runs/low_power_build.rst), which rebuilt and signed off all four with the
same results for 1.1 to 1.3. Each release
run is `make signoff` in a fresh clone with an empty build folder, which
rebuilds the kit, synthesis, every layout stage, the ECO, the GDS and the
views, and then runs `signoff run --release` with each configuration, the
check of each layout's hand-off views against its figures, the own checks on
each layout and the module-level mutant proofs. SS is 0.63 V and 100 C, FF
0.77 V and 0 C, both with 5% OCV.

| Target | Limit | Release 1.1 | Release 1.2 | Release 1.3, 1.2 GHz | Release 1.4, low-power | Release 1.5, A0 | Release 1.7, A1 (`b3c618b`) | Release 1.7, compact derivative (`b3c618b`) | Source |
|---|---|---|---|---|---|---|---|---|---|
| Function, testbench (12 runs) | all pass | 12 of 12 pass | 12 of 12 pass | 12 of 12 pass at 833 ps | 12 of 12 pass | 12 of 12 pass | 12 of 12 pass, rise-only decodes in six runs, withdrawn requests in `reg_reset` | 12 of 12 pass, rise-only decodes in six runs, withdrawn requests in `reg_reset` | sign-off `bench` |
| Descriptors per kcycle | at least 500 | 500 | 500 | 500 | 500 | 500 | 500 | 500 | bench workload |
| Longest decode | at most 8,192 cycles | 459 | 459, false-pure epochs included | 460 | 459 | 459 | 459 | 459 | bench workload |
| Reports of one mixed key in one decode | at most 2 (release 1.2) | 2,659 (report-count bench, budget stop) | 2 | 2 | 2 | 2 | 2 | 2 | bench workload (`false_key_reports`) |
| Pass-through latency | at most 3 cycles | 3 | 3 | 3 | 3 | 3 | 3 | 3 | bench workload |
| Coverage, lines and branches | 90% | 100% (505), 100% (223) | 100% (510), 100% (225) | 100% (510), 100% (225) at 833 ps | 100% (515), 100% (227) | 100% (515), 100% (227) | 100% (527), 100% (238) | 100% (527), 100% (238) | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 29 of 30, 18 of 20 at 833 ps | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | sign-off `mutants` |
| Setup, clk_core (1.0 GHz, 1.2 GHz for 1.3), SS | slack at least 0 | +88.1 ps (func); shift +809.9 ps | +86.7 ps (func); shift +809.9 ps | +33.6 ps at 833 ps (func); shift +658.0 ps | +75.3 ps (func); shift +827.4 ps | +72.3 ps (func); shift +827.8 ps | +72.4 ps (func); shift +827.7 ps | +40.4 ps (func); shift +842.5 ps | sign-off `slack` |
| Hold, FF and SS | slack at least 0 | +9.0 ps at FF, +27.3 ps at SS | +9.0 ps at FF, +26.6 ps at SS | +9.3 ps at FF, +26.5 ps at SS | +10.2 ps at FF, +28.0 ps at SS | +8.0 ps at FF, +22.6 ps at SS | +8.0 ps at FF, +22.6 ps at SS | +9.6 ps at FF, +27.7 ps at SS | sign-off `slack` |
| Scan enable within the 4.5 ns scan budget (shift) | slack at least 0 | setup +4,274.8 ps at SS, hold +16.8 ps at FF; chain 8 on clk_reg +4,834.9 / +172.1 ps | setup +4,265.3 ps at SS, hold +17.8 ps at FF; chain 8 +4,834.9 / +172.1 ps | setup +3,270.3 ps at SS, hold +25.2 ps at FF; chain 8 +3,997.9 / +550.8 ps | setup +4,496.7 ps at SS, hold +35.3 ps at FF; chain 8 +4,952.4 / +167.2 ps | setup +4,057.6 ps at SS, hold +19.2 ps at FF; chain 8 +4,799.6 / +237.5 ps | setup +4,057.8 ps at SS, hold +19.1 ps at FF; chain 8 +4,799.2 / +53.5 ps | setup +4,344.4 ps at SS, hold +18.7 ps at FF; chain 8 +4,875.2 / +142.4 ps | `make scan-enable` (sign-off `slack` times the same paths in shift, chain 8 aside) |
| Port registers near mean clock arrival | within 50 ps | 23.0 ps | 23.0 ps | 13.2 ps | 18.8 ps | 13.6 ps | 13.6 ps | 19.5 ps | sign-off `clocks` |
| Clock slew | at most 60 ps | 23.9 ps | 25.7 ps | 27.0 ps | 30.6 ps | 30.1 ps | 30.1 ps | 26.4 ps | sign-off `clocks` |
| Hand-off views timed in a plain timer against sign-off | within 5 ps | 0.43 ps at most (12 figures) | 0.88 ps at most (12 figures) | 0.59 ps at most (12 figures) | 0.26 ps at most (12 figures) | 1.52 ps at most (12 figures) | 0.44 ps at most (12 figures) | 0.51 ps at most (12 figures) | `make check-handoff-timing` |
| SLVT share of instances | at most 28% | 0% (0 of 49,467) | 0% (0 of 50,492) | 15.0% (7,534 of 50,201) | 0% (0 of 49,483) | 0% (0 of 50,685) | 0% (0 of 50,685) | 0% (0 of 51,429) | `make slvt-share` |
| Die ratio west to east over north to south | 1.4 | 1.3997 | 1.3997 (outline frozen) | 1.3997 (outline of 1.1) | 1.3997 (outline of 1.1) | 1.3997 (outline of 1.1) | 1.3997 (outline of 1.1) | 1.4006 (270.000 x 192.780 um, from the slot) | `make check-floorplan` |
| Die area (outline at RTL freeze; compact derivative: the slot) | at most 65,150 um2 (compact derivative: 52,114 um2, within 270.2 x 193.0 um) | 65,143.6 um2 | 65,143.6 um2 | 65,143.6 um2 | 65,143.6 um2 | 65,143.6 um2 | 65,143.6 um2 | 52,050.6 um2 (270.000 x 192.780 um) | sign-off `goals` |
| Cells | about 50,000 (at most 75,000) | 44,641 at synthesis, 49,467 placed | 45,527 at synthesis, 50,492 placed | 45,612 at synthesis, 50,201 placed | 44,965 at synthesis, 49,483 placed | 44,965 at synthesis, 50,685 placed (1,224 spares) | 45,264 at synthesis of its RTL, A0's 50,685 placed | 45,264 at synthesis, 51,429 placed (918 spares) | sign-off `size` |
| Starting utilization | 52% (compact derivative: derived from the slot) | 51.94% | 51.94% (floorplan of 1.1) | 52.16% (outline of 1.1) | 52.17% (outline of 1.1) | 52.17% (outline of 1.1) | 52.17% (A0's) | 65.54% (derived: 65.6%) | `make utilization` |
| Power on the workload at TT | at most 55.0 mW (release 1.4) | 69.4 mW | 69.7 mW | 76.1 mW at 1.2 GHz | 51.97 mW | 52.37 mW | 52.37 mW | 52.09 mW | sign-off `power` |
| Static IR drop per rail, SRAMs at 4 mW | at most 3% | 1.13% (7.9 mV, estimate) | 1.14% (8.0 mV, estimate) | 1.24% (8.7 mV, estimate) | 0.83% (5.8 mV, estimate) | 0.84% (5.9 mV, estimate) | 0.84% (5.8 mV, estimate) | 0.93% (6.5 mV, estimate) | sign-off `ir` |
| Strap share of M6 tracks | at most 25% | 23.1% | 23.1% | 23.1% | 23.1% | 23.1% | 23.1% | 22.9% | `make strap-share` |
| Strap share of M7 tracks | at most 25% | 17.0% | 17.0% | 17.0% | 17.0% | 17.0% | 17.0% | 16.9% | `make strap-share` |
| Shapes on M8, M9, V7, V8 in the GDS | none | 0 | 0 | 0 | 0 | 0 | 0 | 0 | `make removed-layers` |
| DRC, seven-layer kit | no violation | 0 in the run's 137 of 682 windows | 0 in the run's 137 of 682 windows; 0 in nine more draws, which cover 273 of the 354 windows that the ECO changed | 0 in the run's 137 of 682 windows; 0 in two more draws, 35.1% of the die with it | 0 in the run's 137 of 682 windows | 0 in the run's 137 of 682 windows | 0 in the run's 137 of 682 windows; 0 new in the 171 windows that the fix changed | 0 in the run's 108 of 540 windows | sign-off `drc`, `make eco1-drc-windows` |
| LVS | clean | pass (metal and vias traced, no device extracted) | pass (the same) | pass (the same) | pass (the same) | pass (the same) | pass (the same) | pass (the same) | sign-off `lvs` |
| Router violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | sign-off `routing` |
| Frozen against release 1.1 (release 1.4: against release 1.2; A0: against release 1.4; A1: against A0; compact derivative: against A1) | ports, pins, pin order, outline, placement, clock tree (release 1.4: ports, pins, pin order, outline; compact derivative: ports, pin order) | \- | 0 changes beyond the listed 67 removed cells and 105 new flops | \- (new layout; pins, pin order and outline of 1.1) | 0 changes (new layout) | 0 changes (new layout; ports, pins, pin order, outline of the low-power build) | 0 cells added, removed, moved or resized, 67 nets rerouted, one spare flop moved from a `clk_core` to a `clk_reg` leaf net and excepted (base layers, clock tree, ports, pins, pin order, outline of A0) | 0 changes (new layout; ports and pin order of A1) | sign-off `frozen` |
| Scan shift through all nine chains | every chain | pass (8,942 flops) | pass (9,047 flops) | pass (9,047 flops) | pass (9,050 flops) | pass (9,118 flops, 68 of them spares) | pass (9,118 flops, 61 in chain 8) | pass (9,104 flops, 51 of them spares) | `make scan-shift` |
| No unknown control output after reset | none | pass | pass | pass (harness copy at 833 ps) | pass | pass | pass | pass | `make reset-x` |
| Rise-only decodes: reports with a negative change; reports of such decodes | 0; at least 1 in each run with them (A1) | \- | \- | \- | \- | \- | 0; 21 (alias) and 17 (budget) | 0; 21 (alias) and 17 (budget) | sign-off `goals` |
| Layers that the metal fix changes | none under M1 (A1) | \- | \- | \- | \- | \- | M2 to M7 and V1 to V6, none under M1 | \- | `make a1-masks` |

The release run of release 1.6 on `6b520b8` rebuilt all seven layouts from an empty build folder. The six earlier final DEFs kept their SHA-256 sums (release 1.1 bb5233a9..., release 1.2 af1a98b5..., the grade 35ffcd1c..., release 1.4 251ea87b..., A0 897bf894..., A1 7e6b589a...), and the compact derivative's is 1f4363ac..., the same as that of the layout whose record run wrote its rows. At most three sign-off runs went side by side. A1's own equivalence run decided (EQUIVALENT at 6 threads, about 30 s, beside three sign-off runs), and its faulty copy ended on a difference.

The release run of release 1.5 on `3db984d` rebuilt all six layouts from an
empty build folder. Four final DEFs kept the SHA-256 sums of their earlier
runs (release 1.1 bb5233a9..., release 1.2 af1a98b5..., the grade
35ffcd1c..., release 1.4 251ea87b...), and A0's and A1's are 897bf894... and
7e6b589a.... All six sign-off runs ended with **SIGNOFF PASS** at the release
bars, and every hand-off check, own check, abstract compare, mutant proof,
long bench, lockstep run and faulty copy of the six passed, except A1's own
equivalence run, which ended undecided under the run's load and proved A1
equal to its RTL when run again on the same build (section What is signed
off, what is open).

The release run on `eff8a82` took 128 minutes (7,695 s) and rebuilt the
three earlier final DEFs with the SHA-256 sums of their earlier runs (release
1.1 bb5233a9..., release 1.2 af1a98b5..., the grade 35ffcd1c...) and release
1.4's with the sum of its working build (251ea87b...). Its four sign-off runs
ended with **SIGNOFF PASS** at the release bars, two at a time: release 1.1
with 29 checks passed after 40 minutes, release 1.2 with 30 after 41 minutes,
release 1.3 with 29 after 42 minutes and release 1.4 with 30 after 42 minutes.
Every hand-off check, own check, abstract compare, mutant proof, long bench
and lockstep run of the four passed, and the lockstep run failed on each of
its three faulty copies, as it must. The figures of releases 1.1 to 1.3 are
those of their earlier release runs on `c491a8f`, `9438fdb` and `7c0fec4`
(runs/release_1_1.rst, runs/release_1_2.rst, runs/release_1_3.rst), which
this run repeated. Power on the bench workload at TT is 69.4 mW for release
1.1, 69.7 mW for release 1.2, 76.1 mW for release 1.3 at 1.2 GHz and 52.0 mW
for release 1.4, of which the nine banks take 61.8, 61.9, 66.8 and 46.4 mW
with the 4 mW that sign-off adds to each bank's own model
(runs/power_release_1_2.rst, runs/power_recovery.rst).

## What is signed off, what is open

Signed off: every target in the table above for all seven configurations at
the release bars with nothing pending. A1 and the compact derivative, which
release 1.7 changed, were signed off on commit `b3c618b`, and the five others
on commit `6b520b8` (releases 1.1 to 1.5 also on `3db984d`, releases 1.1 to
1.4 on `eff8a82`).

The release run of release 1.7 (`make signoff-a1-compact` in a clean clone of
`b3c618b` with an empty build folder) rebuilt all seven layouts and took
8,397 s (2 h 20 min) and exited 0. The five final DEFs that release 1.7 does not change kept the
SHA-256 sums that the release run on `6b520b8` signed off (release 1.1
bb5233a9..., release 1.2 af1a98b5..., the grade 35ffcd1c..., release 1.4
251ea87b..., A0 897bf894...), and A1's and the compact derivative's are
a4a4a5d2... and 0ce5f646..., the same as those of the layouts whose record
runs wrote their rows. Both sign-off runs ended with **SIGNOFF PASS** at the
release bars, and every hand-off check, own check, abstract compare, mutant
proof, long bench, lockstep run, equivalence proof and faulty copy of the two
passed. The release run on `6b520b8` (`make signoff`, all seven
configurations) took 13,974 s (3 h 52 min) and exited 0 with seven SIGNOFF
PASS.
Both acceptance reports come from the project's own scripts: `make
removed-layers` (no shape on M8, M9, V7, V8) and `make strap-share`. The RTL
of release 1.1 is frozen at commit `dccb88d`, and release 1.2 changes it only
through the patches in `eco/`.

Open, with figure and cause (none of them is a sign-off item):

- The compact derivative's global routing ends 2 gcell edges over the
  adjusted capacity, one track each with free tracks, in row 1's north
  channel; detailed routing ends with no violation (runs/withdrawn_requests.rst,
  and runs/compact_derivative.rst for release 1.6's 10 edges). Its first floorplan, without the
  density caps at the north mouths, overflowed on 51 edges and was not taken
  to detailed routing.
- The compact derivative has 51 spare clusters where the plan expected about
  45, because, as in A0, every 30 um bin that the channels touch counts; the
  spares' own power was not measured apart. Its pins are placed for the block
  alone: the next chip's top routes to new places, and to descriptor pins at
  0.144 um.
- Six of the metal fix's 58 nets (five of ECO 2's, and ECO 3's
  `u_reg_port._001_`) rise to M6 and M7 in detailed routing, above their M2 to
  M5 global routes, so A1 remakes the masks of M2 to M7 and V1 to V6 where the
  plan hoped for M2 to M5. Holding the router at M5 rerouted 5,959 nets in
  release 1.5, so it was not kept.
- Release 1.7's testbench cases check that a request raised behind a withdrawn
  access gets exactly one acknowledge, within 8 edges of its raise with the
  core running and 6 to 12 edges after a core reset ends. The bound after a
  core reset rests on reasoning about the two synchronizers, since the
  interface specification gives no timing there, and the upper bounds and the
  count were never seen to fail. Sign-off's draw puts one mutant into the
  withdrawn flag (stuck at 0 in `reg_ack`'s logic), which `reg_reset` catches.
  The faulty copy of `a1-equiv-final-bad` is ECO 2's read-back gate; no faulty
  copy of ECO 3's gates was proved different.
- A1's DRC of the windows that the fix changed takes the kit deck's markers of
  rules that A0 itself breaks in the same clips (M4.S.5 and M5.S.5, the stock
  markers that sign-off's `drc` does not count) as stock: the fix with ECO 3
  adds 24 of them in 171 windows. No marker of a rule that A0 keeps clean in those clips is new.
- No logic cell of A0 is more than 23.4 um from a spare of any kind, a little
  more than the 21 um of a cluster at its bin's centre, because clusters moved
  off a bank stand nearer their bin's edge. Nine of the 68 clusters stand in
  bins that hold no logic after the tree and repair.
- Sign-off's mutant draw on A1's RTL puts no mutant into the rise-only logic.
  Six faulty copies of that logic each fail the testbench, and two fail the
  lockstep run (runs/mutants.rst, section Revision A1). CI runs A1's
  testbench without coverage and mutants, which the release run judges, to
  stay within 20 minutes.
- Release 1.4's control mutant 109 of sign-off's default draw (row 1's bank 0
  also read in every forecast-read cycle of the turnover) changes no port, so
  the testbench cannot catch it. The lockstep run against release 1.2, which
  compares every bank's SRAM accesses, fails on it in 11 of the 12 runs
  (runs/mutants.rst, section The low-power build). Sign-off's draw still
  counts it as a survivor. The other two survivors are release 1.2's, with
  the same proofs.
- Release 1.4 leaves the bank engines' operand and address registers (459
  flops, 0.55 mW of clock pins in release 1.2) on the free clock, because
  they load in every cycle without a write and a gate would change their
  value in idle cycles (runs/power_recovery.rst).

- Release 1.3's mutant 18 of sign-off's default draw (row 2's turnover flag
  inverted in the decode start) survives the testbench at 833 ps, which
  catches it at 1.0 GHz in run `epoch_len`. It starts a decode one cycle
  early in some epochs. The proof `decode_start_rule` of `make
  g1200-mutant-proofs` shows the start rule on the sketch and finds it broken
  by the mutant. Sign-off's draw still counts it as a survivor. Seeds 2 and 3
  leave the same survivors on the grade as on release 1.2, with the same
  answers.
- Release 1.3's global routing ends 16 gcell edges over the adjusted capacity,
  one track each with free tracks on every one, in the channels of row 0's and
  row 2's south bank pairs and under row 1's north pair, where the middle band
  meets them, from the same cause as release 1.1's 12. Detailed routing ends
  with no violation.
- Global routing ends 12 gcell edges over its adjusted capacity, one track
  each, down from 1,800 (runs/routing_hold_closure.rst and
  runs/scan_enable.rst). The router stops there because each edge still has
  free tracks, and detailed routing ends with no violation. The cause is each
  row's 256-bit word buses crossing between the bank tiers where the channels
  meet the middle band; removing it needs another arrangement of the row
  copies.
- Release 1.1 keeps its defect: a bucket that the row hash takes as pure
  although it holds several keys can make a decode report one mixed key again
  and again, with alternating sign, until the decode budget ends (2,659
  reports in the `report-count` bench). Release 1.2 bounds it to two reports
  and sets the alias bit. Two limits remain in release 1.2: keys whose changes
  cancel exactly in one bucket leave it empty, so a key of that set that only
  that bucket could free is not reported, and a mixed key whose other buckets
  hold keys that are never peeled is reported once with the alias bit clear
  (specification, section Empty buckets and the finder's bucket).
- The nine mutants that survived sign-off's three draws (the default draw and
  seeds 2 and 3) are answered outside sign-off: seven by module-level proofs,
  two of them only at the interface, where `rpt_data` is undefined while
  `rpt_valid` is low, and two by the long benches `report-count` and
  `epoch-wrap` (runs/mutants.rst). Sign-off's own draws still count them as
  survivors, and every draw passes its bars. On release 1.2's RTL the same
  draws leave the same survivors, and the proofs and `epoch-wrap` pass on it
  again, but DECODE_REPORTS bit 11 stuck at 0 now has no effect at all: the
  bound of 768 commits keeps the count below 2,048. That rests on the
  specification's argument, which is not proved.
- The scan enable of the `clk_reg` flops of chain 8 (60, and 61 in A1 and the
  compact derivative) is timed by the project's own script only, because
  sign-off would count a `clk_core` budget into them as a crossing of 1 ns
  (runs/scan_enable.rst).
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
  45.2% with nine draws on release 1.0's layout (runs/release_1_1.rst). On
  release 1.2's layout the release run's draw and nine more (seeds 2 to 10)
  found no violation. The ECO's added cells and rerouted nets lie in 354
  windows, and the ten draws covered 273 of them (77.1%) and 46.3% of the die.
  Of the 81 left, 61 lie over a bank, where only the rerouted nets' upper
  wires cross and the draw, which favours windows with many wires, rarely
  goes. Each of the last four draws added three to seven windows, so further
  draws were not run, and those windows stay unchecked
  (runs/release_1_2.rst). On release 1.3's layout the release run's draw and
  two more found no violation and covered 35.1% of the die (52.7% outside the
  banks, 7.1% over them; runs/speed_grade_1200.rst).
- The SRAM timing and power views are typical only. Paths that touch a bank
  carry a 10% derate, and power and drop rest on the SRAM model with the
  specified 4 mW added to each bank, so those figures are estimates.
- Sign-off's power figure leaves out the internal power of the banks' bus
  pins (`wd_in`, `addr_in`), whose Liberty groups sit on the bus. A plain
  reading of the model gives 195 to 260 uW a bank at 1.0 GHz, about 2.1 mW for
  the nine, which the 4 mW added to each bank covers many times over
  (runs/power_release_1_2.rst). In release 1.4 it is 182 to 242 uW a bank,
  about 1.9 mW, so the build's 51.97 mW would read about 53.9 mW with them,
  still under the 55.0 mW goal (runs/power_recovery.rst).
- Release 1.4's step-1 power figures (53.645 mW with the bank gates alone)
  come from a working sign-off run on the layout of commit 3e8052d, which
  `make` no longer builds.

## Release 1.7: withdrawn register requests

Release 1.7 mends the register port in revision A1 and the compact derivative
(functional ECO 3). The port remembers that the access in flight was
withdrawn, and a request that the host raises behind it is acknowledged only
once that request has been carried out (interface specification, section
Register handshake; specification, section Functional ECO 3).

These released configurations keep the defect: release 1.1 (`cactus_hcd`),
release 1.2 (`cactus_hcd_eco1`), release 1.3 (`cactus_hcd_1200`), release 1.4
(`cactus_hcd_lp`) and revision A0 (`cactus_hcd_a0`), whose RTL and layouts are
unchanged, and revision A1 and the compact derivative as released in 1.5
(`3db984d`) and 1.6 (`6b520b8`). Their port raises `reg_ack` at the finish of
any access while `reg_req` is high, so a request raised before a withdrawn
access has finished in the core takes that access's acknowledge and is never
carried out. A write is then lost, or a read returns another register, with no
sign to the host. From release 1.7, A1 and the compact derivative carry
the mend. Their figures are from the release run on commit `b3c618b`
(runs/withdrawn_requests.rst). For a chip team:

- RTL and test. One patch, `a1/reg_port.patch`, adds the flag to
  `hcd_reg_port` in A1's copy, which the compact derivative synthesizes too.
  The testbench's `reg_reset` run now ends with a read and a write withdrawn
  after one and after two `clk_reg` edges, each followed one cycle later by
  another access, with the core running and inside a core reset
  (`a1/tb_withdraw.patch`). It checks the acknowledge timing and every value
  read back, and `make a1-withdraw-bad` shows that it fails on A1's RTL
  without the mend.
- A1 in metal. ECO 3 is made in the same stage as ECO 2 on A0's routed
  database, from one spare flop and five spare gates in clusters 002 and 003
  (`a1/eco3.netlist`); ECO 2 keeps its spares. A0's spare flops all hang on
  the `clk_core` tree, so the flag's flop is moved in metal to the leaf net of
  the port's own `clk_reg` flops and from chain 2 into chain 8. The fix as a
  whole changes 58 nets, adds, removes, moves and resizes no cell, and still
  remakes the masks of M2 to M7 and V1 to V6 only. A1's frozen table excepts
  that one spare from the clock tree, with its reason.
- Compact derivative. A new layout from A1's mended RTL with the same
  floorplan script, pins, grid, spares and tree steps as release 1.6.
- Timing, power and checks: the A1 and compact derivative columns of the
  targets table.

Sign-off on the release run (`make signoff-a1-compact`, the other five
configurations as signed off on `6b520b8`):

```
SIGNOFF PASS cactus_hcd_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS cactus_hcd_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

cactus_hcd_a1, --release (check lines as report.json gives them):
PASS  frozen       7 of 7 items passed   base_layers, clock_tree, ports, pins, pin_order,
                                         outline 0 changes; 0 frozen.except names that
                                         match no change
PASS  slack       36 of 36 items passed  setup +72.4 ps at SS, hold +8.0 ps at FF
PASS  bench       16 of 16 items passed  run/test=reg_reset,seed=4 BENCH PASS
PASS  record      21 of 21 items passed

cactus_hcd_compact, --release:
PASS  frozen       2 of 2 items passed   ports 0 changes, pin_order 0 changes
PASS  slack       36 of 36 items passed  setup +40.4 ps at SS, hold +9.6 ps at FF
PASS  clocks      16 of 16 items passed  slew 26.4 ps, port registers 19.5 ps
PASS  power        4 of 4 items passed   52.09 mW (goal at most 55)
PASS  ir           2 of 2 items passed   0.93% (6.5 mV)
PASS  drc          3 of 3 items passed   0 in 108 of 540 windows
PASS  goals       11 of 11 items passed  die 52,051 um2 (at most 52,114)
```

## Release 1.6: compact derivative in the next chip's slot

Release 1.6 is `cactus_hcd_compact`, revision A1's function laid out in the
slot that the next chip gives each instance: at most 270.2 x 193.0 um and
52,114 um2, a fifth smaller than release 1.1's outline. The RTL, model and
testbench are A1's (the patches in `eco/`, `lp/` and `a1/`), synthesized
whole, so RISE_ONLY is ordinary logic here. Clocks, modes, constraints, port
budgets, pin sides and the order of the pins along each edge are A1's; the
outline, bank places, pin places, grid, spares, tree and wiring are new.
Release 1.7 made the layout again, with the same scripts, from A1's mended
RTL, and the figures below are from its release run on commit `b3c618b`
(runs/withdrawn_requests.rst). Those of release 1.6's layout are in
runs/compact_derivative.rst. For a chip team:

- Outline. The tallest core on the row grid whose die, at W:H 1.4, fits the
  slot: die 270.000 x 192.780 um (52,050.6 um2, ratio 1.4006), core
  265.680 x 188.460 um. The starting utilization that follows is 65.54%
  (A1's cells at scan size and the nine banks), which the floorplan check
  holds in place of the product's 52%.
- Floorplan. The product's arrangement: the rows own the thirds, each a
  mirrored pair in one tier and a single bank in the other. Row 1's north
  pair stands with its channel (136.62 to 166.62 um) over the south gap
  (131.91 to 171.34 um), 16.6 um east of the die centre, so its word buses
  drop straight between the tiers (CD-1). The middle band is 20.4 um between
  the tiers, against 43.4 um in the product. Global placement keeps the cells
  at most 30% dense where the band meets the mouths of the north tier's pin
  edges: the first global route overflowed at the corner of bank 1,0's pin
  edge (51 gcell edges), and with the caps the route stage's global route left
  2 single-track edges (10 in release 1.6's layout), all with free tracks, and
  detailed routing ended with no violation.
- Pins. The descriptor buses have 97 pins a side on M4 at 0.144 um, three
  tracks, bit i entering and leaving at the same height; the south and report
  pins keep A1's order at 0.192 um in the south gap and in the mouth of row
  1's north channel. `clk_core` enters on M5 at x 156.540 um of the south
  edge, in its place in A1's order (CD-2). doc/interface.rst gives the places.
- Grid, spares, tree. The straps keep the product's widths and pitches (M6
  22.9%, M7 16.9% of the tracks blocked); the feed points are the chip's 40 um
  lattice cut to the outline, 35 VDD and 28 VSS, and the configuration lists
  them as the flow writes them (`make compact-power-sources`). A0's spare
  rules give 51 clusters (918 cells); no logic cell is more than 21.9 um from a
  spare of any kind, and the array raises the utilization of the routed block
  from 66.57% to 66.78% (`make compact-spares`). Bank gates, tree and bank
  lead follow the low-power build: the bank clock leads its flops by 11.0 to
  24.8 ps at FF, and the spare flops' clock arrives within the other flops'
  range.
- Timing: setup +40.4 ps at SS, hold +9.6 ps at FF and +27.7 ps at SS, the
  same in both modes; clock slew 26.4 ps, port-register skew 19.5 ps.
- Power on the workload at TT: 52.09 mW, under the 55.0 mW goal; static drop
  0.93%.

<img src="doc/images/cactus_hcd_compact.png" width="403" alt="Routed layout of the compact derivative: nine banks in two tiers, logic coloured by row">

The picture is drawn at release 1.1's scale (`make compact-picture`), so it
shows the smaller outline beside release 1.1's picture above. Section
Release 1.7 gives the sign-off lines.

## Release 1.5: revisions A0 and A1 of the low-power build

Release 1.5 is the chip's tapeout database and its first metal fix. Revision
A0, `cactus_hcd_a0`, is the low-power build's RTL, netlist and constraints,
laid out again with an array of spare cells, so that a later fix remakes only
metal masks. Revision A1, `cactus_hcd_a1`, is functional ECO 2 made in metal
on A0's routed database from those spares: bit 16 of THRESHOLD becomes
RISE_ONLY, and while its copy sampled at the decode start is set, a key whose
change is negative is peeled but neither reported nor counted in
DECODE_REPORTS. Both keep the low-power build's outline, pins, pin order and
feed points, and their abstracts are the low-power build's. Since release
1.7, A1 also carries functional ECO 3 (section Release 1.7). A0's figures are
from the release run on commit `3db984d` (runs/spare_array.rst), and A1's from
the release run on commit `b3c618b` (runs/metal_fix_a1.rst,
runs/withdrawn_requests.rst). For a chip team:

- Spare array. `flow/spares.tcl` runs in the placement stage after global
  placement and puts a cluster of 17 spares and a tie cell into each of the 68
  30 um bins of standard-cell area: two each of INV, BUF, NAND2 and NOR2, one
  each of AND2, OR2, AOI21, OAI21, AOI22, OAI22, XOR2 and XNOR2, and one scan
  flop, 1,224 cells in all. The inputs are tied low and the outputs open; the
  flops hang on the ungated `clk_core` tree and sit in the scan chain of their
  strip. No logic cell is more than 23.4 um from a spare of any kind. The
  array raises the utilization from 52.94% to 53.16% and costs 0.40 mW on the
  workload (0.09 mW in the spare flops' clock pins, 0.31 mW in 60 more tree
  buffers), and the spare flops' clock arrives within the other flops' range
  with the same mean. `make a0-spares` reports the array.
- ECO 2. The RTL change is one patch, `a1/design.patch`, on a copy of the
  low-power build's RTL, with patches for the model and the testbench. The
  gate sits in the commit unit, so a falling key under RISE_ONLY needs no
  report slot. In metal it takes two spare flops and 14 spare gates in five
  clusters (`a1/eco2.netlist`, `flow/eco2.tcl`) and changes 40 nets, and with
  ECO 3 the fix changes 58 nets (1,039 um), adds, removes, moves and resizes
  no cell, and remakes the masks of M2 to M7 and V1 to V6; no layer under M1
  changes (`make a1-masks`). Software must
  clear THRESHOLD bit 16, which earlier builds ignored.
- Timing. A0: setup +72.3 ps at SS and hold +8.0 ps at FF. A1: setup
  +72.4 ps and hold +8.0 ps; the paths of ECO 2 keep at least +200 ps of
  setup at SS and +32 ps of hold at FF, and those of ECO 3 at least +5,270 ps
  and +27.6 ps (`clk_reg`).
- Power on the workload at TT: A0 52.37 mW, A1 52.37 mW, under the 55.0 mW goal.
- Function. The testbench puts rise-only decodes into six of its twelve runs;
  no report of a rise-only decode has a negative change, and such decodes
  report 21 and 17 keys in runs `alias` and `budget`. `make a1-lockstep` runs
  A0's RTL beside A1's on A0's twelve runs, with bit 16 of THRESHOLD writes
  cleared, and finds no difference at any port.

<img src="doc/images/cactus_hcd_a1.png" width="450" alt="Routed layout of revision A1: the spare clusters in blue, the spares that ECOs 2 and 3 use in red">

The picture shows A1's routed layout with the logic in grey, the 68 spare
clusters in blue and the 22 spares that ECOs 2 and 3 took into use in red,
drawn larger than they are. It is drawn by `make a1-picture`. The specification's
sections Spare-cell array of revision A0 and Functional ECO 2 describe both
revisions, and doc/design_review.rst keeps the findings MF-1 to MF-4 of their
review.

## Release 1.4: low-power build at 1.0 GHz

Release 1.4 is the low-power build `cactus_hcd_lp`. It has release 1.2's
function at 1.0 GHz, cycle by cycle at every port, and release 1.2's outline
(301.968 x 215.730 um), pin positions, pin shapes, pin order and feed points,
so the chip floorplan takes it in release 1.2's place. It is a new layout,
made by `make lp` from a synthesis at 1.0 GHz with release 1.2's settings, and
is signed off by `signoff/cactus_hcd_lp.toml`, whose locked limits add a goal
of at most 55.0 mW on the workload at TT. Its figures are from the release run
on commit `eff8a82` (runs/low_power_build.rst, runs/power_recovery.rst). For
a chip team:

- RTL. One patch, `lp/design.patch`, applied after the ECO 1 patches to a copy
  under `build/lp`, adds a clock gate in front of every bank, enabled by the
  bank's chip-enable flop, and in each row a gate on the 346 registers that
  only a decode loads, open during a decode and the cycle after it. Both take
  `scan_en` as test enable, so shift behaves as in release 1.2. A gated bank
  holds its read data between accesses, where the SRAM model reads out X, and
  no port sees either. `make lp-lockstep` runs release 1.2's RTL beside the
  build's on all twelve testbench runs and finds no difference at any port or
  SRAM access.
- Clocks and constraints. Release 1.2's, unchanged
  (`constraints/cactus_hcd_func.sdc` and `_shift.sdc`). Each bank gate drives
  the bank's own clock buffer and hangs three buffers above the nearest leaf of
  the tree, which clocks the banks 13.4 to 21.3 ps ahead of their launching
  flops at FF (release 1.2: 3.8 to 15.8 ps). Every gate's enable has 678 ps or
  more of setup at SS.
- Timing. Setup +75.3 ps at SS and hold +10.2 ps at FF (+28.0 at SS), clock
  slew 30.6 ps, ports within 18.8 ps of the mean clock arrival.
- Power on the workload at TT is 51.97 mW against release 1.2's 69.67 mW. The
  nine banks' clock pins fall from 24.21 to 8.74 mW, because a bank is now
  clocked only in the 36.1% of cycles in which it is accessed, and the gated
  decode registers and the tree under them save 1.65 mW more. 36 mW of the
  figure is still the 4 mW that sign-off adds to each bank. The static drop
  falls from 1.14% to 0.83% (5.8 mV), an estimate like release 1.2's.
- Views. `make lp-views` writes the same set as release 1.1 into
  `build/lp/views`. `make lp-check-abstract` finds the same 340 pins, 557
  shapes and outline as release 1.2's abstract, sign-off's `frozen` check
  holds ports, pins, pin order and outline to release 1.2's final DEF, and
  `make lp-check-handoff-timing` times the views within 0.26 ps of sign-off.
  The netlist, Liberty and SPEF views are the build's own, since its cells and
  tree are new.

<img src="doc/images/cactus_hcd_lp.png" width="450" alt="Routed layout of the low-power build: nine banks in two tiers, logic coloured by row">

The picture shows the build's routed layout, coloured as release 1.1's, with
the banks where release 1.1 has them. It is drawn by `make lp-picture`. The
specification's section Low-power build at 1.0 GHz describes the gates, and
doc/design_review.rst keeps the findings LP-1 to LP-3 of the build's review.

## Release 1.3: speed grade at 1.2 GHz

Release 1.3 is a second grade of the block, with `clk_core` at 1.2 GHz (833
ps). It has the function of release 1.2 and the same ports, outline
(301.968 x 215.730 um), pin positions, pin shapes and pin order as release
1.1, so the chip floorplan takes either grade. It is a new layout, made by
`make g1200` from a synthesis at 833 ps, and is signed off by
`signoff/cactus_hcd_1200.toml`, which includes the locked 1.2 GHz limits.
Its figures are from the release run on commit `7c0fec4`
(runs/release_1_3.rst). For a chip team:

- Clocks. `clk_core` is 833 ps in `func` and 10 ns in `shift`, `clk_reg`
  stays 10 ns, so the register port crosses at about 12:1. Every cycle budget
  stays in core cycles (3-cycle pass-through, one descriptor in two cycles,
  the 8,192-cycle decode), and the port budgets stay absolute (descriptors
  400 ps, reports 550 ps, register port 4.5 ns). The crossings and reset pins
  are bounded at 833 ps. The constraints of each mode are
  `constraints/cactus_hcd_1200_func.sdc` and `_shift.sdc`.
- RTL. None changed: the grade's RTL is release 1.2's, so the ports behave
  exactly as in release 1.2. The grade's own patches in `grade/` change only
  its design file (the 0.833 ns period) and the reset bench's copy.
- Timing. Setup +33.6 ps at SS and hold +9.3 ps at FF (+26.5 at SS), clock
  skew 23.1 ps, ports within 13.2 ps of the mean clock arrival.
- SLVT. 15.0% of the instances (7,534 of 50,201), by synthesis (10.1%) and
  repair, 9 to 29% by unit (`make g1200-slvt-by-unit`), against the 28% limit.
- Power on the workload at TT and 1.2 GHz is 76.1 mW, of which the nine banks
  take 66.8 mW and leakage 1.3 mW, and the static drop is 1.24% (8.7 mV), both
  estimates like those of release 1.1. The power rises by 9.2% for 19.9% more
  clock, because 36 mW of it is the fixed 4 mW that sign-off adds to each
  bank, and the rest scales with the clock (runs/power_release_1_2.rst).
- Views. `make g1200-views` writes the same set as release 1.1 into
  `build/g1200/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per
  corner and SDC per mode. `make g1200-check-abstract` finds the same 340
  pins, 557 shapes and outline as release 1.1's abstract, and `make
  g1200-check-handoff-timing` times the views within 0.59 ps of sign-off.
- Overflow. Global routing ends 16 gcell edges over the adjusted capacity by
  one track each, with free tracks on every one, in the channels where the
  south bank pairs and the centre channel meet the middle band; detailed
  routing ends with no violation.

The testbench of the first release run placed run `limits`' timed register
accesses on a grid of exactly ten core cycles a `clk_reg` cycle, which 833 ps
does not give, so that run failed, and with it coverage, the mutant draws and
two gate-level runs. The testbench now runs `clk_reg` at the whole number of
core cycles nearest 10 ns, twelve at 833 ps (10.008 ns), and all twelve runs
pass at 833 ps.

<img src="doc/images/cactus_hcd_1200.png" width="450" alt="Routed layout of the 1.2 GHz grade: nine banks in two tiers, logic coloured by row">

The picture shows the grade's routed layout, coloured as release 1.1's, with
the banks where release 1.1 has them. It is drawn by `make g1200-picture`.
The run record Speed grade at 1.2 GHz (runs/speed_grade_1200.rst) reads
release 1.2 at 833 ps, gives the grade's worst paths against it and the
deciding runs, and doc/design_review.rst keeps the findings SG-1 to SG-10 of
the grade's two reviews.

## Release 1.2

Release 1.2 is commit `9438fdb` (runs/release_1_2.rst). It is release 1.1
with functional ECO 1, made as a scripted stage on release 1.1's routed
database (runs/functional_eco_1.rst). Release 1.1 stays buildable from the same
commit: `make` rebuilds its routed database unchanged (final DEF SHA-256
bb5233a9...), and the ECO's RTL, testbench, model and proof changes are the
patches in `eco/`, which `make eco1` applies to a copy under `build/eco1`. For
a chip team, it changes the following against release 1.1:

- Reports. A bucket that reads as pure for a mixed key no longer makes the
  decode report that key until its budget. A peel that finds its bucket empty
  writes nothing, and the row that found a key clears its bucket. No key is
  reported more than three times in one decode, a mixed key from one
  false-pure bucket at most twice, and such a decode ends by its end rule. The
  report-count case gave 2,659 reports, a budget stop and STATUS 0x2 in
  release 1.1, and gives one report of each mixed key, STATUS 0x4 and 280
  decode cycles in release 1.2.
- Registers. No register, field, address or reset value changes. STATUS bit 2
  (alias) is now also set by a peel that finds its bucket empty (interface
  specification, section Alias).
- Boundary. Outline, pins, pin shapes and pin order, floorplan, grid and clock
  tree are release 1.1's: sign-off's `frozen` check holds them to release
  1.1's DEF, and `make eco1-check-abstract` finds the same 340 pins with the
  same shapes in both abstracts. The netlist, Liberty and SPEF views change
  with the added logic: 1,092 cells added, 67 removed, none resized or moved,
  and 105 new scan flops, so the chains grow from 8,942 to 9,047 flops with
  the same scan ports. `make eco1-views` writes them into `build/eco1/views`.
- Timing. Setup is +86.7 ps at SS (+88.1) and hold +9.0 ps at FF (+9.0). The
  new path from an SRAM's read data through the 256-input zero test to its
  write enable has 96.6 ps or more.
- Power on the workload at TT is 69.7 mW (69.4), an estimate like 1.1's.

<img src="doc/images/cactus_hcd_eco1.png" width="450" alt="Routed layout of release 1.2: the cells of release 1.1 in grey, the ECO's cells coloured by row">

The picture shows the ECO's layout with release 1.1's cells in grey and the
cells that the ECO added in their unit's colour. Most of them are the zero
tests of each row's three banks, placed beside the row's read-modify-write
logic. It is drawn by `make eco1-picture`.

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
| `make signoff` | all of the above for the seven configurations, then the sign-off command at the release bars, the hand-off check, the own checks and the mutant proofs of each, in two chains side by side |
| `make worst-paths` | the worst paths of the layout with a sign-off run's parasitics (`runs/worst_paths.rst`) |
| `make signoff-record` | a full sign-off run that renews `runs/signoff.csv` |
| `make drc-seed-N`, `make drc-windows` | a further DRC draw, and the share of the die that the draws covered |
| `make epoch-wrap`, `make report-count` | the EPOCH_COUNT wrap bench and the bench of a decode with more than 2,048 reports |
| `make model`, `make mutant-proofs` | the Murphi models of the peel protocol (outside CI) and the module-level mutant proofs |
| `make eco1` | release 1.2: the patched copy under `build/eco1`, its synthesis, the patch and the ECO stage on release 1.1's routed database, and the GDS |
| `make eco1-views`, `make eco1-check-views`, `make eco1-check-abstract` | the ECO's hand-off views under `build/eco1/views`, their read-back, and the abstract against release 1.1's |
| `make eco1-own-checks`, `make eco1-check-handoff-timing` | the own checks and the hand-off timing check on the ECO's layout |
| `make eco1-signoff-function`, `make eco1-signoff-record`, `make eco1-drc-seed-N`, `make eco1-drc-windows` | sign-off of the ECO's configuration: the function checks, a full run that renews its rows of `runs/signoff.csv`, further DRC draws and their coverage of the windows that the ECO changed |
| `make eco1-report-count`, `make eco1-epoch-wrap`, `make eco1-model-test`, `make eco1-model`, `make eco1-mutant-proofs` | the long benches, the reference model's tests, the Murphi models and the module-level mutant proofs on the patched copy |
| `make g1200` | release 1.3: the patched copy under `build/g1200`, synthesis at 833 ps with SLVT beside LVT, every layout stage on release 1.1's outline and pins, the timing ECO stage and the GDS |
| `make g1200-views`, `make g1200-check-views`, `make g1200-check-abstract`, `make g1200-check-floorplan` | the grade's hand-off views under `build/g1200/views`, their read-back, the abstract against release 1.1's and the floorplan check |
| `make g1200-own-checks`, `make g1200-check-handoff-timing`, `make g1200-slvt-by-unit`, `make g1200-worst-paths` | the own checks, the hand-off timing check, the SLVT share by unit and the worst paths of the grade's layout |
| `make g1200-signoff-release`, `make g1200-signoff-record`, `make g1200-signoff-early`, `make g1200-equiv-placed` | sign-off of the grade's configuration at the release bars, a run that renews its rows of `runs/signoff.csv`, the early run on its placed DEF and the proof of its placed netlist |
| `make g1200-report-count`, `make g1200-epoch-wrap`, `make g1200-bench4`, `make g1200-gate-bench`, `make g1200-mutant-proofs` | the long benches at 833 ps, the twelve runs in the four-state simulator and on the routed netlist, and the module-level proofs of the mutants that the grade's draw leaves |
| `make lp` | release 1.4: the patched copy under `build/lp`, synthesis at 1.0 GHz, every layout stage on release 1.1's outline and pins with the bank gates on the tree, the timing ECO stage and the GDS |
| `make lp-views`, `make lp-check-views`, `make lp-check-abstract`, `make lp-check-floorplan`, `make lp-picture` | the build's hand-off views under `build/lp/views`, their read-back, the abstract against release 1.2's, the floorplan check and the picture |
| `make lp-own-checks`, `make lp-check-handoff-timing`, `make lp-bank-clocks` | the own checks, the hand-off timing check, and the lead, SRAM input hold and gate checks of each bank (`LP_BANK_CLOCKS_RECORD`) |
| `make lp-signoff-release`, `make lp-signoff-record`, `make lp-signoff-early`, `make lp-signoff-function`, `make lp-equiv-placed` | sign-off of the build's configuration at the release bars, a run that renews its rows of `runs/signoff.csv`, the early run on its placed DEF, the function checks and the proof of its placed netlist |
| `make lp-lockstep`, `make lp-lockstep-bad`, `make lp-lockstep4` | release 1.2's RTL against the build's on the twelve runs, the same on three faulty copies, which must fail, and the four-state runs |
| `make lp-epoch-wrap`, `make lp-bench4`, `make lp-gate-bench`, `make lp-mutant-proofs`, `make lp-power-breakdown` | the long bench, the twelve runs in the four-state simulator and on the routed netlist, the module-level mutant proofs, and the power breakdown against release 1.2 (`LP_POWER_RECORD`, `LP_STEP1_POWER_RECORD`) |
| `make eco1-frozen-except`, `make eco1-bench4`, `make eco1-gate-bench` | release 1.2's frozen table against its two layouts, and its twelve runs in the four-state simulator and on its routed netlist |
| `make eco1-power-breakdown`, `make g1200-power-breakdown` | the power of release 1.2 and of the grade by bank pin, unit and clock tree, and the banks' activity, from the sign-off folders of a release run (`ECO1_POWER_RECORD`, `G12_POWER_RECORD`) |
| `make a1-equiv-final`, `make a1-equiv-final-bad` | revision A1's final netlist proved equal to its RTL with A1's synthesis stages as hints, and the same job on a faulty copy, which must end on a difference |
| `make a1-withdraw-bad` | release 1.7: the testbench's `reg_reset` run on A1's RTL without the register port mend, which must fail on an acknowledged withdrawn access |
| `make signoff-a1-compact` | the rebuild of `make signoff`, then only revision A1's and the compact derivative's release steps, in three chains |
| `make compact` | release 1.6: the compact derivative from A1's synthesis through every layout stage to the timing ECO stage and GDS, under `build/compact` |
| `make compact-grt-probe` | the global route of the derivative's tree checkpoint without repair, with its congestion map (`scripts/congestion_map.py`) |
| `make compact-views`, `make compact-check-views`, `make compact-check-abstract`, `make compact-check-abstract-bad`, `make compact-check-floorplan`, `make compact-check-floorplan-bad` | the derivative's hand-off views, its abstract against A1's by edge and order, the floorplan check against the slot and A1's pin order, each with a faulty copy that must fail |
| `make compact-own-checks`, `make compact-check-handoff-timing`, `make compact-bank-clocks`, `make compact-spares`, `make compact-spares-bad`, `make compact-power-sources`, `make compact-power-sources-bad` | the own checks, hand-off timing, bank lead, spare report and feed points of the derivative |
| `make compact-signoff-release`, `make compact-signoff-record`, `make compact-signoff-early`, `make compact-equiv-placed`, `make compact-picture` | sign-off of the derivative, the placed netlist's equivalence and the picture at release 1.1's scale |
| `make ci` | the checks run on every landing |

The test command, which CI runs through `.ci/run`, is `make ci`. It runs the
sign-off function checks, the epoch-wrap and report-count benches, the flow through placement,
the equivalence proof of the placed netlist, the early sign-off on the placed
DEF, the floorplan and scan check and the reference model's tests, and for
release 1.2 the function checks of the ECO's configuration (lock, design,
bench, coverage, mutants), the patched report-count bench and the patched
model's tests, and for release 1.3 the grade's flow through placement, the
equivalence proof of its placed netlist, the early sign-off on its placed DEF
and its floorplan check, and for release 1.4 the function checks of its
configuration, the lockstep run against release 1.2, its flow through
placement, the equivalence proof of its placed netlist, the early sign-off
and its floorplan check, A0's placement with its spares, equivalence, early
sign-off, floorplan and spare checks, A1's testbench, lockstep run, model
test, live-bit bench and the `reg_reset` run without the register port mend,
and for release 1.6 the compact derivative's flow
through global placement with its spares from A1's synthesis, the equivalence
proof of its placed netlist, the early sign-off, the floorplan check against
the slot and A1's pin order with its faulty copies, the spare report and the
feed-point check. The steps run in seven lanes side by side, after release
1.1's placement, from which release 1.4 and the derivative take their pins'
places and order. All 41 passed in 21 min 2 s (1,262 s) on a clean clone of
`b3c618b` with an empty HOME, beside the layout builds of the release run.
`build/` should be a link to a folder outside the checkout.

The project needs the machine's sign-off command `signoff`, which judges the
design against `signoff/cactus_hcd.toml` (release 1.1),
`signoff/cactus_hcd_eco1.toml` (release 1.2),
`signoff/cactus_hcd_1200.toml` (release 1.3),
`signoff/cactus_hcd_lp.toml` (release 1.4), `signoff/cactus_hcd_a0.toml` and
`signoff/cactus_hcd_a1.toml` (release 1.5) and
`signoff/cactus_hcd_compact.toml` (release 1.6) and the locked limits that
they include; only its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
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
