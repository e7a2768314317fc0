# Bacolod-SRU

Bacolod-SRU is the subgraph reindex unit of a GNN training accelerator. It takes the edges of
one sampled minibatch chunk as pairs of 32-bit global node IDs on a 256-bit AXI4-Stream, looks
every ID up in an eight-bank on-chip hash table, gives new nodes dense local IDs, and returns
the node map and a CSR adjacency in local IDs on two more streams. It is one flat ASAP7 block
at 1.0 GHz with 49,335 synthesized cells and 14 SRAM macros, configured over APB and tested
through an IEEE 1149.1 TAP with memory BIST and eight scan chains.

![Routed design](doc/figures/sru_routed_small.png)

*Routed design built from commit f8c5993: the eight hash banks in the upper row, the staging,
degree and CSR memories in the lower row, lanes to the north, back end to the south, clock,
APB and TAP in the west block.*

## Status

The design is **not signed off**. The last whole run of `signoff` on the layout built from
commit f8c5993 ended **SIGNOFF OPEN**: 27 checks passed, and the mutation score of the
testbench, 25 of 30 mutants caught against 26 required, is open in `signoff/pending`. Every
other target below is met. The RTL is frozen at commit 372912f. Figures of the SRAMs' power
and timing rest on their stated full-rate power and typical-only views, so power and IR drop
are estimates. `make signoff` from a clean checkout of commit 03e7559 rebuilt the same layout
and gave the same verdict, with 28 checks passed and every own check passing.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps | +56.9 ps in func and mbist | `final-signoff` |
| Hold | at FF, 8 ps | +12.9 ps | `final-signoff` |
| Modes func, shift, mbist | closed | all closed at SS, TT and FF | `final-signoff` |
| APB 100 MHz, TCK 25 MHz | asynchronous | every crossing listed and bounded at 1 ns | `final-signoff` |
| Port budgets | 400 ps in, 500 ps out, APB 4.5 ns, TAP 16 ns | met; port registers within 36.9 ps of the mean arrival | `final-signoff` |
| Static IR drop | 3% at 1.25 x virus power (2.4% at 1x) | 1.78% VDD, 1.96% VSS at 1x (2.2%, 2.45% at 1.25x), estimate | `final-signoff` |
| Lookup throughput | 1.5 IDs a cycle, random IDs, 3/4 full | 1.908 over a chunk, 1.769 from 1,434 to 1,536 nodes | bench `throughput` |
| SLVT share | at most 25% of cells | 7.9% of the final cells | `make checks` |
| Starting utilization | 52% | 52.00% | `make place` |
| Memory BIST | passes on the final netlist | all 14 macros pass in the gate-level runs | `final-signoff` (gatesim) |
| Scan | chains shift | 8 chains, 17,877 flops, all shift | `make checks` |
| DRC, LVS, routing | clean | clean (DRC on 94 of 470 windows) | `final-signoff` |
| Mutants | 85% of 30, 70% of 20 control | 83.3%, 80.0% | open |

The five surviving mutants change only the service order of two round-robin arbiters, a BIST
fail bit that only a failing macro would show, and two conditions that the chunk sequence makes
redundant; `runs/final-signoff.rst` explains each. The gate-level power-virus run keeps all
eight banks busy in every cycle of its window, with fresh IDs that end over the node limit,
since a chunk can number only 1,536.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, and the four tools
named in `tools/README.rst` for synthesis, place and route, simulation and equivalence.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: function checks, the flow through placement with its checks, equivalence and the early sign-off |
| `make signoff` | Rebuilds to GDS, runs `signoff` in full, then the project's own checks |
| `make place` | Synthesis, floorplan, grid, scan and placement in `build/flow` |
| `make gds views` | Clock tree, routing, ECO, final netlist and DEF, GDS, LEF, Liberty, SPEF and SDC in `build/final` |
| `make check-views` | Reads every hand-off view back and compares its slack with the sign-off run |
| `make checks clock-report` | Scan shift, four-state reset, Vt share, floorplan, allocator slack and clock tree |
| `make model` | The Murphi models of the lookup protocol (outside CI) |

Make `build` a link to a folder of your own before the first run. The documents in `doc/` are
the specification with its floorplan and clocking, the interface, the design review and the
integration notes. `runs/` holds the table of runs and a record of each that decided something.
