Connection-ID matcher design review
===================================

The plan was reviewed against the requirements before design work began, and
its changes to bank selection and learn were reviewed again in the same way.
Each row is a failing case that the review showed, with its fix and the run
that covers it. Cases R1 to R8 come from the first review and S1 to S3 from
the second. Case F1 comes from the change to five length classes after trial
synthesis, and cases G1 to G4 from the review of the 1.2 GHz grade against
the released design's measured figures. The review of the grade's spare cells
and its metal revision A1 has cases S1 to S4 of its own, and the review of
B0 of the grade cases P1 to P3, and the review of the 8k-entry derivative
cases D1 to D4, in the last three tables.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 20 12

   * - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1. With two header slots and admission from registered state, a slot
       emptied in cycle *t* bids again only in *t* + 2, so four classes carry
       0.47 headers per cycle (529 Mpps) against 562.
     - High
     - Three header slots (24 probe slots at four classes), still admitted
       from registered state.
     - * ``model/router_model.py`` at 3, 4 and 5 classes with the refill gap,
         and as built
       * ``+test=workload`` against the rate that follows ``CLASSES``
     - Met. Model run 0.892 headers per cycle at four classes. The
       whole sign-off run of commit facfc50 measured 667 Mpps in
       ``+test=workload``. As built the three credits also cover the hash
       stages, and at five classes the model gives 0.486 headers per cycle
       and ``+test=workload`` 545.6 Mpps against 450 (commit 57eab9f)
   * - R2. Only learn writes the SRAMs. From the all-ones start of gate
       simulation every bucket holds two valid entries and every insert after
       the sixteenth fails, and a core reset leaves stale bucket entries.
     - High
     - After every core reset the eight banks write zeros to all 256 rows in
       parallel and the overflow store is cleared, with the header and learn
       ports not ready until the clear ends.
     - * ``+test=fill`` from all-ones and random SRAM contents
       * ``+test=core_reset`` in mid-traffic, with a stored key missing after
         it
     - Passed. Both runs pass on the RTL, and every run passes in gate
       simulation of the synthesized and routed netlists from all ones and
       three random starts (whole sign-off run of facfc50)
   * - R3. The kit's SRAM model ORs a write into the row, so a handle update
       from 1 to 2 stores 3 and a delete cannot clear the valid bit.
     - High
     - The project's own model of the SRAM, with the same ports, in which a
       write replaces the row.
     - ``+test=learn`` with update then probe, delete then probe and insert
       into a freed entry
     - Passed (``+test=learn``, commit fbf8694)
   * - R4. With ``hresetn`` synchronized, the AHB slave is still in reset on
       the first edge after release and drops a transfer whose address phase
       falls there.
     - High
     - The slave's flops take ``hresetn`` directly as a synchronous reset,
       and ``ahb_hreadyout`` stays high during it.
     - * ``+test=fabric_reset`` with a write in the first cycle after release
         and a read back
       * ``+test=ahb``
     - Passed (both runs, commit fbf8694)
   * - R5. A class length rewritten while a header is in flight makes the
       resolver report a length that was never probed, and a class enabled in
       flight leaves it waiting for a probe that was not sent.
     - Medium
     - The class lengths and enables in force at acceptance travel with the
       header.
     - ``+test=config`` with ``CLASS`` writes while headers are in flight,
       each result checked against its accept-cycle configuration
     - Passed (``+test=config``, commit fbf8694)
   * - R6. A core reset shorter than the fabric side's synchronizer delay lets
       the core perform a write that the fabric side answers with ERROR, or
       return a zero snapshot with OKAY.
     - Medium
     - ``STATUS.CORE_DOWN`` is set by the core reset and clears only after
       the core has seen the request low. While it is set the core performs no
       request and the fabric side answers ERROR.
     - ``+test=core_reset`` with resets shorter than an ``hclk`` period during
       a pending write and during a counter read
     - Passed. Both short resets answer ERROR with no change
       (``+test=core_reset``, commit fbf8694)
   * - R7. The insert rule has no relocation, so random keys first fail at a
       median of 2,023 entries out of 4,096.
     - Medium
     - Bucket A in banks 0 to 3 and bucket B in banks 4 to 7. The storage and
       the rule stay as required, and the plan states the usable capacity
       that the model measures.
     - * ``model/capacity.py`` over 300 seeds
       * ``+test=fill`` up to ``FULL``, with the overflow store spill
     - Model run, median 2,214 entries at four classes and lowest 1,972,
       median 2,215 and lowest 1,978 at five. ``+test=fill`` first answers
       ``FULL`` at 2,375 entries at four classes and at 2,307 at five
       (commit 57eab9f)
   * - R8. The logic was given a band of about 6,200 um2, over 80% dense before
       any B0 buffers, and the far bank paths were taken as 170 um instead of
       about 230 um (request) and 250 um (result).
     - Medium
     - The logic region is the band and 25 um of the spine on each side of
       it, about 8,700 um2 near 60% density. The stage budgets use 230 and
       250 um with one transport stage each.
     - * The floorplan check's density of the logic region at placement
       * Placed timing at SS of the far request and result paths
     - Met at placement: logic region 48.3% dense (floorplan check), far
       read and request paths +135 ps and +420 ps. Routed setup +33.7 ps at
       SS (whole sign-off run of facfc50)
   * - S1. With bank bits from each class's own CRC, a burst of one flow
       repeats one bank pattern. When three or four A probes share a bank the
       flow runs at 0.33 headers per cycle or less (375 Mpps), which is about
       36% of flows. Two probes in one bank already hold a flow to 0.5.
     - High
     - Banks are set by the shortest enabled class's key and rotated by class
       number, so a header's probes never share a bank at up to four classes.
       A class change then needs ``CTRL.TABLE_CLEAR`` and a reload.
     - * ``model/router_model.py`` with one-flow bursts
       * ``+test=conflict``
       * ``+test=config`` for the clear and reload
       * ``+test=workload``
     - Model run, worst one-flow burst 0.890 at four classes against 0.236
       under the earlier rule. ``+test=conflict`` carries one-flow bursts at
       0.599 headers per cycle (commit fbf8694), and at 0.500 at five classes
       (commit 57eab9f)
   * - S2. With learn served last, one flow that keeps a bank busy every cycle
       holds off an insert for its whole burst, and the one-at-a-time learn
       engine then stops all learning.
     - Medium
     - Learn accesses take priority over header probes at every bank arbiter.
       Learn is under 5% of bank cycles, so headers lose little.
     - * ``+test=conflict`` with learn under a one-flow burst
       * ``model/router_model.py``, whose rates include the priority
     - Passed. Model run, no learn access waited for its bank.
       ``+test=conflict`` answers an insert under a busy bank within 18
       cycles (commit fbf8694)
   * - S3. The learn response did not say whether later headers see the
       change, so the tracker could reuse a handle while a header accepted
       after the response still read the old row.
     - Medium
     - The response is sent only after the write has been made, and every
       header accepted after the response transfer sees the change.
     - * ``+test=learn`` with a header accepted in the cycle after the
         response
       * ``+test=random``
     - Passed (``+test=learn``, commit fbf8694)
   * - F1. At five classes the buckets of class 4 lie in the banks of class 0
       on each side. A header that probes both holds those two banks for two
       cycles, so no flow exceeds 0.5 headers per cycle (562.5 Mpps) before
       learn takes its share, under the rate required at three or four
       classes. Alone in the block such a header takes 11 cycles, the whole
       latency bound, and its lost cycle counts in ``CONFLICT_COUNT`` with no
       other requester.
     - Medium
     - None in the RTL, since five probes on a side cannot reach five of its
       four banks. The specification accepts 450 Mpps at five classes. The
       testbench's required rate follows ``CLASSES``, and the interface states
       the latency rule, class 0 first at the shared bank and what
       ``CONFLICT_COUNT`` counts at five classes.
     - * ``+test=conflict`` with bursts of classes 0 and 4 and inserts into
         their shared banks
       * ``+test=workload`` against 450 Mpps
       * ``+test=lookup`` with the latency bound asserted and
         ``CONFLICT_COUNT`` checked
       * ``model/router_model.py`` as built
       * ``tests/bench_selftest.sh``
     - Met. ``+test=workload`` 545.6 Mpps, bursts 562.5 Mpps, a burst beside
       back-to-back inserts into its shared banks 506.2 Mpps, inserts
       answered in 18 cycles, longest latency 11 cycles (commit 57eab9f).
       Model run 0.486 headers per cycle for random flows and 0.480 for the
       worst flow, with learn back to back (commit 249a2fd)
   * - G1. The released outline holds the released cells and SRAMs at
       exactly 50% (18,661 um2 of 37,325). A grade whose synthesis at 833 ps
       adds 3% of standard-cell area starts at 50.6%, and at 8% at 51.6%,
       while the plan kept both the outline and the 50% start.
     - Medium
     - The outline is the one held, because the grade fills the same slot.
       Its starting utilization is reported by the floorplan check and held
       at 52% or less, about 10% growth of the released standard-cell area.
     - * ``make grade-check-floorplan``, item ``start_utilization``
       * Synthesized area beside the release's in the grade's run record
     - Met. 18,754 um2, 50.2%, against 18,661 um2 released (commit ac8a229,
       ``make signoff``)
   * - G2. Four SRAMs of 84 um in each column take 336 um of the 432 um
       height, so keeping their places fixes the band at 170.4 to 261.4 um,
       while the plan listed the band height among the floorplan's levers.
     - Medium
     - Struck from the levers. The floorplan's freedom is the logic region
       within the spine, the placement of the learn registers and bank
       controllers, and the clock tree.
     - * ``make grade-check-floorplan``, items ``slot_macros`` and ``band``
         against A0's routed DEF
     - Met. Eight SRAMs in the released places and orientations, band 170.40
       to 261.36 um (commit ac8a229, ``make signoff``)
   * - G3. In the released outline the far result transport is about 261 um,
       not 250, and the tree's 54 ps of skew can work against it: (676 - 54)
       x 0.95 = 591 ps, 2.3 ps per um against the 2.6 stated.
     - Low
     - The plan gives 240 and 261 um with the skew taken against them, 2.5
       and 2.3 ps per um.
     - * Placed and routed timing at SS of the request and result
         transports of every bank, ``make grade-path-groups``
     - Met. Requests keep +461.6 ps or more and results +584.8 ps or more
       after routing at SS (grade run record, commit ac8a229)
   * - G4. The SRAM power taken for IR, 5.4 mW, seemed kinder than the 8.3 mW
       per SRAM of the released power run.
     - None
     - No fault. The sign-off adds the stated macro power to each SRAM's own
       Liberty power, so the released 8.3 mW is about 3.3 mW from Liberty
       plus 5 mW, and the grade takes 5.4 mW plus the Liberty power at its
       own activity.
     - * The grade's recorded power and IR figures
     - Checked. 90.6 mW in all, of which the eight SRAMs 71.2 mW, and a
       static IR drop of 0.97% against 3% (recorded sign-off run of the
       grade, commit ac8a229)

Review of the spare cells and the metal revision A1
---------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 20 12

   * - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1. Every cell pin is an M1 shape reached from M2 through V1, so a
       frozen table that holds M1 and its vias fails at the first reconnected
       pin.
     - High
     - The frozen table holds only the supply layers M8 and M9 with their vias
       (V7, V8). The cells, M1 inside them included, are held by
       ``base_layers``.
     - * A1's recorded sign-off run, check ``frozen``
       * The layer-by-layer comparison of the grade's and A1's GDS
         (``make a1-masks``)
     - Met. ``frozen`` passes 10 of 10 (commit 6307b45, recorded A1 run)
   * - S2. A spare 40 um from its load drives about 7 fF of wire, over the
       90 ps transition limit from a drive-1 gate, and nothing can be
       repaired by added or resized cells.
     - High
     - Logic cells of drive 1 or 2, no xp33. Each new net is held by length
       and load: about 30 um and 5.5 fF from a drive-1 gate, a spare drive-4
       buffer or a pair of spare inverters beyond that, and the change is
       placed in three parts at their own places.
     - * A1's recorded sign-off run, checks ``electrical`` and ``slack``
       * The spares and net lengths in A1's run record
     - Met. ``electrical`` 13 of 13 and ``slack`` 36 of 36 (commit
       6307b45, recorded A1 run)
   * - S3. A1's frozen start, if it were whatever main rebuilds, could differ
       from the layout on the base masks.
     - High
     - The grade with spares is signed off as a base of its own and its routed
       DEF recorded by its MD5. A1's build first checks that the rebuilt
       grade gives that DEF.
     - * The grade's recorded sign-off run (commit 27f2d63)
       * ``make a1-base-check`` and its self-test, which moves one cell
     - Met. MD5 fde3bed5e605e58791a5e7ff22d40299 rebuilt, self-test fails
       the moved copy (commit 301fd4d)
   * - S4. The change needs five ``clk`` flops and no ``hclk`` flop, so
       ``hclk`` flops in the groups near the AHB slave would push the
       ``clk`` flops further out.
     - Medium
     - Every group has two ``clk`` flops, the two groups nearest the AHB slave
       two more on ``hclk``, and at least ten spare ``clk`` flops lie within
       25 um of the register block's ``used`` register.
     - * ``make grade-check-floorplan``, item ``spare_flops_near_used``
       * The flops taken in A1's run record
     - Met. 10 spare ``clk`` flops within 25 um of the ``used`` register's
       centre, 19 by the nearest ``used`` flop (commit 0eeb5cd). A1 takes
       six of them

Review of B0 of the 1.2 GHz grade
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 20 12

   * - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1. A clock gate in the SRAM branch alone delays the SRAM pin by
       about 16 ps at FF (82 ps and 385 ps of transition at SS for the
       wrapper's x1 cell), and the tree builder leaves its one-sink net
       alone, so the advance falls below its 15 ps floor and hold at the
       SRAM inputs fails on up to 1,104 pins.
     - High
     - Each gate is an x4 LVT cell, sized in the placement step, and is
       clocked from the tree one level above its leaf buffer, which makes
       up for its delay. A third launch buffer, the first fix tried, put the
       learn write data registers over the port registers' skew bound.
     - * ``make grade-b0-check-clocks``, with the gates' enable slack
       * The recorded run of B0 of the grade, checks ``slack``,
         ``electrical`` and ``clocks``
       * ``make cell-count``, hold buffers on SRAM input paths
     - Met. Advance 22.0 to 32.7 ps at FF and 51.4 to 64.0 ps at SS, enable
       slack at least 187.9 ps (setup) and 97.2 ps (hold), no hold buffer
       on an SRAM input path, port skew 41.0 ps of 41.65 (commit f771d44)
   * - P2. The saving of 9.7 mW was taken from the banks' 62% busy share
       within the sustained traffic, while the grade's 90.7 mW averages the
       whole workload run, whose banks are busy 28 to 29% of the time.
     - Medium
     - The goal is 75.0 mW on the whole run, as the grade's figure, and the
       power of both over the sustained traffic alone is reported beside it.
     - * The recorded run of B0 of the grade, goal ``power_mw``
       * ``make breakdown`` on both builds (run record of B0 of the grade)
     - Met. 71.5 mW on the whole run (the grade 90.7), 87.5 mW over the
       sustained traffic (the grade 99.9), commit f771d44
   * - P3. An SDFHx2 on the median buffered short net reaches 80.7 ps at
       SS, so mapping drivers at drive 2 does not remove the buffers that
       it was meant to, and the area goal did not follow from it.
     - Medium
     - Driver sizing is kept only where it costs less area than a buffer
       and the measure's trial shows a gain. Synthesis mapped for 81 ps gave
       the same netlist, and a sizing step before the transition repair
       added area, so neither is kept.
     - * The breakdown of the grade's added cells and the table of measures
         in the run record of B0 of the grade
       * The recorded run, goal ``cell_area_um2``
     - Open. 10,289 um2 against 9,750 after three attempts, in
       ``signoff/pending`` (commit 1a1338c)

Review of the 8k-entry derivative
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 20 12

   * - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1. A learn write granted in router cycle *t* is registered at the
       bank in *t* + 1, reads its row in *t* + 2 and writes it back in
       *t* + 3, so the grant that collides with it is the one in *t* + 1. A
       busy bit registered at the bank is set at the end of *t* + 1 at the
       earliest and crosses about 300 um back, so the arbiter sees it in
       *t* + 3. With the banks about 62% busy in sustained traffic, a probe
       granted in *t* + 1 after most writes would be dropped or overwrite
       the merged row, and the grant loop would span the strip.
     - High
     - The router keeps a busy flop for each bank (``write_busy``), set by
       its own grant of a learn write and cleared a cycle later, and grants
       no header to that bank while it is set. The bank keeps the access
       register's row through the write's second cycle and sends nothing
       back.
     - * ``make derivative-bench``: a probe of a row in both cycles of its
         write, writes to one bank back to back, the sustained workload, and
         every result within the bound of 18 cycles for a header held by
         conflicts
       * ``make derivative-bench-selftest`` with ``write_busy`` ignored
     - Closed. The fix is in the derivative's RTL patch (commit a38af13).
       Every bench run passes at 0.833 and 0.889 ns; the recorded sign-off
       run (commit 180b1be) gives 535.2 Mpps at 1,125 MHz, 570.88 Mpps at
       1.2 GHz. With ``write_busy`` ignored the self-test's conflict run
       fails on the result check of the bound for a header held by
       conflicts: a header without a result 18 cycles after its accept
       (commit 99c60aa), where it had failed only by a hang before
   * - D2. The grade kept the released slot of 86.4 um by 432 um. The
       derivative's 50% start at 5:1 needs about 59,900 um2, 109 um by
       547 um. In the released slot the SRAMs alone take 60% of the area and
       two SRAM columns leave a spine of 20 um, so the slot and the 50%
       start cannot both be kept.
     - Medium
     - The derivative goes into a chip whose port lane is sized to it. Its
       outline follows the specification's floorplan rules, is given to
       chip integration as its slot, and is held as a goal on
       ``die_area_um2`` in its locked limits from its RTL freeze.
     - * ``make derivative-check-floorplan``: aspect, starting utilization,
         pin sides, SRAM places and orientations
       * The derivative's recorded sign-off run with the outline goal
     - Closed. The floorplan script gives 108.864 um by 544.320 um
       (59,257 um2) from the synthesis of 50,859 cells, held by
       ``CORE_OUTLINE`` since; the floorplan check passes with a 50.0% start
       including the spares, and the recorded sign-off runs meet the
       ``die_area_um2`` goal of 59,257 um2, at commit 180b1be from the
       sign-off configuration and at commit 99c60aa from the locked limits
   * - D3. The insert rule with four-entry buckets, two choices over 1,024
       buckets a side and 16 overflow entries gives in 1,000 seeds a median
       of 6,020 entries at the first ``FULL`` (73.5%), so the plan's 6,500
       was 8% high. Filling above 80% needs relocation.
     - Low
     - About 6,000 entries (73%) are expected, and the specification states
       the median, 5th percentile and lowest that the capacity model gives.
     - * ``make model``, capacity at four-entry buckets
       * The bench's fill run against the model's lowest figure
     - Model run (commit 9cdd055): median 6,010, 5th percentile 5,853 and
       lowest 5,663 at five classes over 1,000 seeds, stated in the plan.
       The recorded fill run stores 6,043 entries at the first ``FULL``
   * - D4. The outline is about 2 x 33.25 + 43.5 = 110 um wide, so both SRAM
       columns touch the core edges and a spine that runs short cannot be
       widened. At the inner north SRAM row about 1,000 vertical wires cross
       the spine against about 1,590 M5 and M7 tracks before the grid takes
       its share.
     - Low
     - The through buses and the learn port's wires are routed over the SRAM
       columns on M5 to M7, which the SRAMs leave free, where the spine's
       demand at placement or global route calls for it.
     - * ``make derivative-spine-demand`` before placement
       * The congestion map and global route overflow at the SRAM rows in
         the derivative's run record
       * The routed DRC of the recorded sign-off run
     - Not needed so far. At the inner north row 1,060 wires against 1,401
       free M5 and M7 tracks (76%) and 1,127 M3 tracks (commit 21f903c), so
       the buses stay in the spine. Global routing shows no overflow at the
       SRAM rows (the derivative's run record). The recorded sign-off run
       (commit 180b1be) finds no DRC violation
