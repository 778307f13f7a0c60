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

The picture shows the routed block of the release run after the ECO stage:
the mask SRAMs at the north-west above the three mask lanes (green), the
eight accumulation banks in a north and a south row with their logic (red)
in the channels that their pins face, the scheduler (orange) in the middle
band, the intake (blue) on the west edge, the readout (brown) on the east
edge and the discard gate (pink) at the north-east corner. The register file
(dark grey) and the AXI slave (olive) sit at the south-west, the mapper
(light green) beside the lanes, the mask memory logic (cyan) between the
mask SRAMs, and buffer control (purple) in the middle band. Light grey cells
are clock, repair and hold buffers.

**Release 1.0.1, commit 2691c60: signed off.** `make signoff
SIGNOFF_FLAGS=--record` from a fresh clone of 2691c60, with the locked
limits beside it, ended in `SIGNOFF PASS` in run R3 of runs/release.rst: 29
checks passed, `lock` and `rebuilt` among them, and frozen, antenna,
levels, faults and record had nothing to judge. All five of the project's
own checks passed: four-state reset check, scan flush through all eight
chains, floorplan and pins, SLVT share, and `views-check`, which reads the
timing models against the port budgets and the routed slack (601 of 601
ports). The flow's inputs are those of 1.0, and R3 wrote the same
runs/signoff.csv, so every figure below is also R3's. The run took 131
minutes on eight threads. Later commits change documents, records and a
study only, no input of `make signoff`.

Release 1.0.1 changes only the views. The timing models are written in a
fixed order, so that two builds from one routed database give the same
files (runs/views_repeat.rst), and each corner has an early model for hold
beside the setup model (views/README.md, runs/views_check.rst).

**Release 1.0, commit bf6940d.** `make signoff SIGNOFF_FLAGS=--record`
from a fresh clone of bf6940d, with the locked limits beside it, ended in
`SIGNOFF PASS` in run R2 of runs/release.rst: 29 checks passed, `lock` and
`rebuilt` among them, and frozen, antenna, levels, faults and record had
nothing to judge. The project's own checks passed (four-state reset check,
scan flush through all eight chains, floorplan and pins, SLVT share).

A clean rebuild of the same inputs did not repeat it. `make signoff` from a
fresh clone of 75eff1b, whose commits after bf6940d changed documents only,
ended in `SIGNOFF FAIL` on `rebuilt` alone, after 209 minutes on eight
threads. Every figure equalled runs/signoff.csv and the layout was the
same, but the slow timing model listed the two timing groups of `rst_n`
(one against `clk`, one against `aclk`) in the other order, so the model
that integration receives depended on the run. The timing models of 1.0
also give each output one clock-to-output arc, from the latest launch,
which reads up to 183 ps more output hold at the top than the block has.
Release 1.0.1 mends both.

What stays open: the weaknesses listed under Known weaknesses.

**RTL freeze.** The RTL is frozen at commit 25ba9f5 (`LANES = 3`). The die
is 229.39 x 166.32 um (38,152 um2, the goal is at most 38,153) and the core
225.07 x 162.00 um. A later RTL change needs a reason from a report, a
review or a failing test, recorded in runs/.

The block is flat, so there is no timing across levels to run.

## Targets and results

Figures are from the release run R2 (commit bf6940d, runs/release.rst)
unless the run column names another source. R1 (d55bd83) and R3 (2691c60)
gave the same sign-off figures, which runs/signoff.csv holds.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (SS, 0.63 V, 100 C) | 1.0 GHz | setup slack +20.3 ps at SS, +128.9 ps at TT, +178.4 ps at FF | `slack` |
| Hold, every mode and corner | no negative slack | +0.4 ps worst, at FF in both `func` and `shift` | `slack` |
| AXI4-Lite clock | 500 MHz, `clk` divided by two | timed with `clk`, with 20 ps allowed between the pins. Handshake registers within 23.6 ps at SS | `slack`, runs/release.rst |
| Port budgets | 450, 650, 400 and 1,000 ps | met. Port registers within 33.6 ps of the mean arrival (limit 50 ps) | `slack`, `clocks` |
| Clock-pin slew | 60 ps at typical | 32.0 ps, with no ECO swap | `clocks` |
| Real time | one block every 1,562.5 cycles | 1,156.7 cycles, on RTL and on the routed netlist | `bench`, `gatesim` |
| Read latency | at most 5 cycles | exactly 5, checked on every request | `+test=readout` |
| Cells | about 50,000 planned | 65,130 synthesized, 67,847 placed after the tree and repair (`LANES = 3`) | `size`, runs/lanes.rst |
| Die area (goal) | at most 38,153 um2, the outline at RTL freeze | 38,152 um2 | `goals` |
| Starting utilization | 46% | 45.9% at the floorplan, 47.9% routed | doc/floorplan.rst, `placement` |
| Aspect ratio | about 1.4:1, long side east-west | core 225.07 x 162.00 um (1.39) | `own-floorplan` |
| SLVT share | at most 35% of cells | 17.8% of 67,847 cells | `own-slvt` |
| Signal layers | M1 to M7, M8 and M9 free | M2 to M7, nothing on M8 or M9 | `routing` |
| Static IR drop | 3% per rail, 4 mW per SRAM | 1.08% (7.6 mV), an estimate on the typical-only SRAM model | `ir` |
| Power, sustained workload | | 101.4 mW at TT, 68.3 mW of it in the SRAMs by the 4 mW setting | `power` |
| DRC, LVS | no error beyond a stock block's | pass | `drc`, `lvs` |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 99.7% and 99.6%, 28 of 30 and 19 of 20 | `coverage`, `mutants` |

## Known weaknesses

- Mutant survivors 21, 22 and 103 change a field that is not used or the
  swap by a cycle, which the specification does not fix (runs/mutants.rst).
  No better test was found.
- The message model with two split paths runs past five minutes and is not
  part of `make model`. The models that run are cut down to the cases that
  `doc/protocol.rst` lists.
- Every figure that passes through an SRAM (its timing, the power and the
  IR drop) rests on the typical-only `fakeram_256x64` model, with 10% derates
  on its cells, and is an estimate.
- The hold margin is thin: +0.4 ps at FF on a bank's write data into its
  SRAM, whose clock comes from a leaf driver that arrives 36 to 56 ps after
  the write registers' leaf (runs/release.rst). runs/clock_next.rst
  estimates a branch of their own for the SRAM clocks, which was run
  through the clock-tree stage only and is not in the flow.
- The input arcs of the timing models carry no derates, so input setup
  and hold read through them are 23 to 52 ps more generous than the block's
  own timing (runs/views_check.rst). The early models' arcs were measured
  at the table loads, midway between them and at the SDC loads, and can
  read above the earliest arrival at other loads where it bends between two
  of them.
- The comments at the head of `scripts/liberty_views.py` do not follow the
  team's style. It was not changed, because it is an input of the release
  run.
- The ECO stage repairs only by flavour swaps and stops if a hold miss is
  left (runs/eco.rst).
- The queue-depth model is compared with the RTL only on the sustained
  workload (`make model-queue-rtl`, exact agreement over 16 blocks), where
  the lanes set the pace and no queue fills. A full queue that holds the
  scheduler back, as when the engine reads bank 0's words first, is shown by
  the model alone.
- runs/lanes.rst chose three lanes on an earlier 3,456-bin workload. Two
  lanes on the current 3,072-bin workload were not run again.
- Scan capture mode has no constraints of its own and was not timed, and no
  test patterns come with the block.

## Using the repository

The tools are those installed on the machine: the `signoff` command (the
project's sign-off, which the checks below call), OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog
and KLayout. `make model` also needs Debian's `rumur` package.

The flow and the sign-off command use eight threads. `NUM_CORES=N` on make's
command line changes that (`make ci NUM_CORES=4`), but the layout repeats
exactly only at the thread count that built it, so a rebuild at another count
need not match the views kept in `views/` or the figures in
`runs/signoff.csv`.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs. It calls `signoff run --only lock,design,bench,mutants,coverage`, runs the flow through global placement with its checks, runs `signoff run --early` on that database, and tests the view generator (`scripts/test_liberty_views.py`) |
| `make bench` | All testbench runs on the RTL (`TEST=name` for one) |
| `make model`, `make model-check`, `make model-banks`, `make model-queue` | Protocol models, reference model self-test, bank conflicts, queue depth |
| `make vectors` | Rewrites `tests/cases` from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish`, `make eco` | Flow stages, each saving its database under `build/flow`. A stage runs again when the content of its inputs changes, not their dates. `make finish` takes two to three and a half hours on eight threads, depending on the machine, an hour or more of it in detailed routing |
| `make views` | Hand-off views in `build/views` (GDS, abstract LEF, a setup and an early timing model at the slow and fast corners, netlist, SPEF, both SDCs and the pin order), written from the ECO's routed database in about ten minutes. It does not build that database, so run `make finish` first. The LEF, Liberty and pin order are also kept in `views/` |
| `make views-check` | The four timing models against the port budgets and the routed slack, on every timed port |
| `make clock-report`, `make worst-paths` | Clock insertion, skew, handshake skew and clock-pin slew at each corner, and the ten worst setup and hold endpoints, on the final layout |
| `make layout-picture` | `doc/layout.png` from the final layout |
| `make signoff` | The flow from a clean checkout to the ECO's GDS, the views, `signoff run` and the project's own checks (four-state reset check, scan flush, floorplan and pins, SLVT share, `views-check`). `SIGNOFF_FLAGS=--record` writes runs/signoff.csv. It took 128 to 209 minutes on eight threads on the machines it ran on, and up to 29 GB of memory |
| `python3 scripts/gate_sim.py xcheck --netlist FILE` | Four-state reset check of a netlist in Icarus |

The specification is `doc/plan.rst` with `doc/interface.rst`. The
floorplan, clocking and power grid are in `doc/floorplan.rst`, the notes for
the integrator in `doc/integration.rst`, the hand-off views in
`views/README.md`, the protocol models in `doc/protocol.rst` and the review
table in `doc/design_review.rst`. The runs are recorded in `runs/`, the
release run in `runs/release.rst`.
