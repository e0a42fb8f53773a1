synth-01: first full-size synthesis
===================================

Run of ``make ci`` on a clean clone of commit e6a731c (the ``synth`` stage
of ``make ci-place``): Yosys at the WC corner with LVT and SLVT cells, the
clock at 943 ps, ``CONTEXTS`` 256.

.. code-block:: text

   vt: synth: 31992 cells, LVT 28128, SLVT 3864 (12.1%), other 0
   Chip area for module '\mojarra_dce': 12903.649120

The specification plans about 46,000 instances and lets ``CONTEXTS`` run
from 192 to 256 to come nearest that figure. At the largest size, 256, the
netlist has 32,005 cells including the 13 macros, so 256 still falls short.
``CONTEXTS`` stays at 256 and nothing was added or removed to reach the
planned size. The locked cell limit is 92,000, twice the plan, and the
synthesized netlist is far inside the 1.5 times that the size check allows.

Of the standard cells 12.1% are SLVT at synthesis, against the limit of 25%.
About 6,200 flip-flops are swapped for scan flip-flops after the floorplan.
