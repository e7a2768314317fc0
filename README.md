# Bacolod-SRU

Bacolod-SRU is the subgraph reindex unit of a GNN training accelerator. It takes the edges of
one sampled minibatch chunk as pairs of 32-bit global node IDs on a 256-bit AXI4-Stream, looks
every ID up in an eight-bank on-chip hash table, gives new nodes dense local IDs, and returns
the node map and a CSR adjacency in local IDs on two more streams. It is one flat ASAP7 block
at 1.0 GHz with 49,335 synthesized cells and 14 SRAM macros, configured over APB and tested
through an IEEE 1149.1 TAP with memory BIST and eight scan chains.

**Release 1.0** is commit 76061a4, with the layout built from commit aaa1cee. Its release run,
in a fresh clone with an empty build folder, ended **SIGNOFF PASS** under the release bars, and
the project's own checks and the read-back of the hand-off views passed (record
`runs/release-1.0.rst`). The views are listed there with their sizes and checksums, and
`doc/integration.rst` is the guide for the chip team.

![Routed design](doc/figures/sru_routed_small.png)

*Routed design built from commit aaa1cee, the layout signed off in record `placement-repair`: the eight hash banks in the upper row, the staging,
degree and CSR memories in the lower row, lanes to the north, back end to the south, clock,
APB and TAP in the west block.*

## Status

The whole run of `signoff` on the layout built from commit aaa1cee (RTL frozen at 372912f)
ended **SIGNOFF PASS**: 29 checks passed, none of its checks open, and frozen, antenna, rebuilt, levels and
record had nothing to judge (record `placement-repair`, figures in `runs/signoff.csv`).
`make checks clock-report` passed on that layout: scan shift on 8 of 8 chains, four-state
reset, Vt share (SLVT 9.6%), floorplan, the allocator round trip at 147.9 ps against the
100 ps of DR-12, the clock tree, and each of their faults. `make check-allocator-placed` reads
135.6 ps at the first placement, so `signoff/pending` is empty. Figures of the SRAMs' power and
timing rest on their stated full-rate power and typical-only views, so power and IR drop are
estimates.

Closed: every target below, DR-12 at all three stages, and release 1.0. Nothing stands in
`signoff/pending`.

Open, and not checked (details in `doc/integration.rst` and `runs/release-1.0.rst`):

- Power and IR drop are estimates: the SRAMs have typical timing views only and no power of
  their own beyond the stated full-rate figures, and the IR analysis is static.
- The kit's DRC deck ran on 94 of the die's 470 windows in each whole run.
- Two of the 30 mutants over all modules and three of the 20 in control logic survive, within
  the bars (`runs/mutant-survivors.rst`).
- The hand-off views are timed at SS and FF only, and read back in OpenROAD's timer only.

The figures below come from the whole run of record `placement-repair` (layout of aaa1cee);
the release run on the same layout gave the same figures.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps | +51.1 ps | `placement-repair` |
| Hold | at FF, 8 ps | +8.8 ps | `placement-repair` |
| Modes func, shift, mbist | closed | all closed at SS, TT and FF | `placement-repair` |
| Port budgets | 400 ps in, 500 ps out, APB 4.5 ns, TAP 16 ns | met; port registers within 39.2 ps of the mean arrival at SS | `placement-repair` |
| Static IR drop | 3% at 1.25 x virus power (2.4% at 1x) | 1.79% VDD, 1.97% VSS at 1x (2.23%, 2.47% at 1.25x), estimate | `placement-repair` |
| Power, virus window over inserting lookup | | 133.7 mW, estimate | `placement-repair` |
| Lookup throughput | 1.5 IDs a cycle, random IDs, 3/4 full | 1.908 over a chunk, 1.769 from 1,434 to 1,536 nodes | bench `throughput` |
| Outline | frozen at RTL freeze | die 463.212 x 94.230 um, 43,648 um2 | `placement-repair` (goals) |
| Global-route overflow | none before detailed routing | 0 edges | `route-overflow`, `placement-repair` |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 85.0% | `placement-repair` |
| Coverage | 90% lines and branches | 97.6%, 96.5% | `placement-repair` |
| DRC, LVS, routing | clean | clean | `placement-repair` |
| Own checks in sign-off | each fails on its bad input | 4 of 4 faults caught | `placement-repair` (faults) |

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
| `make check-allocator-early` | The allocator round trip on the synthesized netlist and the first placement (DR-12) |
| `make model` | The Murphi models of the lookup protocol (outside CI) |

Make `build` a link to a folder of your own before the first run. The documents in `doc/` are
the specification with its floorplan and clocking, the interface, the design review and the
integration notes. `runs/` holds the table of runs and a record of each that decided something.
