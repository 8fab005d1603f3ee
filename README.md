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

![Routed top, run make-signoff-4](runs/make-signoff-4.png)

*The routed top (3,316.80 x 1,247.40 um) of run make-signoff-4 at commit
5afed09 (Release 1.1): the four lane partitions along the south edge and the
top band with the top's own logic above them.*

**Release 1.1 is commit 5afed09.** One `make signoff` from a clean checkout
of that commit (run make-signoff-4) rebuilt both levels to GDS and gave
SIGNOFF PASS at `lal_lane` and at `lal_top`, in both modes at every corner,
and every project check passed: the scan shift through all ten chains, the
four-state reset and restart runs on the final netlists, flat timing, clock
trees, the reset report, the read-latency stage count, utilization and
channels, and the hand-off views. The release bars (`signoff run
--release`) then passed at both levels (run release-3). The RTL froze at
commit 730559b and changed three times after freeze: for row R8 of the
design review (read pacing, commit b82baeb); for the deskew model's
counterexample D5, a restarted lane that could loop behind the group at
5.15625 Gbaud and never join, which a late join at a passed set now closes
(commit 95c643c); and for beats presented 7 cycles after their read once a
group formed or after a hold of the group, which a read pause after forming
and after every hold of two cycles or more now prevents (run
read-latency-forming-1, merged in commit 86992fe).

What stays open is listed in `signoff/pending` and, row by row, in the
Release 1.1 section below. The six-cycle read latency holds for
back-to-back packets of 94 data bytes or more; below that the worst figures
with `pkt_ready` high are 10 cycles for 1 to 31 bytes (both codings), 8 for
32 to 63 bytes and 7 for 64 to 93 bytes (64b/66b; 6 in 8b/10b), because one
buffer entry can close a packet and open the next while the bus loads one
beat a cycle (three attempts made). Late joins at 5.15625 Gbaud are reached
by a test only at the edge of the join window. The register block's mutants
are not drawn, because the mutant flow's rewrite of it simulates wrongly in
sign-off's simulator (a `tool:` row).

## Targets and results

Figures come from run make-signoff-4 of Release 1.1: one `make signoff`
from a clean checkout of commit 5afed09, which rebuilt both levels to GDS,
ran the sign-off command on each (`runs/signoff.csv` holds its figures) and
then the project's own checks. The read-latency figures come from run
read-latency-sweep-1, checked again with the read pause in run
read-latency-forming-1 and `make bench-latency` on the same RTL. Slow corner is
1.08 V, 125 C with maximum RC, fast corner 1.32 V, -40 C with minimum RC, 5%
OCV.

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
| restart test on the final netlist | no lost or duplicated byte, no unknown control output, realigned within four align intervals | seeds 1 to 3 pass in the four-state simulator on the final netlists, realigned within 1 to 2 align sets (runs restart-netlist-1 and release-3) | met |
| realignment at 5.15625 Gbaud, every phase and lag (D5) | four align intervals | 5,022 cases, worst 4 intervals (join sweep on the RTL); late joins reached by the join test, at 5.15625 Gbaud only 36 to 40 entries behind | met |
| utilization in partitions | 52% | 51.8% (cells and SRAMs over the lane core) | met |
| channels between partitions | <= 30 um | 29.76 um, every lane on its planned origin | met |
| static IR drop, fed from the stripe ends at the top | 2.0% lane, 1.0% top | lane 0.07%, top 0.58% | met |
| DRC and LVS | clean | clean at both levels (density not checked) | met |
| scan | every chain shifts | 10 chains shift on the final netlists | met |
| coverage | >= 90% lines and branches | lane 100% / 98.6%, top 99.3% / 98.4% | met |
| mutants | 26 of 30, 14 of 20 in control | lane 26 / 17, top 28 / 19 (register block not drawn, a fault of the mutant flow) | met |
| size | about 75,000 cells planned | 6,549 a lane, 22,595 top-own, 48,791 in all at `ROT_POSITIONS` = 32 (sign-off's count) | planned size corrected to about 48,000 |
| outline | aspect about 2.5, fixed at RTL freeze | die 3,316.80 x 1,247.40 um (4,137,376 um2), aspect 2.659; lane 792.00 x 967.68 um | met (die-area goals pass) |

## Release 1.1

Release 1.1 is commit 5afed09 (run release-3). The releases carry no tags,
so each is named by its commit. From a clean checkout of that commit, `make
signoff` rebuilt both levels and made the hand-off views (run
make-signoff-4), and `signoff run signoff/LEVEL.toml --release` then gave
SIGNOFF PASS at `lal_lane` (30 checks passed) and at `lal_top` (31 passed),
with nothing open under the release bars. The figures of the table above are
that run's. The release run of the top ran sign-off's DRC without the kit's
extra rules, which sign-off leaves out of a release of over 10,000 cells;
the top's run in make-signoff-4 ran them on the same GDS, with no violation.

`make handoff` builds the views (GDS, LEF, Liberty per corner, netlists,
SPEF per corner, constraints per mode and timing reports of both levels) in
`build/handoff`. The release's views stay in the build folder of the
release checkout and are not committed. Their checksums are in run
release-3, and the Hand-off section of the integration notes says how each
is made and what was not checked.

The project's own rows in `signoff/pending` stay open in this release. They
lie outside the sign-off command's checks.

| Row | What stays open | Best figure | Cause |
|---|---|---|---|
| read_latency | six-cycle read latency for back-to-back packets under 94 data bytes | worst 10 cycles (1 to 31 bytes), 8 (32 to 63), 7 (64 to 93, 64b/66b) | one entry can close a packet and open the next while the bus loads one beat a cycle; three attempts made (R8) |
| read_latency_waiting | a beat held in the output skid behind a parked beat, on the final netlist | judged by the RTL assertion only | the stage count treats the skid slots as waiting entries |
| regs_mutants | the register block's mutants are not drawn | 28 of 30 and 19 of 20 caught without it | `tool:` the mutant flow's rewrite of a part select simulates wrongly in sign-off's simulator (tried again on commit 2285900) |
| gatesim-timing | shift hold, recovery and removal in simulation | judged by static timing only | the netlists are simulated without cell or wire delays |
| gatesim-traffic | backpressure and a reset in mid-traffic on the netlists | two-state gate simulation only | the four-state restart run keeps `pkt_ready` high and has no reset in traffic |
| bench-join-late | late joins at 5.15625 Gbaud | reached only 36 to 40 entries behind (4 to 12 in 24 restarts a seed); in 8b/10b on every seed | block lock after a restart outlasts the 36-entry window at 5.15625 Gbaud |
| bench-parity | parity errors are never injected | parity seen at zero only | the bench reaches a lane only through its SerDes word |
| bench-unknown | unknown control outputs in the bench | seen only in the four-state simulator | Verilator runs are two-state |
| bench-block-window | a block-lock window of the wrong length | one lane mutant survives | the window is counted from an unseen lock |
| bench-full-buffer | a writer that overwrites on a full buffer | one lane mutant survives | the lane is faulted before an overwritten entry reaches the bus |
| bench-hidden-lane-state | lane mutants that change only discarded data | survivors listed in the row | not visible at the ports |
| bench-hidden-top-state | top mutants on registers reloaded before use | survivors listed in the row | masked by the sequencer's DOWN time |
| bench-hold-overflow | a restarted lane that overflows in HOLD while the sink holds the group | not set up | cannot be reached from the ports |
| bench-latency | the six-cycle latency in the bench | asserted in the RTL only | no bench check written |
| bench-read-skip | a top mutant that makes read pacing skip after every complete beat | survives every bench run | not traced; extra skips only shorten the latency, and the throughput check still passes |

Release 1.0 was commit ce97072 (run release-2), with the same procedure and
verdicts. Release 1.1 adds the read pause after forming and after holds,
which closes the 7-cycle beats that the join and backlog tests found on
Release 1.0 (row read_latency_forming, listed after Release 1.0, is closed),
the whole join test and the backlog test in sign-off's bench, and a slew
limit of 0.75 ns in the top's layout, which took the top's setup slack from
-0.279 ns on the changed RTL to +0.918 ns (run release-3).

## Building and testing

The test command, which CI runs from `.ci/run` on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
groups on both levels, the lane's layout flow through global placement with
the flow's own checks, the early sign-off run on both levels, the floorplan
check on both levels and the equivalence proof of the placed lane against
its RTL. It also runs a subset of the join sweep at 5.15625 Gbaud. It passed 9 of
9 steps on clean clones of commit 5afed09 (Release 1.1, 11 minutes 45
seconds) and of commit de32b8a (11 minutes 56 seconds). After the release
only run records, documents and one bench refactor (commit de32b8a, two
copies of a lock-drop loop made one task, no check changed) followed. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | rebuilds both levels from a clean checkout to GDS, runs the sign-off command on each and then every project check below (outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a change that moves the figures |
| `make gatesim` | scan shift through every chain and the four-state reset simulation, on the final netlists |
| `make layout-checks` | read-latency register stages on the final netlists, utilization and channel widths |
| `make flat-reports` | flat timing across the hierarchy, clock insertion and skew, and the reset report |
| `make restart-netlist` | the four-state restart run on the final netlists, three seeds (also in `make signoff`) |
| `make bench-seeds`, `bench-join-phase`, `bench-latency` | restart, rejoin and join over 50 seeds, the full join sweep, and the read latency by packet length, on the RTL (outside CI) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, constraints per mode and timing reports of both levels in `build/handoff` |
| `make model` | runs the Murphi models of the reset handshake and the deskew pipeline (outside CI) |
| `make views` | writes the lane's LEF and one Liberty view per corner |
| `make place`, `cts`, `route`, `final` | the lane's layout stages, each saving its database |
| `make top-place` and the other `top-*` targets | the top's stages |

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
