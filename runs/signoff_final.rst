=====================
Sign-off, fourth run
=====================

This run of the whole sign-off (``make signoff-full``, with ``--record``) was
made on commit ec2a3e1, after the port-register buffers went into the clock
tree stage. It is the run that ``runs/signoff.csv`` and the README quote. Its
verdict line and the lines of the checks that carry the main figures::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 40 points of power.sources;
           VSS at the 40 points of power.sources
   PASS  drc          3 of 3 items passed
           note: the deck ran on 137 of the die's 682 windows; --seed draws others
           note: 589529 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the
           cells' pins, and no device was extracted
   SIGNOFF PASS cactus_hcd: 28 passed; not applicable: frozen, antenna, rebuilt,
           levels, faults, record

Figures from its report:

================================  ==============  ==============================
Figure                            Value           Note
================================  ==============  ==============================
Setup slack, func, SS             +73.5 ps        TT +175.0 ps, FF +229.6 ps
Hold slack, FF                    +5.3 ps         SS +15.9 ps, TT +9.6 ps
Setup slack, shift, SS            +804.9 ps       10 ns shift clock
Port skew                         43.0 ps         limit 50 ps
Clock skew, clk_core              114.4 ps
Clock-pin slew at TT              30.2 ps         limit 60 ps
Power, bench workload at TT       69.2 mW         SRAMs 61.9 mW of it
Static IR drop, worst rail        1.09% (7.6 mV)  limit 3%
Router violations                 0
DRC violations                    0               beside the kit's stock markers
Lines and branches covered        100%, 100%
Mutants caught                    28 of 30        17 of 20 in control logic
Placed cells                      52,705          44,641 at synthesis
Cell area                         8,316 um2
Wire length                       644,452 um      M2 to M7
================================  ==============  ==============================

Paths that touch the SRAMs rest on their typical-only timing view with a 10%
derate, and the SRAM power is what its Liberty and the specification's 4 mW
per bank give, so those figures are estimates. The kit has no antenna rules,
so antennas were not judged. The DRC deck ran on a sample of 137 of the 682
windows of the die, as sign-off draws them, so the rest of the die was not
checked by this run.
