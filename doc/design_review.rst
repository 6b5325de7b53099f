Bellingham-SSC design review
============================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show with a failing
case. The first round looked at ordinary operation (O), limits, errors and
mode changes (L) and the budgets (B). A second round on the corrected plan
found R1 to R5. The narrower tile of the second floorplan (plan, section
Sizes) was reviewed the same way and gave F1 to F5, and the 135 MHz grade
(plan, section Speed grades) gave S1 to S10. The error-mask ECO of release
1.2 (plan, section Error-mask ECO) was reviewed by one reviewer who was
given the requirements, the plan and the interface specification, and gave
E1 to E9 before the ECO's sign-off. The clock gates of release 1.3 (plan, section
Power) were reviewed in the same way and gave P1 to P5 before the RTL
changed. P6 came from the first sign-off of the gated design. The spare cells and
the metal-only map re-send ECO of release 1.4 (plan, section Spare cells and
metal-only ECO) were reviewed in the same way and gave M1 to M7 before the
ECO was written. The row derivative of release 1.5 (plan, section Row
derivative) was reviewed in the same way and gave D1 to D9 before the row
was laid out. The 12-slot derivative of release 1.6 (plan, section 12-slot
derivative) was reviewed in the same way and gave T1 to T4 after its first
placement, which had sized the outline, and before its closure. Every
finding is listed below with its fix. Later work that changes the
architecture gets the same review.

Tests are the testbench's case scripts of that name. Flow runs are named by
the step and the script that reports the figure.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - O1
     - After reset the map pointed at slots 0 to 3 and refills into the
       current map were dropped. The slots in use could never be loaded, and
       the first samples ran on whatever the SRAM held.
     - serious
     - A compute reset clears both map banks and every slot-valid bit. No
       update starts until its bank's map is ready, and refills into slots
       that no started update uses are accepted.
     - ``power_up``
   * - O2
     - With a current and a pending map covering all six slots, every refill
       for the next crossing was dropped.
     - serious
     - Two map banks, picked per sample by ``wgt_bank``. A slot is in use only
       while a bank in use names it.
     - ``workload``, repeated crossings with refills into freed slots
   * - O3, L5
     - The write-bus grant stayed up until the start, and the start waited for
       every write in flight. With a word every 1.84 cycles and a bus two
       registers deep, a start waited for a whole burst, and the latency
       reached about 269 cycles.
     - serious
     - The update has priority. The grant is withdrawn when every other start
       condition holds and the sample lacks only its last sensor word or its
       last weight, and the bus is one register deep. The latency table keeps one cycle as an allowance.
     - ``latency_refill``, refill stream at the full fabric rate, latency at
       most 120
   * - O4
     - The map switched at the first start after the map packet had crossed
       into the compute domain, not at the sample whose weights belong to the
       new grid points. The model could not predict the switch.
     - serious
     - Each sample selects its bank with ``wgt_bank``, which ties the switch to
       the weights.
     - ``crossing``, compared with the model sample by sample
   * - O5
     - Weights that arrive k cycles after the last sensor word add k cycles to
       the latency.
     - minor
     - None in the design, because the bound counts from the last sensor word.
       The integration notes require the weights no later than that word.
     - ``stalls``, late weights with the extra cycles recorded
   * - O6
     - The refill capacity at the fabric's rate is about 440 words a sample,
       not the 800 free cycles.
     - minor
     - The plan states the capacity. A two-slot refill of all tiles takes
       about 2.3 sample periods.
     - ``workload``, crossing rate sized from it
   * - L1
     - A fabric reset cleared the decoder, which held the live maps and error
       flags, and every later sample read the wrong slots.
     - serious
     - Maps, slot-valid bits and error flags are compute-domain state, cleared
       only by ``rst_n``. A fabric reset clears only the packet state.
     - ``fabric_reset``, mid-update and mid-refill, results stay bit-exact and
       the abandoned slot stays invalid
   * - L2
     - After a compute reset alone with the stream idle, the decoder dropped
       the next whole packet.
     - serious
     - A fabric-side in-packet flag, reset only by ``fabric_rst_n``, decides
       whether the words up to the next ``refill_last`` are discarded.
     - ``compute_reset``, stream between packets and in mid-packet
   * - L3
     - A refill of the wrong length had already written its words. Dropping it
       left a half-written slot that a map could name.
     - serious
     - A valid bit per tile and slot, cleared by the header and set only by the
       84th payload word with ``refill_last``. A map that names an invalid
       slot is invalid.
     - ``wrong_length``, short, long and reset-interrupted refills
   * - L4
     - A slot code of 6 or 7 wrapped the address into slots 0 and 1, and a
       tile code of 6 or 7 was lost without a flag.
     - serious
     - Tile and slot codes above 5 are dropped with the range flag.
     - ``bad_codes``, no SRAM word changes and the flag is set
   * - L6
     - A compute reset alone in mid-sample misaligns the sensor stream, which
       carries no sample framing.
     - minor
     - None in the block. The integration notes require ``rst_n`` to reset the
       sensor-interface and amplifier-interface blocks as well.
     - ``compute_reset``, stimulus reset with the engine
   * - L7
     - An asynchronous reset asserted in a write cycle can corrupt an SRAM
       word.
     - minor
     - None in the SRAM. No slot is used after a compute reset until it has
       been refilled.
     - ``power_up``
   * - L9
     - The time at which a state clear acts was not defined.
     - minor
     - It acts at the next update start.
     - ``stalls``, state clear between and during updates
   * - B1
     - A 160 um spine could not hold the top's 3,500 flops (84 to 100% full),
       and the outline left out the north margin (1,500 um high, 1.96:1).
     - serious
     - Spine sized for at most 55%, refill FIFO cut to 8 words, and the tile
       and top outlines derived from the synthesized areas (plan, section
       Floorplan).
     - first placement of the top, spine utilization and outline ratio from
       the floorplan check script
   * - B2
     - Skew was budgeted only as a whole, and each level could spend all of
       the 0.6 ns.
     - minor
     - 0.25 ns inside a tile, 0.25 ns over the top's registers and 0.1 ns for
       matching the tile clock pins. The flat timing script checks the total.
     - clock-tree and flat timing scripts (not written yet)
   * - B3
     - ``sample_cycles`` taken as the interval between starts fails at 10 us
       pacing (1,150.09 cycles) whatever the engine does.
     - minor
     - The figure is the engine's occupancy per sample.
     - ``workload``, prints the figure
   * - B4
     - The tile was sized from its synthesized area, but scan, the clock tree
       and repair add about 30%.
     - minor
     - The tile is sized from its synthesized area times 1.3.
     - first placement of the tile, utilization against 58% from the
       floorplan check script
   * - R1
     - A sample waiting for a new map starts on the bank's old map when the
       refill ends.
     - serious
     - A map-valid bit per bank, set by an accepted map write and cleared by
       an accepted refill header for a slot that the bank's map names.
     - ``crossing``
   * - R2
     - A dropped refill leaves old coefficients marked valid, and the next map
       accepts them.
     - serious
     - A stale bit per tile and slot, set when a refill is dropped because its
       slot is in use and cleared by an accepted refill header. A map write
       that names a stale slot is invalid (flag 3).
     - ``crossing``
   * - R3
     - A diagonal cell crossing hangs the engine until reset. Three grid points
       change and only two slots are free. The refill for the third is dropped
       because the old bank still names every other slot, and the sample that
       waits for the new map never starts.
     - serious
     - The last started bank stops counting as in use when no update is
       running and the fill sample has selected the other bank.
     - ``crossing``
   * - R4
     - The map and slots chosen by an accepted but unstarted sample can be
       overwritten.
     - serious
     - The bank selected by the fill sample's first weight word counts as in
       use while its map-valid bit is set.
     - ``crossing``
   * - R5
     - A fabric reset alone can corrupt valid coefficients or replay an old
       packet.
     - serious
     - The fabric reset's assertion is synchronized into the compute domain
       through two flops and clears the read side and the decoder
       synchronously. The write pointer's synchronizer has three stages.
     - ``fabric_reset``

   * - F1
     - The spine's density was derived with the tile's growth of 1.17. The
       top's own logic grows by 1.28 (20,611 synthesized to 26,513 placed
       instances), which puts the spine at 61%, not 56%, past the 60% that
       the plan had named as the point where its lower edge starts to crowd.
     - serious
     - The derivation now uses the top's own growth and states 61%. A wider
       tile that would bring the spine to 57% (915 um) breaks the outline
       goal of 4.0 mm2, so the width stays. The crowding claim was replaced
       by the global route's figures at 61%.
     - runs 011 and 012: global route with free tracks on every edge, router
       and DRC clean
   * - F2
     - The actuator outputs seemed to get only about 1.2 ns, because the top's
       registers are clocked about 3 ns after the clock pin.
     - none
     - Every port budget counts from the mean clock arrival at the registers,
       not from the pin, and the chip balances its tree against the block's
       insertion delay. The plan's section Timing budgets now says so.
     - sign-off port budget and clocks checks, run 012
   * - F3
     - A tile's input delay of 3.0 ns seemed 0.6 ns short, taking the tile's
       registers to be clocked 1.2 ns before the top's.
     - none
     - The top balances each tile's clock pin against the tile's insertion
       delay, so the tile's registers are clocked with the top's. The flat
       timing check times these paths across the tile edge.
     - flat timing, run 013
   * - F4
     - The bump counts (136 and 128) and the claim of at most 130 um to the
       nearest bump were those of the old die. On the new die the southwest
       corner is 268 um from the nearest VSS bump.
     - minor
     - The counts are 128 VDD and 105 VSS, written by ``make bumps``, and the
       distance claim was corrected. IR drop was analysed again with the 233
       bumps.
     - top sign-off, ir check, run 012
   * - F5
     - The text said that the upper row was snapped down, that the broadcast
       became 240 um shorter and that 58 um stayed free at each end of the
       SRAM. The figures are an upper row snapped up (north margin 29.70 um),
       200 um and about 48 um beside the halo.
     - minor
     - Text corrected.
     - none needed
   * - S1
     - The plan left the SRAM clock lead of 0.4 ns out of the skew, measured
       against its target. The shares then allowed 0.4 + 0.25 + 0.1 ns
       between an SRAM and a late tile register, 0.75 ns against the
       specification's 0.6 ns, and the check no longer measured the figure
       that the specification limits.
     - serious
     - The SRAM counts at its real arrival in the tile's share and in the
       total, as in 1.0, and the lead is cut to 0.2 ns, which the tile's
       share holds with its registers' spread of about 0.05 ns. The flat
       check reports the built lead apart.
     - flat timing check, run 018
   * - S2
     - Fixing the tile at 147 rows left about 300 um2 of cell area before
       the tile passed 58%, while synthesis at 7.407 ns would upsize cells.
     - serious
     - Measured, not assumed: the 135 MHz tile's synthesis asked for 148
       rows, and at 147 it placed at 58.1% after the tree, within the floor
       plan check's 2 points. 148 rows would move every tile pin and shrink
       the spine, so the outline stays.
     - tile floorplan check, runs 016 and 017
   * - S3
     - A lead built from clock buffers scales with the corner, about 0.45 at
       the fast corner, so a fixed target missed there by 0.2 ns.
     - minor
     - The lead is defined at the slow corner, and with S1's fix no target
       is checked at either corner: the raw spread is.
     - flat timing check at both corners, run 018
   * - S4
     - The tile's path classes were read with ideal clocks, where the
       reduction tree (+0.31 ns) and the tile inputs (+0.21 ns) could lose
       their margin to skew and clock OCV.
     - minor
     - Read again on the routed tile at sign-off and flat, with the tree
       built.
     - tile sign-off and flat timing, runs 017 and 018
   * - S5
     - The read budget took 6.78 ns of clock to ``A_DOUT``, which holds only
       for a clock slew of about 0.1 ns and a light load; at 0.19 ns and
       8 fF it is 6.81 ns, and clock OCV costs more.
     - minor
     - The margin is taken from the sign-off run of the routed tile, which
       uses the real slews and derates. The plan says so.
     - tile sign-off, run 017
   * - S6
     - The test cases pace samples in compute cycles (1,150), so at
       7.407 ns they run at 117 kHz, not 100 kHz, and the power activity
       and refill capacity differ from the 115 MHz grade.
     - minor
     - The testbench and cases are locked and stay. Every case runs at
       7.407 ns in the 135 MHz grade's sign-off and bound checks, and its
       power is stated as an upper bound for 100 kHz.
     - top sign-off of the 135 MHz grade (bench, power), run 017
   * - S7
     - The order of the chain was unclear. Read as starting at the far
       column, the driver would see 2.2 mm of unbuffered wire and miss the
       3.0 ns budget; the nets' other loads were not mentioned.
     - minor
     - The text says the chain runs west to east from the driver, and that
       the other loads stay with the driver and the repair.
     - top sign-off of the 135 MHz grade, run 017
   * - S8
     - "Reset release bounded to 7.407 ns" could be read as a bound in
       place of the recovery check on the synchronized release.
     - minor
     - Only the raw reset inputs are bounded. The synchronized releases keep
       their recovery and removal checks. Text corrected.
     - none needed
   * - S9
     - The plan left out the grade's own views, integration notes and CI.
     - minor
     - ``make GRADE=135 handoff`` builds them under ``build/grade135``, the
       integration notes have a section on speed grades, and CI takes the
       grade through placement with its early sign-off.
     - CI, run 019
   * - S10
     - The text said that the blend kept 0.4 ns or more at global routing,
       against +0.37 ns in its own table.
     - minor
     - Text corrected, and read again at sign-off.
     - top sign-off of the 135 MHz grade, run 017

   * - E1
     - The plan argued stream order for headers only. A short refill
       followed by an error clear, or a clear followed by a map write that
       reloads the header register, could in principle put a flag and the
       clear in one cycle or read the wrong mask.
     - serious
     - The plan now gives the decoder's cycles. A wrong length sets flag 0
       in the cycle in which its last word leaves the FIFO, the next header
       is checked two cycles later at the earliest, and the header register
       loads only while waiting for a header, so a clear is checked with
       its own mask.
     - ``error_mask``: a clear one cycle after a short refill's last
       word, and clears and dropped packets back to back (two cycles
       apart, the closest that the decoder takes headers) with the FIFO
       full behind them
   * - E2
     - Nothing checked that only a map write reads ``header_bank``. The
       register-by-register proof cannot see a reader that uses the bank
       after another header, which now carries mask bit 3 there.
     - serious
     - A proof that the patched decoder and a copy that loads a free bit
       into the bank for every other header have equal outputs from reset,
       and only different flags when error clears load the free bit too. A
       decoder whose in-use check reads the bank after any header gives a
       counterexample.
     - ``make bank-formal`` and ``make test-bank-formal`` (named ``eco-formal``
       in release 1.2), in CI
   * - E3
     - Taking out every filler could make the frozen placement check count
       thousands of removed cells, and the repair's legalization could move
       released cells.
     - minor
     - The frozen check counts only logic cells (16 and 15 removed cells,
       all listed). The released cells are now locked through the repair's
       legalization as well, which left both final layouts the same.
     - ECO sign-off of both grades: frozen passes with no cell moved or
       resized
   * - E4
     - The 135 MHz cone with its fanout repair and a 10% margin is 410
       cells, over a common target of 400. The full cone also duplicates
       the FIFO's read multiplexer and loads its registers.
     - minor
     - The target is set per grade, 400 and 410 cells added. The cone is
       copied in full, as the ECO procedure asks, so that equivalence can
       prove the result against the patched synthesis. At sign-off the
       115 MHz top's worst setup fell from +0.636 to +0.585 ns, on the
       ``map_ready`` path that the copied logic loads, and the 135 MHz
       top's from +0.174 to +0.168 ns, on a new cone into a flag.
     - ECO sign-off goals, run 020
   * - E5
     - The router moves neighbouring wires, the clock trunk among them, and
       the 135 MHz tile clock pins were trimmed to within 0.1 ns.
     - minor
     - The router cannot be kept off them. The frozen clock tree (cells,
       places and sinks) passes, and the flat timing check of the ECO tops
       gives the insertion, skew and tile-pin spread for comparison with
       the released tops.
     - flat timing check of both ECO tops, run 020
   * - E6
     - The plan repaired only fanout, while the new leaf wires could also
       break slew, capacitance or antenna limits.
     - minor
     - The ECO repairs any slew, capacitance or fanout miss and any antenna
       on the rerouted nets. Only fanout missed (17 and 11 nets).
     - ECO report and sign-off (electrical, antenna), run 020
   * - E7
     - The rule for reading ``stat_error`` after 40 idle cycles fails when a
       sample lacks only its last sensor word, because the write bus is
       then kept free and payload words and a clear stay in the FIFO.
     - minor
     - The interface specification now excludes that state, a sample waiting
       for its last sensor word or its last weight, from the idle condition. The rule is unchanged from release 1.0 otherwise.
     - none; the cases read ``stat_error`` after the stream and the engine
       have drained
   * - E8
     - The specification had no outcome for an error clear meeting a
       fabric reset.
     - minor
     - Row added to Requests that meet. A clear in the FIFO or under its
       header check is lost, and one that has acted is kept.
     - none; the outcome follows from the flush, which ``fabric_reset``
       tests without a clear
   * - E9
     - The ECO is not metal-only, so the chip needs new masks on every layer
       and a new chip DRC and LVS, and its netlists, parasitics and models
       change.
     - minor
     - ``make handoff`` builds every view from the ECO's top. The
       integration notes say what changes for the chip. The abstract is
       held equal to the released one.
     - ``check-eco-abstract`` and the view check, run 020. Since release 1.3,
       ``check-released-views``
   * - P1
     - The plan moved every feeder flop behind the datapath gate, whose last
       edge ends ``s+341``. The last window's ``res_valid`` is high in
       ``s+342`` and needs the next edge to fall, so a ``res_valid`` behind
       the gate would stay high until the next start and the blend would
       take phantom windows. A feeder flop without a reset would also stay
       frozen after a compute reset in mid-update.
     - serious
     - ``res_valid`` stays in the accumulator on the free-running clock, and
       the 342 gated edges end at ``s+341``. The feeder went back to the
       free-running clock after P6.
     - power gate checker (``res_valid`` high in exactly 28 single cycles an
       update), ``compute_reset`` and ``both_resets`` on the RTL and both
       grades' netlists
   * - P6
     - Found by sign-off's gate-level runs from a random start, not by the
       review. A run whose reset synchronizer starts low sees no falling
       ``rst_n``, so a register with an asynchronous reset is reset only at
       a clock edge. Behind a gate that is closed in reset, the decoder's
       slot and map state and the feeder kept their random start, and the
       tiles fell out of step (``a_tiles_lockstep``) or an update started on
       a map that was never written.
     - serious
     - The decoder's header, bus and slot gates are also open while ``rst_n``
       is low. The feeder stays on the free-running clock, because the
       tile's locked gate checker holds the datapath gate closed in reset.
     - sign-off ``gatesim`` of both levels, every case from three random
       starts and from all ones
   * - P2
     - In capture ``test_mode`` holds every gate open, so a stuck-at fault on
       a new gate's enable passes every scan pattern, while in function
       that group never loads.
     - minor
     - None in the design. The plan's section Clocks, modes and resets puts
       ``test_mode`` on every gate's test enable, as releases 1.0 to 1.2
       did. The plan's section Clock gating now says that scan capture does
       not observe the enables.
     - the testbench catches a closed gate by its results, and the power
       gate checker catches one that opens too often
   * - P3
     - The enable budgets left out the setup uncertainty and the gate's early
       clock (``wr_en`` at a tile's write gate has about 4.4 and 3.1 ns, not
       5.7 and 4.4 ns, and ``refill_valid`` 7.1 ns, not 7.5), gave none for
       ``res_valid``, and counted two enables from other units where there
       are four.
     - minor
     - Restated in the plan's section Power as a table over both grades.
     - sign-off's clock-gating checks at both grades, and the enable slacks
       in the run record
   * - P4
     - The saving of the leaf buffers behind the tiles' gates can be at most
       0.29 mW, not 0.4, and the new gates' and taps' own power was left out.
     - minor
     - Corrected to 0.25 mW, with 0.1 mW for the new cells.
     - power of both grades by group, before and after
   * - P5
     - The plan did not say how release 1.3 is built. The error mask existed
       only as the ECO's patch on a copy, and the ECO's frozen table keeps the
       clock tree and the tile, so release 1.3 could neither be that ECO nor
       a build of the released sources without losing the mask.
     - minor
     - The plan now says that release 1.3 is a new build of both levels in
       both grades from RTL that holds the mask, with each grade's closure
       settings.
     - ``error_mask`` on the RTL and the netlists, ``make signoff`` at both
       grades

   * - M1
     - An antenna violation on one of the ECO's long new wires had no allowed
       repair. A diode is a new cell, the mix had none, and an XNOR2 three
       clusters away from its NOR4 load can hang 313 um of Metal2 on a gate
       that allows about 240 um.
     - serious
     - Two ``sg13g2_antennanp`` in every cluster, tied low like the other
       spare inputs. The ECO script checks antennas after routing and moves
       the nearest free spare diode onto a violating net.
     - sign-off's antenna and frozen checks of both ECO tops (run 026).
       No violation occurred there, so the diode repair ran only in the
       trial that held the wires to Metal2 and Metal3
   * - M2
     - The plan's delay estimate for the 135 MHz header check path left out
       the bank select's buffering, the clock to output, setup and OCV, and
       put 500 um of wire on every stage, which gives -3.3 ns.
     - minor
     - Restated in the plan with ten stages on the nets that the spares
       really give (1.1 ns estimated at 135 MHz). The patch is synthesized
       with its paths held to 2 ns, and the ECO reports its paths.
     - setup of both ECO tops in sign-off, and the patch paths in run 026
       (+1.970 and +0.707 ns)
   * - M3
     - The spare area left out six of each cluster's tie cells, and the
       tile's utilization with spares was not stated against 58%.
     - minor
     - Corrected to 357 um2 a cluster with eight ties, 0.57 points in a tile
       and 0.9 points of the spine. The floorplan check reads the placed
       layout, spares included.
     - the floorplan check of the placed tile at both grades, and sign-off's
       utilization in run 025 (58.8% and 58.5%)
   * - M4
     - The plan counted the spares of one tile only (about 600 cells, in fact
       1,914 over the block) and put the spare flops' clock power at 0.1 mW,
       while their internal power in reset comes to 0.19 mW at 115 MHz.
     - minor
     - Corrected: 1,584 spares and 528 ties over the block, 0.19 and 0.23 mW
       for the flops' clocks.
     - sign-off's power at both grades in run 025, where the spare flops'
       clock buffers took 0.20 to 0.23 mW a tile, more than corrected
   * - M5
     - The spare flop had no scan input, so a later ECO that gave it a state
       bit would add a flop that no chain reaches, against full scan.
     - minor
     - The spare flop is ``sg13g2_sdfrbpq_1`` with its scan pins tied low. An
       ECO that uses it links it into the nearest chain in metal.
     - the scan check counts the spare flops apart. No trial ECO on a spare
       flop was run
   * - M6
     - The specification, model and testbench did not carry the rule, so a
       testbench written from them expected flag 2 on a re-send, and
       mutants that drop the valid term or compare with bank A only would
       survive.
     - minor
     - Rule in the interface specification (packets, Errors, Requests that
       meet, resets) beside release 1.3's, the model patched, and the case
       ``map_resend`` with the re-sends that the review listed.
     - ``map_resend`` on the patched RTL and the ECO netlists, and sign-off's
       mutants of the ECO's configuration
   * - M7
     - About 1,900 spare and tie cells serve no function, against the
       requirement that every cell serves the function, and no document said
       why.
     - minor
     - Stated in the plan and the README as the one exception, with the
       spares counted apart from the function's cells.
     - none, a documentation item
   * - D1
     - The row's control nets used the released chain script, which builds
       one chain a net. From a driver in the middle of the row that chain
       runs to tile 0 and back east to tile 5, 7.1 mm and 4.4 ns against the
       tile's input budget of 3.0 ns.
     - serious
     - ``TOP_CONTROL_SIDES = both`` in the row's settings gives the tiles on
       each side of the driver a chain of their own (2.2 ns estimated with
       the skew shares and OCV). The two-row top keeps one chain.
     - the row's sign-off setup at the tiles' ``cmd_start``,
       ``cfg_slot_map`` and ``rst_n``, and the flat timing check
   * - D2
     - Nothing put the tiles' drivers at the middle of the row. A driver on
       a net that spans all six tiles has the same wire length anywhere, so
       the broadcast registers would stand beside their select at the input
       stage (3.3 ns at tile 5), and the reset synchronizer could stand at
       the west end (3.9 ns at tile 5's ``rst_n``).
     - serious
     - The reset synchronizer, the sequencer's command registers and the 80
       broadcast registers are held at the middle during global placement
       (``anchors.tcl``), and the estimates include the skew shares and OCV
       (broadcast 2.5 ns).
     - the first placement's worst paths by class and the row's sign-off
       setup at the tiles' pins
   * - D3
     - The plan read the tile's output delay of 3.5 ns as the time the
       outputs are valid, where it is the time the top has outside the tile.
       Tile 0's results to a select at the blend's east part used all of it
       (-0.05 ns with the skew shares), and ``res_valid`` to the select gate
       came to -0.1 ns.
     - serious
     - Corrected in the plan. The blend's result select registers and their
       clock gate are held at the blend's west end, x = 3,320 um (2.6 ns of
       3.5 ns from tile 0). No stage is added, so the latency stays.
     - the first placement's worst paths by class, the row's sign-off setup
       and the testbench's latency figure
   * - D4
     - The spine was sized by cell density alone. About 360 long nets cross
       the cut beside the middle of the row, 53% of the tracks of a 159 um
       spine against about 27% in the two-row top, and the area goal allows
       166 um, not the 173 um that the plan gave.
     - serious
     - The channels, through which no wire runs in the row, shrink to
       9.6 um, and the spine takes the 45 rows that the height limit allows
       (170.1 um, 44% of its 810 tracks at the cut). The die is 4.08 mm2.
     - the global route of the first placement and its congestion, in the
       run records
   * - D5
     - OCV on the two unshared clock lines below the middle node comes to
       0.07 ns between tile 0's and tile 5's clock pins, not 0.05, which
       leaves 0.03 ns of the 0.1 ns share for the pads.
     - minor
     - Corrected in the plan. The tap sizes are trimmed as in the 135 MHz
       grade if the pads leave more.
     - the flat timing check's skew between the tile pins at both corners
   * - D6
     - The reset tree was planned for 3,800 registers, but only about 280 of
       the top's flops have a reset.
     - minor
     - Corrected in the plan, with a two-level tree, and removal at the fast
       corner reported.
     - the row's sign-off recovery and removal
   * - D7
     - The unit extents could not hold the operand buffers' 2,056 flops, and
       the broadcast select is 24:1, not 4:1.
     - minor
     - Extents derived from the units' areas (input stage to about
       2,300 um, blend from about 3,300 um) and the select path restated
       (2.5 ns in 8.2 ns).
     - the first placement's picture and paths
   * - D8
     - The tile chains' ``scan_out`` keeps the edge budget of 3.9 ns in the
       functional mode. Tile 5's chain ran 5.8 mm to the southwest corner,
       -0.8 ns at placement.
     - minor
     - The scan and test pins stand on the north edge beside the refill
       pins, above the middle of the row, so no chain runs more than about
       2.3 mm and only the clock climbs the west margin.
     - the row's sign-off setup in ``func`` at ``scan_out``, and the
       floorplan check's pin sides
   * - D9
     - Three figures were wrong: the bumps do not start 90 um from both
       ends, the spine's density used release 1.0's growth without the
       spares, and the power left out the register tree (about 0.4 mW).
     - minor
     - Corrected in the plan (32.4 mW estimated against 33.7 mW).
     - ``make bumps TOP_LAYOUT=row`` and the row's sign-off power
   * - T1
     - The plan took the SRAMs' power from sign-off's power check, 0.717 mW
       for a 512x64. With 336 reads and 42 writes a tile each sample, the
       typical Liberty's energies (68.90 pJ a read, 80.02 pJ a write) give
       2.65 mW, and 3.55 mW for the 1024x64. The check weights the states of
       ``A_CLK`` by the product of the separate duties of ``A_MEN``,
       ``A_REN`` and ``A_WEN``, as if they were independent, while a read
       holds ``A_MEN`` and ``A_REN`` high together. The derivative's real
       increase is 0.90 mW a tile, not 0.24, and the estimate exceeds the
       34.5 mW goal.
     - serious
     - The plan counts SRAM energy from accesses. ``make sram-power`` counts
       each SRAM's enable states on the workload and gives the top's power
       with the counted SRAMs in place of sign-off's figure. Every product is
       over its goal that way, so the power goal stays open with a ``tool:``
       reason in ``signoff/pending``. The 1024x64 stays, since two 512x64
       break both area goals and would still leave the top over the goal.
     - ``make sram-power`` and its bad input ``make test-sram-power``
   * - T2
     - The pockets beside the taller SRAM (117.68 x 346.46 um each) lie
       outside the spare grid's band, so a cell placed low in one would be
       up to 440 um from a cluster against the 150 um reach.
     - minor
     - None in the layout: the placer leaves the pockets to fill cells, and
       the farthest cell of the routed tile is 131 um from a cluster. The
       tile's layout check now holds every cell within the reach.
     - ``make check-tile-layout SLOTS=12`` (spare reach), bad input
       ``spare_far``
   * - T3
     - The 1024x64 has ten ``A_BIST_ADDR`` pins. A wrapper that adds only
       ``A_ADDR[9]`` leaves ``A_BIST_ADDR[9]`` floating.
     - minor
     - The wrapper ties all ten, and the plan names the pin (208 tied pins).
     - Sign-off's LVS of the tile; the final netlist ties all ten bits
   * - T4
     - The interface gave the derivative ``ssc_top``'s ports, whose ``clk``
       runs at 115 or 135 MHz, while the 1024x64's read misses 7.407 ns by
       0.67 ns.
     - minor
     - The interface states that the derivative runs at 115 MHz only.
     - The derivative has no 135 MHz configuration

Three runs cover rules that no finding named. ``errors`` raises and clears
every flag of ``stat_error``. ``both_resets`` asserts the two resets together
and in either order. ``stalls`` also drives commands and states into
saturation.

The first round also recomputed and found sound the formats and the 2^40
accumulator bound, 336 cycles an update, the row interleave and the state
write-back, the SRAM word layout against the pin positions in the SRAM's
abstract, the top's port budgets (4.9, 4.5 and 7.5 ns), the SRAM read margin
of about 1.2 ns, the track count of the refill channel and a clock insertion
of about 3.2 ns.

The review of the narrower tile also recomputed and found sound the tile's
and the top's sizes from their inputs, the tile's 222 pins over the SRAM's
bit columns and the middle group's 78 pins in the 66 um gap, about 240 bus
wires across the spine against about 527 tracks a layer, the refill
channel's 62 tracks a layer for 69 pins, the west margin for the trunk and
the scan wires, the broadcast's 2.85 mm, the SRAM read margin, the clock
budget and the power shares.

The review of the row derivative also recomputed and found sound its
outline and area, the refill path from the north pins (7.5 ns), the sensor,
weight and actuator port paths and the ready outputs, the west margin's
tracks for the clock trunk, hold at the tiles nearest the drivers if hold
repair may act on the chain nets, the clock insertion of about 2.8 ns, the
IR drop at the bump density of the two-row top, TopMetal2 spacing, the spare
cluster grid, scan shift and the latency, which gains no stage.

The review of the 12-slot derivative also recomputed and found sound the
SRAM read at the slow corner with OCV (+0.52 ns in the plan's budget), the
1024x64's input timing, which equals the 512x64's, the single port's reads
and refill writes, which never meet, the slot codes 5, 6, 11, 12 and 15 in
both packet types with release 1.4's reserved bits, the decoder's 91 new
registers and its one-cycle check, the broadcast and command paths to the
farthest tile, hold at the near tiles, the tile's and the top's areas, the
bumps, TopMetal2 spacing, and the IR and clock shares.
