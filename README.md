# Griffin-XAE

Griffin-XAE is the Fibre Channel target-mode exchange acknowledgment engine
of a four-port 64GFC storage host adapter. One engine serves two ports and
2,048 open FCP and FC-NVMe exchanges: it merges every received data-frame
descriptor into its exchange's 128-bit context at one a core cycle, queues
the exchanges owed an FCP_XFER_RDY or a response, builds those frames with
their FC CRC-32, and carries the receive DMA's 576-bit payload bus across
the block in two cycles. It is implemented flat in ASAP7 at 1.0 GHz, with
eight 256x128 context banks, a 256x64 header template store and a 64x28
ready queue.

![Routed layout, run r18](runs/r18_route.png)

The picture shows the routed design of run r18, the release run of release
1.2, with fill left out: the eight banks in back-to-back pairs along the
south edge with their pin channels (brown), the template store at the
south-east corner, the ready queue on the north edge of the bank field,
the two payload stages (green) 60 um in from the west and east edges, the
clock controllers (red) in the central channel, and the spare cell
clusters (magenta).

## Status

**Release 1.2 is the signed-off release.** The current commit holds
release 1.3's memory test, whose release is deferred, and the mends of six
defects found on release 1.3's candidates (commits `57936df` and
`586baea`). Run r27 (`runs/r27_eco_routing.rst`) is `make signoff
NUM_THREADS=8 SIGNOFF_ARGS=--record` in a clean clone of commit `b884ad6`.
The clone was moved to `e38fcb2` ahead of its timing ECO and to `c126613`
ahead of its sign-off run; neither move changed an input of a stage that
had already run. It ended with `SIGNOFF PASS griffin_xae: 29 passed`, and
all seven of the project's own checks and the memory test's three power
windows passed. **The block at this commit is signed off** except for the
starting utilization, an own check that stands in `signoff/pending`: 0.499
against 0.46, which release 1.0's frozen outline keeps. The sign-off run
wrote run r27's figures to `runs/signoff.csv`.

### Defects and their mends

Each defect breaks a rule of the Interface Specification or of a standard
that its section 3.3 names. The first five were found on commit `57936df`:
the bench of commit `f98fc65` checks each one at the ports (runs
`reset_core` and `review`), every case fails on the RTL of `57936df`, and
all twelve runs pass on the mended RTL (`runs/r21_bench_defects.rst`). The
sixth was found on commit `586baea`: the bench of commit `1bc810a` checks it
in run `review` and through the reference model in every run, ten of the
twelve runs fail on the RTL of `586baea`, and all twelve pass on the mended
RTL (`runs/r25_read_length.rst`).

| Defect | Mend | Commit |
|---|---|---|
| A transmit beat offered at a core reset was withdrawn | the beat stays with its controls until taken, then the abort beat ends the frame unless that beat was its last | `e2f6073` |
| An AHB write caught by a core reset ended with ERROR after taking effect | a transfer whose access was made ends OKAY, one that ends with ERROR has had no effect, for every register | `ed3e719` |
| An FCP_RSP with `error` set broke FCP-4 | FCP_RSP_LEN_VALID, FCP_RSP_LEN 8 and FCP_RSP_INFO with RSP_CODE 03h (offset) or 01h (length); eight beats | `223b7e7` |
| The ERSP's completion entry held the status in the command identifier | POST_STATUS carries the command identifier, the status field and the SQ head pointer of an FC-NVMe exchange, kept in context bits that its status no longer needs, and the ERSP sends them as the NVMe completion entry | `223b7e7` |
| A response entry meeting its own tag after eight OPENs was sent in the entry's kind | the frame's kind, W and the record's kind follow the `nvme` of the context it reads | `223b7e7` |
| The ERSP of an FC-NVMe read reported a transferred length of 0 | OPEN of an FC-NVMe read writes its `length`, the read data bytes that the command processor sends to the host, to `bytes_received`, which a read never merges into and which the ERSP sends in bytes 8 to 11 | `76e2a75` |

The ERSP sends the response sequence number and the submission queue
identifier as 0: the 128-bit context of an exchange has no room for them,
so this part of FC-NVMe's Extended Response IU is a **miss**. A host that
checks either field sees a wrong value.

Sign-off gaps closed with the first five mends (run r24,
`runs/r24_defects.rst`):

- The final extraction sets the cut layers' resistance from the
  platform's RC script before `final.spef` is written (`979b814`), so the
  hand-off SPEF, the timing views, the reference clock arrivals and `make
  check-clocks` and `make check-ports` carry via resistance.
- `scan_en` is timed in shift with a 4.0 ns budget from the port to every
  scan flop and clock gate (input delay 6.0 ns of the 10 ns scan_clk,
  `979b814`). Its path to `scan_out` through the port gate has two cycles
  (`8a8f31e`), because the tester strobes `scan_out` only in cycles that
  begin with `scan_en` at 1 (Interface Specification 5), which the bench's
  scan flush asserts; a bench that breaks the rule fails it.

Layout changes with the sixth mend (runs r25 to r27):

- The timing ECO's func session gives a stronger driver to every net with
  a pin within 20 ps of the 320 ps slew limit (`a9a66ba`), which took run
  r24's slew misses at SS to none.
- A clock step ahead of the ECO's func session (`c40c24f`, `08a948a`)
  moves the core tree's root buffer back beside its AO222 select where the
  clock tree stage's buffer relocation has carried it away, and gives an
  SRAM clocked more than 10 ps ahead of its tree's earliest register a
  clock buffer at its pin. The relocation itself is unchanged: in run r27,
  as in r25, it left the root 45 um from the select, and the step moved it
  back.
- Every ECO session starts the incremental global router ahead of its
  first edit (`b884ad6`), so that each net it creates, reconnects, or
  moves or swaps a cell of is given guides. Each session also routes again
  every net left without a wire (`e38fcb2`), since the repair's parasitics
  updates can take the wires off the nets of a cell swapped to another Vt.

The table gives run r27's figures, and `runs/r27_route.png` is its routed
layout, with the memory test's logic in cyan.

| Target | Specification | Run r27 | Source |
|---|---|---|---|
| core_clk, link_clk, hclk | 1.0 GHz, 900 MHz, 400 MHz | setup +5.4 ps (func and capture, SS), shift 0.0 ps (time borrowed at the clock controllers' `scan_en` latches) | sign-off, run r27 |
| Hold | clean at every corner | +9.5 ps at FF in every mode | sign-off, run r27 |
| Static IR drop, workload | 3% per rail | VDD 2.71%, VSS 2.82%; 89.2 mW at SS | sign-off, run r27 |
| Slew | 320 ps | met at every corner, worst 307.6 ps (electrical, 19 of 19) | sign-off, run r27 |
| Layout versus netlist | no open, no short | 0 of 61,815 nets open, no short; 0 of 61,813 signal nets open in routing | sign-off, run r27 |
| Static IR drop, memory test | 3% per rail | all ten 2.71% and 2.78%, bank 7 2.73% and 2.78%, restore walk 2.71% and 2.81% (VDD and VSS; 83.4, 83.5 and 93.2 mW) | `make signoff-mbist`, three windows, run r27 |
| Skew, insertion | 80 ps, 350 ps | skew at most 71.4 ps (core_clk and scan_clk, SS), insertion at most 345.1 ps (scan_clk, shift, SS) | run r27, `make check-clocks` |
| Port arcs of the timing models | within the port budgets | every port within; worst setup margin 23.7 ps (`cmd_ready`), worst hold margin 18.6 ps (`cmd_data[10]`) | run r27, `make check-ports` |
| Cells | about 48,000 placed | 46,379 at synthesis, 60,931 routed, taps and fill aside; cell area 8,924.4 um2, wire 916 mm | run r27 |
| Spare cells | about 2%, 25 um | 1,204 cells in 86 units, 2.02%, farthest register 22.2 um | run r27, `make check-spares` |
| Scan chains | 16 of at most 800 | longest 709 flops, shift simulation passes | run r27, `make check-scan` |
| SLVT share | at most 25% | 2.6% | run r27, `make check-vt` |
| Starting utilization | 0.46 +- 0.01 | 0.499 at global placement (**miss**, pending; the frozen outline keeps it) | run r27, `scripts/check_floorplan.tcl` |

Every group of the sign-off run that applies passed, 29 in all (antenna,
rebuilt, levels, faults and record do not apply), among them slack (54 of 54),
electrical, clocks, crossings, equivalence, gate-level simulation,
coverage, mutants, DRC, routing, LVS, parasitics, IR and frozen (ports,
pins and outline of release 1.0). The mutant survivors are those of run
r19 (specification section 12). One of them, `frame_read_valid` stuck at
1 in bank 0's `frame_here`, is caught by no test yet.

Scripts and requests that the new layout no longer uses stay in the tree,
outside the build and CI. `make metal-eco` with the requests in
`tests/cases/eco_requests/` runs on release 1.2's build at commit
`5284edb` (`spare_logic` applies there only, and the base layers are
`signoff/release_1_2.base_layers`); the `revision_1` request's patch
applies to the current files, but the stage has not been qualified on
this layout. `make equiv-release` proved release 1.3's memory test
confined at commit `aceaf2c` (6,087 of 6,087 partitions); the mends
change the merge, the frame builder, the transmit port and the AHB
bridge, so it does not hold at the current commit and was not run there.

### Release 1.3, deferred

Release 1.3 adds a memory test (MBIST, specification section 16 and
Interface Specification 4.4), so that the chip's production test can screen
the SRAMs, which the scan patterns treat as black boxes. It runs March C-
with a solid and a checkerboard background over every word of the selected
memories, one memory at a time, at speed on core_clk in functional mode,
and is started and read through new registers at 0x040 to 0x05C of the
AHB-Lite slave. Ports, pins, pin order and outline stay those of release
1.0. REVISION reads 0x00001300. Its release run, `signoff run --release`,
the base layers of release 1.3 and the metal-only ECO qualification on it
have not been done.

What stands, by commit: plan and review `9ec1bc7` (specification section
16, design review section 5, findings MR-1 to MR-8), bench `378d1c4`
(written before the RTL; all twelve runs fail on release 1.2's RTL), RTL
`00776e8` and `aceaf2c`, flow `c1698aa`, `c8cd621` and `b68e790`. Run r19
(`runs/r19_mbist.rst`, commit `c8cd621`) was its first layout, and run
r20 (`runs/r20_placement.rst`) a partial one.

### Release 1.2, signed off

Release 1.2's release commit is `5284edb`, and its
release run, run r18, was `make signoff` (8 threads) in a clean clone of
that commit with an empty build folder, from 22:34 to 00:26 UTC on
2026-12-25/26. It rebuilt everything from the RTL to the GDS and the hand-off
views with release 1.0's floorplan and the released closure stages, ran the
seven own checks, which all passed, and the whole `signoff run`, which
ended with `SIGNOFF PASS griffin_xae: 29 passed` (lock, antenna, rebuilt, levels and faults not applicable). `signoff/pending` was empty. The record is
`runs/r18_release.rst`, which also compares run r18 with release 1.1's run
r15.

Release 1.2 makes the block ready for fixes in metal alone
(specification section 15):

- 994 spare cells in 71 clusters of 14 (NAND2, NOR2, INV, BUF, AOI21,
  OAI21, AO22 as a multiplexer, XOR2, a scan flop and tie cells), 1.99% of
  the logic cells, placed after global placement on a 20 um lattice and
  densest over the merge pipeline, the scheduler and the frame builder, so
  that every register lies within 22.0 um of a whole cluster (limit
  25 um). Inputs are tied, outputs open, and the spares are kept out of
  repair and of the scan chains. `make check-spares` measures them.
- The read-only REVISION register at 0x00C (Interface Specification 4.2):
  RELEASE 0x12 and METAL 0, whose METAL bits each come from a tie-high and
  a tie-low cell in the base layers, so a metal change can set them.
- `make metal-eco`, a scripted stage that makes a change request on
  release 1.2's routed database from spare cells and revision bits alone,
  reroutes only the changed nets, writes the views and signs off with a
  frozen check that keeps the base layers, ports, pins, pin order and
  outline. It was qualified on run r18's build with two qualification
  changes, not fixes and not released (`runs/r18_eco.rst`): METAL from 0
  to 1 by metal alone, and a sticky cut flag on METAL bit 7 made from a
  spare flop, a spare AOI21 and a spare inverter. Each gave `SIGNOFF PASS
  griffin_xae: 29 passed` with the frozen base_layers item passing (cells
  added, removed, resized and moved all 0; 1 and 7 nets rerouted) and the
  six own checks passing on its layout, and `make metal-eco-bad` (one cell
  moved, one added) failed base_layers as required.

The first release run, run r16 of commit `bee6cc4`, ended with `SIGNOFF
FAIL` (`runs/r16_release.rst`): the spares had been set dont_touch before
`global_connect`, which skips such cells, so their 1,988 supply pins were
on no net (grid and IR checks), and the spares added 2.5% of wire, beyond
the record's 2%. Commit `ba814b0` joins the spares to the supplies first,
and commit `5284edb` recorded the new wire length. Commits after
`5284edb` add the ECO stage and its change requests, the records and
documents, the review's fixes to the spare check (supply pins) and to a
comment in `flow/spares.tcl`, and CI's spare check; none of them changes
what the flow builds.

The table gives run r18's figures. Runs r15 and r18 are compared in
`runs/r18_release.rst`, and the metal-only ECO stage's qualification runs
are in `runs/r18_eco.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk, link_clk, hclk | 1.0 GHz, 900 MHz, 400 MHz | setup WNS +9.9 ps (func and capture), +796.1 ps (shift), all at SS | sign-off, run r18 |
| Hold | clean at every corner | +2.8 ps at FF (shift), +5.3 ps (capture), +5.9 ps (func) | sign-off, run r18 |
| Slew | 320 ps | 308.3 ps worst (SS), no pin over | sign-off, run r18 |
| Static IR drop | 3% per rail | VDD 2.71% at the template store, VSS 2.80% at the ready queue | sign-off, run r18 |
| Power, workload at SS | | 86.3 mW, 64.2 mW of it in the SRAMs (estimate, typical-only SRAM models) | sign-off, run r18 |
| Merge rate | at most 1,000 core cycles per 1,000 descriptors | 1,000 | bench run merge, run r18 |
| Transfer-ready rate | at most 6 link cycles a frame | 6.00 | bench run workload, run r18 |
| Descriptor to ready queue | at most 7 core cycles | `desc_latency` assertion in every bench run | bench, run r18 |
| Cells | about 48,000 placed | 38,843 at synthesis, 50,990 routed (994 spares among them; taps and fill aside) | run r18 |
| Outline | 1.6:1, long east-west; die at most 41,320 um2 | core 251.59 x 157.14 um, die 255.91 x 161.46 um (41,319 um2), release 1.0's | run r18, frozen check |
| SLVT share | at most 25% | 2.1% | run r18, `make check-vt` |
| Skew, insertion | 80 ps, 350 ps | skew at most 58.6 ps (core_clk at SS, and scan_clk in shift), link_clk 27.7 ps, hclk 13.3 ps; insertion at most 313.3 ps (core_clk, capture, SS) | run r18, `make check-clocks` |
| Port skew | sign-off limit | at most 20.1 ps on a functional clock (link_clk, FF; limit 55.6 ps), 31.1 ps for scan_clk in shift (limit 500 ps) | sign-off, run r18 |
| Scan chains | 16 of at most 800 flops | 16 chains, longest 593 flops, shift simulation passes; spare flops in none | run r18, `make check-scan` |
| OCC pulses | two per enabled domain, none on a disabled one | pass on the routed netlist | run r18, `make check-occ` |
| Control outputs known after reset | none unknown | 13 known from 20 ns | run r18, `make check-x` |
| Port arcs of the timing models | within the port budgets | every port within; worst 16.9 ps (`ahb_hsel` to `ahb_hreadyout`, setup at SS) | run r18, `make check-ports` |
| Spare cells | about 2% of the logic cells, every register within 25 um of a whole cluster | 994 cells in 71 units, 1.99% of 49,996 logic cells; 71 of 71 clusters whole; farthest register 22.0 um | run r18, `make check-spares` |
| REVISION | read-only, METAL set by metal alone, 0 in release 1.2 | reads 0x00001200; writes have no effect | bench, run r18 |
| Metal-only ECO | SIGNOFF PASS, base layers kept | two qualification changes: SIGNOFF PASS each, frozen base_layers passing, 0 cells added, removed, resized or moved; 1 and 7 nets rerouted; setup at SS +9.9 and +9.0 ps; the bad case fails base_layers | `runs/r18_eco.rst` |
| DRC, LVS | clean | clean | sign-off, run r18 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off, run r18 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; the survivor cannot be seen under the capture procedure (specification section 12) | sign-off, run r18 |
| Equivalence with release 1.1, REVISION read off | proved | 323 of 323 partitions; 15 of 15 instances of unchanged units with equal parameters | `make equiv-release` on the release 1.2 RTL |

### Release 1.1 and the defect of release 1.0

Release 1.1 (commit `da2851d`, run r15, `runs/r15_release.rst`) closed one
defect of release 1.0. Release 1.0 took a frame's port and remote port from its ready-queue entry
and every other field from the context read when the frame was built,
without checking that the context was still the one the entry was queued
for. An OPEN of an exchange that is already open replaces its context, so
an entry queued before such an OPEN gave a frame of the new exchange built
partly from the old one, or a response built from a context that had only
just been opened. The directed cases of the bench's review run and the
reopen traffic of its random runs show it on the release 1.0 RTL (REQUEUE,
POST_STATUS and descriptor entries followed by an OPEN 1 to 4 cycles later,
with the same and another port and remote port, and entries held behind a
stalled bus and a full queue); their tool lines are in
`runs/r13_bench_stale_entries.rst`.

Release 1.1 closes it. Each context and ready-queue entry carries a 3-bit
incarnation tag that every OPEN advances, the frame builder takes every
field from one context read and drops an entry whose tag differs (counted
in the new register STALE_DROPPED at 0x03C), and completion records carry
the tag in bits [21:19] (Interface Specification 2.2, 2.4, 2.5, 3.3 and
4.1). Every case passes on the release 1.1 RTL, in the bench of run r15
as in run r14. With the tag check held
off, the release 1.1 RTL is equivalent to release 1.0 (`make
equiv-release`). The change was reviewed, and its findings are in
`doc/design_review.rst`, section 3.

### Building earlier releases

Releases 1.2, 1.1 and 1.0 stay buildable from their commits, since a
worktree of a release commit holds all that its build needs:

    git worktree add ../griffin_xae-1.2 5284edb
    cd ../griffin_xae-1.2 && make signoff

    git worktree add ../griffin_xae-1.1 da2851d
    cd ../griffin_xae-1.1 && make signoff

    git worktree add ../griffin_xae-1.0 9d6d2a9
    cd ../griffin_xae-1.0 && make signoff

Their release runs, runs r18, r15 and r12, were those commands in clean
clones; none has been repeated since. `make release-1.0-floorplan` builds
release 1.0's floorplan from its commit into `build/release-1.0` (about
40 s), which the sign-off of every later release uses to check that ports,
pins and outline have not changed. Runs r14 to r18 built it so.

Figures that rest on the SRAMs' typical-only Liberty views, which the slow
and fast analyses derate by 10%, are estimates: the timing of paths that
start or end at an SRAM, the insertion at the ten SRAM clock pins, and the
power and IR drop (the SRAM power is that of the views plus the specified
figures). The hand-off views, their limits and the integration figures are
in `doc/integration.rst`.

The own clock check reads shift as its SDC gives it. Since commit
`979b814` shift leaves `scan_en` free, so OpenSTA passes the rising edge
through the clock gates and the registers behind them are read by it.
Until then the check lifted the case on `scan_en` for its measurement
(commit `c208b1e`).

The project's own checks cover what `signoff` does not measure. A miss of
one of them stands in `signoff/pending` under a key without a colon:
`scan_chains`, `occ_pulses`, `x_after_reset`, `clock_skew_insertion`,
`slvt_share`, `port_arcs`, `spare_cells` and `utilization`.

The block is flat, so the sign-off timing of the routed layout is already
the full timing of the block, and no flat timing across a hierarchy of
hardened blocks is needed.

## RTL freeze

The RTL logic is frozen as of commit `eb7c021`. Later RTL changes need a
reason from a report, a review or a failing test. Since then only assertion
lines have changed (commit `3fb1def`): the reset tests now start from a
random state, and the assertions stop while their domain's port reset is
low, and `desc_latency` checks the seven-cycle limit from the crossing FIFO
to the ready queue. Release 1.1 changed the logic once, for the defect
above, with the failing cases of commit `60c34b6` and findings RR-1, RR-3
and RR-8 of the design review as its reason (commit `cf2ba50`). Release 1.2
added the REVISION register (commit `991b323`), because the hand-off
review found no spare cells and no metal-programmable revision, with the
failing bench cases of commit `71ab000` ahead of it. Release 1.3 added
the memory test (commit `00776e8`), because the hand-off notes listed the
SRAMs' missing test as their first open item, with the failing bench cases
of commit `378d1c4` ahead of it. The
outline stayed as it was fixed at the freeze. At the freeze, runs r07 and
r08 measured the figures below.

| Figure | Value |
|---|---|
| INFLIGHT_ENTRIES | 18 |
| Core outline | 251.59 x 157.14 um |
| Die outline | 255.91 x 161.46 um |
| Starting utilization | 45.9% at floorplan |
| Cells at synthesis | 38,144 (34,106 logic cells, buffers and ties aside) |
| Cells at placement | 37,963, with 5,387 taps besides |
| Cells at routing | 53,056 in run r08, taps included, fill aside |

## Use

The tools needed are Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the
project's sign-off. `make model` also needs Debian's `rumur` package.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and mutants through `signoff`, the flow through global placement, the early sign-off run on the placed database once its scan chains are stitched, the floorplan check with its bad-input case, the placement stage with the spare cells and the spare check's bad-input case, and the port-arc check's bad-input case |
| `make test` | the bench alone through `signoff run --only lock,design,bench` |
| `make place` | synthesis, scan replacement, floorplan, power grid and placement, with timing reports of each mode |
| `make cts` | scan stitching, clock trees and post-tree repair, with timing of every mode and corner |
| `make route` | global routing with repair, and detailed routing |
| `make eco` | the timing ECO on the routed database, one mode a session: a buffer for the clock controllers' own flops, setup and hold repair, hold buffers at the pins still short, then incremental routing |
| `make finish` | the ECO, then fill, the final database, DEF, netlist, parasitics and the GDS, with timing of every mode and corner; `make finish ECO=0` finishes from the routed database without the ECO |
| `make views` | the hand-off views in `build/views`: timing models at the slow and fast corners, abstract LEF, the SDC of each mode, the reference registers' clock arrivals, and copies of the GDS, netlist, DEF and SPEF |
| `make open-views` | reads the abstract and both timing models in OpenROAD and the GDS in KLayout |
| `make signoff` | everything from a clean checkout to the GDS and the views, then the own checks on the routed netlist, the whole `signoff run` and `make signoff-mbist`; it runs outside CI |
| `make signoff SIGNOFF_ARGS=--record` | the same, with the sign-off run writing its figures to `runs/signoff.csv` |
| `make signoff-mbist` | the power and IR sign-off of the memory test (`signoff/griffin_xae_mbist.toml`) over three windows of its bench run: all ten memories, bank 7's test and the restore walk |
| `make picture PICTURE_DB=...` | the layout picture of a database, fill left out |
| `make check-clocks`, `check-vt`, `check-x`, `check-occ`, `check-scan`, `check-ports`, `check-spares` | the project's own checks of targets that `signoff` does not measure, each with a `-bad` target that must fail |
| `make metal-eco ECO_REQUEST=folder` | the metal-only ECO stage on release 1.2's routed database: resynthesis of the patched RTL, the netlist edits on spare cells and revision bits, incremental routing, the final database, GDS and views, and the sign-off of `signoff/griffin_xae_eco.toml` (specification section 15.3) |
| `make metal-eco-bad ECO_REQUEST=folder` | the same edits with one cell moved, whose frozen check must fail on the base layers |
| `make model` | both Murphi models |
| `make equiv-release`, `equiv-release-bad`, `equiv-release-bad-param` | EQY proof that the RTL with the memory test held idle (`MBIST` = 0) and `REVISION_READ` = 0 equals release 1.2's (`5284edb`), with the parameters of every instance of an unchanged unit compared, since EQY treats those units as black boxes; and the same check failing on an unrelated change of the logic and on a changed top-level parameter |
| `make release-1.0-floorplan` | release 1.0's floorplan from its commit, the start of the sign-off's frozen check |

Build results go to `build/`, which may be a link to a cache folder. Each
flow stage saves a database and reruns only when the content of its inputs
changes. `INFLIGHT_ENTRIES` is 18, set from run r01 (see
`runs/r01_trial_place_16.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the three SRAM macros, with the fault injection that the memory-test bench uses |
| `tb/` | reference model and self-checking testbench |
| `model/` | Murphi models of the exchange protocol and of the merge pipeline |
| `constraints/` | SDC of the `func`, `shift` and `capture` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and `flow.mk` |
| `scripts/` | own checks, layout picture, worst path excerpts and CI driver |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, integration notes, design review, protocol models |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs for the project's own checks, model counterexamples, and the change requests that qualify the metal-only ECO stage (`eco_requests/`; `revision_1` applies to release 1.3's files, `spare_logic` to release 1.2's commit `5284edb` only) |
