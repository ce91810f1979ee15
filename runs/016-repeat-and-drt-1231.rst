016: the same placement again, and a pin without access in the ECO
=================================================================

Run 016 built the block by one ``make signoff`` in a fresh clone at commit a2cc935, which holds run 015's views, with
an empty build folder and the flow's pinned thread counts. Its stage inputs are those of run 015 after its ECO fix
(0f86929). It was meant to repeat run 015's block and pass ``rebuilt`` in one invocation. It stopped after 48 minutes
in the ECO's detailed route:

.. code-block:: text

   [ERROR DRT-1231] Pin u_vz_report/store\[9\]\[24\]$_DFFE_PP_/SI does not have access point
   Error: eco_apply.tcl, 173 DRT-1231

What repeats
------------

With every net's pins in name order (runs/014), runs 015 and 016 now build the same block up to detailed routing. The
logs of detailed placement, the clock tree and global routing match line for line, and the DEF and route guides
written from both global-route databases are identical byte for byte, pin order included.

The detailed router does not repeat. From the same database it assigned different tracks in its first step, and
went on to different routes:

.. code-block:: text

   run 015  [INFO DRT-0186] Done with 30676 vertical wires in 15 frboxes and 52622 horizontal wires in 3 frboxes.
   run 016  [INFO DRT-0186] Done with 30570 vertical wires in 15 frboxes and 52738 horizontal wires in 3 frboxes.

   violations by iteration
   run 015  18,430   1,849   1,045   18   1   1   0
   run 016  18,316   1,826   1,096   35   0

On run 016's wires the ECO's first session found eight hold misses of 0.2 to 7.7 ps and one slew net (307.6 ps),
against eleven and one in run 015. The cause inside the router was not found. The router runs on 12 threads, and
a detailed route on one thread was not tried. A block rebuilt at one
commit therefore differs from the last one in its routes, and its views can differ from the committed ones.

The ECO's stop
--------------

The pin that lost its access belongs to a flop that the ECO did not touch. Commit f684b93 had the ECO take the wires
off the signal nets of every cell within 3 um and one row of a new cell (226 cells), so that they would be routed
again with the changed ones. A second ``make signoff`` in the same build at that commit redid the ECO and stopped
again, after two iterations of the detailed route, on another flop of the same module:

.. code-block:: text

   eco: nets of 226 cells around the new ones routed again
   [INFO DRT-0199]   Number of violations = 648.
   [INFO DRT-0199]   Number of violations = 102.
   [ERROR DRT-1231] Pin u_vz_report/store\[10\]\[2\]$_DFFE_PP_/SE does not have access point

Both flops (x = 188.1 and 195.4 um, y = 65 um) lie 7 to 14 um west and 11 um north of the BUFx24 that drives
net7297, whose 68 loads the ECO's slew edit puts behind a new BUFx12f at that driver. Neither is within 3 um of a new
cell, so the neighbours' wires were not the cause, and commit 9834091 takes the change out again. The ECO database was
not written in either invocation, so where the new buffer ended is not on record. The next step is to reroute the nets
of the pins that the router names, as the error comes, rather than guess them beforehand. Run 016 has no routed
block.
