====
Runs
====

These are the runs that decided something on the way to the current layout.
Timing is in picoseconds at the slow corner (setup) and the fast corner
(hold). Synthesis slack is the synthesis estimate of the layout, and layout
slack is the flow's own figure after extraction unless the note says
otherwise. A dash means that the run did not give the figure or that its log
was not kept.

.. list-table::
   :header-rows: 1
   :widths: 22 14 8 6 7 10 9 12 12

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Synthesis, depth 8
     - synthesis
     - 0 (missed)
     - \-
     - \-
     - \-
     - \-
     - 5,467 (38,666 cells)
     - First synthesis and the peel-queue depth
   * - Synthesis, depth 16
     - synthesis
     - +5
     - \-
     - \-
     - \-
     - \-
     - 5,917 (39,830 cells)
     - First synthesis and the peel-queue depth
   * - Synthesis, depth 32
     - synthesis
     - +1
     - \-
     - \-
     - \-
     - \-
     - 7,037 (45,384 cells)
     - First synthesis and the peel-queue depth
   * - Synthesis at depth 32, full sketch
     - synthesis
     - +1
     - \-
     - \-
     - \-
     - \-
     - 31,665 with the SRAMs (44,650 cells)
     - First synthesis and the peel-queue depth
   * - Layout, north tier unflipped
     - clock tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - North tier orientation and hold buffers
   * - Layout, north tier flipped, first outline
     - routed
     - +47 (a)
     - 0
     - +6.8 (a)
     - \-
     - 0
     - 33,119
     - North tier orientation and hold buffers
   * - Layout after the outline fix
     - routed, GDS
     - +74.68
     - 0
     - +4.32
     - 2,092 (b)
     - 0
     - 33,620
     - Utilization and the outline, SRAM clocks one stage ahead
   * - First full sign-off
     - every check up to ir (c)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 44,355 cells
     - First full sign-off pass
   * - Second full sign-off
     - full sign-off, FAIL on port skew
     - +73.6
     - 0
     - +4.8
     - \-
     - 0
     - 44,355 cells
     - Port registers and clock skew
   * - Third full sign-off, port registers moved up one net
     - full sign-off, FAIL on clock-pin slew
     - +85.9
     - 0
     - +5.9
     - \-
     - 0
     - 44,355 cells
     - Port registers and clock skew
   * - Fourth full sign-off, private buffers for late port registers (ec2a3e1)
     - SIGNOFF PASS
     - +73.5
     - 0
     - +5.3
     - 1,921 (b)
     - 0
     - 8,316 (52,705 placed cells)
     - Sign-off, fourth run
   * - Closure layout: lighter M5, spread placement, early bank clocks,
       chains by clock leaf (9b17733)
     - routed, sign-off of the layout checks (d)
     - +73.4
     - 0
     - +5.7
     - 14 (b)
     - 0
     - 8,106 (49,961 placed cells)
     - Global-route overflow and hold buffers
   * - Fifth full sign-off, closure layout and new testbench cases (5fbfd37)
     - SIGNOFF PASS
     - +73.4
     - 0
     - +5.7
     - 14 (b)
     - 0
     - 8,106 (49,961 placed cells)
     - Sign-off, fifth run
   * - Release 1.0: make signoff from a clean clone, release bars (a13c624)
     - SIGNOFF PASS, own checks pass
     - +73.4
     - 0
     - +5.7
     - 14 (b)
     - 0
     - 8,106 (49,961 placed cells)
     - Release 1.0
   * - Scan enable free in shift, false paths across the clocks (trial layout)
     - sign-off timing checks, FAIL on crossing bounds
     - +70.6
     - 0
     - +7.6
     - \-
     - \-
     - \-
     - Scan enable timed in the shift mode
   * - Layout from the floorplan, clk_core pin on the edge, scan enable hold repair
     - full sign-off stopped after FAIL on slew (e)
     - \-
     - \-
     - \-
     - 15 (b)
     - 0
     - \-
     - Scan enable timed in the shift mode
   * - Sixth full sign-off, scan enable tree repaired for slew (f66f4b4)
     - SIGNOFF PASS
     - +88.1
     - 0
     - +9.0
     - 12 (b)
     - 0
     - 8,066 (49,467 placed cells)
     - Scan enable timed in the shift mode
   * - Release 1.1: make signoff from a clean clone, release bars (c491a8f)
     - SIGNOFF PASS, hand-off check, own checks and proofs pass
     - +88.1
     - 0
     - +9.0
     - 12 (b)
     - 0
     - 8,066 (49,467 placed cells)
     - Release 1.1
   * - ECO 1, first patch: nets matched by value alone (working build)
     - sign-off logic checks, FAIL on equiv, rtl and frozen
     - +62.4 (g)
     - 0
     - +9.2 (g)
     - \-
     - 0
     - \-
     - Functional ECO 1
   * - ECO 1, nets matched by value and fan-in registers (working build)
     - sign-off logic and timing checks
     - +86.7
     - 0
     - +9.0
     - \-
     - 0
     - \-
     - Functional ECO 1
   * - ECO 1, full sign-off with ``--record`` (45d262e)
     - SIGNOFF PASS
     - +86.7
     - 0
     - +9.0
     - \-
     - 0
     - 8,202 (50,492 placed cells)
     - Functional ECO 1
   * - Release 1.2: make signoff from a clean clone, release bars, both
       configurations (9438fdb)
     - SIGNOFF PASS for both, hand-off checks, own checks, proofs and
       epoch-wrap pass
     - +86.7
     - 0
     - +9.0
     - \-
     - 0
     - 8,202 (50,492 placed cells)
     - Release 1.2
   * - Speed grade, synthesis at 833 ps with LVT and SLVT (working build,
       eda056f)
     - synthesis
     - +2
     - \-
     - \-
     - \-
     - \-
     - 31,791 with the SRAMs (45,612 cells, 10.1% SLVT)
     - Speed grade at 1.2 GHz
   * - Speed grade, first layout on release 1.1's outline and pins (working
       build, eda056f)
     - routed, finish FAIL on DPL-0050 (no SLVT fill)
     - +25.7 (h)
     - 0
     - +10.1 (h)
     - 16 (b)
     - 0
     - 8,196
     - Speed grade at 1.2 GHz
   * - Speed grade, finish with the SLVT fill and timing ECO stage (working
       build, eda056f)
     - routed, GDS, ECO stage without change
     - +35.1
     - 0
     - +9.6
     - 16 (b)
     - 0
     - 8,196 (50,201 placed cells)
     - Speed grade at 1.2 GHz
   * - Speed grade, full sign-off of the grade's configuration (g1200-full)
     - sign-off, FAIL on bench, coverage, mutants and gatesim (run limits) and
       record, 24 checks pass
     - +33.6
     - 0
     - +9.3
     - 16 (b)
     - 0
     - 8,196 (50,201 placed cells)
     - Speed grade at 1.2 GHz
   * - Speed grade, sign-off with ``--record`` on the working build, rows of
       ``runs/signoff.csv`` (2101c0f)
     - SIGNOFF OPEN on the four rows of ``tb/pending``, 24 checks pass
     - +33.6
     - 0
     - +9.3
     - 16 (b)
     - 0
     - 8,196 (50,201 placed cells)
     - Speed grade at 1.2 GHz
   * - Release 1.3: make signoff from a clean clone, release bars, all three
       configurations (e2c6509)
     - SIGNOFF PASS for releases 1.1 and 1.2; FAIL for the grade on the four
       pending items, 25 checks pass; hand-off checks, own checks, proofs and
       long benches pass
     - +33.6
     - 0
     - +9.3
     - 16 (b)
     - 0
     - 8,196 (50,201 placed cells)
     - Release 1.3
   * - Speed grade, function checks with the testbench at the grade's clock
       ratio, ``--only`` bench, coverage, mutants (three draws) and gatesim
       (368f703)
     - sign-off checks, all pass; mutant 18 answered by a module proof
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Mutant testing
   * - Release 1.3, second run: make signoff from a clean clone, release bars,
       all three configurations (7c0fec4)
     - SIGNOFF PASS for releases 1.1, 1.2 and the grade; hand-off checks, own
       checks, proofs and long benches pass
     - +33.6
     - 0
     - +9.3
     - 16 (b)
     - 0
     - 8,196 (50,201 placed cells)
     - Release 1.3
   * - Power breakdown of release 1.2 and the grade from the second release
       run's sign-off folders (``make g1200-power-breakdown``)
     - analysis, tables check against the power report
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Power breakdown of release 1.2

   * - Low-power build, step 1: bank gates two stages up (commit 3e8052d)
     - sign-off preview (c2)
     - +39.5
     - 0
     - +8.5
     - \-
     - 0
     - \-
     - Low-power build at 1.0 GHz
   * - Low-power build, step 2: decode gates (commit 6c23048)
     - sign-off at the release bars, record missing
     - +70.5
     - 0
     - +9.7
     - \-
     - 0
     - 8,188 (49,809 placed cells)
     - Low-power build at 1.0 GHz
   * - Low-power build, bank gates three stages up (commit 9a01515), record
       run
     - SIGNOFF PASS
     - +75.3
     - 0
     - +10.2
     - \-
     - 0
     - 8,168 (49,483 placed cells)
     - Low-power build at 1.0 GHz
   * - Release run of release 1.4 on commit eff8a82 (``make signoff``, all
       four configurations)
     - SIGNOFF PASS, four of four
     - +75.3
     - 0
     - +10.2
     - \-
     - 0
     - 8,168 (49,483 placed cells)
     - Low-power build at 1.0 GHz
   * - Power breakdown of the low-power build against release 1.2 (``make
       lp-power-breakdown``)
     - analysis, tables check against the power report
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Power recovery at 1.0 GHz
   * - Revision A0, spare array, record run (layout of commit 8493d0e,
       ``build/signoff/a0-record``)
     - sign-off with ``--record``, all checks
     - +72.3
     - 0
     - +8.0
     - \-
     - 0
     - 8,317 (50,685 placed cells)
     - Spare-cell array of revision A0
   * - Revision A1, ECO 2 in metal, full sign-off of the working layout
       (``build/signoff/a1-full``)
     - sign-off, all checks, record missing
     - +72.3
     - 0
     - +8.0
     - \-
     - 0
     - 8,317 (50,685 placed cells)
     - Metal fix of revision A1
   * - Revision A1, sign-off with ``--record`` of the checks that give the
       main figures (``build/signoff/a1-record``)
     - sign-off, part (lock, design, bench, size, placement, routing, power,
       slack, constrained, exceptions, goals)
     - +72.3
     - 0
     - +8.0
     - \-
     - \-
     - 8,317
     - Metal fix of revision A1
   * - Compact derivative, floorplan 1: the product's arrangement, row 1's
       north pair centred on the south gap (``make compact-grt-probe``)
     - global route (p)
     - +10.1 (p)
     - 0
     - -21.4 (unrepaired)
     - 51 edges, 55 tracks
     - \-
     - 7,721 synthesized (46,143 cells)
     - Compact derivative
   * - Compact derivative, floorplan 2: cells at most 30% dense at row 1's
       tier crossing
     - global route (p)
     - +29.9 (p)
     - 0
     - -6.3 (unrepaired)
     - 6 edges, 6 tracks
     - \-
     - 7,721 synthesized (46,143 cells)
     - Compact derivative
   * - Compact derivative, floorplan 3: the cap at all four north mouths
       (commit 5e79c42)
     - global route (p), then routed
     - +43.7 (p)
     - 0
     - +0.6 (unrepaired)
     - 15 edges, 15 tracks; 10 after repair
     - 0
     - 7,721 synthesized (46,143 cells)
     - Compact derivative
   * - Compact derivative, sign-off with ``--record`` on floorplan 3's layout
       (``build/signoff/compact-record``)
     - sign-off with ``--record``, all checks: SIGNOFF PASS
     - +68.8
     - 0
     - +9.3
     - 10 edges, 10 tracks (route stage)
     - 0
     - 8,321 (51,884 placed cells)
     - Compact derivative
   * - Release run of release 1.6 on commit 6b520b8 (``make signoff``, all
       seven configurations, 13,974 s)
     - SIGNOFF PASS, seven of seven
     - +68.8
     - 0
     - +9.3
     - 10 edges, 10 tracks (route stage)
     - 0
     - 8,321 (51,884 placed cells)
     - Compact derivative
   * - Revision A1 with ECO 3 and the compact derivative on A1's mended
       RTL, first sign-off with ``--record``: the withdrawn requests as a
       thirteenth bench run
     - sign-off, stopped: ``design`` failed (13 runs, at most 12)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Withdrawn register requests
   * - Revision A1, ECOs 2 and 3 in metal on A0, sign-off with ``--record``
       (``build/signoff/a1-record``)
     - sign-off with ``--record``, all checks: SIGNOFF PASS
     - +72.4
     - 0
     - +8.0
     - \-
     - 0
     - 8,317 (50,685 placed cells)
     - Withdrawn register requests
   * - Compact derivative on A1's mended RTL, new layout with floorplan 3,
       sign-off with ``--record`` (``build/signoff/compact-record``)
     - sign-off with ``--record``, all checks: SIGNOFF PASS
     - +40.4
     - 0
     - +9.6
     - 2 edges, 2 tracks (route stage)
     - 0
     - 8,300 (51,429 placed cells)
     - Withdrawn register requests
   * - Release run of release 1.7 on commit b3c618b
       (``make signoff-a1-compact``: every layout rebuilt, A1's and the
       compact derivative's release steps, 8,397 s)
     - SIGNOFF PASS, two of two
     - +40.4
     - 0
     - +9.6
     - 2 edges, 2 tracks (route stage)
     - 0
     - 8,300 (51,429 placed cells)
     - Withdrawn register requests

Notes on the table:

(a) From a sign-off preview on that routed layout (slack, clocks, routing and
electrical checks only). The flow's own figures for a later layout on the
same outline were +35.41 ps setup and +6.10 ps hold.

(b) Tracks over the global router's adjusted capacity after the repair on
global routes, as the flow's route log gives them. The fourth run's layout had
1,921 tracks over on 1,800 gcell edges (4,612 on 4,472 at the first route),
mostly in the bank channels and the centre of the middle band, and all with
free tracks left. Global routing was therefore not free of overflow when
detailed routing started, against the team's rule. The closure layout has 14
tracks on 14 edges (run record Global-route overflow and hold buffers).
Detailed routing ended with 0 violations in both. The DRC column counts the
router's violations, since the deck was not run outside sign-off.

(c) The layout was rebuilt part-way through this run, so its later checks
did not all see one layout. Every check that it reached passed except the
pending rows and the two open items in its record. It gave 69.3 mW of power
and a static drop of 1.58% on VDD. Its log ends after the drop check, with
no DRC line and no verdict.

(d) ``signoff run --only`` with every layout and timing check except drc;
all passed. The overflow is in tracks, on 14 gcell edges, each one track
over.

The hold-buffer counts that decided the bank orientation (9,560 unflipped,
1,900 flipped) are given in that record. The area of the first three
synthesis rows is cell area without the SRAMs.

(e) The scan enable tree had 22 pins over the 320 ps slew limit at SS. The run
was stopped at that result, before DRC and the mutants, and the layout was
rebuilt from the clock tree.

(g) The ECO stage's own extraction after detailed routing. The ECO keeps
release 1.1's global routes outside the touched nets, so no overflow figure of
its own is given.

(h) The routing stage's own figures, with parasitics estimated from global
routing. The finish of that layout stopped on the fill, and the layout was
built again from the floorplan with the SLVT fill. Only the rebuild's logs
were kept, so the figures are those of its routing stage. The fill list is
read by the finish and ECO stages alone. The speed grade's rows time
``clk_core`` at 833 ps.

(c2) The flow's own figures after its timing ECO stage; sign-off ran
``frozen``, ``electrical``, ``slack``, ``power``, ``clocks`` and ``ir`` only,
all passed, with power 53.645 mW and a static drop of 0.862%. The other
low-power rows give sign-off's slack.

(p) The global-route probe's figures (``make compact-grt-probe``): the flow's
layers and adjustments on the tree checkpoint, without the route stage's
repair, so setup is on global-route parasitics and hold is not yet repaired.
Overflow counts the gcell edges left over their adjusted capacity; every one
had free tracks. Area is the synthesized cell area at scan size. The routed
layout's figures are in the record run's row.
