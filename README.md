# Bacolod-SRU

Bacolod-SRU is the subgraph reindex unit of a GNN training accelerator. It takes the edges of
one sampled minibatch chunk as pairs of 32-bit global node IDs on a 256-bit AXI4-Stream, looks
every ID up in an eight-bank on-chip hash table, gives new nodes dense local IDs, and returns
the node map and a CSR adjacency in local IDs on two more streams. It is one flat ASAP7 block
at 1.0 GHz with about 50,000 cells and 14 SRAM macros, configured over APB and tested through
an IEEE 1149.1 TAP with memory BIST.

![Routed design](doc/figures/sru_routed_small.png)

*Routed design, commit 0caabf6: hash banks in the upper row, staging, degree and CSR memories
in the lower row, lanes to the north, back end to the south.*

## Status

The design is **not signed off**. The RTL, testbench, constraints and the flow through
placement are in place and pass their checks; routing is not yet clean at the SRAM pins, and
no whole sign-off run has been made. Open items stand in `signoff/pending`.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps | +4.2 ps WNS at placement, ideal clocks | `early-signoff`, 9b0557c |
| Lookup throughput, random IDs | 1.5 IDs a cycle | 1.908 over a chunk; 1.769 near three quarters full | bench `throughput`, bb88173 |
| Cells | about 50,000 | 49,349 synthesized | `window-32`, 7036f6f |
| Starting utilization | 52% | 52.00% | `trial-synthesis`, 351a946 |
| SLVT share | at most 25% of cells | 5.9% placed | `early-signoff`, 9b0557c |
| Static IR drop | 3% at 1.25 x virus power | not yet run | |
| Modes func, shift, mbist | closed | not yet run | |

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, and the four tools
named in `tools/README.rst` for synthesis, place and route, simulation and equivalence.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: function checks, the flow through placement with its checks, equivalence and the early sign-off |
| `make place` | Synthesis, floorplan, grid, scan and placement in `build/flow` |
| `make route final gds views` | Clock tree, routing, final database, GDS and hand-off views |
| `make checks` | The project's own checks: scan shift, four-state reset, Vt share, floorplan |
| `make model` | The Murphi models of the lookup protocol (outside CI) |

Make `build` a link to a folder of your own before the first run. Documents are in `doc/`:
the specification, the interface, the design review and the integration notes. Run records are
in `runs/`.
