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

![Routed lane partition, run lal_lane-route-2](runs/lal_lane-route-2.png)

*The routed lane partition (792.00 x 967.68 um) of run lal_lane-route-2:
SRAM_C, SRAM_A and SRAM_B from north to south, receive logic in the south.
The routed top is pictured in run top-route-1.*

**The design is not signed off.** Both levels are routed with no router
violation. On the lane, sign-off's timing, electrical, layout, logic, DRC and
LVS groups passed, and its routed netlist is proved equal to the RTL. On the
top, the timing, electrical, clock, layout and LVS groups passed; its DRC did
not finish and one deck marked 16 minimum-area shapes at the lane edges
(`signoff/pending`). Every bench run passes on the RTL, but coverage, mutants
and gate simulation (which includes the restart run on the final netlists)
have not been run since the bench passed, and no whole sign-off run of either
level has passed. Flat timing across the hierarchy, the four-state reset
simulation, the scan shift simulation, the reset report and the
clock-insertion report are not written yet. The six-cycle read latency holds
only for packets of at least 94 data bytes (row R8 of the design review),
and a late restarted lane may not rejoin at 5.15625 Gbaud (case D5 of the
models). The RTL is not frozen.

## Targets and results

Figures come from commit 3f327f1: layout figures from runs lal_lane-route-2
and top-route-1 (`runs/`), the bench figure from `signoff run --only
lock,design,bench` on `lal_top`. Slow corner is 1.08 V, 125 C with maximum RC,
fast corner 1.32 V, -40 C with minimum RC, 5% OCV.

| Target | Specification | Measured | State |
|---|---|---|---|
| `clk_core` 133 MHz (7.518 ns), `rxclk` 7.758 ns, `hclk` 10 ns, setup at the slow corner | slack >= 0 | lane +1.186 ns, top +0.128 ns (sign-off, extracted) | met at each level; flat timing not run |
| hold at both corners, 50 ps uncertainty | slack >= 0 | lane +0.060 ns, top +0.039 ns | met at each level |
| recovery and removal, both corners, both modes | slack >= 0 | within the slack items above (48 of 48 at the top) | met at each level; reset report not written |
| `clk_core` insertion and skew across partitions | 5.1 ns, 0.7 ns | mean arrival 3.27 ns at the top's registers, 0.34 ns of skew among them | cross-partition figure not yet measured |
| `rxclk` insertion and skew | 2.7 ns, 0.5 ns | 1.18 to 1.36 ns latency, 0.19 ns skew (tree step) | met by the tree step's figures |
| read latency, address to packet beat | 6 core cycles | 5 or 6, checked by an RTL assertion in the bench | open for packets under 94 bytes (R8) |
| throughput, sustained workload | >= 580 beats per 1,000 cycles | 590.6 | met at RTL |
| utilization in partitions | 52% | 51.8% (routed lane) | met |
| channels between partitions | <= 30 um | 29.76 um | met |
| static IR drop | 2.0% lane, 1.0% top | not yet measured on the final layouts | open |
| DRC and LVS | clean | lane clean; top LVS clean, DRC unfinished with 16 minimum-area markers (run top-route-1) | open |
| restart test on the final netlist | passes | restart run passes on the RTL; netlists not run | open |
| size | about 75,000 cells planned | 6,552 a lane, 21,007 top-own, 47,215 in all at `ROT_POSITIONS` = 32 | planned size corrected to about 48,000 |
| outline | aspect about 2.5 | die 3,316.80 x 1,247.40 um, aspect 2.66 | derived from the first synthesis; fixed at RTL freeze |

## Building and testing

The test command, which CI runs from `.ci/run` on a clean checkout, is

    make ci

It runs the sign-off command's lock, design and bench groups on both levels,
the lane's layout flow through global placement with the flow's own checks,
the early sign-off run on both levels, the floorplan check on both levels and
the equivalence proof of the placed lane against its RTL. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | rebuilds both levels from a clean checkout to GDS and runs the sign-off command on each (outside CI) |
| `make model` | runs the Murphi models of the reset handshake and the deskew pipeline (outside CI) |
| `make views` | writes the lane's LEF and one Liberty view per corner |
| `make place`, `cts`, `route`, `final` | the lane's layout stages, each saving its database |
| `make top-place` and the other `top-*` targets | the top's stages |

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
| `runs/README.rst` | the table of layout runs and a record of each |
