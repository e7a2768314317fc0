# Bacolod-SRU

Bacolod-SRU is the subgraph reindex unit of a GNN training accelerator. It takes the edges of
one sampled minibatch chunk as pairs of 32-bit global node IDs on a 256-bit AXI4-Stream, looks
every ID up in an eight-bank on-chip hash table, gives new nodes dense local IDs, and returns
the node map and a CSR adjacency in local IDs on two more streams. It is one flat ASAP7 block
at 1.0 GHz with 49,335 synthesized cells and 14 SRAM macros, configured over APB and tested
through an IEEE 1149.1 TAP with memory BIST and eight scan chains.

![Routed design](doc/figures/sru_routed_small.png)

*Routed design of release 1.1, built from commit 080a864: the eight hash banks in the upper
row, the staging, degree and CSR memories in the lower row, lanes to the north, back end to
the south, clock, APB and TAP in the west block.*

**Release 1.1** is commit 1a31af4, with the layout built from commit 080a864. It keeps the RTL,
outline, pins, macro places and grid of release 1.0 and draws 11.7% less power in its standard
cells: the clock trees are LVT buffers built to a leaf slew of 48 ps, hold is repaired on the
short branches, and the ECO takes every cell with setup slack to spare to a higher threshold
(record `runs/power-recovery.rst`). Its release run, `make signoff SIGNOFF_FLAGS=--release` in
a fresh clone with an empty build folder, is recorded in `runs/release-1.1.rst`, with the
hand-off views, their sizes and checksums. `doc/integration.rst` is the guide for the chip
team. Release 1.0 can still be built from commit 76061a4 (layout of aaa1cee, record
`runs/release-1.0.rst`).

## Status

The whole run of `signoff` with `--record` on the layout of 080a864 (RTL frozen at 372912f)
ended **SIGNOFF PASS**: 29 checks passed, the goals of release 1.1 among them, and frozen,
antenna, rebuilt, levels and record had nothing to judge (record `power-recovery`, figures in
`runs/signoff.csv`). `make checks clock-report` passed on that layout: scan shift on 8 of 8
chains, four-state reset, Vt share (SLVT 2.2%), floorplan, the allocator round trip at
139.0 ps against the 100 ps of DR-12 (135.6 ps at the first placement, which is unchanged),
the clock tree, and each of their faults. Nothing stands in `signoff/pending`. Figures of the
SRAMs' power and timing rest on their stated full-rate power and typical-only views, so power
and IR drop are estimates.

Closed: every target below, the two power goals of release 1.1, DR-12 at all three stages,
and the findings R5-1 to R5-4 of the review of release 1.0 (`doc/design_review.rst`).

Open, and not checked (details in `doc/integration.rst` and `runs/release-1.1.rst`):

- Power and IR drop are estimates: the SRAMs have typical timing views only, and the IR
  analysis is static. Sign-off's power figure counts the SRAMs twice (their Liberty views'
  own 50.6 mW and the stated 56.0 mW); a copy draws 79.9 mW under the specification's rule.
- The worst path into a hash bank's address still ends in one hold cell behind the gate where
  the lanes' requests and the bank's sweep row meet (bank 3, +29.7 ps at SS by the flow's own
  timing), placed while the path had room for it (`power-recovery`).
- Skew between registers of one slice reaches 121 ps at SS (78 ps in release 1.0), against
  the 20 ps that the specification gives the local trees; the bound holds tree by tree, not
  across a slice's gated and free registers. Hold, setup and port skew are met.
- The kit's DRC deck ran on 94 of the die's 470 windows in each whole run.
- Two of the 30 mutants over all modules and three of the 20 in control logic survive, within
  the bars (`runs/mutant-survivors.rst`).
- The hand-off views are timed at SS and FF only, and read back in OpenROAD's timer only.

The figures of release 1.1 come from the whole run of record `power-recovery` (layout of
080a864), those of release 1.0 from record `placement-repair` (layout of aaa1cee).

| Target | Specification | Release 1.1 | Release 1.0 | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps | +36.7 ps (func and mbist; goal +20) | +51.1 ps | `power-recovery` |
| Hold | at FF, 8 ps | +8.8 ps | +8.8 ps | `power-recovery` |
| Modes func, shift, mbist | closed | all closed at SS, TT and FF | all closed | `power-recovery` |
| Port budgets | 400 ps in, 500 ps out, APB 4.5 ns, TAP 16 ns | met; port registers within 39.2 ps of the mean arrival at SS | met; 39.2 ps | `power-recovery` |
| Standard-cell power, virus window (goal) | at most 24.4 mW | 23.92 mW, estimate | 27.09 mW | `power-recovery` (goals) |
| Leakage at TT (goal) | at most 1.99 mW | 1.855 mW, 0.050 mW of it in standard cells | 2.068 mW, 0.264 mW | `power-recovery` (goals) |
| Power of one copy, SRAMs at the stated figures | | 79.9 mW (sign-off figure 130.5 mW), estimate | 83.1 mW (133.7 mW) | `power-recovery` |
| Static IR drop | 3% at 1.25 x virus power (2.4% at 1x) | 1.77% VDD, 1.96% VSS at 1x (2.22%, 2.45% at 1.25x), estimate | 1.79%, 1.97% | `power-recovery` |
| SLVT share | at most 25% of cells | 2.2% | 9.6% | `make check-vt-layout` |
| Clock-pin slew at TT | at most 60 ps | 32.0 ps | 27.8 ps | `power-recovery` |
| Lookup throughput | 1.5 IDs a cycle, random IDs, 3/4 full | 1.908 over a chunk, 1.769 from 1,434 to 1,536 nodes | the same | bench `throughput` |
| Outline | frozen at RTL freeze | die 463.212 x 94.230 um, 43,648 um2 | the same | `power-recovery` (goals) |
| Global-route overflow | none before detailed routing | 0 edges | 0 edges | `power-recovery` |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 85.0% | the same | `power-recovery` |
| Coverage | 90% lines and branches | 97.6%, 96.5% | the same | `power-recovery` |
| DRC, LVS, routing | clean | clean | clean | `power-recovery` |
| Own checks in sign-off | each fails on its bad input | 4 of 4 faults caught | 4 of 4 | `power-recovery` (faults) |

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, and the four tools
named in `tools/README.rst` for synthesis, place and route, simulation and equivalence; that
file gives their versions and which tool runs each step, and `tools/` holds everything that
names them.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: function checks, the flow through placement with its checks, equivalence and the early sign-off |
| `make signoff` | Rebuilds to GDS, runs `signoff` in full, then the project's own checks |
| `make place` | Synthesis, floorplan, grid, scan and placement in `build/flow` |
| `make gds views` | Clock tree, routing, ECO, final netlist and DEF, GDS, LEF, Liberty, SPEF and SDC in `build/final` |
| `make check-views` | Reads every hand-off view back and compares its slack with the sign-off run |
| `make checks clock-report` | Scan shift, four-state reset, Vt share, floorplan, allocator slack and clock tree |
| `make power-breakdown` | Power of a sign-off run by kind of cell, with the SRAMs' Liberty and stated parts |
| `make check-allocator-early` | The allocator round trip on the synthesized netlist and the first placement (DR-12) |
| `make model` | The Murphi models of the lookup protocol (outside CI) |

Make `build` a link to a folder of your own before the first run. The documents in `doc/` are
the specification with its floorplan and clocking, the interface, the design review and the
integration notes. `runs/` holds the table of runs and a record of each that decided something.
