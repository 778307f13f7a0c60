# danube-duc

Danube-duc is the frequency-domain carrier combiner of a radio unit's
transmit front end. It takes the bins of up to sixteen carriers from the
carrier FFT cluster, masks them, places them at their carriers' offsets in
two 1,024-bin spectra (one for each transmit path) and hands each spectrum to
an outside IFFT engine once per block. The returned time samples pass a
discard gate on their way to the crest-reduction block. It is a flat ASAP7
hard macro, `danube_duc`, with ten `fakeram_256x64` SRAMs, closed at 1.0 GHz
at the SS corner (0.63 V, 100 C).

![Placement, cells coloured by unit](doc/placement.png)

The picture shows the placed block (run of commit b880ccd): the mask SRAMs
face to face at the north-west above the three mask lanes (green), the eight
accumulation banks in a north and a south row with their logic (red) in the
channels that their pins face, the scheduler (orange) in the middle band,
the intake (blue) on the west edge and the readout (brown) on the east edge.

**Status: not signed off.** The design is placed and meets setup at the slow
corner after placement. Clock tree, routing, GDS, the ECO stage and the full
sign-off run are the open work, listed in `signoff/pending` as they are
measured.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (SS, 0.63 V, 100 C) | 1.0 GHz | setup WNS +104.9 ps after placement, ideal clocks | runs/reset_fanout.rst, commit b880ccd |
| AXI4-Lite clock | 500 MHz, `clk` divided by two | timed with `clk`, no exception | constraints/func.sdc |
| Real time | one block every 1,562.5 cycles | 1,156.7 cycles on RTL (`bench_block_cycles`) | `signoff run --only bench`, commit 022693e |
| Read latency | at most 5 cycles | exactly 5, checked on every request | `+test=readout` |
| Cells | about 50,000 planned | 65,859 synthesized, 62,424 placed (`LANES = 3`) | runs/lanes.rst |
| Starting utilization | 46% | 45.5% | commit b880ccd |
| Aspect ratio | about 1.4:1, long side east-west | core 224.64 x 162.00 um (1.39) | commit b880ccd |
| SLVT share | at most 35% of cells | 19.4% after placement | commit b880ccd |
| Signal layers | M1 to M7 | placement only, routing not yet run | |
| Static IR drop | 3% per rail | not yet measured | |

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
| `python3 scripts/gate_sim.py xcheck --netlist FILE` | Four-state reset check of a netlist in Icarus |

The specification is `doc/plan.rst` with `doc/interface.rst`; the
floorplan, clocking and power grid are in `doc/floorplan.rst`, the notes for
the integrator in `doc/integration.rst`, the protocol models in
`doc/protocol.rst` and the review table in `doc/design_review.rst`. The runs
are recorded in `runs/`.
