ECO rounds on the routed layout
===============================

The fourth full sign-off (commit 8e52e9f) left four timing and electrical
misses on the routed layout besides the unclosed route itself: setup at ss
(-0.004 ns, one endpoint), clock slew at tt (20 register clock pins over
150 ps), data slew at ss (154 pins over 1 ns) and capacitance (six pins, the
worst the hold buffer hold75335 at 170 fF). Repair on the global routes had
met all of them. The detailed route detours round the overflow, and only the
extracted wires show what that costs. These runs built the ECO stage that
repairs on the extracted wires (``flow/extract.tcl``, ``flow/eco.tcl``), and
judged each step with ``signoff run --only slack,clocks,electrical``, each in
an output folder of its own. Every run used the netlist of 40,583 cells, the
placement of 8e52e9f (the placed DEF was the same to the byte) and 8 threads.

Cause
-----

Three things kept the flow's own repair from seeing these misses:

* Repair estimates wires from placement or global routes. A dout pin whose
  repeater lies 92 um away reads 30 fF once the wire has detoured over
  128 um.
* scan_en and scan_mode are held constant in both modes, and repair passes
  over constant nets, so the scan enable tree was never repaired. 105 of the
  slew misses at ss were SCE pins of that tree.
* The clock tree's leaf nets were built for 0.16 ns of slew at the slow
  corner. Their routed detours took 20 register clock pins over 0.15 ns at the
  typical corner, which no stage of the flow loads.

The router's own extractor keeps no parasitics of a layout with shorts, so
extraction runs in OpenROAD from the DEF (``tools/README.rst``), and the
router reads the SPEF files.

Steps and figures
-----------------

Each step kept what the ones before it added:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at ss (ns)
     - Hold (ns)
     - Clock slew at tt
     - Data slew at ss
     - Capacitance
   * - Before (fourth sign-off)
     - -0.004, 1 endpoint
     - +0.047
     - 20 pins, 172.8 ps
     - 154 pins, 4.169 ns
     - 6 pins, 170 fF
   * - One round: repair on the extracted wires, clock drivers sized
     - +0.007
     - +0.041
     - 5 pins, 191.4 ps
     - 121 pins, 1.324 ns
     - met
   * - Scan controls freed for slew repair
     - +0.013
     - +0.045
     - 5 pins, 190.9 ps
     - 5 pins, 1.335 ns
     - met
   * - Drivers of data pins over 0.9 ns sized, two rounds
     - -0.023, 2 endpoints
     - +0.046
     - 1 pin, 150.4 ps
     - met
     - met
   * - Three rounds, setup repair allowed more area
     - -0.009, 1 endpoint
     - +0.054
     - 10 pins, 164.4 ps
     - met
     - met
   * - Tree builder bounds the register clock pins' slew
     - +0.114
     - +0.021
     - met
     - met
     - 1 pin, 30.14 fF (u_fac2 dout0[11])
   * - Loads of SRAM read-data pins over 0.9 of their limit moved beside the
       pins (not kept)
     - -0.117, 1 endpoint
     - not judged
     - met
     - met
     - met
   * - Repair margins of 20% in place of 10% (not kept)
     - +0.030
     - +0.007
     - met
     - met
     - 3 pins, 33.09 fF (u_evb dout0[23])

Each ECO round reroutes only the nets whose pins, cells or places changed
(265, 68 and 51 nets in the three rounds of the last kept run), but those
nets detour round the same overflow as before, so each round breaks a few
limits that the one before had met. Over the three rounds the data pins over
0.9 ns at ss fell from 62 to 0, and the register clock pins over 0.14 ns at tt
from 14 to 0, as the ECO itself reads them.
The capacitance miss that is left is a dout pin whose net the last round routed
again. The larger repair margins changed more nets and left three such pins,
so they were not kept. Moving the one load of each such pin beside the pin
met the load limit, but the channel beside the pins has no free site, and
legalization put the loads 77 to 93 um away, so the read path of u_fac2
dout0[12] then missed setup by 0.117 ns. That step was not kept either.

The bound on the clock pins' slew changed the tree: 1,724 clock buffers in
place of 1,217, a largest slew at a register of 166 ps in place of 198 ps, and
a skew of 291 ps in place of 118 ps, within the tree builder's allowance for
what routing adds. Setup on the global routes after repair improved from
-0.75 to -0.50 ns, and setup at sign-off from -0.009 to +0.114 ns. Hold at
sign-off fell from +0.054 to +0.021 ns, still met.

Not checked
-----------

The partial sign-off runs judged slack, clocks and electrical only. Power,
the manufacturability rules, DRC, LVS and the own checks on the final layout
are in the fifth full sign-off. The router's violations stay as they were
(297,439 after the last ECO round, 296,493 after detailed routing with the new
tree, against 294,262 in the fourth sign-off), since the ECO does not cure the
overflow.
