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

![Routed layout, run r12](runs/r12_route.png)

The picture shows the routed design of run r12, the release run, with fill
left out: the eight banks in back-to-back pairs along the south edge with
their pin channels (brown), the template store at the south-east corner,
the ready queue on the north edge of the bank field, the two payload stages
(green) 60 um in from the west and east edges, and the clock controllers
(red) in the central channel.

## Status

**Release 1.0** is commit `9d6d2a9`. Its release run, run r12, was
`make signoff` (8 threads) in a clean clone of that commit with an empty
build folder, from 03:15 to 05:16 UTC on 2026-12-25. It rebuilt everything
from the RTL to the GDS and the hand-off views, ran the project's six own
checks, and ended with `make signoff: 0 of the own checks and the sign-off
run failed`. The sign-off run gave **SIGNOFF PASS** in every mode (`func`,
`shift`, `capture`) at the slow, typical and fast corners, with 28 checks
passed and none failed or open; the lock comparison had no locked copy to
compare with in that clone's folder and was not applicable there. All six
own checks passed and `signoff/pending` is empty. On the same build,
`signoff run --record` wrote `runs/signoff.csv`, and `signoff run
--release`, which applies the release bars, then gave SIGNOFF PASS with the
same 28 checks. The block is signed off. Later commits change only
documents, run records, `runs/signoff.csv` and the `open-views` target,
and the tag `release-1.0` marks commit `9d6d2a9`. Figures below come from
run r12, recorded in `runs/r12_release.rst` and `runs/signoff.csv`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk, link_clk, hclk | 1.0 GHz, 900 MHz, 400 MHz | setup WNS +24.0 ps (func and capture), +793.5 ps (shift), all at SS | sign-off, run r12 |
| Hold | clean at every corner | +6.1 ps at FF (shift), +6.4 ps (func and capture) | sign-off, run r12 |
| Slew | 320 ps | 299 ps worst (SS), no pin over | sign-off, run r12 |
| Static IR drop | 3% per rail | VDD 2.71% at the template store, VSS 2.80% at the ready queue | sign-off, run r12 |
| Power, workload at SS | | 86.2 mW, 64.1 mW of it in the SRAMs (estimate, typical-only SRAM models) | sign-off, run r12 |
| Merge rate | at most 1,000 core cycles per 1,000 descriptors | 1,000 | bench run merge |
| Transfer-ready rate | at most 6 link cycles a frame | 6.00 | bench run workload |
| Descriptor to ready queue | at most 7 core cycles | 5 cycles; `desc_latency` assertion in every bench run | bench |
| Cells | about 48,000 placed | 38,144 at synthesis, 50,630 routed (taps included) | run r12 |
| Outline | 1.6:1, long east-west; die at most 41,320 um2 | core 251.59 x 157.14 um, die 255.91 x 161.46 um (41,319 um2) | run r12 |
| Starting utilization | 46% | 45.9% at floorplan, 46.4% placed | run r09, `make check_floorplan` |
| SLVT share | at most 25% | 2.3% | run r12, `make check-vt` |
| Skew, insertion | 80 ps, 350 ps | worst at SS: scan_clk in shift 337.2 ps and 75.7 ps; core_clk 336.0 ps and 74.3 ps (func), 345.2 ps (capture); link_clk 243.4 ps and 59.4 ps | run r12, `make check-clocks` |
| Scan chains | 16 of at most 800 flops | 16 chains, longest 585 flops, shift simulation passes | run r12, `make check-scan` |
| OCC pulses | two per enabled domain, none on a disabled one | pass on the routed netlist, scan_en windows of 15 to 25 ns | run r12, `make check-occ` |
| Control outputs known after reset | none unknown | 13 known from 20 ns | run r12, `make check-x` |
| Port arcs of the timing models | within the port budgets | every port within; worst 11.8 ps (`cmd_cpl_data[11]`, setup at SS) | run r12, `make check-ports` |
| DRC, LVS | clean | clean | sign-off, run r12 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off, run r12 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; the survivor cannot be seen under the capture procedure (specification section 12) | sign-off, run r12 |

### Open defect in release 1.0

Release 1.0 has one known functional defect, open. The frame builder takes
the port and remote port of a frame from its ready-queue entry, written when
the entry was queued, and the OX_ID, offsets, burst, status and residual
from the context that it reads when it builds the frame, without checking
that the context is still the one the entry was queued for. An OPEN of an
exchange that is already open replaces its context (interface
specification, section 3.2), so an entry queued before such an OPEN gives a
frame of the new exchange built partly or wholly from the old request. The
cases, read from the RTL and the specification and not yet run:

- REQUEUE of the transfer-ready, then OPEN of the same exchange with another
  port or remote port, 1 to 4 cycles later or while the entry waits behind a
  full queue: the frame leaves on the old port, with the old remote port's
  header template and the new context's OX_ID, offset and burst.
- REQUEUE of the response, then OPEN of the same exchange with the same port
  and remote port: an FCP_RSP or ERSP is built from the fresh context (new
  OX_ID, status 0, residual equal to the new length), so the initiator gets
  a response for an exchange that has only just opened.
- A transfer-ready or response queued by a descriptor or a POST_STATUS and
  still waiting when an OPEN replaces the context: the same two faults
  without any REQUEUE.

The bench's case of an OPEN right behind a REQUEUE of the same exchange
keeps the port and remote port equal, and its random traffic does not
reopen an exchange that has a frame queued, so neither has run these cases.

Figures that rest on the SRAMs' typical-only Liberty views, which the slow
and fast analyses derate by 10%, are estimates: the timing of paths that
start or end at an SRAM, the insertion at the ten SRAM clock pins, and the
power and IR drop (the SRAM power is that of the views plus the specified
figures). The hand-off views, their limits and the integration figures are
in `doc/integration.rst`.

Since commit `c208b1e` the own clock check reads the registers behind the
clock gates in shift by their rising edge, with the case on `scan_en`
lifted for the measurement alone. Until then it read them by their falling
edge less half a period, which at SS put them up to 33 ps late (run r11).
The shift skew target was met by the ECO's placement of the scan_clk legs
as well, not by the change of measurement alone: on run r10e's layout the
rising-edge reading was 91.2 ps.

The project's own checks cover what `signoff` does not measure. A miss of
one of them stands in `signoff/pending` under a key without a colon:
`scan_chains`, `occ_pulses`, `x_after_reset`, `clock_skew_insertion`,
`slvt_share`, `port_arcs` and `utilization`.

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
| `make ci` | the test command: bench and mutants through `signoff`, the flow through global placement, the early sign-off run on the placed database, the floorplan check with its bad-input case, and the port-arc check's bad-input case |
| `make test` | the bench alone through `signoff run --only lock,design,bench` |
| `make place` | synthesis, scan replacement, floorplan, power grid and placement, with timing reports of each mode |
| `make cts` | scan stitching, clock trees and post-tree repair, with timing of every mode and corner |
| `make route` | global routing with repair, and detailed routing |
| `make eco` | the timing ECO on the routed database, one mode a session: a buffer for the clock controllers' own flops, setup and hold repair, hold buffers at the pins still short, then incremental routing |
| `make finish` | the ECO, then fill, the final database, DEF, netlist, parasitics and the GDS, with timing of every mode and corner; `make finish ECO=0` finishes from the routed database without the ECO |
| `make views` | the hand-off views in `build/views`: timing models at the slow and fast corners, abstract LEF, the SDC of each mode, the reference registers' clock arrivals, and copies of the GDS, netlist, DEF and SPEF |
| `make open-views` | reads the abstract and both timing models in OpenROAD and the GDS in KLayout |
| `make signoff` | everything from a clean checkout to the GDS and the views, then the own checks on the routed netlist and the whole `signoff run`; it runs outside CI |
| `make picture PICTURE_DB=...` | the layout picture of a database, fill left out |
| `make check-clocks`, `check-vt`, `check-x`, `check-occ`, `check-scan`, `check-ports` | the project's own checks of targets that `signoff` does not measure, each with a `-bad` target that must fail |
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
