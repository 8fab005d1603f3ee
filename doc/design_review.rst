Design review
=============

The implementation plan was reviewed before any design work by working
concrete cases through it. Rows DR1 to DR11 are the findings of the Design
review of the implementation plan. Rows R1 to R6 came from a second reading
of the plan, also taken into the specification. Rows R7 and R8 came from the
review of the outline that was derived again after the first synthesis. R7
starts from the synthesized cell counts, and every other finding was made by
reading. Rows R9 to R11 are faults found later by layout runs, sign-off and the
bench. Rows R12 to R20 came from a review of the Deskew section after the late
join was added, made from the requirements and that section alone. Rows R21
to R28 came from a review of the planned change for short packets at the line
rate (the read pacing and the fused rotator step of the Read latency
section), made from the requirements, the changed plan, the specification and
the RTL before the change, with a byte-level model of the rotator and a cycle
model of the readers, pacing, merge, rotator and output stage that the review
wrote for itself and that stay outside the project. Four more cases of that
review were worked through and cleared: the step counts of the plan, a fused
step against a window that waits for its end byte, absent lanes and framing
errors, and the drains after leaves, forming, discards and holds. Rows R29
to R37 came from a review of the clock gating plan (section Clock gating of
the specification, as first written), made from the requirements and the
specification alone, without the RTL. Row R38 is a fault that sign-off's
gate-level simulation found in the first release run of the gated design.
Rows R39 to R50 came from a review of the plan for spare cells and lane area
(section Spare cells and area of the specification, as first written), made
from the requirements and the specification alone, without the RTL or the
flow, except row R41, which sign-off's timing of the first candidate layout
found.
The review also worked through and
cleared a lane clock stop at any phase, the receive reset's assertion and
release with the valid-flag enables, hold at the enables, scan shift with
one chain for each clock root, the enables of the register block, the read
path's stages, the SRAM enables and clocks, and the power sums. The bench
runs cited for rows R8 and R11 to R20 at commit 95c643c used the bench
already brought to the new join rule, before that change was committed at
e9402f1. Fixes are written into the
Hauerite-LAL specification or the Hauerite-LAL interface specification. Where
Protocol models names a model or a counterexample scenario for a row, the
covering test gives it. The status column records how far each row has been
closed.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 18 10

   * - Row
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
     - Status
   * - DR1
     - high
     - Lane 1 is in the group with both pointers at 200 when its clock stops.
       The receive reset clears the write pointer but not the read pointer,
       so after release the read side sees 312 entries in a 256-entry buffer
       and pops stale entries for good.
     - The sequencer holds the read side clear (``seq_rd_clear``) while the
       lane is down and releases it with ``seq_rx_reset``.
     - handshake model, which fails as H1 with the clear removed: passes at
       commit deddb4f. Restart run, scenario H1 (a lane stopped holding over
       100 entries with both pointers past the midpoint, then restarted):
       passes in sign-off's bench at commit deddb4f. The scoreboard fails on a
       stale entry delivered, but ``rd_count`` is not watched during the
       restart
     - fixed in specification
   * - DR2
     - high
     - Lane 2's coding is written while it is down for a rate change. The
       plan froze the configuration during reset, so the write lands after
       release on running rxclk flops, bit by bit, and the lane never finds an
       align set.
     - The applied configuration is loaded only while the receive side is in
       reset and is held from release. The join rule compares the applied
       copy.
     - restart run, lanes moved from 5.15625 to 1.0625 Gbaud and back with
       coding and rate written while each is down, and registers run, a write
       to a running lane applied only at its next restart and writes 0 to 42
       hclk cycles into a sequencer restart: both pass in sign-off's bench at
       commit deddb4f
     - fixed in specification
   * - DR3
     - high
     - At 2.5 Gbaud with three symbols of skew, lane 1's align set starts at
       byte 3 of its entry and lane 0's at byte 0, so every lane 1 byte is
       merged 12 stream bytes early.
     - The writer starts a new entry at every align set, pads the previous
       one and drops skip sets.
     - codings run, 1.0625, 2.125 and 2.5 Gbaud Fibre Channel and 2.5 Gbaud
       InfiniBand with one to three symbols and several entries of skew, every
       delivered byte checked against its stream position: passes in sign-off's
       bench at commit deddb4f
     - fixed in specification
   * - DR4
     - high
     - A packet starting at merged byte 9 needs bytes of the next entry for
       its first beat. Counted from the first entry's read, the beat takes 7
       to 16 cycles depending on the line rate.
     - The latency is counted from the read of the entry that completes the
       beat, and the rotator combines the merge register with the previous
       beat. The wait for the link is not bounded by any streaming design.
     - stage count from SRAM port B to ``pkt_*`` on the final netlists (``make
       read-latency``, run layout-checks-1): 4 to 6 stages, passes on the
       layout of run top-signoff-2. The read-latency assertion of the RTL
       judges every bench run, back-pressure included, and passes in sign-off's
       bench at commit deddb4f, but it leaves unjudged the beats that a third
       rotator step or a second step within two group beats delays (row R8)
     - fixed in specification
   * - DR5
     - high
     - The top's rows alternate supplies every 3.78 um, and horizontal
       TopMetal2 stripes need at least 4 um for a pair, so some rail of every
       top row floats.
     - TopMetal1 straps over the top's own rows tie the Metal1 rails to
       TopMetal2.
     - sign-off's grid and IR checks on the routed top: pass in runs
       top-signoff-1 and top-signoff-2 (0.43% on VDD, 0.62% on VSS). No CI
       check covers the grid at floorplan yet, because the floorplan check
       reads only the layer of the supply pins and CI's early sign-off run
       judges constraints and taps
     - fixed in specification
   * - DR6
     - medium
     - Lanes 1,295 um tall starting at 15.12 um ended 0.12 um inside the band
       and past the die, at 52.5% against the 52% target.
     - Lanes of 900 x 1,311.66 um (347 rows, 51.9%), a port strip of two
       rows, die 3,720 x 1,500 um. Dropping the strip was not taken, because
       every switching top-level port needs a buffer of the top's own.
     - floorplan check of both levels (CI steps ``ci-lane-floorplan`` and
       ``ci-top-floorplan``), which holds the outlines, the utilization band,
       the channels, the lane origins and the pin sides: passes on the final
       layouts of runs lal_lane-signoff-2 and top-signoff-2 at commit af6a787
       (lane at 51.8%, every channel 29.76 um)
     - fixed in specification
   * - DR7
     - medium
     - Origins at x = 30 and 1,890 um are 62.5 and 3,937.5 pitches of
       0.48 um, so lanes 0 and 2 sit half a track off the top's grid.
     - Channels of 29.76 um, giving origins 29.76, 959.52, 1,889.28 and
       2,819.04 um.
     - floorplan check of the top (CI step ``ci-top-floorplan``), which holds
       every lane origin to the plan and to the 0.48 um pitch: passes on the
       final layout of run top-signoff-2 at commit af6a787, and failed on a
       lane moved 0.24 um east (run check_floorplan-bad-input)
     - fixed in specification
   * - DR8
     - medium
     - The activity divider is frozen in reset, so at 26.6 MHz the 16-cycle
       rule still flags the lane as stopped for about 6 cycles after release
       and sends it down on every attempt. A divide-by-8 would also flag a
       running 26.6 MHz lane.
     - A toggle flop changes on every rxclk edge. The stop timer restarts at
       release, and handover needs ``sts_rx_up`` and one observed toggle.
     - handshake model (stop assertion, H3): passes at commit deddb4f. Rejoin
       run, 100 restarts at 26.5625 MHz with the phase swept and every lane
       clock stopped three times at 128.9 MHz, each counting exactly one
       restart, and restart run, lanes moved between 5.15625 and 1.0625 Gbaud:
       both pass in sign-off's bench at commit deddb4f
     - fixed in specification
   * - DR9
     - medium
     - Slow-corner hold on ``B_ADDR`` is 1.02, 1.16 and 1.38 ns at 0.19, 0.35
       and 0.6 ns of clock slew at the macro, against the 1.0 ns the plan
       stated.
     - SRAM clock leaves are built for under 0.2 ns of slew at the slow
       corner, and hold repair plans for about 1.1 ns.
     - sign-off's hold check at every corner: +0.060 ns at worst, at the fast
       corner, on the routed lane (run lal_lane-signoff-2). SRAM clock-pin slew
       at the slow corner: 0.087 ns at most (run flat-timing-3)
     - fixed in specification
   * - DR10
     - medium
     - With 8 rotator positions the first data byte after a start code at
       merged byte 4i+1 cannot reach bus byte 0.
     - The landing byte for P positions is (offset mod 32/P), with the
       enables below it low.
     - rotator run, every start offset twice at ``ROT_POSITIONS`` = 32: passes
       in sign-off's bench at commit deddb4f. The design is built only at 32,
       so no test covers the 8-position case of this row yet
     - fixed in specification
   * - DR11
     - medium
     - A run that drops one byte of every 2,048-byte packet still gives 64
       beats a packet and the same figure. The minimum align spacing of 128
       entries alone puts 0.78% of a 64b/66b stream in align sets, over the
       0.5% ceiling.
     - The workload sends 1,024 to 2,048-byte packets with an align set every
       1,024 entries and compares the data bytes delivered with those sent.
     - workload run, 1,024 to 2,048-byte packets with an align set every 1,024
       entries and every delivered byte compared with the stream sent: passes
       in sign-off's bench at commit deddb4f (590.6 beats a thousand cycles)
     - fixed in specification
   * - R1
     - high
     - The group pops align set S at once. Lane 3, restarted and 5 entries
       late, holds S after the group has passed it. At the next set lane 3
       has over 123 entries behind it while the group has about 0, so the
       join is refused at every set.
     - While a lane of the group's coding and rate is acquiring, the group
       holds at each align set until that lane presents its set or the group
       has more than 32 entries behind it. Group forming waits the same way.
     - deskew model (group wait cover, D3): passes at 8b/10b rates at commit
       deddb4f. Rejoin run, scenario D4 (a restart after the sink held the
       group for 200 cycles, three times) and scenarios D3 and D5 in part (lane
       1 one entry behind at 5.15625 Gbaud with sets every 128 entries,
       restarted at twelve points 18 cycles apart after a set, each back within
       four sets): passes in sign-off's bench at commit deddb4f. The twelve
       points do not reach every phase of the join against the group's align
       pop
     - fixed in specification, open at 5.15625 Gbaud (D5)
   * - R2
     - high
     - Two holding lanes fill their 256-entry buffers on sets 2,048 entries
       apart. Both show about 255 entries behind and form a wrong group.
     - A full buffer is lost alignment. The lane leaves the group or HOLD and
       is restarted through the sequencer, and a full lane is never matched.
     - deskew model (D1, D2), which fails as D1 with the original full rule:
       passes at commit deddb4f. Errors run, scenario D1 (every buffer filled
       with the sink stopped, then single beats every third and every
       seventeenth cycle, and a counted fill of each buffer to 256 and one
       dropped entry): passes in sign-off's bench at commit deddb4f. No test
       covers scenario D2 yet, because from the ports the bench cannot make a
       holding lane fill before the group lanes
     - fixed in specification
   * - R3
     - high
     - A packet starting at merged byte 8 and ending at byte 31 of entry n
       gets two output beats from entry n, and the second loads at E7.
     - The transport register is removed (E0 address to E5 output register),
       so the second beat loads at E6, and the pop control keeps the
       following beats within six cycles.
     - stage count on the final netlists (``make read-latency``, run
       layout-checks-1): the second beat loads at E6 at most, passes on the
       layout of run top-signoff-2. The read-latency assertion judges every
       bench run, back-pressure included, and passes in sign-off's bench at
       commit deddb4f, with the exemption of row R8
     - fixed in specification for packets of 64 bytes or more, see R8
   * - R4
     - medium
     - At 26.6 MHz the first toggle becomes visible about 17 core cycles after
       release, past the 16-cycle limit, and a fixed phase relation can repeat
       the failure on every attempt.
     - 48 core cycles are allowed for ``sts_rx_up`` and the first observed
       toggle after each release, then the 16-cycle rule applies.
     - handshake model (H2, where 16 and 20 cycles fail): passes at commit
       deddb4f. Rejoin run, scenario H2 (100 restarts at 26.5625 MHz with the
       phase swept, each up at the first attempt with one restart counted):
       passes in sign-off's bench at commit deddb4f
     - fixed in specification
   * - R5
     - high
     - One corrupted align set leaves a lane misaligned for good, and nothing
       detects it.
     - At every align set all group lanes must present it in the same pop.
       Lanes that differ leave the group (the minority, or all on a tie) and
       reacquire.
     - errors run, a corrupted align set on lane 2 (it alone leaves and joins
       again), then on lanes 0 and 3 (a tie, every lane leaves) and on all but
       lane 1 (lane 1 alone leaves): passes in sign-off's bench at commit
       deddb4f. Not reached by the deskew model
     - fixed in specification
   * - R6
     - medium
     - Packet framing is undefined when the stopped lane carried the start or
       the end code.
     - The framing rules of the specification also frame a partial group.
     - framing run, a lane's clock stopped just before its start code and just
       before its end code, twice each, with one framing error counted each
       time, and a lane stopped inside a packet that it opened: passes in
       sign-off's bench at commit deddb4f
     - fixed in specification
   * - R7
     - medium
     - The first synthesis gave 6,553 to 6,725 cells a lane against the 15,000
       estimated, so the first outline stood at 33.8% utilization.
     - Lanes of 744.00 x 1,050.84 um (278 rows), die 3,124.80 x 1,270.08 um,
       origins 29.76 + k x 773.76 um, band of 56 rows. The review found the
       52.05% estimate, with 5% growth allowed, just over 52%, and hclk
       without a clock plan, which gets a tree from its west-edge pin to the
       register block. The port strip is kept as in DR6. A claim that 5.1 ns
       of clk_core insertion breaks the packet-bus output budget does not
       hold, because budgets count from the mean clock arrival.
     - CI floorplan checks of both levels, the utilization check on the
       routed layouts at RTL freeze (run layout-checks-1, lane at 51.8%),
       the hclk tree in sign-off's clock checks of the routed top
     - fixed; the outline was derived again at RTL freeze (section Frozen
       outline of the specification)
   * - R8
     - high
     - Back-to-back 40-byte packets read from a backlog need six output beats
       from four merged beats read in cycles 0 to 3, so one beat loads 7
       cycles after its read even without the transport register. R3's limit
       of 64 data bytes is not in the requirements.
     - The group lanes skip the third read after every complete group beat
       that holds a data byte and a control byte, which is the earliest read
       that the beat's content can stop. The bound then holds for closes at
       least 96 merged bytes apart (packets of 94 data bytes or more). Read
       pacing cannot cover shorter packets, because the two reads after an
       entry are issued before its content is known and a beat that needs a
       third rotator step misses the bound however it is read (section Read
       latency of the specification). A leave completes every beat that the
       remaining members hold at once, with no read skip, so a beat read just
       after it missed the bound by a cycle. From a leave or the forming of a
       group, while a late joiner discards, and from the second cycle of any
       hold with every head ready (a wait, a mismatch or ``pkt_ready`` low),
       the group lanes now read nothing until the beats complete in that cycle
       have been popped, and the group's own holds exempt only the beats still
       in the readers.
     - seed runs of the restart and rejoin tests, 50 seeds each, in which
       rejoin seeds 27 and 47 fired the read-latency assertion after a leave:
       100 of 100 pass on the simulator at commit 95c643c. No test covers
       short packets yet. The bench has no back-to-back run of every length
       from 1 to 300 bytes, and its runs judge the read-latency assertion only
       outside its exemption
     - fixed for packets of 94 data bytes or more and after leaves; open for
       shorter packets after three attempts
   * - R9
     - high
     - The lane of 744.00 um leaves strips of 20.6 um beside each SRAM row
       for the 198 nets that cross it, and global routing overflows.
     - Lane of 792.00 x 967.68 um with strips of 44.6 um, die of
       3,316.80 x 1,247.40 um (section Floorplan of the specification).
     - the lane's global and detailed routing (run lal_lane-route-2)
     - fixed, the lane routes with no overflow and no violation
   * - R10
     - medium
     - With the chip's ring feeding the top's horizontal TopMetal2 stripes
       only at their west and east ends, the 2.0 um stripes drop 1.03% on
       VSS at the middle of the north edge, over the top's share of 1.0%.
     - TopMetal2 stripes of 5.0 um at the same pitch (section Power of the
       specification); 0.61% on VSS and 0.45% on VDD.
     - sign-off's IR drop check with the stripe ends as sources (run
       top-signoff-1)
     - fixed
   * - R11
     - low
     - A lane that joins the group at an 8b/10b align set does not deliver
       the four stream bytes of its align entry, because the join pops that
       entry before the lane is a member. The specification does not say
       whether they are delivered.
     - A lane that joins at a set pop is a member of that beat and delivers
       bytes 4 to 7 of its align entry. Deskew registers the holders that
       would join a cycle ahead, so the merge's byte enables do not wait for
       the pop decision (section Deskew of the specification).
     - sign-off's bench (codings, errors and rejoin runs) on commit 95c643c
       with a scoreboard that expects those bytes at a set join, and the join
       sweep, which counts no lane delivering a first entry other than the
       rule's: pass at commit e9402f1, where the bench's cases moved past
       the window (row R13); the join test's joins at a set, which check
       bytes 4 to 7 of the align entry, pass, and its late-join rounds
       check the first entry a late joiner delivers against P (run
       join-late-1; sign-off's bench runs the whole test since run
       read-latency-forming-1)
     - fixed
   * - R12
     - high
     - A lane that holds the group's next set is thrown back at the group's
       current set. At 5.15625 Gbaud, after ``pkt_ready`` has been low for 350
       cycles, the group runs about 209 entries behind its links. A lane
       restarted then holds a set ahead of the group's, is refused at every
       set pop with its align entry discarded, and joins only about 29
       intervals later, or never if ``pkt_ready`` just matches the line
       rate.
     - At a set pop only a holder whose count exceeds the group's by more
       than 36 is refused. A holder whose count is lower by more than 36
       keeps its align entry and stays in HOLD until the group pops its set.
     - no test builds a backlog behind a restarted lane yet
     - fixed in specification and RTL
   * - R13
     - high
     - The join windows leave out the synchronizer spread. A lane with a true
       skew of 30 entries can measure 33 and be refused at every set.
     - Every count window (join at a set, late join, forming and the group
       wait) is 36 entries, the skew tolerance plus the spread. Lanes of up
       to 32 entries of true skew always join, lanes of more than 40 never.
     - codings run: a lane 31 entries behind joins, and one 44 entries
       behind never does, in sign-off's bench at commit e9402f1 (the case
       was at 34 entries, inside the band of 33 to 40 entries where the
       result depends on the synchronizer phase, and was moved to 44); the
       forming case moved from 35 to 44 entries for the same reason
     - fixed in specification and RTL
   * - R14
     - medium
     - When lanes 0 and 1 present align entries and lane 2 does not, lane 2
       leaves, but the specification does not say whether the next pop is a
       set pop. If not, P stays at 127 and a lane holding that set waits about
       90 pops and loses an interval.
     - A pop in which all remaining members present align entries is a set
       pop, which sets P to 1 and applies the Join rule. After a tie every
       member leaves and the group forms again. The RTL already did this.
     - errors run, a corrupted align set on lane 2, which alone leaves and
       joins again: passes in sign-off's bench at commit 95c643c
     - fixed in specification
   * - R15
     - medium
     - The section assumes that the align set sits in bytes 0 to 3 of its
       entry, and no rule in it guarantees this. A lane whose set lands in
       bytes 4 to 7 would pass every check with its bytes 4 bytes off.
     - None needed in the RTL. The writer closes the open entry at every
       align set and starts the set at byte 0 of a new entry, whatever the
       word phase. The Deskew section now states it.
     - codings run, 8b/10b with one to three symbols of skew and every
       delivered byte checked against its stream position: passes in
       sign-off's bench at commit 95c643c
     - fixed in specification
   * - R16
     - low
     - A holder of the next set is at least 55 entries short of the passed
       set test once P has stopped at 127, not 56.
     - Both figures are given, 56 with P counting and 55 with P stopped.
     - none, a figure of the text
     - fixed in specification
   * - R17
     - low
     - The refusal distance of 96 entries leaves out the synchronizer spread,
       and a holder two sets back does not need a full buffer.
     - The distance is 128 - 36 = 92 entries, and the claim about the full
       buffer is dropped.
     - none, a figure of the text
     - fixed in specification
   * - R18
     - low
     - The rate table has no 2.125 Gbaud row, and the late join hold is bound
       only at 5.15625 Gbaud.
     - The table gains the 2.125 Gbaud row and the hold bound of every rate,
       326 cycles at 1.0625 Gbaud, 166 at 2.125, 142 at 2.5 and 60 at
       5.15625 Gbaud.
     - none, the bounds are worked out by hand and no test measures a hold
     - fixed in specification
   * - R19
     - low
     - The passed set test resumes as soon as the last discard is done,
       while the counts of the next two cycles still include discarded
       entries, so a holder's window can shift by up to 2 entries.
     - The test is also not made in the two cycles after the last discard.
     - no test reaches two late joins at one set yet
     - fixed in specification and RTL
   * - R20
     - low
     - Realignment within four intervals is said to hold only while the
       backlog is small, with no bound, and the beats read before a late join
       hold are put outside a read latency bound that the requirements give
       without exception.
     - With ``pkt_ready`` high a full buffer is caught up and realigned in
       838 cycles against 872, so the four intervals hold when ``pkt_ready``
       stays high and no other lane holds the group. The 6-cycle bound is the
       pipeline latency with ``pkt_ready`` high and the group not held. A
       hold does delay the beats already in the readers, so section Read
       latency lists exactly those beats, and the group lanes read nothing
       during the hold and until those beats have been popped.
     - join sweep at 5.15625 Gbaud, 5,022 cases of a lane restarted 1 to 31
       entries ahead of or behind the group at every phase from 40 cycles
       before to 40 after a set: all realign within four intervals (worst 4,
       658 cycles) on the simulator at commit 95c643c. No case of the sweep
       joins late. The join test reaches late join holds, P 2 to 38, with
       and without ``pkt_ready`` low over the discards, and with the probe
       top checks that the group makes no lock-step pop during the discards
       (run join-late-1). No test measures a hold against its bound
     - fixed in specification and RTL
   * - R21
     - high
     - Back-to-back 64b/66b packets of 7 to 14 data bytes put two whole
       packets into each group beat, so they need 1.17 bus beats a cycle at
       5.15625 Gbaud, and 8b/10b packets of 5 data bytes or fewer need more
       than one at 2.5 Gbaud. No rotator or pacing can carry them, while the
       plan spoke of short packets in general.
     - Section Throughput derives from the entry format, the ordered sets
       and one beat a cycle which lengths the bus carries (64b/66b from 15
       data bytes, 8b/10b from 6) and requires only those at the line rate.
       Shorter packets fill the buffers and the full-buffer rule restarts the
       lanes.
     - make bench-latency at fixed lengths: 14 bytes in 64b/66b and 5 in
       8b/10b overflow and restart a lane, 15 and 6 do not (run
       read-latency-sweep-2)
     - fixed in specification
   * - R22
     - high
     - The plan worded the new skip rule both as "the group lanes read in both
       cycles" and as "no group lane read". With 100-byte packets, lane 3
       trailing by about two entries and the sink stopped for 150 cycles,
       the two leading lanes miss a read for lack of credit. Under the
       every-lane reading the skip of a beat with a second step is dropped,
       and later beats load 7 cycles after their reads.
     - The rule is worded once: the skip is left out only when no group lane
       issued a read in one of the two cycles. The RTL forms it as an OR
       over the group lanes for each cycle, and the section states the
       argument, that a lane joining in those cycles can only make the skip
       more likely, and that a lane leaving starts a drain.
     - sign-off bench run pacing (100-byte packets, a trailing lane, sink
       stops), the second test of run backpressure,pacing at the top, which
       fails on an RTL copy with the every-lane condition
     - fixed in specification and RTL
   * - R23
     - medium
     - The recurrence and the latency marks were not restated for the fused
       step. As planned, every beat of 23 to 30-byte packets would be marked
       and the assertion would judge none of them, and the third-step mark
       would fire on every fused step whose new beat needs its own second
       step.
     - The section gives the recurrence with the fused step. A second step
       counts for the marks only when it is not fused, and a fused beat
       counts in the distance. A first version of the RTL fired the
       assertion at 7 cycles on a judged beat of 7 to 31-byte packets that
       inherited the delay of marked beats ahead of it, so the mark now stays
       on behind a marked beat until the rotator has no beat to step.
     - make bench-latency with the assertion on, every fixed length from 15
       to 130 data bytes in 64b/66b and 6 to 40 in 8b/10b (run
       read-latency-sweep-2)
     - fixed in specification and RTL
   * - R24
     - medium
     - Leaving out skips lets the latency build up where beats with a second
       step lie closer than three beats. In 8b/10b, where the line rate needs
       at most 0.235 group beats a cycle, that buys no throughput and adds a
       cycle to beats read from a backlog (33 bytes: 8 to 9 cycles in the
       review's model).
     - The skip is left out only in a 64b/66b group. An 8b/10b group keeps
       the skip after every beat with a data byte and a control byte.
     - make bench-latency: the 8b/10b figures equal those of Release 1.2
       with pkt_ready high. No bench run measures beats read from a backlog
       after a sink stop by packet length.
     - fixed in specification and RTL
   * - R25
     - medium
     - At 33 to 38 data bytes the rotator needs 8 steps for 5 group beats,
       0.625 beats a cycle against 0.587 offered, so a backlog after a sink
       stop shrinks slowly, and a sink that is low more than about 6% of the
       cycles fills the buffers. Either change alone stays below the line
       rate there.
     - The specification states the margin. The two changes went in as one
       commit.
     - run pacing-probes-1: 33 to 38-byte packets keep the line rate with the
       sink low on up to 3% of the cycles and fill the buffers from 4%
     - fixed in specification
   * - R26
     - low
     - The read pacing change alone lengthens the worst latency of 23 to
       30-byte packets (9 cycles in the review's model) and still misses the
       line rate, so an intermediate state is worse than Release 1.2.
     - Both changes are in one commit (0992569).
     - none, the order of the commits
     - fixed in RTL
   * - R27
     - low
     - The fused step's condition, formed from the previous beat's start mask
       and live mask, would put a 32-bit reduction at the head of
       merge_ready, which reaches every reader's rd_pop and the merge
       register's load enables. The changed skip adds a gate to the deskew
       to rd_pop path.
     - The condition is kept in a flop (busy_ends_q), computed at the step
       that sets it, with an assertion that it equals the reduction.
     - top layout of the change: clk_core setup +1.005 ns at global route,
       and no path through merge_ready or rd_pop among the worst; the worst
       rd_pop path of the released top has +1.224 ns (record release-5)
     - fixed in RTL
   * - R28
     - medium
     - The review's cycle model shows beats at 7 cycles with 108-byte
       packets, lane skew of about 21 entries and pkt_ready low for one cycle
       in every 8 to 39, on Release 1.2 and on the change alike. A one-cycle
       hold starts no drain, and a beat read just after the exempt cycle can
       inherit a cycle of delay. On Release 2.2 the RTL assertion fires on
       such beats under a sink that holds pkt_ready low on a random 25% of
       cycles (94 to 300-byte packets) or 15% (65 to 93 bytes).
     - The mark of a pkt_ready low cycle stays on until the rotator has no
       beat to step, and the group's mark until the group has no complete
       beat and the merge register is free, as the table of beats outside
       the bound in section Read latency of the specification gives.
     - make bench-latency with +ready_percent=75 (94 to 300 bytes) and 85
       (65 to 93 bytes), seeds 1 to 6, 120,000 cycles, ``ROT_POSITIONS`` 32
       and 8 (the latter on a copy of the top with that default): no firing,
       where Release 2.2 fired in 20 of the 24 runs. A copy with one more
       register stage in front of the output skid fires over 300 times in
       each of these runs while the sink drops pkt_ready
     - fixed in RTL
   * - R29
     - high
     - The plan gated the rotator window's pending bit with the window's data
       under "a step that emits". If that bit were the window's occupancy, a
       window taken by the output in a cycle with no emitting step would keep
       it set, and the output would take the same beat twice.
     - The plan now lists each gated register's full load condition. The
       window's pending bit loads only on an emitting step in Release 2.0,
       so it is gated with the data; ``window_valid`` stays on the free
       clock, as do the output skid's valid, pending and end flags, which
       also load on a release.
     - lock-step bench against Release 2.0 under every sign-off test, and the
       equivalence proof of the rotator's netlist against its Release 2.0
       RTL
     - fixed in RTL: lock-step 36 of 36 without a difference (run lockstep-1), the rotator proved equal to its Release 2.0 RTL (make prove-units)
   * - R30
     - high
     - The Units and pipeline table said the ordered-set detector maps both
       codings, so gating it with the 8b/10b path would stop every align
       entry in a 64b/66b lane and no group would form.
     - The table was wrong: the detector serves 8b/10b only, and the block
       decoder maps 64b/66b ordered sets. The table is corrected, and every
       output of the two paths (entries, errors, aligned status) is selected
       by the applied coding.
     - workload and codings runs of the sign-off bench, lock-step bench
     - fixed in plan: the workload and codings runs pass at both levels (run make-signoff-7)
   * - R31
     - medium
     - The applied coding and the fall of ``seq_rx_reset`` leave the same
       clk_core edge. If the first rxclk edge falls just after the reset's
       recovery time, ``rx_coding_q`` could take the old coding at the
       second edge, which releases the reset, and the first edge out of
       reset would clock the wrong path.
     - Each path enable is its coding or ``rx_up_q`` low, so both paths are
       clocked at the first edge out of reset, as in Release 2.0, and
       ``rx_coding_q`` takes its last value at that edge, a full period
       after the coding settled (the crossing is bounded to 7.5 ns). An RTL
       assertion checks ``rx_coding_q`` against the applied coding while
       ``rx_up_q`` is 1. The interface specification now names
       ``rx_coding_q`` as the only flop without a reset.
     - RTL assertion over the restart, codings and rejoin runs; lock-step
       bench
     - fixed in RTL (commit a6075dd); the race itself cannot arise in zero-delay simulation, listed as bench-coding-race
   * - R32
     - medium
     - A gate is clocked ahead of its flops by its own delay and the tree
       below it, about 1 ns with two or three levels, while the plan quoted
       D-pin slacks of +1.21 ns (output main register) and +1.26 ns (reader
       slots) as the room for the enables.
     - Gates drive at most 64 flops (two tree levels); the enable path loses
       the hold multiplexer and the select's fan-out, which the D path had;
       the main register's enable becomes a condition of flops (R33). The
       enable slack at every gate is read after the clock tree.
     - gating slack in sign-off at both corners; the clock tree records of
       the layout runs
     - fixed in RTL and flow: gating slack in run make-signoff-7, gate feeds and balancing in run top-gating-1
   * - R33
     - medium
     - The main register's enable held ``pkt_ready``, which would then reach
       a clock gate clocked about 1 ns before the port registers, against
       its 4.0 ns input budget and the interface rule that ``pkt_ready``
       reaches only flops.
     - The enable is ``skid_valid_q`` or ``window_valid``, both flops, which
       contain both load conditions; the register keeps its Release 2.0
       load logic behind the gate, so ``pkt_ready`` still reaches only
       flops.
     - sign-off's port budgets and port-register clock checks; lock-step
       bench
     - fixed in RTL (commit b864d2b); sign-off's port budgets and clocks checks pass (run make-signoff-7)
   * - R34
     - medium
     - One enable for a reader's four slots would load slots 0, 1 and 3 when
       an entry arrives for slot 2 with no pop, if the slots had no hold
       logic behind the gate.
     - Each slot has its own enable (an arriving entry landing in it, or
       ``head_pop``, with ``active``) on two gates of 36 flops, and keeps
       its shift-or-keep selection.
     - backlog and backpressure runs, lock-step bench, equivalence proof of
       the reader
     - fixed in RTL (commit 29fd6f4); the reader proved equal to its Release 2.0 RTL
   * - R35
     - medium
     - The plan claimed that every register holds its Release 2.0 value, but
       the unused coding path now stays at reset, and no run compared the
       two releases.
     - The claim is restated for outputs and for registers whenever they
       are read. A lock-step bench runs the Release 2.0 and 2.1 RTL side by
       side under every sign-off test and compares the top's outputs and
       each lane's read port in every cycle, and each gated top unit's
       netlist is proved equal to its Release 2.0 RTL.
     - make bench-lockstep; the unit proofs
     - done: run lockstep-1 and make prove-units (five units, each EQUIVALENT)
   * - R36
     - low
     - The register block's clk_core counters (about 272 flops, 2.0 mW) stay
       free and its hclk registers were already gated, so the planned
       1.5 mW saving there cannot come.
     - Saving recomputed to about 0.5 mW; the top's own cells come to about
       36 mW, and both targets still hold (about 106 mW in all).
     - sign-off power run
     - fixed in plan; measured 37.9 mW for the top's own cells (run top-gating-1)
   * - R37
     - low
     - The Units and pipeline section still said the lane holds one clock
       gate and that no receive-side enable is gated, and gates that
       synthesis infers were neither listed nor bound by the plan's rules.
     - The section now points to Clock gating; synthesis infers no gates,
       so every gate is an RTL instance in the plan's tables.
     - synthesis report: gate count against the RTL instances
     - fixed in RTL and synthesis: 23 gates a lane and 70 at the top, all RTL instances (make clock-gates)
   * - R38
     - high
     - Sign-off simulates the netlists from random start states. Where the
       receive reset net starts low, it gives the lane's flops no reset
       edge, and a flop behind a gate that stays shut through the reset
       sees no clock edge either, so it keeps its random state. The block
       lock, gated by block valid, kept a random lock state, and lane 1
       counted 31 code errors after the workload; the RTL's gating
       assertions also judged random states before the resets had spread.
       All 24 gate-level runs of the top failed.
     - The lane's receive-side gates also open while ``rx_up_q`` is low,
       and the register block's ``clk_core`` gates while a running flag is
       low, with their registers' load conditions kept behind the gates;
       the merge's framing state stays on the free clock; the gating
       assertions wait for the core reset too.
     - the top's bench list from three random starts in the simulator's
       two-state mode (36 runs, which failed before the fix and pass
       after); sign-off's gate-level simulation in run make-signoff-7
     - fixed in RTL (commit e936d5e)
   * - R39
     - high
     - A spare group had 25 tied inputs (28 with a clock gate) on one
       tie-low and one tie-high cell, so its tie-low net carried 24 to 27
       loads against the kit's fanout limit of 8. The router warned on 64 of them
       at the top (RSZ-9918) and left them, since they are dont_touch.
     - Each group carries tie cells enough that no tie net has more than
       eight loads. The spare check fails on a tie net over eight loads.
     - make spares-check and spares-check-bad (a group with an overloaded
       tie net fails); sign-off's electrical check in the release run
     - fixed in flow (commit 3abf385)
   * - R40
     - high
     - The 0.06 ns hold margin at register inputs was set from the 95th
       percentile of the gap between the flow's hold estimate and sign-off's
       extraction (0.04 ns); the tail (0.17 ns at a data input, 0.43 ns at a
       scan input) was not accounted for, and a register in it could miss
       hold at the fast corner in sign-off.
     - The tail was looked up: the 46 register inputs whose gap exceeds
       0.06 ns had 0.165 ns or more of estimated hold slack in Release 2.1,
       so hold repair does not bring them down to the margin. The registers
       behind the input ports keep the full margin (row R41). Sign-off times
       hold at every endpoint; the second candidate lane held +0.054 ns.
     - sign-off's slack check at both levels and the flat hold report in
       the release run
     - fixed in flow (commit 0038de4)
   * - R41
     - high
     - Sign-off of the first candidate top: hold -1.21 ns at the slow corner
       from ``rx_data3[4]`` into lane 3. The downsizing after global routing
       had swapped the lane's hold delay cells on its SerDes inputs for
       smaller ones, and the lower margin gave fewer of them, so the lane's
       timing view asked 0.43 ns more hold at ``rx_data`` than in Release
       2.1. The top's setup repair (1.0 ns margin) then took the hold
       buffers off that path, and hold repair did not put them back.
     - Hold and port buffers keep their size in the downsizing, which keeps
       the hold margin, and the registers behind the lane's data input
       ports keep 0.15 ns of hold margin, as in Release 2.1. The view's
       hold at ``rx_data[4]`` came back to 1.42 ns (Release 2.1: 1.35 ns).
     - sign-off's timing of the second candidate top: setup +0.699 ns,
       hold +0.014 ns; the release run
     - fixed in flow (commit 0038de4)
   * - R42
     - high
     - An ECO's spare flop was to take its clock from "the nearest leaf
       buffer of its clock". Leaves carry up to the kit's fanout of 8, so a
       ninth load breaks the limit, and a register added to a gated group
       but hung on a free leaf loads in every cycle, a change of function.
     - The flop takes its clock from the clock net of the group it joins,
       behind that group's gate, on a leaf net with fewer than eight loads.
     - none: the ECO trial cuts two inverters into a D net and uses no flop
     - fixed in specification
   * - R43
     - high
     - A spare clock gate used by an ECO kept its test enable on the tie-low
       net, so in scan shift its registers were clocked only when the
       functional enable happened to be high, and their chain stopped.
     - The gate takes ``scan_en`` on its test enable and its clock from a
       leaf net of the free clock; at the top its insertion is not balanced
       by the clock tree step, and the ECO is timed for it.
     - none: no trial uses a spare clock gate
     - fixed in specification
   * - R44
     - high
     - The lane is left over 52.0% although sharing its 653 SRAM tie cells
       at up to eight pins each would take back about 4,100 um2; the plan
       rejected sharing for a router warning, yet tied its own spares the
       same way.
     - Not taken. The router gives every tied macro input its own tie cell
       or a buffer, also at two or four pins a tie, and keeps shared ties
       only under dont_touch with a warning that they hold too many pins or
       too much wire. With row R39 no tie net of the spares draws that
       warning either, so no layout keeps it. Row utilisation-lane stays
       open.
     - run lane-area-1 (attempt 1)
     - not taken
   * - R45
     - high
     - The rule that every standard cell lies within 150 um of a spare group
       cannot hold for the top's cells below the band (SerDes port, strip and
       hold buffers in the port strip, trunk and repair buffers in the west
       channel), because no group may stand there. A hold fix on a SerDes
       input after tape-out has no spare delay cell in reach.
     - Recorded as row spares-below-band with the count of the release
       layout. The spare check fails on any cell below the band other than a
       buffer or a delay cell.
     - make spares-check in the release run
     - open (row spares-below-band)
   * - R46
     - medium
     - The downsizing after global routing was not bounded: it could resize
       clock tree cells (the SRAM clock slew of DR9), hold delay cells, and
       cells on the gating checks' paths.
     - Hold and port buffers are kept out of it, it keeps the hold margins,
       and it runs after the last hold repair; the clock tree's cells were
       compared before and after it and none changed. Gating checks are
       timed by sign-off.
     - clock tree cells of the lane compared between the tree and global
       routing stages; sign-off's slack (gating included) and the flat clock
       report (SRAM clock slew) in the release run
     - fixed in flow (commit 0038de4)
   * - R47
     - medium
     - The greedy cover gave 34 to 38 groups in the lane where an integer
       program put the optimum near 21 to 23, about 1,600 to 2,100 um2 more
       than needed.
     - Tried: an integer program over the level's rows (scipy's milp,
       solved in rounds on thinned points, with a greedy fill-in) found 30
       groups in the lane against 34, with a lower bound of 21, stopped on
       its time limit so that the answer could change with machine speed;
       for the top band it ran 14 minutes and returned 478 groups. Neither
       fits a layout stage, so the greedy cover stays.
     - the lane's place stage with the integer program, outside the
       release
     - not taken
   * - R48
     - medium
     - The no-function-change argument rests on simulation, and scan
       capture does change: in a capture cycle with ``rx_up_q`` low and no
       block valid, the descrambler's registers now load where Release 2.1
       held them.
     - Written down. Capture values come from the netlist itself, so test
       patterns made for Release 2.2 expect the new values; in functional
       mode the argument holds, and the lock-step runs and the assertions
       cover it.
     - lock-step bench against Release 2.1 (run lockstep-2), the assertions
       ``hold_unneeded`` and ``write_hold_unneeded`` and their bad inputs
     - accepted
   * - R49
     - medium
     - A spare used by an ECO kept its ``spare_`` name, so every script that
       skips spares by that prefix (reset report, scan trace, constraint and
       spare checks) would skip a cell that carries function.
     - The ECO stage renames a spare that it uses to the change table's
       name.
     - make eco-trial
     - fixed in the ECO stage (commit b4072e6)
   * - R50
     - low
     - The area budget mixed stages (150,534 um2 routed, 150,533 um2 at
       global routing), compared the 3,749 um2 of hold paths with the
       3,486 um2 that gating added (those paths existed in Release 2.0 as
       well), gave only a global-routing figure for a target judged on the
       routed layout, and left open whether the lane's own channels count as
       channels and whether the spare clock gates are dont_touch.
     - Figures are given at one stage each with the routed result of the
       release run, and the channel and dont_touch questions are answered in
       the section.
     - the release record
     - fixed in specification
