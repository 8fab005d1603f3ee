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

![Routed top, run make-signoff-5](runs/make-signoff-5.png)

*The routed top (3,316.80 x 1,247.40 um) of run make-signoff-5 at commit
26634ff (Release 1.2), after layout ECO 1: the four lane partitions along the
south edge and the top band with the top's own logic above them.*

**Release 1.2 is commit 26634ff.** It makes the first change to the
released block as an ECO on the routed top of Release 1.1, and settles the
interface specification for hand-off. A write of any value to `GROUP` now
clears the framing error count through the clk_core handshake of a
`LANE_ERRORS` write, so a driver can clear it without `rst_n`, which would
take every lane down. The frozen RTL, bench, constraints and layout scripts
of Release 1.1 are unchanged, and `make` still rebuilds its database. The
RTL and bench changes are patches in `eco/`, which make applies to a copy,
and the ECO is a scripted stage on the routed top (`make eco`): 42 cells on
free sites beside the logic they join, 23 flop inputs reconnected, 101 nets
rerouted, no cell moved, pins, outline and clock tree unchanged (run
eco1-layout). The interface specification marks no outcome as proposed any
more: each is settled by a bench test named beside it.

One `make signoff` from a clean checkout of that commit (run
make-signoff-5) rebuilt both frozen levels and the ECO, and gave SIGNOFF
PASS at `lal_lane`, at `lal_top` (the frozen top of Release 1.1) and at
`lal_top-eco1` (the ECO's own configuration with the same locked limits, its
frozen pins, pin order, outline, placement and clock tree, and goals on the
cells added, removed and moved and the nets rerouted). Every project check
passed on the ECO'd layout: the scan shift through all ten chains, the
four-state reset and restart runs on the final netlists, flat timing, clock
trees, the reset report, the read-latency stage count, utilization and
channels, and the hand-off views. The release bars then passed at
`lal_lane` and at `lal_top-eco1` (run release-4).

What stays open is listed in `signoff/pending` and, row by row, in the
Release 1.2 section below. The six-cycle read latency holds for
back-to-back packets of 94 data bytes or more; below that the worst figures
with `pkt_ready` high are 10 cycles for 1 to 31 bytes (both codings), 8 for
32 to 63 bytes and 7 for 64 to 93 bytes (64b/66b; 6 in 8b/10b), because one
buffer entry can close a packet and open the next while the bus loads one
beat a cycle (three attempts made). The framing test fails 5 of 40 seeds in
the four-state simulator: two on that known latency under a random sink, and
three at a rejoin check that counts framing errors, which is not diagnosed.
The register block's mutants are not drawn, because the mutant flow's rewrite
of it simulates wrongly in sign-off's simulator (a `tool:` row).

## Targets and results

Figures come from run make-signoff-5 of Release 1.2: one `make signoff`
from a clean checkout of commit 26634ff, which rebuilt both levels and the
ECO to GDS, ran the sign-off command on each level (`runs/signoff.csv`
holds its figures) and then the project's own checks on the ECO'd layout.
The read-latency figures come from run read-latency-sweep-1, checked again
with the read pause in run read-latency-forming-1. Slow corner is 1.08 V,
125 C with maximum RC, fast corner 1.32 V, -40 C with minimum RC, 5% OCV.

| Target | Specification | Measured | State |
|---|---|---|---|
| `clk_core` 133 MHz (7.518 ns), `rxclk` 7.758 ns, `hclk` 10 ns, setup at the slow corner | slack >= 0 | lane +1.186 ns, top +0.918 ns, flat across the hierarchy +0.919 ns | met |
| hold at both corners, 50 ps uncertainty | slack >= 0 | lane +0.060 ns, top +0.092 ns, flat +0.101 ns | met |
| recovery and removal, both corners, both modes | slack >= 0 | flat: worst recovery +1.411 ns (functional mode, slow corner), worst removal +0.109 ns (shift mode, fast corner, `rst_n` at the top's `u_core_reset.meta_q`), from the Reset report | met |
| `clk_core` insertion and skew across partitions | 5.1 ns, 0.7 ns | 3.01 to 3.36 ns from the pin, 0.35 ns of skew across the top and the four lanes (slow corner) | met |
| `rxclk` insertion and skew | 2.7 ns, 0.5 ns | 1.308 to 1.516 ns (the highest in `rxclk2` and `rxclk3`), 0.204 ns of skew (slow corner) | met |
| SRAM clock slew at the slow corner (DR9) | < 0.2 ns | 0.087 ns at most | met |
| read latency, address to packet beat | 6 core cycles | 6 for packets of 94 data bytes or more; worst 10 below 32 bytes, 8 for 32 to 63, 7 for 64 to 93 (64b/66b, `pkt_ready` high); 4 to 6 register stages on the final netlist | open below 94 bytes (R8) |
| throughput, sustained workload | >= 580 beats per 1,000 cycles | 590.6 | met |
| restart test on the final netlist | no lost or duplicated byte, no unknown control output, realigned within four align intervals | seeds 1 to 3 pass in the four-state simulator on the final netlists with the ECO'd top, realigned within 1 to 2 align sets (runs restart-netlist-1 and release-4) | met |
| realignment at 5.15625 Gbaud, every phase and lag (D5) | four align intervals | 5,022 cases, worst 4 intervals (join sweep on the RTL); late joins reached by the join test, at 5.15625 Gbaud only 36 to 40 entries behind | met |
| utilization in partitions | 52% | 51.8% (cells and SRAMs over the lane core) | met |
| channels between partitions | <= 30 um | 29.76 um, every lane on its planned origin | met |
| static IR drop, fed from the stripe ends at the top | 2.0% lane, 1.0% top | lane 0.07%, top 0.58% | met |
| DRC and LVS | clean | clean at both levels and on the ECO'd top (density not checked) | met |
| scan | every chain shifts | 10 chains shift on the final netlists | met |
| coverage | >= 90% lines and branches | lane 100% / 98.6%, top 99.3% / 98.5% | met |
| mutants | 26 of 30, 14 of 20 in control | lane 26 / 17, top 29 / 19 (register block not drawn, a fault of the mutant flow) | met |
| size | about 75,000 cells planned | 6,549 a lane, 22,595 top-own, 48,791 in all at `ROT_POSITIONS` = 32 (sign-off's count of the synthesized netlists of Release 1.1), and the ECO's 42 cells on the top | planned size corrected to about 48,000 |
| outline | aspect about 2.5, fixed at RTL freeze | die 3,316.80 x 1,247.40 um (4,137,376 um2), aspect 2.659; lane 792.00 x 967.68 um | met (die-area goals pass) |
| ECO 1 on the released top | cells moved 0; added, removed and nets rerouted within the patch's own synthesis count (65, 76, 130) | 0 moved, 42 added, 0 removed, 101 nets rerouted; pins, pin order, outline, placement and clock tree unchanged | met |

## Release 1.2

Release 1.2 is commit 26634ff (runs make-signoff-5 and release-4). The
releases carry no tags, so each is named by its commit. From a clean
checkout of that commit, `make signoff` rebuilt both levels and the ECO and
made the hand-off views (run make-signoff-5), and `signoff run
signoff/lal_lane.toml --release` and `signoff run
signoff/lal_top_eco1.toml --release` then gave SIGNOFF PASS, with nothing
open under the release bars. The figures of the table above are that
run's. The release run of the ECO'd top ran sign-off's DRC without the kit's
extra rules, which sign-off leaves out of a release of over 10,000 cells;
the ECO level's run in make-signoff-5 ran them on the same GDS, with no
violation.

What changed from Release 1.1:

- Layout ECO 1 on the top (`eco/group-clear-rtl.patch`, the table
  `flow/lal_top_eco1/group_clear.table`, run eco1-layout): a `GROUP` write
  clears the framing error count. The ECO's netlist was proved equal to the
  resynthesized patched RTL, and setup and hold at every corner are those of
  Release 1.1 (+0.918 ns and +0.092 ns).
- The interface specification: the `GROUP` clear and its outcomes; the five
  outcomes that were proposed are fixed, each with its test (a beat always
  holds a data byte; no event lost on the way to `IRQ_STATUS` beyond the
  reset cases; a command or clear in flight at a reset is done once or not
  at all, with OKAY when `rst_n` asserts in the access's last two cycles;
  `lane_up` falling at the join pop; a group lane failing the alignment check
  while a holder is offered the join); an access in the first cycle after
  `hresetn` is described; the packet bus's latency bound agrees with the Read latency
  section; the lane's clock gate is described; `scan_en` holds the clock
  gates open in shift.
- The bench (patches in `eco/`, applied in the order of `eco/series`): the
  `GROUP` clear checks, each seen to fail on the frozen RTL; the outcome
  tests above; a reference-model fix for short first beats; and read pacing
  rounds in the backpressure test, which catch the reader mutant that
  survived Releases 1.0 and 1.1 (top mutants 29 of 30 and 19 of 20). The
  bench is locked at this state for the next release.

`make handoff` builds the views (GDS, LEF, Liberty per corner, netlists,
SPEF per corner, constraints per mode and timing reports of both levels, the
top's from the ECO'd layout) in `build/handoff`. The release's views stay in
the build folder of the release checkout and are not committed. Their
checksums are in run release-4, and the Hand-off section of the integration
notes says how each is made and what was not checked.

The project's own rows in `signoff/pending` stay open in this release. They
lie outside the sign-off command's checks.

| Row | What stays open | Best figure | Cause |
|---|---|---|---|
| read_latency | six-cycle read latency for back-to-back packets under 94 data bytes | worst 10 cycles (1 to 31 bytes), 8 (32 to 63), 7 (64 to 93, 64b/66b) | one entry can close a packet and open the next while the bus loads one beat a cycle; three attempts made (R8). Under a random sink the RTL assertion fires on such beats (framing seeds 14 and 17 of 40, 7 cycles) |
| read_latency_waiting | a beat held in the output skid behind a parked beat, on the final netlist | judged by the RTL assertion only | the stage count treats the skid slots as waiting entries |
| regs_mutants | the register block's mutants are not drawn, the ECO's bus-side lines among them | 29 of 30 and 19 of 20 caught without it | `tool:` the mutant flow's rewrite of a part select simulates wrongly in sign-off's simulator (tried again on the ECO's patched copy) |
| gatesim-timing | shift hold, recovery and removal in simulation | judged by static timing only | the netlists are simulated without cell or wire delays |
| gatesim-traffic | backpressure and a reset in mid-traffic on the netlists | two-state gate simulation only | the four-state restart run keeps `pkt_ready` high and has no reset in traffic |
| bench-framing-rejoin | framing seeds 20, 31 and 34 of 40 fail a rejoin check (also on the frozen bench) | 1 or 2 framing errors where the test expects none | not diagnosed |
| bench-join-late | late joins at 5.15625 Gbaud | reached only 36 to 40 entries behind; in 8b/10b on every seed | block lock after a restart outlasts the 36-entry window at 5.15625 Gbaud |
| bench-read-skip | the reader's control-byte flag stuck at 1 in the fourth skid place | not caught, not proven equivalent | no group beat completes there under single-cycle holds; the third place, the survivor of Release 1.1, is now caught |
| bench-group-clear | parts of the `GROUP` clear not tested | listed in the row (odd sizes, a saturated count, pipelined clears) | not written |
| bench-irq-rounds | events between a clear and its snapshot reads | not checked | the rounds judge only what the reads after the clear show |
| bench-empty-beat | two hand-made rotator mutants in the empty-beat case | survive seed 1 | not traced |
| bench-join-pop-64b | `lane_up` falling at the join pop in 64b/66b | same outcome by reading the RTL | the case is driven in 8b/10b only |
| eco-timing-stop | the ECO script's stop on a setup or hold miss at a touched pin | never driven by a bad input | its other stops were seen to fail; this one was not |
| bench-model-close | the model's tentative close on an out lane's control byte | one start check skipped there | a weakening that came with the model's fix for short first beats |
| bench-parity | parity errors are never injected | parity seen at zero only | the bench reaches a lane only through its SerDes word |
| bench-unknown | unknown control outputs in the bench | seen only in the four-state simulator | Verilator runs are two-state |
| bench-block-window | a block-lock window of the wrong length | one lane mutant survives | the window is counted from an unseen lock |
| bench-full-buffer | a writer that overwrites on a full buffer | one lane mutant survives | the lane is faulted before an overwritten entry reaches the bus |
| bench-hidden-lane-state | lane mutants that change only discarded data | survivors listed in the row | not visible at the ports |
| bench-hidden-top-state | top mutants on registers reloaded before use | survivors listed in the row | masked by the sequencer's DOWN time |
| bench-hold-overflow | a restarted lane that overflows in HOLD while the sink holds the group | not set up | cannot be reached from the ports |
| bench-latency | the six-cycle latency in the bench | asserted in the RTL only | no bench check written |

Release 1.1 was commit 5afed09 (runs make-signoff-4 and release-3). It
stays buildable: `make` builds its database from the frozen files, and
`signoff run signoff/lal_top.toml` judges it, as make-signoff-5 did. It added
to Release 1.0 (commit ce97072, run release-2) the read pause after a group
forms and after every hold of two cycles or more, the whole join test and
the backlog test in sign-off's bench, and a slew limit of 0.75 ns in the
top's layout, which took the top's setup slack from -0.279 ns on the changed
RTL to +0.918 ns.

## Building and testing

The test command, which CI runs from `.ci/run` on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
groups on both levels, and lock, design and bench on the ECO's
configuration with the patched copy of the RTL and bench. It also runs the
lane's layout flow through global placement with the flow's own checks, the
early sign-off run on both levels, the floorplan check on both levels, the
equivalence proof of the placed lane against its RTL, and a subset of the
join sweep at 5.15625 Gbaud on the patched copy. It passed 10 of 10 steps on clean clones
of commit 26634ff (Release 1.2, 16 minutes 9 seconds) and of commit 760adab
(18 minutes 15 seconds), after which only records and documents changed. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | rebuilds both levels and the ECO from a clean checkout to GDS, runs the sign-off command on `lal_lane`, `lal_top` and `lal_top_eco1` and then every project check below on the ECO'd layout (outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a change that moves the figures |
| `make eco` | the ECO: the patched copy of the RTL and bench (`eco-src`), its synthesis (`eco-synth`) and the layout stage on the routed top of Release 1.1 (`eco-layout`), which builds the frozen top first; `make eco-size` gives the patch's own synthesis count and `make eco-picture` draws the ECO'd top |
| `make gatesim` | scan shift through every chain and the four-state reset simulation, on the final netlists |
| `make layout-checks` | read-latency register stages on the final netlists, utilization and channel widths |
| `make flat-reports` | flat timing across the hierarchy, clock insertion and skew, and the reset report |
| `make restart-netlist` | the four-state restart run on the final netlists, three seeds (also in `make signoff`) |
| `make bench-seeds`, `bench-join-phase`, `bench-latency` | restart, rejoin and join over 50 seeds, the full join sweep, and the read latency by packet length, on the patched copy of the RTL (`BENCH_DESIGN=lal_top BENCH_TB=tb` for the frozen design; outside CI) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, constraints per mode and timing reports of the lane and the ECO'd top in `build/handoff` |
| `make model` | runs the Murphi models of the reset handshake and the deskew pipeline (outside CI) |
| `make views` | writes the lane's LEF and one Liberty view per corner |
| `make place`, `cts`, `route`, `final` | the lane's layout stages, each saving its database |
| `make top-place` and the other `top-*` targets | the frozen top's stages |

A stage is redone only when the content of one of its inputs changes.
`build/` is a link to a folder outside the checkout.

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
