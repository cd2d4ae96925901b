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

![Routed layout, run r08](runs/r08_route.png)

The picture shows the routed design of run r08 with fill left out: the
eight banks in back-to-back pairs along the south edge with their pin
channels (brown), the template store at the south-east corner, the ready
queue on the north edge of the bank field, the two payload stages (green)
60 um in from the west and east edges, and the clock controllers (red) in
the central channel.

## Status

The design is **not signed off**. It is routed to a GDS, and the whole
`signoff run` was made on run r08 in every mode (`func`, `shift`,
`capture`) at the slow, typical and fast corners. Twenty-five checks
passed, among them the deck, LVS, routing, the RTL and netlist
comparisons, the gate-level bench of both netlists, crossings, clocks,
power, coverage and mutants. Three items miss: hold in shift by up to
6.9 ps, slew at one pin by 4.9 ps, and the VSS drop at the ready queue.
Each stands in `signoff/pending` with its figure, and the records in
`runs/` give the causes found so far. Sign-off figures below come from run
r08 (flow at commit `fc7265c`, checked out at `de40f20`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk, link_clk, hclk | 1.0 GHz, 900 MHz, 400 MHz | setup WNS +28.9 ps (func), +27.6 ps (capture), +800 ps (shift), all at SS | sign-off, run r08 |
| Hold | clean at every corner | +5.8 ps in func and capture (FF); -6.9 ps in shift (FF), 24 endpoints | sign-off, run r08 |
| Slew | 320 ps | one pin at 324.9 ps (SS) | sign-off, run r08 |
| Static IR drop | 3% per rail | VDD 2.71%, VSS 4.12% at the ready queue | sign-off, run r08 |
| Power, workload at SS | | 84.6 mW, 64.2 mW of it in the SRAMs | sign-off, run r08 |
| Merge rate | at most 1,000 core cycles per 1,000 descriptors | 1,000 | bench run merge |
| Transfer-ready rate | at most 6 link cycles a frame | 6.00 | bench run workload |
| Cells | about 48,000 placed | 38,144 at synthesis, 37,963 placed (taps aside), 53,056 routed (taps included) | runs r07, r08 |
| Outline | 1.6:1, long east-west | core 251.59 x 157.14 um, die 255.91 x 161.46 um | run r08 |
| Starting utilization | 46% | 45.9% at floorplan, 46.1% placed | run r07, `make check_floorplan` |
| SLVT share | at most 25% | 2.1% | run r08, `make check-vt` |
| Skew, insertion | 80 ps, 350 ps | core_clk at SS 83.3 ps and 367.9 ps (func); scan_clk in shift 142.3 ps and 409.5 ps; every clock within both at FF but scan_clk in shift | run r08, `make check-clocks` |
| Scan chains | 16 of at most 800 flops | 16 chains, longest 585 flops, shift simulation passes | run r08, `make check-scan` |
| OCC pulses | two per enabled domain, none on a disabled one | pass on the routed netlist | run r08, `make check-occ` |
| Control outputs known after reset | none unknown | 13 known from 20 ns | run r08, `make check-x` |
| DRC, LVS | clean | clean | sign-off, run r08 |
| Coverage | 90% lines and branches | 100% and 100% | CI |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | CI |

The project's own checks cover what `signoff` does not measure. A miss of
one of them stands in `signoff/pending` under a key without a colon:
`scan_chains`, `occ_pulses`, `x_after_reset`, `clock_skew_insertion`,
`slvt_share` and `utilization`.

The block is flat, so the sign-off timing of the routed layout is already
the full timing of the block, and no flat timing across a hierarchy of
hardened blocks is needed.

## RTL freeze

The RTL logic is frozen as of commit `eb7c021`. Later RTL changes need a
reason from a report, a review or a failing test. Since then only assertion
lines have changed (commit `3fb1def`): the reset tests now start from a
random state, and the assertions stop while their domain's port reset is
low, and `desc_latency` checks the seven-cycle limit from the crossing FIFO
to the ready queue. At the
freeze, runs r07 and r08 measured the figures below.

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
| `make ci` | the test command: bench and mutants through `signoff`, the flow through global placement, the early sign-off run on the placed database, and the floorplan check with its bad-input case |
| `make test` | the bench alone through `signoff run --only lock,design,bench` |
| `make place` | synthesis, scan replacement, floorplan, power grid and placement, with timing reports of each mode |
| `make cts` | scan stitching, clock trees and post-tree repair, with timing of every mode and corner |
| `make route` | global routing with repair, and detailed routing |
| `make eco` | the timing ECO on the routed database, one mode a session: a buffer for the clock controllers' own flops, setup and hold repair, hold buffers at the pins still short, then incremental routing |
| `make finish` | the ECO, then fill, the final database, DEF, netlist, parasitics and the GDS, with timing of every mode and corner; `make finish ECO=0` finishes from the routed database without the ECO |
| `make views` | the hand-off views in `build/views`: timing models at the slow and fast corners, abstract LEF, the SDC of each mode, and copies of the GDS, netlist, DEF and SPEF |
| `make signoff` | everything from a clean checkout to the GDS and the views, then the own checks on the routed netlist and the whole `signoff run`; it runs outside CI |
| `make picture PICTURE_DB=...` | the layout picture of a database, fill left out |
| `make check-clocks`, `check-vt`, `check-x`, `check-occ`, `check-scan` | the project's own checks of targets that `signoff` does not measure, each with a `-bad` target that must fail |
| `make model` | both Murphi models |

Build results go to `build/`, which may be a link to a cache folder. Each
flow stage saves a database and reruns only when the content of its inputs
changes. `INFLIGHT_ENTRIES` is 18, set from run r01 (see
`runs/r01_trial_place_16.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation model of the 64x28 macro, which the platform ships without one |
| `tb/` | reference model and self-checking testbench |
| `model/` | Murphi models of the exchange protocol and of the merge pipeline |
| `constraints/` | SDC of the `func`, `shift` and `capture` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and `flow.mk` |
| `scripts/` | own checks, layout picture, worst path excerpts and CI driver |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, integration notes, design review, protocol models |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs for the project's own checks and model counterexamples |
