Runs
====

One row per run of the flow that decided something, newest last. Slack is at SS with 5% OCV and the specification's
uncertainty; before the clock tree the clocks are ideal. Area is the standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk_syn (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 001
     - 6c086f1
     - synthesis
     -
     -
     -
     -
     -
     - 10,441
     - `001-first-synthesis.rst`
   * - 002
     - 6c086f1
     - detailed placement
     - +126.7
     - 0
     - not run
     - 0
     - not run
     - 10,374
     - `002-trial-placement.rst`
   * - 003
     - dcbd103
     - global placement
     - +138.7
     - 0
     - not run
     - 0
     - not run
     - 10,375
     - `002-trial-placement.rst`
   * - 004
     - 0936f18, before its two script fixes
     - clock tree, global route
     - +71.9
     - 0
     - +13.8 (FF)
     - 0
     - not run
     - 4.3% over run 003
     - `004-clock-tree-and-global-route.rst`
   * - 005
     - 0936f18, before its two script fixes
     - detailed route, stopped in its second iteration
     - not measured
     - not measured
     - not measured
     -
     - 23,614 after the first iteration
     -
     - `005-detailed-route.rst`
   * - 006
     - 0936f18, density 0.54
     - global placement (experiment)
     - -1.6
     - -2.2
     - not run
     - 0
     - not run
     - 10,362
     - `006-placement-density.rst`
   * - 007
     - 37733b3
     - detailed route, 40 iterations scheduled, stopped at the 20th
     - +12.5 at global route
     - 0
     - +10.0 (FF) at global route
     - 0
     - about 1,550 from the 8th iteration on, all at the coefficient memories' pins
     - 11,022
     - `007-hold-and-pin-access.rst`
   * - 008
     - 54aae60
     - GDS, whole sign-off in both modes
     - met (signoff slack)
     - 0
     - -1.1 (FF), one endpoint
     - 0
     - 0 after detailed route
     - 11,010
     - `008-first-routed-block.rst`
   * - 009
     - e188cc0, on run 008's databases
     - experiments: clock balance at global route, ECO on the routed database, channel regions at placement
     - +28.4 at global route; +48.5 with regions (ideal clocks)
     - 0
     - +23.8 (SS) at global route
     - 0
     - not run
     - not measured
     - `009-clock-balance-eco-regions.rst`
   * - 010
     - 4697d73
     - release: GDS, views, whole sign-off SIGNOFF PASS
     - +27.9 (signoff slack)
     - 0
     - +2.8 (FF)
     - 0
     - 0 after detailed route and after the ECO
     - 11,015
     - `010-release.rst`
   * - 011
     - bc8495c
     - GDS, whole sign-off, one ``make signoff`` from an empty build folder (88 min); SIGNOFF FAIL
     - +31.1 (signoff slack)
     - 0
     - -4.6 (FF), after the ECO
     - 0
     - 0 after detailed route and after the ECO
     - 10,854
     - `011-one-invocation.rst`
   * - 012
     - 433f9d7
     - GDS, whole sign-off, one ``make signoff`` from an empty build folder (92 min); SIGNOFF FAIL on the committed
       views, clk_syn insertion 352.0 ps
     - +39.4 (signoff slack)
     - 0
     - +2.9 (FF)
     - 0
     - 0 after detailed route and after the ECO
     - 10,852
     - `012-eco-fix.rst`
   * - 013
     - 5e2c1cd
     - GDS, whole sign-off, one ``make signoff`` from an empty build folder (73 min); SIGNOFF FAIL on slew after
       the ECO, the committed views and the recorded setup slack; clk_syn insertion 320.2 ps. A second invocation
       at e4131f3 redid the ECO: slew met, only the committed views and the record fail
     - +48.0 (signoff slack)
     - 0
     - +3.5 (FF)
     - 0
     - 0 after detailed route and after the ECO
     - 10,840
     - `013-gates-at-their-registers.rst`
   * - 014
     - 2d54174
     - GDS, whole sign-off, one ``make signoff`` from an empty build folder, stopped by a signal in the ECO's
       detailed route and taken on from the ECO's last session by a second invocation at the same commit; SIGNOFF
       FAIL on the committed views alone. Runs 013 and 014 part after the placement repair, which lists some nets'
       pins in another order
     - +40.8 (signoff slack)
     - 0
     - +2.7 (FF)
     - 0
     - 0 after detailed route and after the ECO
     - 10,840
     - `014-net-order.rst`
   * - 015
     - beae5d6
     - GDS, whole sign-off, one ``make signoff`` from an empty build folder (85 min); SIGNOFF FAIL on slew at an ECO
       delay cell 95 um of wire from its memory pin, and on the committed views. A second invocation at 0f86929 redid
       the ECO: only the committed views fail, and they were replaced by this block's (a2cc935)
     - +42.0 (signoff slack)
     - 0
     - +2.5 (FF)
     - 0
     - 0 after detailed route and after the ECO
     - 10,837
     - `015-pins-in-name-order.rst`
   * - 016
     - a2cc935
     - ECO, one ``make signoff`` from an empty build folder (48 min); the same block as run 015 through global
       routing, other detailed routes, and the ECO's detailed route stopped with DRT-1231 on a pin that it had not
       touched. A second invocation at f684b93, which rerouted the nets around the new cells, stopped the same way
     - not reached
     -
     -
     - 0
     - 0 after detailed route
     -
     - `016-repeat-and-drt-1231.rst`
   * - 017
     - 583c26c
     - GDS, whole sign-off, one ``make signoff`` from an empty build folder (83 min); SIGNOFF FAIL only on the
       committed views, which were run 015's. Free object numbers are put in one order after each stage, so that a
       rebuild repeats the block. Its views and figures went in at 2e34c2a, and the sign-off on its build then passed
     - +38.5 (signoff slack)
     - 0
     - +2.8 (FF)
     - 0
     - 0 after detailed route and after the ECO
     - 10,837
     - `017-free-numbers.rst`
   * - 018
     - 2e34c2a
     - GDS, whole sign-off, one ``make signoff`` from an empty build folder (79 min); **SIGNOFF PASS**, every project
       check passed. Every database from global placement to the final one equals run 017's byte for byte. Release 1.2
     - +38.5 (signoff slack)
     - 0
     - +2.8 (FF)
     - 0
     - 0 after detailed route and after the ECO
     - 10,837
     - `018-repeat.rst`
   * - 019
     - 2371be9
     - detailed route, stopped: placement with the channels in their regions (five variants at placement before it),
       then clk_syn insertion over the limit on the tree's estimate (350.7 ps); SLVT clock cells tried on its placement
     - +129.1 (placement, ideal clocks)
     - 0
     -
     -
     -
     -
     - `019-channel-regions.rst`
   * - 020
     - 328c372
     - GDS, whole sign-off, one ``make signoff`` from an empty build folder (101 min); SIGNOFF FAIL on shift-mode hold
       at the reset pins, the committed views and the recorded figures; views check failed on the flux pins' wire
     - +75.8 (signoff slack)
     - 0
     - +3.2 (FF, func); -22.9 (shift)
     - 0
     - 0 after detailed route and after the ECO
     - 10,831
     - `020-regions-routed.rst`
   * - 021
     - 6a35629
     - GDS, whole sign-off, one ``make signoff`` from an empty build folder (101 min); **SIGNOFF PASS**, every project
       check passed. Every database from global placement to the final one equals run 020's byte for byte. Release 1.3
     - +75.8 (signoff slack)
     - 0
     - +3.2 (FF)
     - 0
     - 0 after detailed route and after the ECO
     - 10,831
     - `021-release.rst`
   * - 022
     - f5b4ec8
     - functional ECO (STATUS) on run 021's final database, three attempts to GDS and sign-off; the third is release
       1.4's method. Setup goal of +75.8 ps missed at +75.0 ps
     - +75.0 (signoff slack)
     - 0
     - +3.2 (FF)
     - 0
     - 0 after each ECO route
     - 10,836
     - `022-status-eco.rst`
   * - 023
     - f5b4ec8
     - release 1.3 rebuilt with its checksums, the STATUS ECO, GDS and whole sign-off, one ``make signoff`` from an
       empty build folder. Release 1.4, not signed off against the ECO's setup goal
     - +75.0 (signoff slack)
     - 0
     - +3.2 (FF)
     - 0
     - 0 after each ECO route
     - 10,836
     - `023-release.rst`
   * - 024
     - 0f93f9d
     - the block laid out anew from the current RTL (``STATUS`` and the ring bridge's reset mend), GDS and whole
       sign-off, one ``make signoff`` from an empty build folder; failed only ``rebuilt`` (views not yet committed)
       and the four-state compile (an Icarus cast rule)
     - +57.3 (signoff slack)
     - 0
     - +3.5 (FF)
     - 0
     - 0 after detailed route and after the ECO
     - 10,873
     - `024-new-layout.rst`
   * - 025
     - 308bfd7
     - release 1.5: run 024 repeated from an empty build folder, databases the same byte for byte, SIGNOFF PASS and
       every project check passing; the release sign-off passed on the same build
     - +57.3 (signoff slack)
     - 0
     - +3.5 (FF)
     - 0
     - 0 after detailed route and after the ECO
     - 10,873
     - `025-release.rst`
   * - 026
     - 9fc3df8
     - release 1.5 rebuilt under the bench's new tests (channel N, reads cut off by rst_ring_n), databases and views
       as run 025's, SIGNOFF PASS with the record check and every project check passing
     - +57.3 (signoff slack)
     - 0
     - +3.5 (FF)
     - 0
     - 0 after detailed route and after the ECO
     - 10,873
     - `026-bench-tests.rst`
