Release
=======

A release of KYANITE-SUE is one commit of this repository and the hand-off
views that ``make`` builds from a clean checkout of it. This page is the
draft of release 1.0. Its figures are those of the build of commit 67ae0ea,
the best routed database so far, and are marked as such. The release commit
and its own build will replace them.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Content
   * - Commit
     - The tagged commit of this repository (draft: 67ae0ea)
   * - GDS
     - ``kyanite_sue.gds``, the routed layout with the cells' and SRAMs'
       layouts
   * - Abstract
     - ``kyanite_sue.lef``
   * - Timing views
     - ``kyanite_sue_CORNER.lib`` and ``kyanite_sue_CORNER.spef`` for
       ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - Constraints
     - ``kyanite_sue_func.sdc`` and ``kyanite_sue_shift.sdc``
   * - Netlist
     - ``kyanite_sue.v``, with the scan chains
   * - Manufacturability-rule report
     - ``kyanite_sue_manufacturability.rpt``
   * - Sign-off record
     - ``build/signoff/kyanite_sue/report.json`` and the run record of the
       release's ``make signoff``
   * - Integration notes
     - The integration document, with its figures renewed on the release
       build

Rebuilding
----------

You rebuild a release from a clean checkout of its commit with one command,
which runs every stage to the GDS, the full sign-off and the project's own
checks, then writes the views, loads each of them as the chip would, and
measures the clock insertion:

.. code-block:: sh

   make signoff views views-check views-check-faults clock-insertion pin-table

It needs the installed tools that the README lists and ``$PDK_ROOT``. Every
output goes under ``build/``, and ``make pin-table`` rewrites the pin table of
the integration document from the new abstract, to be committed with the
release.

Verdict
-------

The release is signed off only when ``make signoff`` gives SIGNOFF PASS and
the own checks and ``make views-check`` pass on the same build. The draft is
not signed off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Draft (67ae0ea)
     - Source
   * - Sign-off verdict
     - SIGNOFF OPEN, 26 checks passed; open: routing, antenna, drc, lvs,
       electrical
     - ``make signoff``, run record "Fifth and sixth full sign-off"
   * - Own checks
     - 3 passed, 1 failed (manufacturability rules)
     - same run
   * - Setup and hold, every mode and corner
     - +0.114 ns at ss, +0.021 ns at ff
     - sign-off slack, and the views' layout timing
   * - Manufacturability rules
     - 1,399 exceptions: 377 clock trunk, 0 padding, 1,022 reserved track
     - ``make views`` (the rule report)
   * - View loading checks
     - 1 of 3 passed: netlist equivalence passes; abstract fails on the
       keep-out and the reserved tracks; timing models fail against the
       layout
     - ``make views-check``, run record "Hand-off views"
   * - Damaged views
     - every check fails on its damaged copy
     - ``make views-check-faults``, same run record

Known weaknesses
----------------

- The route does not close (global routing at 117% of the met1 to met4
  capacity, 34,066 router markers, 51,040 DRC results), so routing, DRC, LVS
  and antenna checks judge unfinished wiring.
- 21 nets run met4 wires into the PLL keep-out, and 233 of the 652 reserved
  met4 tracks carry block metal within their strips. The abstract shows both
  truthfully, and the chip loses those stretches of track.
- The timing models carry no on-chip variation and their output arcs differ
  from the layout by up to 0.30 ns, so the boundary must be timed flat on the
  netlist, SPEF and SDC.
- The timing models hold func mode only.
- One SRAM read-data pin (u_fac2 dout0[11]) drives 30.14 fF against its
  27.56 fF limit.
- Every SRAM figure rests on the kit's typical-only SRAM views and is an
  estimate.

Open items
----------

- Close the route, which needs the floorplan change that the review table
  holds open, then rebuild and renew every figure here.
- Write timing models that carry the derates, or an early and a late model
  per corner, and bring the output arcs to the layout's timing.
- Write a shift-mode timing model, or state that the chip times shift flat.
- Tag the release commit and replace "draft" and 67ae0ea throughout.
