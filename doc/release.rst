Release notes
=============

Release 1.5
-----------

Release 1.5 of the pms hard macro is the block of run 025, laid out anew from the current RTL with release 1.3's flow,
floorplan, pin plan and clock trunk. One ``make signoff`` built it from an empty build folder in a fresh checkout at
commit 308bfd7 and ended SIGNOFF PASS (29 passed; not applicable: frozen, antenna, levels, faults, and record, which
that run wrote), with every project check on the routed block passing. ``signoff run signoff/pms.toml --release`` on
the same build then ended SIGNOFF PASS as well. Run 025 repeated run 024 (0f93f9d), whose synthesized database is the
same (SHA-1 ``58f82af1``), and every database from floorplan to the final one, the netlist, the views and the clock
and views-check reports came out the same byte for byte. The GDS and SPEF files differ only in their dates. The tag
``v1.5`` marks the commit that records the release.

Changes against release 1.3:

- **STATUS register.** A read of 0x0002 returns bit c = 1 while channel c has a pulse accepted and not yet finished
  at ``flux_code``, and zeros above bit 3. A write or a broadcast write to 0x0002 is an address error, as for ``ID``.
  Release 1.3 answered every access of 0x0002 with an address error. The interface specification (Address map) gives
  the read's timing against the refusal of a table access.
- **Ring writes raced by a clk_syn reset.** A table write, to one channel, to 0xf or broadcast, and a register write
  that has acted when the clk_syn reset reaches the ring bridge now answer what they did: performed, or busy where a
  channel refused the write because it was pulsing. Releases 1.3 and 1.4 could answer busy with the entry written or
  ``ERRORS`` cleared. In the bench's sweep that happened when ``rst_syn_n`` fell 9.8 to 32.3 ns after the deciding
  clk_ring edge, and the sweep passes on this release's bridge. A refused access now changes nothing, as the interface
  specification (Resets) states.
- **Interface specification.** The windows of a ``STATUS`` read and of a table access are counted from the clk_ring
  edge after the deciding one, and a table access checks two neighbouring cycles. The specification now gives the
  reset reaction times and minimum widths, the first access after each reset, and the timing of ``ERRORS``,
  ``cmd_ready`` and the first report word.
- **Layout.** The new RTL's layout, with the same outline and pins. The LEF is byte for byte release 1.3's.

What the chip team must read again: the six Liberty views, the GDS, the netlist and the SPEF files are new. The LEF,
the pin table, the outline and the placement rules stand. The integration notes give run 024's figures, which run 025
repeats.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 021)
     - release 1.5 (run 025)
   * - setup slack, func SS / TT / FF (ps)
     - +75.8 / +304.4 / +347.4
     - +57.3 / +299.4 / +344.1
   * - hold slack, FF / SS (ps)
     - +3.2 / +12.7
     - +3.5 / +14.3
   * - clk_syn insertion at SS, derated (ps)
     - 287.4
     - 274.9
   * - clk_syn skew at SS, derated (ps, clock report)
     - 36.7
     - 34.0
   * - cells placed
     - 79,052
     - 79,094
   * - standard-cell area (um2)
     - 10,831.4
     - 10,873.3
   * - idle share
     - 13.07%
     - 13.24%
   * - IR drop
     - 0.73%
     - 0.73%

Setup at SS is 18.5 ps below release 1.3's, on a crossing from clk_seq to clk_syn (``u_cmd_intake/command[21]`` to
``u_dispatch/start_amplitude[1]``). The SRAM-related figures remain estimates, as in release 1.3.

SHA-256 of the views that run 025 built (the LEF's is release 1.3's):

.. code-block:: text

   f40b8c8436233c7f00c051dfd7605170296ff6b176808f932dbbd1829345833e  pms.gds
   53120bac29fb28190648c166d04085a0b095ea566ca1c8e8ee2987a9d4908a22  pms.v
   7503a5faf72a73f4dd6994dafb3c2daeed62475b3a2cfdaafdc7bbd1929f922e  pms_SS.spef
   3daa812dac3b352a4e8df3ecd7a4850e9acfd985dd9846940c11706fd0d4ec7b  pms_TT.spef
   39e2499b9ef8d4d6617f7edbc6757810e5f51d83e146cfe5508046315bcb1c1c  pms_FF.spef
   1c05b759bacb5a82108be4d19ad792ef2553e142f2f19f15c8113e47b44f288e  pms.lef
   f2622e37face722de807984de00d386a2cbffc842e1e22047826feb78f8c6cdf  pms_SS.lib
   4a1cef174c7da920d93fdf04dedc51db2a386fdcea3c0239af58e88984759b5c  pms_TT.lib
   48277086db20c9f67ff957dcf40a3a73967102daa25a1c639060ad11212612f2  pms_FF.lib
   076f2734b81f1ca5ee77f7e3c889d334b886ec9df8933c5ba4f222a9b22fa995  pms_SS_early.lib
   d899c0d3ffffcf38aec3e0dfe05b1eed6955d8f571ee8a4ba9453cb8a74dd599  pms_TT_early.lib
   d26bf71d4a79b3ecccc025e43a3671d9da6fc80c1b1ee00b3ba9c9401ac8a4e0  pms_FF_early.lib

Without dates (see Release 1.3 for the method):

.. code-block:: text

   6fa1fd3e229785a832fc1272423c4d2cb268399fc9e79007ebe91782e0b7ef8f  pms.gds, dates zeroed
   a85906df11a9abc9bd6b2d2ebe37ed0a4d23dc6486a220d782d5c51612135151  pms_SS.spef, pms_TT.spef, pms_FF.spef, without the *DATE line

Release 1.4
-----------

Release 1.4 was not signed off, and release 1.5 replaces it. The paths and targets named below are those of commit
69d26c1.

Release 1.4 of the pms hard macro is release 1.3's layout with one functional ECO, the ``STATUS`` register
(eco/01-status-register). It is the block of run 023, one ``make signoff`` from an empty build folder in a fresh
checkout at commit f5b4ec8. That run first built release 1.3's database from release 1.3's sources, which make lays
by reversing the ECO's diffs, and checked its netlist and date-zeroed GDS against release 1.3's SHA-256 below. It then
applied the ECO and signed off the result with ``signoff/pms_eco.toml``. Every check passed but one of the ECO's own
goals, so release 1.4 is not signed off: setup at SS is +75.0 ps, 0.8 ps short of release 1.3's +75.8 ps, on release
1.3's own worst path (``signoff/pending``, runs/022). Every specification limit is met.

Changes against release 1.3:

- **STATUS register.** A read of 0x0002 returns bit c = 1 while channel c has a pulse accepted and not yet finished
  at ``flux_code``, and zeros above bit 3. A write or a broadcast write to 0x0002 is an address error, as for ``ID``.
  Release 1.3 answered every access of 0x0002 with an address error. The interface specification (Address map) gives
  the read's timing against the refusal of a table access.
- **Layout.** The ECO replaced the register block's address-error decode and the read multiplexer of its data bits
  [15:0]: 179 cells added (168 of logic, 6 buffers, 5 slew buffers) and 153 removed, all near the register block, with
  no start cell moved and 610 of 79,342 nets rerouted. Ports, pins, outline, clock tree and scan chains are as in
  release 1.3.

What the chip team must read again: the six Liberty views changed, by at most 0.1 ps in their arcs and 4.5 um2 in
area, and replace release 1.3's. The LEF is byte for byte release 1.3's, so the floorplan, the pin plan and the
integration notes' placement rules stand. The GDS, the netlist and the SPEF files are new.

Setup slack at SS went from +75.8 to +75.0 ps, and the new logic's own worst path is at +138.6 ps. Hold at FF stays
+3.2 ps and at SS +12.7 ps, and clk_syn skew (signoff's figure) went from 41.5 to 41.2 ps.

SHA-256 of release 1.3's final database as make rebuilds it, which the ECO checks before it starts:

.. code-block:: text

   141e597a003f8056f9b6b98ccb150610e110082803f041c4d2c7fcb60662768e  6_final.v (release 1.3's pms.v)
   c2149a9064dcba13518926553e47a3e374d67754ba0c440939507c1f8db0d20f  6_final.gds, dates zeroed

SHA-256 of the views that run 023 built (the LEF's is release 1.3's):

.. code-block:: text

   5bce3ad9d18ef3f29ae150a08daaceff734c60987d48c21b096d082dcb32aba0  pms.gds
   095d9b6d1b336219188c2f6093fa2a06a30da3ee0bdf14eab232e96b993e6685  pms.v
   cc5abd1b7b172a69aa515d6adfa52105ebe9b61312c2708a3f91c4ce34904704  pms_SS.spef
   f62dc102fcc34a29f3e6bedf05bd80b53808763448e00197f02fc49b96289dc6  pms_TT.spef
   60011697225886a74fd453002275fb33b6a5cba3defe8203373fba46e233aefb  pms_FF.spef
   1c05b759bacb5a82108be4d19ad792ef2553e142f2f19f15c8113e47b44f288e  pms.lef
   dc6b54ddee21b2dacdca17dde3e0837a9432253386565193e3f261fc3bf2a4ee  pms_SS.lib
   0ac51d6c3032763b2b2a1fb320c9328d6f5db00b6b156ff401f5ddfafea60640  pms_TT.lib
   fd0feec15c17e5a591fd263aa6edc04f677097dfd6d9ee7eb1b82efa164f451d  pms_FF.lib
   94ba2e5fcde3f7276c72ea5d0ce5df6b445c7187b7d1bfd93669d260fa833054  pms_SS_early.lib
   615729f0119f309751e70855a5188649e886105c4e07f5324becb8666e784bf3  pms_TT_early.lib
   d422540bd71705a9822ee7adc7ff50f092ac3efa350b76c533a4937e3de1e768  pms_FF_early.lib

Without dates (see Release 1.3 for the method):

.. code-block:: text

   1475b27f66c9749759d9396909e4b6e37ab1c20ff3a8f077ba773290d6b4855d  pms.gds, dates zeroed
   cf72728c7db20c56459cfbe1aa50645f1effbabb9bbf2da0e22dfe759b3af992  pms_SS.spef, pms_TT.spef, pms_FF.spef, without the *DATE line

Open in the sign-off: the ECO's setup-margin goal above. ``signoff run signoff/pms_eco.toml`` on run 023's build ended
SIGNOFF FAIL on that goal alone (29 passed; not applicable: antenna, levels, faults, and record, which that run wrote),
so no ``--release`` run was made and no release tag set. Release 1.3's configuration, ``signoff/pms.toml``, ended
SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults) on the same run's start database. That run read the commit's empty pending list and release 1.3's recorded figures. Run again at the commit that records release 1.4, the same configuration fails only its record check: ``runs/signoff.csv`` now holds release 1.4's figures, and one of them (``eco_cells_changed``) is a goal that release 1.3's configuration does not measure.
The SRAM-related figures remain estimates, as in release 1.3.

Release 1.3
-----------

Release 1.3 of the pms hard macro is the block of run 021. One ``make signoff`` built it from an empty build folder
in a fresh checkout at commit 6a35629 and ended SIGNOFF PASS (30 passed; not applicable: frozen, antenna, levels, faults), with every project check on the routed
block passing, the new gate check among them. ``signoff run signoff/pms.toml --release`` on the same build then ended
SIGNOFF PASS as well. Run 021 repeated run 020, which built the same stage inputs at 328c372 and whose corrected
views and recorded figures were committed at 6a35629. Every database from global placement to the final one came out
the same byte for byte. The tag ``v1.3`` marks the commit that records the release.

Changes against release 1.2:

- **Pins.** Every signal pin has a fixed position, computed by ``flow/scripts/pins.tcl`` from the outline and the
  regions, and the CI floorplan check holds each placed pin to it. The resets moved from the west edge to the north
  edge beside the clocks, ``ring_out`` stands at the heights of ``ring_in``, and each channel's flux pins are centred
  under its region at a 0.96 um pitch. The integration notes give the pin table, the gap that the chip must leave
  between copies (1.68 um at least) and the grid a copy's origin must fall on. The LEF changed accordingly.
- **Placement.** Each channel's datapath is held in its own placement region during global placement (runs/019), so
  99% of each channel's cells lie in its own strip, against 52% to 93% in release 1.2. The regional gates now stand
  at their region centres.
- **Clock cells.** The trunk's buffers and gates, the SRAM clock buffers and the tree builder's buffer are SLVT (0.8%
  of the cells), since in LVT the longer spine put clk_syn insertion over 350 ps on the tree's estimate.
- **Timing views.** Each corner has an early view (``pms_SS_early.lib``, ``pms_TT_early.lib``,
  ``pms_FF_early.lib``) beside the late one, which the chip reads with ``read_liberty -min``, so that hold at the chip
  uses the block's earliest arrivals. Every clock-to-output table is corrected at the SDC's load for the pin wire's
  resistance. ``make views-check`` compares both the earliest and the latest arrival at every output.
- **Constraints.** The shift SDC treats the reset ports as asynchronous inputs, as the functional SDC does.
- **Checks.** ``make gate-check`` checks on the workload that each regional gate closes in the idle window and opens
  for its channel's commands, on the RTL in CI and on the routed netlist in ``make routed-checks``. It catches the
  three mutants that only changed power. The clock report's root stage now holds the drop and the centre buffer.

Setup slack at SS went from +38.5 to +75.8 ps, hold at FF from +2.8 to +3.2 ps and at SS from +3.7 to +12.7 ps,
clk_syn insertion at SS from 328.5 to 287.4 ps with the derate, clk_syn skew at SS from 68.4 to 36.7 ps and the
idle share from 12.10% to 13.07%, all within their limits.

The deliverables are those of release 1.1 (see the table under Release 1.1), with the three early timing views
committed under ``views/`` beside the late ones.

SHA-256 of the views that run 021 built:

.. code-block:: text

   d63dbb3fab6e2509eb0757236fc5000c0f11ef159ab6d8e2e7548a2fab553178  pms.gds
   141e597a003f8056f9b6b98ccb150610e110082803f041c4d2c7fcb60662768e  pms.v
   c207458f862fa4b5dbe4455f5005a977015b671e39d3cb8199937e7bae4d9a81  pms_SS.spef
   19d3434cf6e854998d6c6cef909e61b906e85042a87405bd6a1d032a39186cda  pms_TT.spef
   2aefd6a977162cb206e13fea67c460e0d6d8974c543fd818869b599b297ffd30  pms_FF.spef
   1c05b759bacb5a82108be4d19ad792ef2553e142f2f19f15c8113e47b44f288e  pms.lef
   c3706c40982a08649bb2638302902da78818480833d4d8e1283472eecd2de05e  pms_SS.lib
   8ac02f02596ecad874844baf22ae090271820985841a957ad1528ae9e4d44550  pms_TT.lib
   887d66e34e6940f0dade53a8beab242b14b17068eb3a4a527cce545abe75acac  pms_FF.lib
   f200eb9a9bb7434730d6ee5a6e9510f791e27ba8ac2778898bbad0299a3a3c6b  pms_SS_early.lib
   bee220ca5e6a3adff389eff866ad9351e228706ceac6a4f3c811f1858ef4d397  pms_TT_early.lib
   5801af9a3c67cb962467a715d4170cff6a26b2ba81a5a9fa2e4f6d24a6c1c94a  pms_FF_early.lib

The GDS and SPEF writers stamp the time of writing into their files, and neither can be set from the flow to leave it
out, so two builds of the same block give different checksums for these two kinds of file. In the GDS the
modification and access dates of the BGNLIB record and of every BGNSTR record differ (178 records, 1,068 bytes between
runs 017 and 018), and in each SPEF file the ``*DATE`` line. Nothing else differed between runs 017 and 018, and
KLayout's ``strmcmp`` found their geometry equal. The checksums below leave the dates out. For the GDS, the 24 date
bytes of each BGNLIB and BGNSTR record are set to zero before hashing:

.. code-block:: text

   python3 - pms.gds <<'END'
   import hashlib, struct, sys
   data = bytearray(open(sys.argv[1], "rb").read())
   offset = 0
   while offset + 4 <= len(data):
       length, kind = struct.unpack_from(">HB", data, offset)
       if length < 4:
           break
       if kind in (0x01, 0x05):
           data[offset + 4:offset + 28] = bytes(24)
       offset += length
   print(hashlib.sha256(data).hexdigest())
   END

For a SPEF file the date line is left out: ``grep -v '^\*DATE ' pms_SS.spef | sha256sum``. The three SPEF files hold
the same extraction, since the kit's RC rules have one model.

.. code-block:: text

   c2149a9064dcba13518926553e47a3e374d67754ba0c440939507c1f8db0d20f  pms.gds, dates zeroed
   239883e8a2277a5016394b7b995527bfbf3d568f4c4c4cdb2811d36b301853fa  pms_SS.spef, pms_TT.spef, pms_FF.spef, without the *DATE line

Nothing is open in the sign-off. The figures that depend on the SRAMs (their timing, hold at their inputs, their power
and the IR drop) rest on typical-only views and on the specification's macro powers, so they are estimates. Hold inside
the block keeps +3.2 ps at FF, little for the chip's own variation there. The platform puts the fill and decap cells
of every loaded threshold voltage in its fill list, so 1,195 of the block's fill and decap cells are SLVT. They are
left out of the SLVT share and add leakage.

Release 1.2
-----------

Release 1.2 of the pms hard macro is the block of run 018. One ``make signoff`` built it from an empty build folder
in a fresh checkout at commit 2e34c2a and ended SIGNOFF PASS (30 passed; not applicable: frozen, antenna, levels,
faults), with every project check on the routed block passing. ``signoff run signoff/pms.toml --release`` on the same
build then ended SIGNOFF PASS as well. Run 018 repeated run 017, which built the same stage inputs at 583c26c and
whose views and recorded figures were committed at 2e34c2a. Every database from global placement to the final one
came out the same byte for byte, and so did every view but the GDS and the SPEF files, which differ only in their
dates. The tag ``v1.2`` marks the commit that records the release.

Against release 1.1 the design is unchanged: the RTL, the constraints, the outline and the pins are the same, and the
LEF is identical. The layout differs in detail. The flow now puts OpenDB's free object numbers in one order after each
stage, so a rebuild repeats the block, and the ECO runs its detailed route again when the router stops on a pin
without access. Setup slack at SS went from +42.0 to +38.5 ps, hold at FF from +2.5 to +2.8 ps and at SS from +8.4 to
+3.7 ps, clk_syn insertion at SS from 328.2 to 328.5 ps with the derate, and clk_syn skew at SS from 69.4 to 68.4 ps,
all within their limits.

The deliverables are those of release 1.1, in the same places (see the table under Release 1.1).

SHA-256 of the views that run 018 built:

.. code-block:: text

   dc0656b6c8aa0dee17f6246d421d7defa18e3306acec4c153cc5a2ad2299eab1  pms.gds
   67d79511f277c1d667adb5d1801052520c0342561e984452369d199590243ff5  pms.v
   bc499741b5a598ff096669d4ff208a390f866b5f60f1e684629e309359f279f8  pms_SS.spef
   e2e7a6a757ae4ac3501f3ee8c146ffc2629b6ae7e61322c22fbdfbbb785a266f  pms_TT.spef
   890cc8c168d7e09260e439f6022c6cdd7123e5177747f9e37898ecce495d346c  pms_FF.spef
   a8b52b563165182bb2244c58d71ae4db80657e1c93801f43b393b4dd5c132af3  pms.lef
   002bc5c404bfe7ef1db36a52795fd035468520d8439886fb3d524cdfb9859fea  pms_SS.lib
   86454182fea5bab246c73273e837416b4ee4e5ecf9e0f4fca09b20cb6c037e60  pms_TT.lib
   aa46899d8b7e9e06ebc826e727c795673f81fc5ab2342e65dbbdc262297e003f  pms_FF.lib

The GDS and SPEF files carry their dates, so their checksums differ between builds of the same block. Nothing is open
in the sign-off.
The figures that depend on the SRAMs (their timing, hold at their inputs, their power and the IR drop) rest on
typical-only views and on the specification's macro powers, so they are estimates. The views carry one
clock-to-output arc per output, the latest, so hold at the chip read from the views is optimistic by the spread
between the block's earliest and latest arrival at each output (see the views check). Hold inside the block keeps
+2.8 ps at FF and +3.7 ps at SS, little for the chip's own variation there.

Release 1.1
-----------

Release 1.1 of the pms hard macro is the block of run 015. It was built from an empty build folder in a fresh
checkout by ``make signoff`` at commit beae5d6, and a second invocation in the same build redid the ECO, the final
database, the views and the sign-off at commit 0f86929, after the first ECO had left one pin over the slew limit. That
build ended with only the committed views failing, and every project check on the routed block passed. Its views
were committed (a2cc935), and ``signoff run signoff/pms.toml --release`` on the same build then ended SIGNOFF PASS
(30 passed; not applicable: frozen, antenna, levels, faults). A second run with ``--record`` wrote its figures to
``runs/signoff.csv``. The tag ``v1.1`` marks the commit that records the release.

Against release 1.0 the design is unchanged: the RTL, the constraints, the outline and the pins are the same, and the
LEF is identical. The layout differs. Each regional clock gate now stands at the middle of its registers, which
brought clk_syn insertion from 337.5 to 328.2 ps at SS with the derate. The ECO places its delay cells at their
loads. The flow builds the same block through global routing each time at one commit and thread count. Setup slack at
SS rose from +27.9 to +42.0 ps, hold at FF went from +2.8 to +2.5 ps, and clk_syn skew at SS from 50.8 to 69.4 ps, all
within their limits.

The deliverables are those of release 1.0, in the same places:

.. list-table::
   :header-rows: 1

   * - deliverable
     - where it lives
   * - GDS
     - ``build/views/pms.gds``, built by ``make views``
   * - gate-level netlist, without taps, fill and decap
     - ``build/views/pms.v``
   * - abstract
     - ``views/pms.lef`` (committed)
   * - timing views at SS, TT and FF, without driving cells, derates or uncertainty
     - ``views/pms_SS.lib``, ``views/pms_TT.lib``, ``views/pms_FF.lib`` (committed)
   * - parasitics per corner
     - ``build/views/pms_SS.spef``, ``pms_TT.spef``, ``pms_FF.spef``
   * - constraints per mode
     - ``constraints/pms_func.sdc``, ``constraints/pms_shift.sdc``
   * - trunk plan
     - Clock trunk (``doc/clock.rst``)
   * - latency and skew by region
     - ``handoff/clock/clock_SS.txt``, ``clock_FF.txt``, ``clock_stages.txt``
   * - idle and full-load power
     - ``handoff/power/power_full.txt``, ``power_idle.txt``
   * - views read and timed at the chip level
     - ``handoff/views/views_check.txt``
   * - integration notes
     - Integration notes (``doc/integration.rst``)

Every report under ``handoff/`` names its generator in its first line and is copied from the build by
``make handoff``. Sign-off compares the committed LEF and Liberty with the ones each run builds (``[[rebuilt]]``).

SHA-256 of the views that run 015 built:

.. code-block:: text

   d7d262a30a7298e8c5e75e4355f9a3503d490aa16dc68c4875b549cf3047ec85  pms.gds
   7b8edba99017bc4a0e24712522765f69af12a1d92533cbfec9db46f9900012c6  pms.v
   433834f60aa5640a932cfa769314083fd4ee55eec57aa8bcbf8dca49c19cf66a  pms_SS.spef
   55d711bd781420605990c9390c2227a2e50923d9608b9b608d918a6a1a1df9bd  pms_TT.spef
   8bbc45211d77af8fa0c271c1338cab033ab9ab9e3ea627a0b18cdd1ae550beb9  pms_FF.spef
   a8b52b563165182bb2244c58d71ae4db80657e1c93801f43b393b4dd5c132af3  pms.lef
   73e06aa9a4b6a23bb9d7a20e305ef5c896f2acd72d33678231fa04717638a07d  pms_SS.lib
   dc060d9efb54bb0d3bc5c712bec1d6f5564ca3dbf613d56837c64bd4573e183b  pms_TT.lib
   5b26a772e7b132cf0a08b996f8ee18e07e3d000dde86e164208a7f48cc75ad21  pms_FF.lib

Nothing is open in the sign-off. The figures that depend on the SRAMs (their timing, hold at their inputs, their power
and the IR drop) rest on typical-only views and on the specification's macro powers, so they are estimates. The views
carry one clock-to-output arc per output, the latest, so hold at the chip read from the views is optimistic by the
spread between the block's earliest and latest arrival at each output (see the views check). Hold at FF keeps +2.5 ps
inside the block, little for the chip's own variation there. The block was not built by one ``make`` invocation at
one commit, and a fresh build of the release commit gives other detailed routes (run 016, with the cause found in
run 017), so its views can differ from the released ones.

Release 1.0
-----------

Release 1.0 of the pms hard macro is the block of run 010. It was built from an empty build folder in a fresh
checkout by ``make signoff`` at commit 4697d73 (in four invocations, after three flow faults, see run 010), which
ended SIGNOFF PASS with every project check on the routed block passing. Its LEF and Liberty views were then committed
(4dff38f) with the sign-off's figures (0123e86), and ``signoff run signoff/pms.toml --release`` on the same build
ended SIGNOFF PASS (30 passed; not applicable: frozen, antenna, levels, faults). The tag ``v1.0`` marks the commit that records the release.

Deliverables
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - deliverable
     - where it lives
   * - GDS
     - ``build/views/pms.gds``, built by ``make views``
   * - gate-level netlist, without taps, fill and decap
     - ``build/views/pms.v``
   * - abstract
     - ``views/pms.lef`` (committed)
   * - timing views at SS, TT and FF, without driving cells, derates or uncertainty
     - ``views/pms_SS.lib``, ``views/pms_TT.lib``, ``views/pms_FF.lib`` (committed)
   * - parasitics per corner
     - ``build/views/pms_SS.spef``, ``pms_TT.spef``, ``pms_FF.spef``
   * - constraints per mode
     - ``constraints/pms_func.sdc``, ``constraints/pms_shift.sdc``
   * - trunk plan
     - Clock trunk (``doc/clock.rst``)
   * - latency and skew by region
     - ``handoff/clock/clock_SS.txt``, ``clock_FF.txt``, ``clock_stages.txt``
   * - idle and full-load power
     - ``handoff/power/power_full.txt``, ``power_idle.txt``
   * - views read and timed at the chip level
     - ``handoff/views/views_check.txt``
   * - integration notes
     - Integration notes (``doc/integration.rst``)

Every report under ``handoff/`` names its generator in its first line and is copied from the build by
``make handoff``. Sign-off compares the committed LEF and Liberty with the ones each run builds (``[[rebuilt]]``).

Checksums
~~~~~~~~~

SHA-256 of the views that the release run built:

.. code-block:: text

   7333f2b2196b028a20f00b084afd90160fac310324db4e6104b53a332affb28e  pms.gds
   469881220c726b9bf14ca9f87ab5dd3b6be8bc57bf97c4c61e2d36a40f66c9b6  pms.v
   1663b5d3c56960360a607f442b6d9dac4aa16fc458357c07b8a3480ca2b1134e  pms_SS.spef
   7bb5546992985fa26dad3d9092b8bee63642eb0ec842f519ffae89544a93426a  pms_TT.spef
   c0cce5853673f6626f2aca92d54bb8e0000d7e7991c26231d75e01ecbd2cc2eb  pms_FF.spef
   a8b52b563165182bb2244c58d71ae4db80657e1c93801f43b393b4dd5c132af3  pms.lef
   27b956dcbe782a42f8e7e54d696223e5928618d5997bf6f3d98ad6d8f784f9d0  pms_SS.lib
   8c7df5ce2e49b80be5fbcbe7ee816e58de4ce5c9cefd79d6dd5e8688b824394e  pms_TT.lib
   21d1dd6699af07a00206e782321ebd702790886ea553db6044c61bb36cb9140f  pms_FF.lib

Known limits
~~~~~~~~~~~~

Nothing is open in the sign-off. The figures that depend on the SRAMs (their timing, hold at their inputs, their
power and the IR drop) rest on typical-only views and on the specification's macro powers, so they are estimates.
The views carry one clock-to-output arc per output, the latest, so hold at the chip read from the views is optimistic
by the spread between the block's earliest and latest arrival at each output (see the views check). The block was not
built by one ``make`` invocation at one commit (run 010), although every stage's inputs in its build are those of
4697d73.
