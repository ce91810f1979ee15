Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements
and the plan. They worked concrete cases through it (ordinary operation; limits, errors and mode changes; budgets) and
reported only faults that they could show with a failing case. A second reading of the plan and the requirements
later added the cases marked SR. Each row gives the failing case, its severity, the fix now in the specification or
the plan, and the test or run in this repository that covers it. Bench runs are named by their plusargs. Every bench
named below also passed in the sign-offs of runs 008, 010 and 020, on the RTL and as gate-level simulations of the
synthesized and routed netlists, each from three random starting states and from all ones.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Entries of one word, while each pulse gives two and reserves one, lose reports when ``vz_ready`` is low under
       chained pulses. With 8 pair entries, four channels chaining 8-sample pulses reach only 2 GS/s.
     - high
     - An entry is a 56-bit pair, the FIFO has 3N entries, the minimum pulse is 4N samples, and a reservation lasts
       until the second word leaves.
     - bench ``test=workload`` (4.000 GS/s, ``cmd_ready`` never low) and ``test=vz_stall``
   * - DR-02
     - Commands are accepted only on even cycles and start at a fixed +22, so a 25-sample pulse cannot be followed
       without a gap, and two channels that need the same command edge collide.
     - high
     - Start delay d from 0 to 2, first sample at 22 + d.
     - bench ``test=chains``
   * - DR-03
     - A table write to a pulsing channel waits for a free SRAM cycle that never comes, and every later ring access
       is refused.
     - high
     - Every ring access is decided inside its packet's forwarding window; a table access to a pulsing channel is
       refused busy at once; registers are always accessible.
     - bench ``test=busy_tables``
   * - DR-04
     - With every gate closed, the ring bridge's clk_syn synchroniser never clocks, so tables can never be loaded.
     - high
     - The clk_syn half of the bridge is ungated and wakes the shared region.
     - bench ``test=workload`` (ring write and read with every gate closed); every run loads its tables as the first action after reset
   * - DR-05
     - A ring write of the tuning word lands on cycle T or T + 1 depending on the ring clock's phase, so the
       oscillator phase after a retune is random against the sequencer.
     - medium
     - Settings go to shadow registers that take effect at the channel's next command start.
     - bench ``test=phase_offsets``
   * - DR-06
     - Capture at C1 contradicted the rule that clk_syn reads clk_seq registers only on aligned edges.
     - medium
     - clk_syn loads a clk_seq value on the unaligned edge after its launch, and clk_seq reads clk_syn registers loaded
       on unaligned edges.
     - bench ``test=latency_malformed``; sign-off timing in runs 008, 010, 015, 017 and 020, where the functional SDC
       has no exception between the two clocks: both directions met setup at SS, TT and FF and hold at FF (run 020:
       worst +82.2 ps setup at SS from clk_syn to clk_seq, +10.9 ps hold at FF from clk_seq to clk_syn)
   * - DR-07
     - Malformed pulse commands reserved a report entry and were dropped at dispatch, so eight of them blocked
       ``cmd_ready`` for good.
     - high
     - Well-formedness is checked in ``cmd_intake`` before any reservation.
     - bench ``test=latency_malformed``
   * - DR-08
     - A reset of one domain alone split crossing state: repeated or phantom reports, leaked credits, and a ring write
       from a half-loaded packet.
     - high
     - A clk_syn or clk_seq reset clears both halves of the FIFO and the credits; the bridge copies on the first
       request and drops an access whose request falls before its acknowledge; the ring side waits for acknowledge low.
     - bench ``test=resets_full``
   * - DR-09
     - ``cmd_ready`` dropped only after the logic behind it had begun its reset, so handshakes completed into reset
       and commands vanished with leaked credits.
     - high
     - Staggered resets: the ready drops first, the logic resets one ``clk_seq`` edge later, release in reverse.
     - bench ``test=reset_phases``
   * - DR-10
     - A gate-level simulation that starts a wake register at 0 keeps its gate closed through reset, so that region's
       registers never see their synchronous reset.
     - high
     - Every regional gate is forced open while clk_syn is in reset.
     - ``make four-state`` on the RTL (no control output unknown after any reset in run 020; its self-test fails a
       design whose gates never open); sign-off gate-level simulation of the synthesized and routed netlists in run
       008, every bench passing from three random starts and from all ones, and again on the netlists of runs 015, 017
       and 020
   * - DR-11
     - 340 x 68 um at 52% leaves almost nothing for logic once 12,800 scan flops are counted.
     - high
     - The outline is sized from the cell area after the scan swap, about 365 x 73 um, set from the first synthesis.
     - floorplan check on the placed database: 49.9% after the scan swap (run 002); 51.4% on the routed block with the
       memories counted as cells (run 008, ``make block-figures``)
   * - DR-12
     - All SRAM signal pins are on the macro's west side, so they cannot face south, and side by side they face the
       next macro.
     - medium
     - Macros R0 or MY, paired across a vertical routing channel of at least 5 um that opens into the logic band.
     - floorplan check (orientation, pin side, pins on the M4 tracks); detailed route of run 008 with no violation and
       no global-route overflow. Run 007 found a case the review did not name: with the coefficient memories' pins half
       a track off M4, about 1,550 violations stayed at their west edges.
   * - DR-13
     - Clocking the SRAMs 50 ps early uses most of the skew limit and leaves almost no SRAM input hold at FF.
     - medium
     - SRAM clock pins at their region's mean arrival; flops that drive SRAMs are not SLVT; hold buffers budgeted.
     - ``make clock-report`` on the routed block (run 020): every SRAM clock pin within 12.6 ps of the mean of its
       region's gated registers at SS, the farthest in channel 3; sign-off hold at FF (run 020): every SRAM input met,
       worst +3.2 ps at channel 3's coefficient memory write data (``wd_in[54]``). That margin rests on the memories'
       typical-only view, so it is an estimate.
   * - SR-1
     - Two commands of one channel with the same start cycle (d = 2 then d = 0 one ``clk_seq`` cycle later): the second
       replaces the first, which never ends or reports, so its credit leaks for good.
     - high
     - A command whose start cycle equals that of the channel's last accepted command is malformed.
     - bench ``test=review_cases``
   * - SR-2
     - Cutting running pulses to 2 samples lets one channel end reports 2 cycles apart, faster than the report path
       takes them, so a held report is overwritten and its credit leaks.
     - high
     - A pulse that starts less than 4N cycles after the channel's previous pulse start is malformed, so a cut pulse
       still has 4N samples.
     - bench ``test=review_cases``
   * - SR-3
     - The pulse phase could be read as an offset for one pulse or as a step into the accumulator, and a frame step
       during a pulse would end it under the busy-channel rule.
     - medium
     - A pulse's phase applies to that pulse only; a frame step adds its step to the accumulator once and does not end
       a running pulse.
     - bench ``test=review_cases``
   * - SR-4
     - A reset of clk_syn alone withdrew a virtual-Z word that was being offered, splitting a pair, towards a sequencer
       that is not in reset.
     - high
     - The pair being offered stays in a clk_seq register that only ``rst_seq_n`` clears; a clk_syn reset drops only the
       entries behind it.
     - bench ``test=review_cases``
   * - SR-5
     - Half length 0 was accepted with no defined waveform, and 1,024 could not be encoded.
     - medium
     - The half length is 11 bits wide (the former reserved bit), 1 to 1,024; 0 is malformed.
     - bench ``test=review_cases``

Pin plan and channel regions
----------------------------

The fixed pin plan and the channel placement regions changed the floorplan after the first review, and the changed
parts were reviewed in the same way, from the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR-1
     - The plan did not describe the regions. It still said that each gate stands away from its region's centre
       because the placer spreads channels 0 and 3 towards the middle, that the wake register sits beside its gate,
       and it left open which region the ring's registers and the wake counters belong to.
     - medium
     - The plan's floorplan section describes the regions, their members and what stays free (the wake counters, the
       gates, the shared logic, the ring's registers and every buffer), and the trunk paragraph gives the gates as
       built. The enable from a wake counter in the shared region to its gate is checked at every gate.
     - run 019 (placement figures), ``make clock-report`` (gate enable slack)
   * - PR-2
     - The core is 408.186 um wide, one site less than the die less two 1.08 um margins (408.24 um), so the east
       margin is 1.134 um and the pin plan's middles sit 25 nm west of the die's.
     - low
     - None. The core is the one that ``flow/floorplan.mk`` sets, the pin plan computes from it, and the pin table is
       the interface. Moving the core now would move three pin groups by one track.
     - CI floorplan check (every pin at its planned position)
   * - PR-3
     - The logic band under the memories was given as about 31 um high, a figure from the first outline. It is
       79.92 - 42.0 = 37.9 um (37.8 um on the row grid).
     - low
     - Corrected in the plan.
     - the plan
   * - PR-4
     - The memories' pins were said to lie on a short side. They lie on the 42.0 um (and 21.6 um) side, the long one.
     - low
     - Corrected in the plan.
     - the plan
   * - PR-5
     - The plan gave sixteen chains of about 800 flops (12,800), against 8,350 scan flops in the block.
     - low
     - The plan gives the chains as built: fourteen of 565 or 566 on clk_syn, 188 on clk_seq, 246 on clk_ring.
     - ``make scan-shift``
   * - PR-6
     - The flux outputs are budgeted from a mean arrival, and the integration notes did not say whether it is one
       mean for the whole clock or one per channel, while the channels' own means differ by up to 19.0 ps at SS
       (run 020).
     - low
     - The integration notes say that the SDC counts the 400 ps from clk_syn's mean arrival over all its registers,
       one figure for all four channels, and give each channel's own mean beside it.
     - sign-off timing (port budgets), integration notes
   * - PR-7
     - Nothing told the chip that a copy's origin must fall on the M4 and M5 tracks. A copy at x = 0.054 um is on the
       placement grid but puts every M5 pin 6 nm off the chip's tracks.
     - low
     - The integration notes require x origins at multiples of 0.432 um and y origins at multiples of 2.16 um.
     - integration notes

