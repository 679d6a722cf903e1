Reset trees
===========

Three resets fan out across the block. The core reset leaves the
synchronizer u_rst_core through its scan bypass multiplexer and reaches
1,298 pins, the asynchronous resets of the ingress, lane, weight unit,
sequencer and formatter registers and a few data pins. The host reset leaves
u_rst_host the same way and reaches 10 pins of the result reader. The reset
that clears both domains at once (both ports low) comes from a gate on the
two ports and clears the 44 flops of the synchronizers and the result FIFO's
packet counters.

Repair had built the core reset as a chain. In the clean build of commit
67ae0ea, placement repair left 117 repeaters on it, 19 of them in a row, and
in the routed layout 36 buffers stood in a row behind the multiplexer, with
10.05 ns from its output to the latest pin at ss. The sign-off met recovery
there by 0.33 ns. Every repair stage had added to the
chain where a slew or load limit failed, and none looked at the whole net.

The tree
--------

``flow/reset_tree.tcl`` runs in the placement stage after ``repair_design``
and before setup repair. For each synchronizer it finds the last stage (the
flop whose data comes from the other flop of the same instance) and follows
its output to the bypass multiplexer, whose output net is the root. The reset
that clears both is found as the one net behind the synchronizers' own reset
pins. No cell is named. The script then takes the repeaters off the net,
checks that no sink sees the reset inverted, and builds the tree from the
sinks' places:

* The sinks are split at the median of the longer side until each group holds
  at most 24 pins within 300 um (width plus height). Each group gets a
  ``buf_6`` at its centre.
* The buffers of each level are grouped again, at most 6 to a group, under a
  ``buf_8`` at the group's centre, until one level holds six or fewer. A
  ``buf_16`` at their centre then drives that level.
* No buffer drives a pin more than 350 um away. A longer edge gets ``buf_8``
  repeaters every 350 um, and so does the way from the root buffer to the
  multiplexer.

The reach keeps each net at about half of the 1 ns slew limit on placed
wires. A ``buf_8`` gave 0.45 ns at ss over 450 um, and 0.96 ns over 860 um,
in the first try without repeaters.

Later repair would buffer these nets again as a chain, so the script marks
every net of each tree with OpenROAD's ``set_dont_touch``, which the database
keeps as the net's do-not-touch flag. ``repair_design``, ``repair_timing``
and the tree builder leave such nets as they are, in every later stage. The
buffers are not marked, so repair and the ECO rounds can still size them. A
marked cell cannot be resized, and the ECO's sizing would stop with an error
on one.

Results
-------

The figures come from the timing report of each database: the worst
recovery and removal slack at ss and at ff over each tree's asynchronous
pins, in the functional mode. Insertion is the delay at ss from
the multiplexer's output (the gate's, for the reset of both) to the sinks,
earliest to latest. The chain is that of the clean build of 67ae0ea, the
tree that of ``make eco`` in this worktree with
``BUILD=/var/cache/kyanite/cells/build THREADS=4``. Placed and clock tree
figures use placement wires. The routed slacks are the sign-off's, from
``signoff run signoff/kyanite_sue.toml --only slack`` on each final layout
(``14_eco``), and the routed insertion comes from the second ECO round's
extraction (``13_eco``), whose slacks agree with the sign-off's within 2 ps.

.. list-table::
   :header-rows: 1

   * - Core reset
     - Buffers, cells in the deepest path
     - Insertion at ss (ns)
     - Recovery at ss, ff (ns)
     - Removal at ss, ff (ns)
   * - Placement, chain
     - 117, 19
     - 0.49 to 6.73
     - +4.47, +9.26
     - +0.81, +0.28
   * - Placement, tree
     - 201, 12
     - 3.98 to 5.86
     - +5.57, +9.65
     - +4.19, +1.53
   * - Clock trees, chain
     - 103, 12
     - 0.56 to 5.77
     - +5.24, +9.49
     - +0.66, +0.22
   * - Clock trees, tree
     - 201, 12
     - 3.99 to 5.87
     - +5.34, +9.58
     - +3.91, +1.42
   * - Routed, chain
     - 184, 36
     - 0.46 to 10.06
     - +0.33, +7.98
     - +0.63, +0.18
   * - Routed, tree
     - 201, 12
     - 4.26 to 7.08
     - +4.06, +9.50
     - +4.12, +1.28

.. list-table::
   :header-rows: 1

   * - Routed, other resets
     - Buffers, cells in the deepest path
     - Insertion at ss (ns)
     - Recovery at ss, ff (ns)
     - Removal at ss, ff (ns)
   * - Host, before
     - 0, 0
     - 0.01 to 0.03
     - +18.18, +18.97
     - +0.38, +0.12
   * - Host, tree
     - 1, 1
     - 0.38 to 0.42
     - +18.12, +18.97
     - +0.72, +0.21
   * - Both, before
     - 3, 2
     - 0.00 to 0.96
     - +4.60, +9.66
     - not timed
   * - Both, tree
     - 5, 2
     - 1.15 to 1.26
     - +4.12, +9.53
     - not timed

The core tree has five levels of grouped buffers (124, 32, 16 and 5 buffers
and the root) and 23 repeaters on its long edges, which gives 12 cells in
the deepest path. The host reset gets one leaf buffer, and the reset of both
four leaves under a root. The removal check of the reset of both is not
timed, because the constraints bound that reset from its ports by a maximum
delay of one core cycle and take its hold relation out. Its recovery figure
is the slack against that bound, which the tree's extra 0.3 ns of insertion
lowers a little.

The routed recovery margin of the core reset rises from 0.33 to 4.06 ns at
ss. Its removal margin at ff rises from 0.18 to 1.28 ns, because no sink
hangs near the head of a chain any more. Routing stretched the chain's
latest path from 6.7 ns to 10.1 ns, as repair added to it at every stage,
while the held tree grew by 1.2 ns with its wires. The spread of insertion
delay falls from 9.6 to 2.8 ns.

The tree replaces 117 repeaters with 201 buffers at placement, yet the
placed layout holds 8 cells fewer than the clean build (53,920 against
53,928, setup +1.24 ns against +1.20 ns), since repair's own choices shift
with the netlist. Behind the clock trees it holds 90 fewer (55,258, setup
+1.02 ns, hold +0.10 ns). The global routing stage of this build then added
3,651 cells against the clean build's 2,167, since its setup repair rebuilt
cones of logic (4,854 cells added), as it did in four of the eight trial
builds of the cell accounting, and ended at -1.02 ns of setup (clean build
-0.50 ns). The third ECO round read -1.64 ns before its repair, on a lane
operand path through the repeaters of a detoured route (``u_fac0.dout0[1]``
to ``u_mac_array.lanes[7].u_lane.multiplier[1]``). No reset net lies on the
failing paths, so the spread between repair runs on the unclosed route is
the likely cause, but one build cannot show it. The sign-off's timing of this
layout fails setup at ss by 1.83 ns on 52 endpoints (41 behind
``u_seq.fitted_detector``, the path that the clean build met by 0.114 ns,
and 11 SRAM read paths) and meets hold by 0.007 ns.

Not checked
-----------

The router's own repair against crosstalk reports the tree's nets as nets
that neighbours could disturb, and cannot buffer them (9 nets at placement,
51 at global routing, 32 in the first ECO round). No limit asks for that
repair (``runs/cell_accounting.rst``).

Repair sized some tree buffers down where the reset pins had slack to give
(leaf buffers down to ``clkbuf_1`` after global routing), so the tree keeps
less slew margin than it was built with. On the sign-off's extraction of the
final layout its worst pin reads 0.75 ns at ss, and the sign-off's slew check
(``signoff run signoff/kyanite_sue.toml --only electrical``) lists none of its
pins among the 4 over 1 ns. Antenna repair put no diode on a held net, and 6
of the 982 nets in the router's antenna report of the final layout are tree
nets. The route does not close, so neither figure judges a finished layout,
and the antenna, routing and other checks of the sign-off did not run.

The shift mode holds both resets high, so its timing has no recovery or
removal check of the trees. Only one placement was tried, and the tree's
shape (24 pins and 300 um to a leaf, 6 buffers to a branch, 350 um of reach)
was set from the placed slews of two trials, not swept.

Inverted resets
---------------

On the revised data paths (commit e571eb8 and after) synthesis drives the core
reset's flops through one inverter behind the synchronizer's bypass
multiplexer, and the first script stopped there:

.. code-block:: text

   reset tree: u_mac_array.lanes\[7\].u_lane.acc\[22\]$_DFF_PP0_/RESET_B sees _10255_ inverted

Each tree now stops at an inverter, which becomes one of its loads, and the
inverted reset behind it gets a tree of its own (commit fcbfcc9). On the
placed design of the checkout's own build of that commit:

.. code-block:: text

   reset tree: core (_10255_), 1 sinks behind 0 repeaters, 0 deep
   reset tree: core_inverted0 (_10256_), 1326 sinks behind 112 repeaters, 22 deep
   reset tree: core_inverted0 built, 166 buffers, 13 deep, 1326 sinks, nets held from repair
   reset tree: core  slow insertion 3.381 to 5.590 ns, recovery 5.667, removal 3.782, on 1325 pins
   reset tree: core  fast insertion 1.285 to 2.144 ns, recovery 9.696, removal 1.393, on 1325 pins

The repair's chain in front of the tree was 22 deep; the tree is 13 deep.
These are placed figures, before the clock trees and routing.
