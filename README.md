# Bacolod-SRU

Bacolod-SRU is the subgraph reindex unit of a GNN training accelerator. It takes the edges of
one sampled minibatch chunk as pairs of 32-bit global node IDs on a 256-bit AXI4-Stream, looks
every ID up in an eight-bank on-chip hash table, gives new nodes dense local IDs, and returns
the node map and a CSR adjacency in local IDs on two more streams. It is one flat ASAP7 block
at 1.0 GHz with 49,427 synthesized cells and 14 SRAM macros, configured over APB and tested
through an IEEE 1149.1 TAP with memory BIST and eight scan chains.

![Routed design](doc/figures/sru_routed_small.png)

*Routed design of release 1.2: the eight hash banks in the upper row, the staging, degree and
CSR memories in the lower row, lanes to the north, back end to the south, clock, APB and TAP
in the west block. The functional ECO of release 1.2 lies in the south-west, beside the
configuration link (`doc/figures/sru_eco_patch_small.png`).*

**Release 1.2** is commit 58c764a, signed off. It adds a freeze of the seven performance counters
(`PERF_CTRL.FREEZE`, `STATUS.PERF_FROZEN`, `ID` revision 2; interface document, section
Counter freeze) as a functional ECO on the routed database of release 1.1, which make rebuilds
from the unchanged RTL and flow and checks against the release 1.1 record before the patch.
The RTL and testbench changes are patches in `eco/` that make applies to a copy; the patch
stage adds 110 cells, removes 50 that drive nothing and moves none (record
`runs/functional-eco.rst`). Its release run, `make signoff SIGNOFF_FLAGS=--release` in a fresh
clone with an empty build folder, is recorded in `runs/release-1.2.rst`, with the hand-off
views, their sizes and checksums. `doc/integration.rst` is the guide for the chip team.
Release 1.1 can still be built from commit 1a31af4 (layout of 080a864, `runs/release-1.1.rst`)
and release 1.0 from commit 76061a4 (layout of aaa1cee, `runs/release-1.0.rst`).

## Status

Release 1.2 is signed off. Its release run, `make signoff SIGNOFF_FLAGS=--release` in a fresh
clone of commit 58c764a with an empty build folder (`runs/release-1.2.rst`), rebuilt release
1.1 byte for byte, wrote a patched DEF, netlist and GDS byte for byte equal to the project's
own build, and ended **SIGNOFF PASS**: 31 checks passed, among them frozen, equiv, rtl,
crossings, bench, gatesim, record and the seven goals (the power goals of release 1.1, +20 ps
of setup in func and mbist, and no moved cell); antenna, rebuilt and levels had nothing to
judge. `make checks clock-report` passed in the clone: scan shift on 8 of 8 chains with 17,887
flops, four-state reset, Vt share (SLVT 2.2%), floorplan, the allocator round trip at 139.0 ps
against the 100 ps of DR-12, the proof of the counter clear, the clock tree, and each of their
faults. The views' read-back passed, 12 of 12 within 0.7 ps. `signoff/pending` is empty. The
record in `runs/signoff.csv` is the whole run with `--record` at the same inputs (record
`functional-eco`). Figures of the SRAMs' power and timing rest on their stated full-rate power
and typical-only views, so power and IR drop are estimates.

The test command `make ci` passed in 1,220 s (20 minutes) in the CI of commit 16f6fb9, and in
22 minutes in a fresh clone of 58c764a with an empty `HOME` at six threads beside the release
run. The testbench builds in Verilator in about a minute (36 to 44 minutes before 58bf08f).

A first release run at commit 6975122 failed `record` on two times that the testbench printed
as figures and that varied from run to run. The bench now prints them as notes; their bounds
stay assertions.

Closed: every target below, the goals of releases 1.1 and 1.2, DR-12 at all three stages, the
findings E-1 to E-11 of the review of the freeze and R6-1 to R6-6 of the review of release 1.1
(`doc/design_review.rst`).

Open, and not checked (details in `doc/integration.rst` and the records):

- Power and IR drop are estimates: the SRAMs have typical timing views only, and the IR
  analysis is static. Sign-off's power figure counts the SRAMs twice (their Liberty views'
  own 50.6 mW and the stated 56.0 mW); a copy draws 79.9 mW under the specification's rule.
- Skew between registers of one slice reaches 116 ps at SS, against the 20 ps that the tree
  builder aims at for each tree. Measured tree by tree (`make clock-report`), the largest skew
  within one tree is 21.8 ps at SS in two trees (1.8 ps over) and 14.5 ps at FF; the slice
  figure is an offset between trees. The ECO keeps the tree, so the fix waits for a release
  that builds it again. Hold, setup and port skew are met.
- The worst path into a hash bank's address still ends in one hold cell behind the gate where
  the lanes' requests and the bank's sweep row meet (bank 3, release 1.1's `power-recovery`).
- The timing models' hold arcs are nominal: the integration notes give the hold of each input
  beyond the mean clock arrival and the variation that the arcs leave out (R6-5).
- No bench run aims a `CLEAR` at the cycle in which a counter's low half wraps. A property
  proof on the counters covers that cycle (`make check-perf-clear`, E-2).
- The frozen flow's own hold repair still reads path points through `get_property`, which the
  router fails on for the 1,024th to 2,047th path end of a session; only the ECO uses the
  fixed repair (`runs/hold-repair-paths.rst`).
- The figures of the tree attempts in `runs/power-recovery.rst` rest on a script that was not
  kept, and cannot be repeated (R6-2).
- The kit's DRC deck ran on a sample of the die's windows in each whole run.
- Two of the 30 mutants over all modules and three of the 20 in control logic survive, within
  the bars (93.3% and 85.0%). One survivor lies in the freeze logic and no read at the ports
  was found that shows it; a property proof added after the release (`make check-perf-frozen`)
  catches it at the register level. Three variants of that logic made by hand (no settle
  register, no wait for the acknowledge, a wait that ends at the snapshot's request) are not
  caught by the bench (`runs/mutant-survivors.rst`).
- The hand-off views are timed at SS and FF only, and read back in OpenROAD's timer only.

The figures of release 1.2 come from its release run at commit 58c764a, which gave the same
figures as the whole run of record `functional-eco`; those of release 1.1 come from record
`power-recovery` (layout of 080a864).

| Target | Specification | Release 1.2 | Release 1.1 | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps | +36.6 ps (func and mbist; goal +20) | +36.7 ps | `functional-eco` |
| Hold | at FF, 8 ps | +8.8 ps | +8.8 ps | `functional-eco` |
| Modes func, shift, mbist | closed | all closed at SS, TT and FF | all closed | `functional-eco` |
| Port budgets | 400 ps in, 500 ps out, APB 4.5 ns, TAP 16 ns | met; port registers within 39.2 ps of the mean arrival at SS | met; 39.2 ps | `functional-eco` |
| Standard-cell power, virus window (goal) | at most 24.4 mW | 23.93 mW, estimate | 23.92 mW | `functional-eco` (goals) |
| Leakage at TT (goal) | at most 1.99 mW | 1.855 mW, 0.051 mW of it in standard cells | 1.855 mW, 0.050 mW | `functional-eco` (goals) |
| Power of one copy, SRAMs at the stated figures | | 79.9 mW (sign-off figure 130.6 mW), estimate | 79.9 mW (130.5 mW) | `functional-eco` |
| Static IR drop | 3% at 1.25 x virus power (2.4% at 1x) | 1.77% VDD, 1.96% VSS at 1x (2.21%, 2.45% at 1.25x), estimate | 1.77%, 1.96% | `functional-eco` |
| SLVT share | at most 25% of cells | 2.2% | 2.2% | `make check-vt-layout` |
| Clock-pin slew at TT | at most 60 ps | 32.0 ps | 32.0 ps | `functional-eco` |
| Lookup throughput | 1.5 IDs a cycle, random IDs, 3/4 full | 1.908 over a chunk, 1.769 from 1,434 to 1,536 nodes | the same | bench `throughput` |
| Counter freeze | `PERF_FROZEN` within 32 `pclk` cycles | at most 17 cycles in the bench's runs (notes of `apb`, `resets`, `random`) | | bench `apb`, `resets`, `random` |
| Frozen layout (ECO) | no start cell moved | 110 added, 50 removed, 0 moved | | `functional-eco` (frozen) |
| Outline | frozen at RTL freeze | die 463.212 x 94.230 um, 43,648 um2 | the same | `functional-eco` |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 85.0% | the same | `functional-eco` |
| Coverage | 90% lines and branches | 97.7%, 96.7% | 97.6%, 96.5% | `functional-eco` |
| DRC, LVS, routing | clean | clean | clean | `functional-eco` |
| Own checks in sign-off | each fails on its bad input | 4 of 4 faults caught | 4 of 4 | `functional-eco` (faults) |

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, and the four tools
named in `tools/README.rst` for synthesis, place and route, simulation and equivalence; that
file gives their versions and which tool runs each step, and `tools/` holds everything that
names them. The proof of the counter clear runs in SymbiYosys with the yices solver.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: function checks, the flow through placement with its checks, equivalence and the early sign-off |
| `make signoff` | Rebuilds to GDS, runs `signoff` in full, then the project's own checks and views (`SIGNOFF_THREADS` sets the command's threads) |
| `make place` | Synthesis, floorplan, grid, scan and placement in `build/flow` |
| `make gds views` | The release 1.1 database in `build/release-1.1`, checked against its record, then the functional ECO, final netlist and DEF, GDS, LEF, Liberty, SPEF and SDC in `build/final` |
| `make functional-eco` | The release 1.2 patch on the routed database of release 1.1 (`eco/`) |
| `make equiv-eco` | Proves the netlist synthesized from the patched RTL equal to it |
| `make input-hold` | The hold of each input against the mean clock arrival, from the timing models |
| `make eco-picture` | The layout picture with the patched cells marked |
| `make check-views` | Reads every hand-off view back and compares its slack with the sign-off run |
| `make checks clock-report` | Scan shift, four-state reset, Vt share, floorplan, allocator slack, the counter clear proof and clock tree |
| `make power-breakdown` | Power of a sign-off run by kind of cell, with the SRAMs' Liberty and stated parts |
| `make check-allocator-early` | The allocator round trip on the synthesized netlist and the first placement (DR-12) |
| `make model` | The Murphi models of the lookup protocol (outside CI) |

Make `build` a link to a folder of your own before the first run. The RTL and testbench of
release 1.2 are `rtl/` and `tb/` with the patches `eco/rtl.patch` and `eco/tb.patch`, which
make applies to a copy in `build/eco/src` (`make eco-sources`); `eco/design.json` names that
copy for the sign-off command. The documents in `doc/` are
the specification with its floorplan and clocking, the interface, the design review and the
integration notes. `runs/` holds the table of runs and a record of each that decided something.
