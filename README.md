# danube-duc

Danube-duc is the frequency-domain carrier combiner of a radio unit's
transmit front end. It takes the bins of up to sixteen carriers from the
carrier FFT cluster, masks them, places them at their carriers' offsets in
two 1,024-bin spectra (one for each transmit path) and hands each spectrum to
an outside IFFT engine once per block. The returned time samples pass a
discard gate on their way to the crest-reduction block. It is a flat ASAP7
hard macro, `danube_duc`, with ten `fakeram_256x64` SRAMs, closed at 1.0 GHz
at the SS corner (0.63 V, 100 C).

![Routed block, cells coloured by unit](doc/layout.png)

The picture shows the routed block (commit b43d8e0): the mask SRAMs face to
face at the north-west above the three mask lanes (green), the eight
accumulation banks in a north and a south row with their logic (red) in the
channels that their pins face, the scheduler (orange) in the middle band,
the intake (blue) on the west edge, the readout (brown) on the east edge and
the discard gate (pink) at the north-east corner. Grey cells are clock,
repair and hold buffers.

**Status: not signed off.** The block is routed, and `signoff run` on the
routed layout passes every check but two: hold misses by at most 6.3 ps at
the fast corner on the handshake from the register file to the AXI slave
(`slack`), and the locked limits name the AXI clock `axi_clk`, which is not
a clock of the design (`sdc`, open). Both stand in `signoff/pending`. The ECO
stage that is to fix the hold misses is written but has not yet finished a
run. See runs/signoff_base.rst.

**RTL freeze.** The RTL is frozen at commit 25ba9f5 (`LANES = 3`). The die
is 229.39 x 166.32 um and the core 225.07 x 162.00 um, at 45.5% utilization
at the first placement and 49.4% routed. A later RTL change needs a reason
from a report, a review or a failing test, recorded in runs/.

## Targets and results

Figures are from `signoff run` on the routed layout before the ECO stage
(commit b43d8e0 with f698b66), unless the run column names another source.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (SS, 0.63 V, 100 C) | 1.0 GHz | setup slack +7.8 ps at SS, +128.0 ps at TT, +175.2 ps at FF | runs/signoff_base.rst |
| Hold, every mode and corner | no negative slack | -6.3 ps at FF, -3.0 ps at SS (20 endpoints, open) | runs/signoff_base.rst |
| AXI4-Lite clock | 500 MHz, `clk` divided by two | timed with `clk`, 20 ps pin skew allowed; handshake registers within 24.0 ps (clock-tree stage) | runs/clock_tree.rst |
| Port budgets | 450 / 650 / 400 / 1,000 ps | met; port registers within 23.4 ps of the mean arrival (limit 30 ps) | runs/signoff_base.rst |
| Real time | one block every 1,562.5 cycles | 1,156.7 cycles, on RTL and on the routed netlist | `bench`, `gatesim` |
| Read latency | at most 5 cycles | exactly 5, checked on every request | `+test=readout` |
| Cells | about 50,000 planned | 65,447 synthesized, 75,265 placed after the tree and repair (`LANES = 3`) | runs/lanes.rst |
| Starting utilization | 46% | 45.5% at the first placement, 49.4% routed | runs/index.rst |
| Aspect ratio | about 1.4:1, long side east-west | core 225.07 x 162.00 um (1.39) | runs/signoff_base.rst |
| SLVT share | at most 35% of cells | 16.1% | `scripts/slvt_share.py` |
| Signal layers | M1 to M7, M8 and M9 free | M2 to M7, nothing on M8 or M9 | `routing` |
| Static IR drop | 3% per rail, 4 mW per SRAM | 1.22% (8.5 mV), an estimate on the typical-only SRAM model | `ir` |
| DRC, LVS | no error beyond a stock block's | pass | `drc`, `lvs` |

## Using the repository

The tools are those installed on the machine: the `signoff` command (the
project's sign-off, which the checks below call), OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog
and KLayout. `make model` also needs Debian's `rumur` package.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, and `signoff run --early` on that database |
| `make bench` | All testbench runs on the RTL (`TEST=name` for one) |
| `make model`, `make model-check`, `make model-banks`, `make model-queue` | Protocol models, reference model self-test, bank conflicts, queue depth |
| `make vectors` | Rewrites `tests/cases` from the reference model |
| `make place`, `make cts`, `make route`, `make finish` | Flow stages, each saving its database under `build/flow` |
| `make views` | Hand-off views in `build/views`: GDS, abstract LEF, timing models at the slow and fast corners, netlist, SPEF, both SDCs and the pin order |
| `make signoff` | The flow from a clean checkout to the ECO's GDS, the views, `signoff run` and the project's own checks (four-state reset check, scan flush, floorplan and pins, SLVT share) |
| `python3 scripts/gate_sim.py xcheck --netlist FILE` | Four-state reset check of a netlist in Icarus |

The specification is `doc/plan.rst` with `doc/interface.rst`; the
floorplan, clocking and power grid are in `doc/floorplan.rst`, the notes for
the integrator in `doc/integration.rst`, the protocol models in
`doc/protocol.rst` and the review table in `doc/design_review.rst`. The runs
are recorded in `runs/`.
