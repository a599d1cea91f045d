Post-route ECO with new cells: trial on the first release run
==============================================================

The post-route ECO of the flow (``flow/scripts/eco.tcl``) swaps cells to
SLVT only, which changes no wire. A stage that can add and resize buffers was
tried on a copy of the first release run's routed database (commit df75d78,
``5_2_route.odb``), in the fill session where the flow runs its ECO. It did
not finish, and the flow keeps the SLVT-only ECO.

Steps tried
-----------

A fresh session on the routed database has the global routes:
``grt::have_routes`` returns 1, and 78,123 of 78,125 nets carry guides. The
trial stage extracted in a session of its own, read the parasitics at SS and
FF with ``scan_en`` at 0, took a checksum of every net's wire, swapped
failing setup paths to SLVT, then ran ``global_route -start_incremental``,
``repair_design`` with 20% margins, ``repair_timing -hold`` with the flow's
15 ps margin, a detailed placement with every unchanged cell locked,
``global_route -end_incremental`` and ``detailed_route`` with the flow's
arguments.

.. list-table:: Trial figures in the ECO session, ps (after the repairs: wire-load estimates for new nets)
   :header-rows: 1

   * - figure
     - routed
     - after SLVT swaps
     - after slew repair
     - after hold repair
   * - setup WNS, SS
     - -15.3
     - +6.4
     - +6.4
     - +6.4
   * - hold WNS, SS / FF
     - -0.9 / +6.5
     - -0.9 / +6.5
     - -0.9 / +6.5
     - +25.1 / +15.0
   * - slew misses
     - 27
     - 27
     - 0
     - 0

The repair added 20 buffers on 16 nets for slew and 188 hold buffers. After
``-end_incremental``, 390 nets had no wire (208 new, 182 changed) and every
one had a guide; the other 77,941 nets kept identical wire checksums. The
checksum comparison was seen to fail on a copy with one net's wire removed
and shapes added to another.

Where it stopped
----------------

Detailed routing skipped every net that still had wires, but each of its
first passes visits every tile of the die. Pin access took 10 minutes, and
the first pass ran at about 6 minutes per 10% on 4 threads with a peak of
27.6 GB::

   [INFO DRT-0184] Done with 334779 vertical wires in 10 frboxes and 224377 horizontal wires in 5 frboxes.
       Completing 60% with 617 violations.
       elapsed time = 00:35:53, memory = 26390.68 (MB).

The run was stopped at 60% of the first pass, because the second release run
was about to route beside it and two routers need more memory than the
machine has. At that rate the stage would take about as long as the original
detailed route, so no post-route figures (markers, slack after rerouting,
nets moved by the router) exist. The trial script is not in the repository.

Open
----

A post-route ECO that adds cells stays open. Two ways are left untried: the
repair in the routing session itself before its router state is gone, and
routing only the changed nets in a scratch session with every held net made
special, then splicing their wires back.
