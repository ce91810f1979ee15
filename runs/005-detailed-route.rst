005: first detailed route (not finished)
========================================

Detailed routing of run 004's database on M2 to M7 with 8 threads converged slowly.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 15314 violations.
   [INFO DRT-0199]   Number of violations = 23614.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 30% with 17747 violations.

The first iteration took about 30 minutes and left 23,614 violations, mostly on M2 (end-of-line keep-outs 7,477,
rechecks 4,994, shorts 1,653). The second was at 17,747 after 14 minutes when the run was stopped with the session.
The likely cause is M2 crowding from the 10,000 hold buffers on the scan hops, packed into the middle of the core.
Two changes follow: a smaller hold margin or a delay cell on the QN-to-SI hops, in place of chains of BUFx2, and
spreading each channel's logic over its own region so that the ends of the core carry their share of the wiring.

No routed database, GDS, DRC count or post-route timing exists yet, so the whole sign-off run has not been made.
