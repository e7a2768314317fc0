# Bacolod-SRU

Bacolod-SRU is the subgraph reindex unit of a GNN training accelerator. It takes the edges of
one sampled minibatch chunk as pairs of 32-bit global node IDs on a 256-bit AXI4-Stream, looks
every ID up in an eight-bank on-chip hash table, gives new nodes dense local IDs, and returns
the node map and a CSR adjacency in local IDs on two more streams. It is one flat ASAP7 block
at 1.0 GHz with 49,145 synthesized cells and 14 SRAM macros, configured over APB and tested
through an IEEE 1149.1 TAP with memory BIST and eight scan chains.

![Routed design](doc/figures/sru_routed_small.png)

*Routed design of release 1.3: the eight hash banks in the upper row, the staging, degree and
CSR memories in the lower row, lanes to the north, back end to the south, clock, APB and TAP
in the west block.*

**Release 1.3** is this commit's design, signed off by its release run in a fresh clone of
commit 5061f8d (record `runs/release-1.3.rst`). It mends three defects of release 1.2: a BIST
request let chunks start for about a microsecond, the core could take at power-up a
configuration that the APB side never sent, and a core reset could tear the BIST status that the
TAP captures (record `runs/release-1.2-defects.rst`). Each has a test in the testbench that
fails on the RTL of release 1.2. The RTL changes touch both clock domains, so the design was
laid out again by the flow from the RTL (record `runs/mended-rtl.rst`), and the pins moved along
their edges. The RTL and testbench of release 1.2, until then patches in `eco/`, are now `rtl/`
and `tb/`. The functional ECO of release 1.2 (`eco/`) is no longer part of the build or of CI;
its make include, scripts and patches run at commit 08f6346. `doc/integration.rst` is the guide
for the chip team. Release 1.2, signed off, can still be built from commit 58c764a
(`runs/release-1.2.rst`), release 1.1 from commit 1a31af4 and release 1.0 from commit 76061a4.

## Status

Release 1.3 is signed off. Its release run in a fresh clone of commit 5061f8d, with an empty
build folder and the flow at 8 threads (`make signoff SIGNOFF_FLAGS=--release
SIGNOFF_THREADS=12`, 87 minutes), ended **SIGNOFF PASS**: 30 checks passed, among them equiv,
rtl, crossings, bench, gatesim, mutants, slack, drc, lvs, ir, the six goals (lookup throughput,
outline, the power goals of release 1.1 and +20 ps of setup in func and mbist) and record, which
found all 23 figures equal to those of record `mended-rtl`; frozen, antenna, rebuilt and levels
had nothing to judge. The DEF, netlist and GDS were byte for byte those of the project's own
build. `make checks clock-report` passed in the clone: scan shift on 8 of 8 chains with 17,889
flops, four-state reset, Vt share (SLVT 2.4%), floorplan, the allocator round trip at 125.8 ps
against the 100 ps of DR-12, the proofs of the counter clear and the frozen view, the clock
tree, and each of their faults. `make views check-views check-views-fault` passed: all twelve
mode and corner pairs within 2.4 ps of sign-off, and all three damaged views refused.
`signoff/pending` is empty.

The views of record `mended-rtl` had failed their read-back in shift at SS (hold +32.8 ps
against sign-off's +16.4 ps): OpenROAD's timer passes no clock edge through a clock gate whose
enable a case value holds at 1, so the registers behind the 531 gates went untimed. The
hand-off constraints now carry such case values on the pins they reach and leave the gates'
enables free (record `runs/views-clock-gates.rst`); sign-off's own constraints are unchanged.

Figures of the SRAMs' power and timing rest on their stated full-rate power and typical-only
views, so power and IR drop are estimates.

The testbench's `apb` run now holds `PERF_STALL` to the input stalls that it counts at the
ports: exactly over one chunk, and within bounds over chunks back to back, whose lookup end the
ports do not show (record `runs/mutant-survivors.rst`, section A fault outside the draw). Both
fail on a decode fault that makes `PERF_STALL` read 0. The counts were added after the release
run. On a machine with no earlier build, `make gds` rebuilt the release's DEF,
netlist and GDS byte for byte, and `signoff run --only lock,design,bench,coverage,mutants,gatesim`
passed on them with the new counts, with the release's coverage, mutant survivors and bench
figures (record `runs/release-1.3.rst`).

The test command `make ci` (`.ci/run`) passed in 16 minutes in a fresh clone of commit 1654bdc
with an empty `HOME` and an empty build folder, at 8 threads: function checks with mutants and
coverage, the flow through placement with its checks, equivalence of the placed netlist and
the early sign-off. The CI of the previous landing (a075181) passed in 1052 s.

Closed: every target below, the goals of release 1.1, the three defects of release 1.2, the
lookup goal measured in the specification's window near three quarters full, DR-12, the
findings E-1 to E-11 and R6-1 to R6-6 of `doc/design_review.rst`, the skew within each clock
tree (18.7 ps at most at SS against the tree builder's 20 ps aim), the flow's hold repair,
which now reads every path end of a session, and the hash bank address paths, whose worst setup
path no longer ends in a hold cell (record `mended-rtl`).

Open, and not checked (details in `doc/integration.rst` and the records):

- Power and IR drop are estimates: the SRAMs have typical timing views only, and the IR
  analysis is static. Sign-off's power figure counts the SRAMs twice (their Liberty views'
  own 50.6 mW and the stated 56.0 mW).
- The lookup rate near three quarters full, 1.559 IDs a cycle over 40 chunks, meets 1.5 by less
  than the spread between draws: other draws of 40 chunks read 1.508 to 1.610.
- Skew between registers of one slice reaches 105 ps at SS (`make clock-report`); each tree is
  within 20 ps, and the spread is an offset between trees. Hold, setup and port skew are met.
- The timing models' hold arcs are nominal: the integration notes give the hold of each input
  beyond the mean clock arrival and the variation that the arcs leave out (R6-5).
- No bench run aims a `CLEAR` at the cycle in which a counter's low half wraps. A property
  proof on the counters covers that cycle (`make check-perf-clear`, E-2).
- The figures of the tree attempts in `runs/power-recovery.rst` rest on a script that was not
  kept, and cannot be repeated (R6-2).
- The kit's DRC deck ran on 94 of the die's 470 windows in the release run, and three more
  draws (seeds 2 to 4) brought it to 229 distinct windows, all clean; the other 241 were not
  checked.
- Two of the 30 mutants over all modules and three of the 20 in control logic survive, within
  the bars (93.3% and 85.0%). Four are argued unobservable at the ports from the RTL
  (`runs/mutant-survivors.rst`); the fifth lies in the freeze logic and is caught by
  `make check-perf-frozen` at the register level. Three variants of the freeze logic made by
  hand are not caught by the bench.
- The BIST status order is checked on captures at the ports, which a zero-delay simulation
  cannot split, so a settle window that is too short is caught only sometimes. In the runs of
  seed 1 every `tck` edge falls on a `clk` edge.
- The ID register still reads revision 2, so software cannot tell release 1.3 from 1.2 by it.
- The interface document now states behaviours that a verifier had to guess, some of which a
  user may not expect: `STATUS.BACKEND_BUSY` has two one-cycle gaps within a chunk, so a status
  copy can show both busy bits 0 mid-chunk; `ERROR` can show a chunk's error one status copy
  before `CHUNKS` counts it; MBIST_STATUS results have no reset value at power-up until 1,023
  cycles after `rst_n`; a BIST request cleared after the run has taken its result does not
  abort it. The first three were measured in probe simulations that were not kept, and no
  testbench test holds them. The testbench does hold the other new statements: the late clear
  (in the closing settle window only, not just after the result is taken), Test-Logic-Reset
  clearing the request by `tms` and by `trst_n`, the `s_edge_tready` bound counted from a late
  `preset_n`, the pair latency of a new ID, `PERF_IDS`, `PERF_CYCLES`, `ERROR` once `CHUNKS`
  counts a chunk, and the input's reopening at done with the request still set. Two of these
  checks are loose: the reopening is
  judged against `STATUS` reads over APB, whose copy can be 16 `pclk` cycles old, so an input
  that opened up to about 190 `clk` cycles late would pass, and `PERF_CYCLES` is held exactly
  for the input's pauses but only within a 9-cycle window after its last beat.
- The hand-off views are read back in OpenROAD's timer only. The TT views were added after the
  release run and read back on the same layout in the project's build folder (all 18 figures
  within 2.4 ps of sign-off), not in a release run.
- The pins moved along their edges with the new layout; take their places from this release's
  abstract.

The figures of release 1.3 come from its release run at commit 5061f8d, equal to those of the
whole run of record `mended-rtl` at the inputs of commit 3680e31; those of release 1.2 from its
release run at commit 58c764a.

| Target | Specification | Release 1.3 | Release 1.2 | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps | +24.4 ps func, +40.6 ps mbist (goal +20) | +36.6 ps | `release-1.3` |
| Hold | at FF, 8 ps | +8.1 ps | +8.8 ps | `release-1.3` |
| Modes func, shift, mbist | closed | all closed at SS, TT and FF | all closed | `release-1.3` |
| Port budgets | 400 ps in, 500 ps out, APB 4.5 ns, TAP 16 ns | met; port registers within 40.4 ps of the mean arrival at SS | met; 39.2 ps | `release-1.3` |
| Standard-cell power, virus window (goal) | at most 24.4 mW | 24.25 mW, estimate | 23.93 mW | `release-1.3` (goals) |
| Leakage at TT (goal) | at most 1.99 mW | 1.859 mW, estimate | 1.855 mW | `release-1.3` (goals) |
| Power of one copy, SRAMs at the stated figures | | 80.2 mW (sign-off figure 130.9 mW), estimate | 79.9 mW (130.6 mW) | `release-1.3` |
| Static IR drop | 3% at 1.25 x virus power (2.4% at 1x) | 1.78% VDD, 1.97% VSS at 1x (2.22%, 2.46% at 1.25x), estimate | 1.77%, 1.96% | `release-1.3` |
| SLVT share | at most 25% of cells | 2.4% | 2.2% | `make check-vt-layout` |
| Clock-pin slew at TT | at most 60 ps | 34.7 ps | 32.0 ps | `release-1.3` |
| Lookup throughput | 1.5 IDs a cycle, random IDs, 3/4 full | 1.559 in the window near 3/4 full, mean of 40 chunks (1.866 over whole chunks) | 1.908 over one chunk | bench `throughput` |
| Counter freeze | `PERF_FROZEN` within 32 `pclk` cycles | at most 17 cycles in the bench's runs (notes of `apb`, `resets`, `random`) | at most 17 cycles | bench `apb`, `resets`, `random` |
| BIST request | no chunk starts after Update-DR's synchronizer delay | third `clk` edge at the latest | about 1,025 cycles | bench `bist_abort` |
| Outline | frozen at RTL freeze | die 463.212 x 94.230 um, 43,648 um2 | the same | `release-1.3` |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 85.0% | the same | `release-1.3` |
| Coverage | 90% lines and branches | 98.7%, 97.2% | 97.7%, 96.7% | `release-1.3` |
| DRC, LVS, routing | clean | clean | clean | `release-1.3` |
| Own checks in sign-off | each fails on its bad input | 4 of 4 faults caught | 4 of 4 | `release-1.3` (faults) |
| Hand-off views read back | project's check: slack within 10 ps of sign-off, 3 modes at SS, TT and FF | within 2.4 ps, no clock gate closed | within 0.7 ps | `release-1.3` (`make check-views`) |

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, and the four tools
named in `tools/README.rst` for synthesis, place and route, simulation and equivalence; that
file gives their versions and which tool runs each step, and `tools/` holds everything that
names them. The proofs of the counter clear and the frozen view run in SymbiYosys with the yices
solver.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: function checks, the flow through placement with its checks, equivalence and the early sign-off |
| `make signoff` | Rebuilds to GDS, runs `signoff` in full, then the project's own checks and views (`SIGNOFF_THREADS` sets the command's threads) |
| `make place` | Synthesis, floorplan, grid, scan and placement in `build/flow` |
| `make gds views` | The flow to the routed database and its ECO, then the final netlist and DEF, GDS, LEF, Liberty, SPEF and SDC in `build/final` |
| `make input-hold` | The hold of each input against the mean clock arrival, from the timing models |
| `make check-views` | Reads every hand-off view back and compares its slack with the sign-off run |
| `make checks clock-report` | Scan shift, four-state reset, Vt share, floorplan, allocator slack, the counter clear and frozen view proofs, and the clock tree |
| `make power-breakdown` | Power of a sign-off run by kind of cell, with the SRAMs' Liberty and stated parts |
| `make check-allocator-early` | The allocator round trip on the synthesized netlist and the first placement (DR-12) |
| `make model` | The Murphi models of the lookup protocol (outside CI) |

Make `build` a link to a folder of your own before the first run. The documents in `doc/` are
the specification with its floorplan and clocking, the interface, the design review and the
integration notes. `runs/` holds the table of runs and a record of each that decided something.
