# Hauerite-LAL

Hauerite-LAL is a four-lane Fibre Channel and InfiniBand lane aligner for
IHP SG13G2. Each lane partition (`lal_lane`, placed four times) takes a
40-bit word and a recovered clock from its SerDes, decodes 8b/10b at 1.0625,
2.125 or 2.5 Gbaud or 64b/66b at 5.15625 Gbaud, and writes the decoded bytes
into a lane buffer of three two-port SRAMs. The top (`lal_top`) reads the
four buffers on the 133 MHz core clock, removes the skew between the lanes at
align sets, and delivers the byte stream as a 256-bit valid/ready packet bus.
A sequencer brings each lane up and restarts it after a clock stop or a rate
change, and AHB-Lite registers on the fabric clock configure the lanes.

![Routed top, run make-signoff-10](runs/make-signoff-10.png)

*The routed top (3,316.80 x 1,247.40 um) of run make-signoff-10 at commit
40adbed (Release 2.4): the four lane partitions along the south edge and
the top band with the top's own logic and its spare groups above them.*

**Release 2.4 is commit 40adbed.** It mends one fault of the Release 2.3
register block at its cause and lays the top out again from its committed
floorplan; the lane's RTL and layout are unchanged. Interrupt events that a
fabric reset (`hresetn`) met were lost. Release 2.3 cleared the event word,
which carries events from the core side to `IRQ_STATUS`, by `hresetn`,
while the core side went on loading events into it and opening requests
during the reset. The word is now cleared only while both resets are
asserted, so `hresetn` alone keeps the events of an open request and those
made during the reset, and `rst_n` alone still leaves the word unchanged
while the bus side may sample it. The bench's new test irqreset fails on
the Release 2.3 RTL and passes now (run irq-reset-1).

One `make signoff` from a clean checkout of commit 40adbed (run
make-signoff-10) rebuilt both levels to GDS and gave SIGNOFF PASS at
`lal_lane` and at `lal_top`. Every project check passed but the
utilization check, which fails above the plan's 52.0% (52.53%, row
utilisation-lane), and the release bars then passed at both levels (run
release-9). The power goals are missed on the project's own count of the
SRAMs: with the lane SRAMs at their Liberty figure a lane takes 21.28 mW
against 21.0 mW and the top with its four lanes 122.43 mW against
120.0 mW (row power-goals). The sign-off command, which counts the SRAMs
at 7.21 mW a lane where their Liberty gives 11.92 mW (row power-sram),
reads 16.57 and 103.59 mW and passes its goals. To rebuild Release 2.3,
check out commit eafa8c0 and run `make signoff` there. What stays open is
listed in `signoff/pending` and in the Release 2.4 section below.

## Targets and results

Figures come from run make-signoff-10 of Release 2.4: one `make signoff`
from a clean checkout of commit 40adbed, which rebuilt both levels to GDS,
ran the sign-off command on each level (`runs/signoff.csv` holds its
figures) and then the project's own checks on the final layouts. The
throughput and read-latency figures come from run read-latency-sweep-3 on
the read path of Release 2.0; `make bench-latency` on the Release 2.3 RTL
gave the same worst latencies and the same counts of beats over six cycles
in every band (run release-8). It was not run on Release 2.4, whose change
does not reach the read path.
Slow corner is 1.08 V, 125 C with maximum RC, fast corner 1.32 V, -40 C with
minimum RC, 5% OCV.

| Target | Specification | Measured | State |
|---|---|---|---|
| `clk_core` 133 MHz (7.518 ns), `rxclk` 7.758 ns, `hclk` 10 ns, setup at the slow corner | slack >= 0 | lane +0.986 ns, top +0.742 ns, flat across the hierarchy +0.684 ns | met |
| hold at both corners, 50 ps uncertainty | slack >= 0 | lane +0.094 ns, top +0.094 ns, flat +0.094 ns | met |
| recovery and removal, both corners, both modes | slack >= 0 | flat: worst recovery +1.138 ns (functional mode, slow corner, `hresetn` into the event word's reset synchronizer), worst removal +0.102 ns (shift mode, fast corner, `rst_n` as the tester's reset; functional mode +0.144 ns, `hresetn`), from the Reset report | met |
| `clk_core` insertion and skew across partitions | 5.1 ns, 0.7 ns | 3.35 to 3.71 ns from the pin, 0.362 ns of skew across the top and the four lanes (slow corner), the clock gates included | met |
| `rxclk` insertion and skew | 2.7 ns, 0.5 ns | 1.81 to 2.06 ns, 0.250 ns of skew (slow corner), the clock gates included | met |
| SRAM clock slew at the slow corner (DR9) | < 0.2 ns | 0.086 ns at most | met |
| back-to-back packets at the line rate, `pkt_ready` high | every length the bus can carry (64b/66b from 15 data bytes at 5.15625 Gbaud, 8b/10b from 6 at 2.5 Gbaud), no overflow, restart or lost byte | every band and every fixed length from 15 to 130 bytes (and 150, 190, 255, 300) in 64b/66b and from 6 to 40 (and 64, 94, 200, 300) in 8b/10b read at 587 and 235 entries per 1,000 cycles, as delivered; the line-rate run passes at both levels | met |
| read latency, address to packet beat | 6 core cycles | 6 for packets of 94 data bytes or more; below that worst 8 (7 to 31 and 32 to 63 bytes), 7 (64 to 93, 64b/66b), 10 (1 to 31, 8b/10b), none grown from Release 1.2; 4 to 6 register stages on the final netlist; under a sink that drops `pkt_ready` the assertion judges only the beats the pipeline alone decides (test sinkdrop) | open below 94 bytes (R8) |
| throughput, sustained workload | >= 580 beats per 1,000 cycles | 590.6 | met |
| power on the workload, typical corner | lane at most 21.0 mW, top with its four lanes at most 120.0 mW (the project's goals) | with the lane SRAMs at their Liberty figure (11.92 mW a lane): lane 21.28 mW, top 122.43 mW; sign-off, which counts them at 7.21 mW (row power-sram): lane 16.57 mW, top 103.59 mW (its own cells 37.31 mW); a lane in 8b/10b at 2.5 Gbaud 8.59 mW (a measurement on the Release 2.3 lane, which Release 2.4 keeps) | missed, row power-goals |
| restart test on the final netlist | no lost or duplicated byte, no unknown control output, realigned within four align intervals | seeds 1 to 3 pass in the four-state simulator on the final netlists (run release-9) | met |
| realignment at 5.15625 Gbaud, every phase and lag (D5) | four align intervals | 5,022 cases, worst 4 intervals (join sweep on the RTL of Release 1.1); the join test and the CI subset of the sweep pass on the Release 2.4 RTL, and restart, rejoin and join passed over 50 seeds on the Release 2.3 RTL, whose lanes and read path Release 2.4 keeps | met |
| a lane that loses its lock (interface specification, Resets) | the other lanes lose nothing | test lostlock: 16 bursts and four relocks behind a stopped sink a run, no overflow, restart or misplaced byte on the lanes that keep running | met |
| utilization in partitions | 52% | 52.53% with the spare cells (51.71% without them; 52.67% in Release 2.2) | 0.53 points over the plan, row utilisation-lane |
| spare cells for metal-only ECOs (the project's plan) | every standard cell within 150 um of a group | lane 35 groups (6,285 um2), worst cell 140.3 um; top band 58 groups (10,375 um2), worst 140.3 um; the 659 top cells below the band out of reach | met in the lane and the band, row spares-below-band |
| channels between partitions | <= 30 um | 29.76 um, every lane on its planned origin | met |
| static IR drop, fed from the stripe ends at the top | 2.0% lane, 1.0% top | lane 0.059%, top 0.62% | met |
| DRC and LVS | clean | clean at both levels (density not checked) | met |
| scan | every chain shifts | 10 chains shift on the final netlists | met |
| coverage | >= 90% lines and branches | lane 100% / 98.77%, top 99.36% / 98.73% (one unreachable lane branch excluded, row coverage-writer-pending; the lane 0.01 points under Release 2.1, row coverage-branches) | met |
| mutants | 26 of 30, 14 of 20 in control | lane 27 / 19, top 29 / 19 (register block not drawn, a fault of the mutant flow) | met |
| size | about 75,000 cells planned | 6,301 a lane, 20,308 top-own, 45,512 in all at `ROT_POSITIONS` = 32 (sign-off's count of the synthesized netlists) | planned size corrected to about 48,000 |
| outline | aspect about 2.5, fixed at RTL freeze | die 3,316.80 x 1,247.40 um (4,137,376 um2), aspect 2.659; lane 792.00 x 967.68 um | met (die-area goals pass) |

## Release 2.4

Release 2.4 is commit 40adbed (runs make-signoff-10 and release-9). From a
clean checkout of that commit, `make signoff` rebuilt both levels and made
the hand-off views, and `signoff run signoff/lal_lane.toml --release` and
`signoff run signoff/lal_top.toml --release` then gave SIGNOFF PASS, with
nothing open under the release bars. Later commits change records,
documents, the reset report and its generator's text, and the pending list
only. The figures of the table above are that run's.

What changed from Release 2.3:

- The register block's event word is cleared only while both resets are
  asserted. Its reset synchronizer on `clk_core` takes the OR of the core
  reset and `hresetn`, and no word is loaded before the synchronizer
  releases, so events that come earlier wait in the pending set. Release
  2.3 cleared the word by `hresetn` alone while the request and the pending
  set stayed on the core reset, so a word loaded during the reset, or
  cleared with its request open, reached `IRQ_STATUS` as 0 (in 10 to 14 of
  the test's 20 trials).
- The bench: test irqreset, the second test of the resets run. `hresetn`
  falls 3 to 13 hclk cycles before the `irq` rise of a reference burst of
  invalid sync headers on lane 1 or 3, and `rst_n` falls in the last hclk
  cycle before a lane-down event sets `IRQ_STATUS`. Its `rst_n` rounds pass
  on Release 2.3 and fail on a scratch copy whose event word is cleared by
  the core reset.
- Documents: the specification's paragraph on handshake words and its
  resets table, the interface specification's Resets and `IRQ_STATUS`
  text and two rows of its Requests table, the crossing waiver's reason and
  the reset report.

The lane's RTL, constraints and flow are those of Release 2.3, and its
layout came out the same (sign-off's lane figures equal those of
make-signoff-9). Scripts of earlier releases that this layout no longer
needs stay in the tree outside the build and CI, and run at commit c346758
(Release 2.2): `make eco-trial`, `make prove-units` and
`make bench-lockstep`.

| Figure | Release 2.3 | Release 2.4 |
|---|---|---|
| setup, lane / top / flat | +0.986 / +0.546 / +0.545 ns | +0.986 / +0.742 / +0.684 ns |
| hold, lane / top / flat | +0.094 / +0.102 / +0.101 ns | +0.094 / +0.094 / +0.094 ns |
| worst recovery / removal, both modes | +1.082 / +0.152 ns | +1.138 / +0.102 ns |
| `clk_core` insertion and skew, flat | 3.31 to 3.72 ns, 0.409 ns | 3.35 to 3.71 ns, 0.362 ns |
| top cell area | 520,873 um2 | 516,957 um2 |
| power (sign-off), lane / top with four lanes | 16.57 / 104.76 mW | 16.57 / 103.59 mW |
| IR drop, lane / top | 0.059% / 0.59% | 0.059% / 0.62% |
| synthesized cells, lane / top | 6,301 / 20,204 | 6,301 / 20,308 |
| mutants, lane / top (all, control) | 27, 19 / 29, 19 | 27, 19 / 29, 19 |
| coverage, lane / top (lines, branches) | 100%, 98.77% / 99.36%, 98.73% | 100%, 98.77% / 99.36%, 98.73% |

The new open rows of this release are bench-irqreset and bench-verdict-line. The `tool:` rows
regs_mutants and power-sram were tried again on Release 2.4 with the same
result.

The project's own rows in `signoff/pending` stay open in Release 2.4. They
lie outside the sign-off command's checks.

| Row | What stays open | Best figure | Cause |
|---|---|---|---|
| power-goals | the power goals on the project's own count of the lane SRAMs | lane 21.28 mW (goal 21.0), top with four lanes 122.43 mW (goal 120.0), with the SRAMs at 11.92 mW a lane | the SRAMs' energy follows the entry rate, every entry written and read once; no change of this release was made to meet the goals |
| ci-time | CI within 20 minutes | 1,622 s on an idle machine | the bench with its five newest tests takes 619 to 632 s a level in the sign-off command's groups |
| read_latency | six-cycle read latency for back-to-back packets under 94 data bytes | worst 8 cycles for 7 to 31 and 32 to 63 bytes, 7 for 64 to 93 (64b/66b), 10 for 1 to 31 in 8b/10b, none grown from Release 1.2 | one entry can close a packet and open the next while the bus loads one beat a cycle (R8; fourth attempt, run read-latency-sweep-3) |
| read_latency_waiting | a beat held in the output skid behind a parked beat, on the final netlist | judged by the RTL assertion only | the stage count treats the skid slots as waiting entries |
| regs_mutants | the register block's mutants are not drawn, its gate enables among them | the other modules' mutants are drawn | `tool:` the mutant flow's rewrite of a part select simulates wrongly in sign-off's simulator (tried again on the Release 2.4 RTL, run regs-mutants-24) |
| power-sram | the lane SRAMs' power | sign-off 7.21 mW a lane, their typical Liberty at the workload's access rates 11.92 mW | `tool:` sign-off takes each port's enables, one net, as independent; `scripts/power_breakdown.py` gives the Liberty figure beside it |
| power-8b10b-workload | an 8b/10b workload for power | 8.59 mW a lane at 2.5 Gbaud, measured on the rotator test | sign-off's workload runs 64b/66b only, and the 8b/10b run fails its period item |
| coverage-writer-pending | a gated branch of the lane writer (an entry arriving while one is pending) | excluded from coverage, no run reaches it | unreachable by reasoning, not proved |
| utilisation-lane | the lane's utilization | 52.53% with the spares, 51.71% without, against the planned 52.0% | three attempts (run lane-area-1); the spares at the required reach (6,285 um2) and one tie cell for every tied SRAM input bound it in the frozen core |
| spares-below-band | spare reach for the top's cells below the band | 659 buffers and delay cells in the port strip and the west channel, out of reach | no group may stand in the port strip or a channel (R45) |
| units-lane-unproved | the descrambler and writer against Release 2.1 | lock-step without a difference in Release 2.2, two assertions seen to fire on bad inputs | the equivalence checker finds differences only in unreachable states and gives no answer from the reset |
| coverage-branches | branch coverage at or above Release 2.1 | lane 98.77% (98.78%), top 98.73% (98.72%) | four covered lane branches left with the hold paths of Release 2.2; the same three stay uncovered |
| bench-lostlock | what the lostlock test leaves unjudged | leave time by a 40-cycle allowance, occupancy at its status reads, no framing prediction | the ports show deskew's reaction only through status reads |
| bench-sinkdrop | latency under a dropping sink in the bench | judged by the RTL assertion only | no bench latency check; the CI form fired on Release 2.2 on one seed |
| bench-startclean | one disparity error at a start | passed | a first comma of positive disparity counts one, and the ports do not show which word came first |
| bench-busreset-window | a clear met by `hresetn` in the access's third hclk cycle | both outcomes pass | the ports do not show the edge at which the request enters the synchronizer |
| bench-busreset-commands | a partly changed operation word | never arises in zero-delay simulation | seen to fail only on scratch copies |
| bench-busreset-config | a coding, protocol or rate bit changed in the core copy during `hresetn` | not seen | the copy returns to its reset value before any restart applies it |
| bench-resets-window | an OKAY met by `rst_n` four cycles before the end | accepted | the specification allows four cycles only when the synchronizer takes a third edge, which zero-delay simulation never does |
| bench-irqreset | what the irqreset test leaves unjudged | 8 `hresetn` leads on two lanes, seed 1 in sign-off; the `rst_n` rounds judge the last hclk cycle only | the ports do not tell an event crossing at the fall from one made during the reset, and "reached hclk" has no sharper definition |
| bench-verdict-line | the first failing line that the bench make rules print | may name a status line (`LANE_ERRORS`) instead of BENCH FAIL | the rules take the first line that matches ERROR; the verdict itself is right |
| bench-coding-race | the reset-release case of row R31 | no bench run reaches it | zero-delay simulation settles `rx_coding_q` during the reset; the fix rests on reasoning, the crossing bound and an RTL assertion |
| bench-read-skip | the reader's control-byte flag stuck at 1 in the third or fourth skid place | survives (top mutants 29 of 30) | the changed read skip hides the extra skips it adds; no test written that reaches it |
| gatesim-timing | shift hold, recovery and removal in simulation | judged by static timing only | the netlists are simulated without cell or wire delays |
| gatesim-traffic | backpressure and a reset in mid-traffic on the netlists | two-state gate simulation only | the four-state restart run keeps `pkt_ready` high and has no reset in traffic |
| bench-join-late | late joins at 5.15625 Gbaud | reached only 36 to 40 entries behind; in 8b/10b on every seed | block lock after a restart outlasts the 36-entry window at 5.15625 Gbaud |
| bench-empty-beat | the rotator mutant that emits on every busy step | survives, equivalent by reasoning | no proof; the equivalence checker refused the wrapper |
| bench-group-clear | parts of the `GROUP` clear not tested | listed in the row (odd sizes, a saturated count, pipelined clears) | not written |
| bench-irq-rounds | events between a clear and its snapshot reads | not checked | the rounds judge only what the reads after the clear show |
| bench-join-pop-64b | `lane_up` falling at the join pop in 64b/66b | same outcome by reading the RTL | the case is driven in 8b/10b only |
| bench-model-close | the model's tentative close on an out lane's control byte | one start check skipped there | a weakening that came with the model's fix for short first beats |
| eco-timing-stop | the ECO stage's stop on a hold miss at a touched pin | never driven by a bad input | its setup stop and other stops were seen to fail (run eco-trial-1); this one was not |
| bench-parity | parity errors are never injected | parity seen at zero only | the bench reaches a lane only through its SerDes word |
| bench-unknown | unknown control outputs in the bench | seen only in the four-state simulator | Verilator runs are two-state |
| bench-block-window | a block-lock window of the wrong length | one lane mutant survives | the window is counted from an unseen lock |
| bench-full-buffer | a writer that overwrites on a full buffer | one lane mutant survives | the lane is faulted before an overwritten entry reaches the bus |
| bench-hidden-lane-state | lane mutants that change only discarded data | survivors listed in the row | not visible at the ports |
| bench-hidden-top-state | top mutants on registers reloaded before use | survivors listed in the row | masked by the sequencer's DOWN time |
| bench-hold-overflow | a restarted lane that overflows in HOLD while the sink holds the group | not set up | cannot be reached from the ports |
| bench-latency | the six-cycle latency in the bench | asserted in the RTL only | no bench check written |


## Release 2.3

Release 2.3 is commit eafa8c0 (runs make-signoff-9 and release-8). From a
clean checkout of that commit, `make signoff` rebuilt both levels and made
the hand-off views, and `signoff run signoff/lal_lane.toml --release` and
`signoff run signoff/lal_top.toml --release` then gave SIGNOFF PASS, with
nothing open under the release bars. Later commits change records,
documents, the reset report's generator, a comment in the bench's make
rules and the pending list only. The
figures of the table above are that run's.

What changed from Release 2.2:

- A 64b/66b lane that loses its block lock leaves the group. Deskew takes
  each lane's `sts_aligned`, sends a holder or member whose lock falls to
  ACQUIRE two core cycles later with one alignment loss, discards its
  entries until the relock and then as many as it holds at the relock, and
  the group no longer waits for it (specification, Deskew, Lost lock).
  Before, the group popped nothing until the lane relocked, the other
  buffers could fill, and the lane's entries, short by the blocks it had
  lost, were delivered at wrong stream positions.
- An 8b/10b lane accepts a comma only from the second `rxclk` edge after its
  receive reset, when the searched words hold received bits, and the
  64b/66b gearbox takes its first block from the first word received. A
  start whose first word began inside a K28.5 had counted three code errors
  from the reset value. In an 8b/10b lane the block path's gates now stay
  shut, which closes row power-8b10b-block-path.
- The read-latency assertion leaves out the beats queued behind beats that
  a `pkt_ready` low cycle or a hold of the group delayed, until the rotator
  waits for a beat, as the specification's table of beats outside the bound
  says. Under a sink that drops `pkt_ready` it had fired on legal runs. The
  marks reach no synthesized logic.
- Each handshake word of the register block is cleared by the reset of the
  side that reads it, through a reset synchronizer: the access operation
  and the configuration word by `rst_n`, the event word by `hresetn`
  (changed in Release 2.4, whose section gives the fault). A
  fabric reset in mid-access had cleared the operation word while the core
  side sampled it, so a clear became a `GROUP` read with zero delays and
  could become another command in silicon.
- The top's flow gives the scan inputs of the lanes' rxclk chains three held
  delay cells, since sign-off read one of them 2 ps short of hold at the
  fast corner on a trial layout of this RTL.
- The bench: tests lostlock, sinkdrop, startclean and busreset, each run as
  the second test of an existing entry (sign-off takes at most twelve runs),
  and `make bench-sinkdrop` for the long form of sinkdrop. Each fails on the
  Release 2.2 RTL (run rtl-faults-1). The bench's open rows stand in
  `signoff/pending` with the rest, since the sign-off command reads one list
  and stops when both `tb/pending` and `signoff/pending` exist.

Scripts of earlier releases that this layout no longer needs stay in the
tree outside the build and CI, and run at commit c346758 (Release 2.2):
`make eco-trial`, whose change table names cells of that release's lane,
`make prove-units` and `make bench-lockstep`, whose references the mends
now differ from by design.

| Figure | Release 2.2 | Release 2.3 |
|---|---|---|
| setup, lane / top / flat | +0.786 / +0.860 / +0.163 ns | +0.986 / +0.546 / +0.545 ns |
| hold, lane / top / flat | +0.034 / +0.097 / +0.086 ns | +0.094 / +0.102 / +0.101 ns |
| worst recovery / removal | +2.228 / +0.166 ns | +1.082 / +0.152 ns |
| lane utilization (52.0% planned) | 52.67% | 52.53% |
| spare groups, lane / top band | 34 / 58 | 35 / 58 |
| power (sign-off), lane / top with four lanes | 16.81 / 105.48 mW | 16.57 / 104.76 mW |
| lane in 8b/10b at 2.5 Gbaud | 9.36 mW (Release 2.1 layout) | 8.59 mW |
| synthesized cells, lane / top | 6,357 / 19,985 | 6,301 / 20,204 |
| mutants, lane / top (all, control) | 26, 19 / 29, 19 | 27, 19 / 29, 19 |
| coverage, lane / top (lines, branches) | 100%, 98.76% / 99.35%, 98.71% | 100%, 98.77% / 99.36%, 98.73% |

The new open rows of this release are power-goals (the goals missed on the
project's own SRAM figure) and the rows of what the new tests leave
unjudged (bench-lostlock, bench-sinkdrop, bench-startclean,
bench-busreset-window, bench-busreset-commands, bench-busreset-config) and
bench-resets-window. Row power-8b10b-block-path is closed, and row
read_latency no longer lists the two seeds whose firings the dropping sink
caused. The `tool:` rows regs_mutants and power-sram were tried again on
Release 2.3 with the same result.

Its open rows are those of the Release 2.4 section less bench-irqreset,
with the figures of run make-signoff-9.

## Release 2.2

Release 2.2 is commit c346758 (runs make-signoff-8 and release-7). From a
clean checkout of that commit, `make signoff` rebuilt both levels and made
the hand-off views, and `signoff run signoff/lal_lane.toml --release` and
`signoff run signoff/lal_top.toml --release` then gave SIGNOFF PASS, with
nothing open under the release bars. Later commits change records,
documents and the pending list only. Run release-7 gives that run's
figures and compares them with Release 2.1.

What changed from Release 2.1:

- Spare cells in both levels: 34 groups in each lane and 58 in the top
  band, placed FIRM after global placement at sites from a greedy cover of
  the rows, each group with four tie cells (at most eight loads a tie), and
  two spare clock gates a level. `make spares-check` holds each level to the
  mix, the tie-off and the reach (`make spares-check-bad` shows it failing
  on a group without its XOR2, a lane without its busiest group and a group
  with its tie-low nets joined), and `make handoff` writes each level's
  spare list. The spare flops stay off the scan chains and the clock tree.
- The ECO stage (`flow/eco/eco.tcl`) runs on the lane as well, takes a
  change table line that names a spare, renames the spare it uses, and
  fails on any cell added, removed or moved in a metal-only change;
  `make eco-trial` runs the trial of run eco-trial-1 with its scratch
  sign-off configuration (`[frozen]` on the base layers).
- The lane's RTL: the descrambler's and the writer's data registers load at
  every edge that their gates pass, without hold paths, with two assertions
  (`make bench-hold-bad` shows each firing on a bad input). The lock-step
  against Release 2.1 shows no difference in 36 runs, the random-start runs
  pass, and the five top units are proved equal to Release 2.1; the two
  changed lane units are not provable by the equivalence checker (row
  units-lane-unproved).
- The lane's flow: a hold margin by endpoint class and downsizing after
  global routing (run lane-area-1); the rows R39 to R50 of the Design review
  came from a review of the plan, and row R41 from sign-off's timing of the
  first candidate.
- Measurements: `make area-breakdown` (run area-breakdown-1) and
  `make power-8b10b` (run power-8b10b-1). A lane in 8b/10b at 2.5 Gbaud,
  where the gearbox is the gated part, takes 9.36 mW on the Release 2.1
  layout against 16.75 mW in 64b/66b; that run's period item fails, because
  the rotator test it is windowed on ends in 64b/66b, and it shows the block
  lock, descrambler and block decoder clocked in every cycle in 8b/10b (row
  power-8b10b-block-path).

| Figure | Release 2.1 | Release 2.2 |
|---|---|---|
| lane utilization (52.0% planned) | 52.27% | 52.67% with 6,107 um2 of spares, 51.87% without |
| spares, lane / top band | none | 34 groups (546 cells) / 58 groups (930 cells), two spare clock gates a level |
| lane cells by kind (um2): registers, clock tree, hold buffers, repair, ties, hold paths, other logic | 80,928, 5,416, 2,867, 9,730, 4,739, 3,400, 41,543 | 82,582, 6,535, 3,186, 8,408, 5,734, 1,481, 43,714 (spares included) |
| power, lane / top with four lanes | 16.75 / 105.65 mW | 16.81 / 105.48 mW |
| setup, lane / top / flat | +1.148 / +0.780 / +0.376 ns | +0.786 / +0.860 / +0.163 ns |
| hold, lane / top / flat | +0.045 / +0.028 / +0.107 ns | +0.034 / +0.097 / +0.086 ns |

The new open rows of this release are utilisation-lane (rewritten with the
three attempts and the best figure), spares-below-band (818 top cells below
the band out of reach of a group, where none may stand), units-lane-unproved,
coverage-branches (branch coverage 0.02 points under Release 2.1 at both
levels, the same three branches uncovered) and power-8b10b-block-path. The
`tool:` rows regs_mutants and power-sram were tried again on Release 2.2 with
the same result. The release's views stay in the build folder of the release
checkout and are not committed; their checksums are in run release-7.

## Release 2.1

Release 2.1 is commit c6806f8 (runs make-signoff-7 and release-6). From a
clean checkout of commit e936d5e, whose RTL, constraints, layout scripts
and sign-off configurations Release 2.1 keeps, `make signoff` rebuilt both
levels and made the hand-off views, and `signoff run signoff/lal_lane.toml
--release` and `signoff run signoff/lal_top.toml --release` then gave
SIGNOFF PASS, with nothing open under the release bars. The reset report
was run again at c6806f8 on the same layouts. Run release-6 gives that
run's figures against Release 2.0. A
first start of the run on commit 9273bf5 was stopped when sign-off's
gate-level simulation of the top failed (row R38 of the Design review).

What changed from Release 2.0:

- The RTL: the clock gate wrapper `lal_clock_gate` (`rtl/common`) and its
  instances listed above; in the lane, `rx_coding_q`, an rxclk copy of the
  applied coding with no reset that loads while the receive side is held
  and gives the path enables (both paths run at the first edge out of
  reset), and the unused path's SerDes words held at zero. Synthesis infers
  no gates any more.
- The specification: section Power has a Clock gating subsection with the
  breakdown of Release 2.0, the gated registers, their enables and expected
  savings, the rules for enables, and timing, scan and resets with the
  gates; the Design review has rows R29 to R37 from the review of that plan.
- The top's clock tree step: gate feeds one level above the taps and a
  balancing step after the tree (run top-gating-1).
- Power goals in the project's sign-off configurations (`[[goal]]` on
  `power_mw`), the locked limits unchanged.
- New checks and probes: `make bench-lockstep` (Release 2.0 and the current
  RTL in lock-step), `make prove-units` (each gated top unit against its
  Release 2.0 RTL), `make clock-gates` (where each gate sits and what its
  registers see), `make power-breakdown` (sign-off's power by unit),
  `make model-check` (the reference model's self-check, now in CI). The
  bench is locked at its Release 2.0 state and was not changed.

Power on sign-off's workload (typical corner), Release 2.0 against 2.1:

| Level | Release 2.0 | Release 2.1 | Registers | Clock tree | Other cells | SRAMs or lanes |
|---|---|---|---|---|---|---|
| lane | 23.43 mW | 16.75 mW | 10.00 to 5.13 | 2.91 to 2.30 | 3.26 to 2.07 | 7.26 to 7.27 |
| top's own cells | 44.85 mW | 38.64 mW | 24.00 to 17.72 | 9.18 to 11.45 | 11.67 to 9.47 | none |
| top with four lanes | 138.56 mW | 105.65 mW | | | | 93.71 to 67.01 |

In a 64b/66b lane the 8b/10b path falls from 3.96 mW to 0.02 mW. At the top
the gated registers fall from 22.7 to 16.4 mW, but the clock tree grows by
2.3 mW (the gates' feeds, 246 balancing buffers and the trees behind 70
gates), so the top's own cells stay above the plan's estimate of about
36 mW; both goals are met (run release-6).

The new open rows of this release are power-sram (`tool:` sign-off counts
the lane SRAMs 39% below their Liberty at the workload's access rates),
coverage-writer-pending (a gated branch of the lane writer that no run
reaches, excluded from coverage on reasoning alone) and bench-coding-race
(the reset-release case of row R31 cannot arise in zero-delay simulation).
The row regs_mutants was tried again on the gated RTL with the same
failure.

`make handoff` builds the views (GDS, LEF, Liberty per corner, netlists,
SPEF per corner, constraints per mode and timing reports of both levels) in
`build/handoff`. The release's views stay in the build folder of the
release checkout and are not committed. Their checksums are in run
release-6 (Release 2.1) and release-5 (Release 2.0), and the Hand-off section of the integration notes says how each
is made and what was not checked.

## Release 2.0

Release 2.0 is commit 6174aae (runs make-signoff-6 and release-5). The
releases carry no tags, so each is named by its commit. From a clean
checkout of that commit, `make signoff` rebuilt both levels and made the
hand-off views (run make-signoff-6), and `signoff run
signoff/lal_lane.toml --release` and `signoff run signoff/lal_top.toml
--release` then gave SIGNOFF PASS, with nothing open under the release
bars. Run release-5 gives its figures and compares them with Release 1.2.

What changed from Release 1.2:

- The read path (commit 0992569): the changed read skip in 64b/66b groups
  and the fused rotator step described below, with the rotator's
  latency mark kept on behind a marked beat until the rotator waits for a
  beat, since the beats behind it inherit its delay.
- The specification: section Throughput derives the carried lengths and
  requires them at the line rate, section Read latency gives the changed
  skip rule with its argument, the fused step and the recurrence with it;
  the interface specification's Packet bus section says the same and gives
  the new latency figures. The Design review has rows R21 to R28 from the
  review of the changed plan.
- ECO 1 folded in: the `GROUP` clear of Release 1.2 is in `rtl/` and its
  bench changes in `tb/`, as the patches of Release 1.2 applied in order;
  the ECO's configuration, change table and patches left make and CI.
- The bench: the line-rate run (`+test=linerate`, back-to-back 64b/66b
  packets at 5.15625 Gbaud at the shortest carried lengths and the edges
  of the set), which failed on the RTL of Release 1.2; the pacing run
  (`+test=pacing`, sink stops under 100-byte packets with a trailing lane),
  which kills a deskew mutant that requires every lane's read; a run that
  carries two tests one after the other, so that the top's list holds both
  within sign-off's twelve runs (`+test=backpressure,pacing` and
  `+test=backlog,linerate`); `make bench-latency` by length band with
  throughput, overflows and restarts, and `make bench-trace`; the framing
  test's rejoin check corrected and a new empty-beat round. The bench is
  locked at this state for the next release.
- The top was laid out again from its committed outline, pins and
  floorplan rules (runs top-relay-1 and make-signoff-6). The lane is
  unchanged.

Why Release 2.0: it carries short packets at the line rate. With four lanes of 64b/66b at 5.15625 Gbaud, back-to-back packets
under 64 data bytes, and some longer lengths such as 94 and 126 bytes, filled
the lane buffers of Release 1.2 and the full-buffer rule restarted a lane,
although the bus had room for them. Run throughput-trace-1 traced the cause
cycle by cycle: the readers skipped a read after every group beat that held
a data byte and a control byte, where only beats that need a second rotator
step need it, and a rotator step taken with no packet open emitted nothing,
so a packet inside one group beat cost two steps. Two changes, reviewed from
the requirements and the changed plan before the RTL was written (rows R21
to R28 of the Design review), mend both:

- In a 64b/66b group the readers leave out that skip when no group lane
  read in one of the two cycles between, because that cycle already gives
  the gap that keeps the six-cycle bound. An 8b/10b group keeps the old
  rule, where the line rate needs at most 0.235 group beats a cycle.
- A second rotator step that leaves no packet open also takes the next
  merged beat in the same cycle. Its condition is kept in a flop, so the
  merge register's ready stays a function of flops.

The specification's Throughput section now derives, from the entry format,
the ordered sets and one bus beat a cycle, which back-to-back lengths the
bus can carry at the line rate: from 15 data bytes in 64b/66b at
5.15625 Gbaud and from 6 in 8b/10b at 2.5 Gbaud. Every such length must be
carried with `pkt_ready` high and no overflow, restart or lost byte. Every
length tested is (run read-latency-sweep-3: each length from 15 to 130 data
bytes and 150, 190, 255 and 300 in 64b/66b, each from 6 to 40 and 64, 94,
200 and 300 in 8b/10b, and random lengths up to 300 bytes by band): the
group reads 587 and 235 entries per 1,000 cycles, as the links deliver. Shorter packets need more than one
beat a cycle, fill the buffers and restart the lanes, as before. No worst
latency grew, and the six-cycle bound still holds from 94 data bytes.

ECO 1 of Release 1.2 (a `GROUP` write clears the framing error count) is
folded into the RTL and bench, and its configuration left make and CI. The
ECO stage script stays in the flow (`flow/eco`), driven by a change table,
for the next change asked as an ECO. The framing test's rejoin failures of
Release 1.2 were a wrong bench check, now corrected (run framing-rejoin-1).

One `make signoff` from a clean checkout of commit 6174aae (run
make-signoff-6) rebuilt both levels to GDS and gave SIGNOFF PASS at
`lal_lane` and at `lal_top`. Every project check passed: the scan shift
through all ten chains, the four-state reset and restart runs on the final
netlists, flat timing, clock trees, the reset report, the read-latency stage
count, utilization and channels, and the hand-off views. The release bars
then passed at both levels (run release-5). What stays open is listed in
`signoff/pending` and in the Release 2.0 section below.

To rebuild Release 1.2, check out commit 26634ff and run `make signoff`
there, which builds the frozen top of Release 1.1, the ECO and every
project check (run make-signoff-5); its record is run release-4.
Release 1.1 is commit 5afed09 (runs make-signoff-4 and release-3), and
Release 1.0 commit ce97072 (run release-2).

## Building and testing

The test command, which CI runs from `.ci/run` on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
groups on both levels, the lane's layout flow through global placement with
the flow's own checks, the early sign-off run on both levels, the floorplan
check on both levels, the equivalence proof of the placed lane against its
RTL, a subset of the join sweep at 5.15625 Gbaud, and the reference
model's self-check (`make model-check`, under a second), which must pass on
the model and fail on a copy of the line model with one 5b/6b code changed
(`make model-check-bad`). It passed 10 of 10 steps on a clean clone of
commit 40adbed (Release 2.4) with an empty `HOME`, in 1,619 seconds, while
the release run used the same machine, and on a clean clone of commit
7b73dcf, after the release's records, in 1,622 seconds with the machine
otherwise idle. That is over the 20 minutes that CI aims at: the sign-off
command's bench step, which builds the bench with its five newest tests,
took 619 to 632 seconds at each level (row ci-time). Release 2.3's CI took
1,511 to 1,526 seconds.
Other targets:

| Target | What it does |
|---|---|
| `make signoff` | rebuilds both levels from a clean checkout to GDS, runs the sign-off command on `lal_lane` and `lal_top` and then every project check below on the final layouts (outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a change that moves the figures |
| `make gatesim` | scan shift through every chain and the four-state reset simulation, on the final netlists |
| `make layout-checks` | read-latency register stages on the final netlists, utilization and channel widths |
| `make clock-gates` | each clock gate of the routed lane and top at the slow corner: its place, the clock pins behind it and the insertion it adds (`build/clock-gates/`) |
| `make flat-reports` | flat timing across the hierarchy, clock insertion and skew, and the reset report |
| `make restart-netlist` | the four-state restart run on the final netlists, three seeds (also in `make signoff`) |
| `make bench-latency` | throughput and read latency by length band, back-to-back packets, both codings (run read-latency-sweep-3); `BENCH_LATENCY_BANDS`, `BENCH_LATENCY_PLUSARGS` and `BENCH_LATENCY_MEASURE` give other bands, a dropping sink or lane skew |
| `make bench-sinkdrop` | the sinkdrop test in its long form: 120,000 cycles of 94 to 300-byte packets (25% of cycles without `pkt_ready`) and 60,000 of 65 to 93-byte packets (15%), seeds 1 to 6, at `ROT_POSITIONS` 32 and 8 (`SINKDROP_SEEDS`, `SINKDROP_CYCLES`, `SINKDROP_POSITIONS`; outside CI) |
| `make bench-seeds`, `bench-join-phase`, `bench-trace` | tests over many seeds (restart, rejoin and join by default), the full join sweep, and a cycle-by-cycle trace of the read path (outside CI) |
| `make prove-units`, `prove-units-bad` | synthesizes each gated top unit alone and proves it equal to its Release 2.1 RTL with the equivalence checker; `prove-units-bad` passes only when a reader with a changed slot enable is found not equal. A check of Release 2.2, run at commit c346758: since Release 2.3 the rotator's latency mark differs by design, and the unit is found not equal |
| `make bench-hold-bad` | the two assertions of the lane's hold-path change (`hold_unneeded`, `write_hold_unneeded`), each seen to fire on a renamed copy with one register's reset value changed (still passes on the Release 2.3 RTL, where the lock-step difference at the lane start follows the firing) |
| `make spares-check`, `spares-check-bad` | each level's spare groups against their mix, tie-off and reach on the final DEFs (also in `make signoff`); the bad copies must fail |
| `make eco-trial ECO_TRIAL_BASE=DIR` | the ECO stage on a copy of a routed lane with the spare-cell change table of run eco-trial-1, then sign-off's frozen and timing groups on the result. Its table names cells of the Release 2.2 lane, so it runs at commit c346758 on that release's routed lane |
| `make power-8b10b POWER_LAYOUT=DIR` | sign-off's power check on a lane layout in 8b/10b at 2.5 Gbaud and in 64b/66b (a measurement) |
| `make power-breakdown POWER_RUN=build/signoff/LEVEL` | sign-off's power of one level by unit, macro, clock tree and flat logic, with the logic's fan-in sources (a measurement) |
| `make area-breakdown` | standard-cell area of both levels by kind and unit, the synthesized netlist beside the final one, and the lane's area by stage database and log (`build/area-breakdown/`, a measurement, run area-breakdown-1) |
| `make bench-random-start` | the top's bench list from three random starts of the design in two states, as sign-off starts its netlist runs (row R38 of the Design review) |
| `make bench-lockstep`, `bench-lockstep-bad` | the current RTL and Release 2.1 (`LOCKSTEP_RELEASE`) side by side under every run of the top's bench list with seeds 1 to 3, stopped at the first clock edge where a top output or a lane port differs (run lockstep-2, outside CI). A run passes when the bench passes and no difference is found. `bench-lockstep-bad` passes only when the lock-step reports a difference on a copy with one edit. A check of Release 2.2's unchanged function, run at commit c346758: the RTL of Release 2.3 differs at every lane start and every lost lock by design |
| `scripts/rotator_mutants.sh`, `scripts/deskew_mutants.sh` | hand-made mutants of the rotator and the read skip, run through the bench on a scratch copy |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, constraints per mode and timing reports of both levels in `build/handoff` |
| `make model` | runs the Murphi models of the reset handshake and the deskew pipeline (outside CI) |
| `make views` | writes the lane's LEF and one Liberty view per corner |
| `make place`, `cts`, `route`, `final` | the lane's layout stages, each saving its database |
| `make top-place` and the other `top-*` targets | the top's stages |

A stage is redone only when the content of one of its inputs changes.
`build/` is a link to a folder outside the checkout. The ECO stage
(`flow/eco/eco.tcl`) is driven by `make eco-trial` and by the next change
asked as an ECO.

## What the project needs

- The sign-off command `signoff` (version 1.6d was used). It judges every
  level. Open items stand in `signoff/pending`.
- Synthesis, the router, the simulator and the equivalence checker named in
  `tools/README.rst`, which also lists their versions and the step each runs.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, Verilator and
  the IHP SG13G2 PDK in `$PDK_ROOT`.
- The Debian package `rumur` for `make model`.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification: clocks, resets, lane protocol, pipeline, memories, floorplan, budgets |
| `doc/interface.rst` | every port and register of both levels, and what is seen at them |
| `doc/integration.rst` | integration notes |
| `doc/budgets.rst` | port budgets of both levels and their derivation |
| `doc/design_review.rst` | review findings, fixes and covering tests |
| `doc/models.rst` | the Murphi models and what they found |
| `doc/reset_report.rst` | each reset tree, its insertion and its worst recovery and removal (generated) |
| `runs/README.rst` | the table of layout runs and a record of each |
