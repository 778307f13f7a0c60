# Hand-off views

`make views` writes the views into `build/views` with `flow/views.tcl`, from
the routed layout after the ECO stage (`build/flow/results/asap7/danube_duc/eco/6_final.odb`).
It reads that database and does not build it, so `make finish` or
`make signoff` comes first. Each timing model is written in an OpenROAD
session of its own with only its corner's libraries loaded, after the
routed wires are extracted and read back, with the clocks propagated and
without the driving cell that `constraints/func.sdc` puts on the clock
ports.

The files kept here are copied unchanged from the build of the release run
named in the top-level README. Sign-off's `rebuilt` check compares them with
every new build. The layout repeats exactly only at the thread count that
built it (`NUM_CORES=8`), so a build at another count need not match them.

| File | Content | Kept here |
|---|---|---|
| `danube_duc.lef` | Abstract: outline, pins, M1 to M7 obstructions, M7 supply pins | yes |
| `danube_duc_slow.lib` | Timing model at SS, 0.63 V, 100 C | yes |
| `danube_duc_fast.lib` | Timing model at FF | yes |
| `danube_duc_pin_order.txt` | Pin order for the top: edge, layer, position in um, port | yes |
| `danube_duc.gds` | Layout | no, `build/views` |
| `danube_duc.v` | Routed netlist, without taps, fillers and decaps | no, `build/views` |
| `danube_duc_slow.spef`, `danube_duc_fast.spef` | Extracted parasitics (one extraction, written in each corner's session) | no, `build/views` |
| `func.sdc`, `shift.sdc` | Constraints of the functional and shift modes | no, `constraints/` |

What the models do not carry:

- Each output has one clock-to-output arc, from the latest launching
  register. Output hold at the top therefore reads more slack than the
  block's own routed timing: 183 ps (SS) and 103 ps (FF) more on
  `axi_rvalid`, 176 and 98 ps on `axi_bvalid`, 122 and 60 ps on `smp_valid`,
  61 to 90 ps at SS on the other handshake outputs and about 60 ps at SS on
  `ifft_rd_data` (release run R1, runs/views_check.rst). Time hold on the
  outputs with the routed netlist and SPEF.
- No on-chip variation. The block's own timing applies 5% derates on cells
  and nets and 10% on the SRAMs.
- Input arcs are scalar, written with the `BUFx4_ASAP7_75t_L` driver that
  the constraints assume on every data input.
- The SRAM timing and power come from the `fakeram_256x64` model, which is
  typical only. The SS and FF figures of the SRAMs, the power and the IR
  drop are estimates on that model.
- `VDD` and `VSS` appear as plain input pins in the models.
- No typical-corner model is written. The power figure of the block
  (doc/integration.rst) is measured at the typical corner on the block
  itself.
