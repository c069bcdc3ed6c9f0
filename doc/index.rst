==========
Cactus-HCD
==========

Cactus-HCD is the heavy-change detection sketch of the network-monitoring chip.
It counts destination /24 prefixes from a descriptor stream into three hashed
rows and reports the prefixes whose count changed by more than a threshold
between two epochs. Its documents are:

* `Cactus-HCD specification <specification.html>`_, the design with its
  floorplan, clocking, timing plan and verification plan
* `Cactus-HCD interface <interface.html>`_, what is seen at the ports and
  registers
* `Cactus-HCD integration notes <integration.html>`_, what the chip provides
  and receives
* `Cactus-HCD design review <design_review.html>`_, the findings against the
  plan and their fixes
* `Cactus-HCD models <models.html>`_, the reference model and the Murphi models
  of the peel protocol, with what they found
* `Cactus-HCD own checks <own_checks.html>`_, the checks that the project runs
  beside sign-off

The pages build with docutils (``python3 -m docutils NAME.rst NAME.html``).
