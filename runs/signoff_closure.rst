====================
Sign-off, fifth run
====================

This run of the whole sign-off (``make signoff-record``) was made on commit
5fbfd37, the closure layout of commit 9b17733 with the testbench of commit
fd73bed. It renewed ``runs/signoff.csv``, which the release run is compared
against. Its verdict line and the lines of the checks that carry the main
figures::

   PASS  bench        16 of 16 items passed, 475 s
   PASS  coverage     3 of 3 items passed, 242 s
   PASS  mutants      2 of 2 items passed, 1902 s
   PASS  slack        36 of 36 items passed, 260 s
   PASS  clocks       16 of 16 items passed, 692 s
   PASS  routing      6 of 6 items passed, 1033 s
   PASS  ir           2 of 2 items passed, 1181 s
   PASS  gatesim      24 of 24 items passed, 1654 s
   PASS  drc          3 of 3 items passed, 1798 s
           note: the deck ran on 137 of the die's 682 windows; --seed draws others
           note: 150250 markers lie in 9 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 279 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS cactus_hcd: 28 passed; not applicable: frozen, antenna, rebuilt,
           levels, faults, record

The run took 32 minutes at ``-j 8``. The mutant draw caught 30 of 30 over all
logic and 18 of 20 in control logic. Against the fourth run (commit ec2a3e1)
the main figures moved as follows, and the record now holds the new ones:

======================== ============ ============
Figure                   Fourth run   Fifth run
======================== ============ ============
setup slack (SS, func)   +73.5 ps     +73.4 ps
setup slack (SS, shift)  +804.9 ps    +812.2 ps
hold slack (FF)          +5.3 ps      +5.7 ps
port skew                43.0 ps      13.3 ps
clock skew               114 ps       23 ps
clock slew               30.2 ps      22.8 ps
cell area                8,316 um2    8,106 um2
placed cells             52,705       49,961
wire length              644,452 um   671,328 um
power (TT, workload)     69.23 mW     69.44 mW
static drop              1.09%        1.13%
======================== ============ ============

The goals check now holds the outline to the frozen 65,150 um2 and the cell
count to the planned size; both pass (65,143.6 um2, 44,641 cells).
