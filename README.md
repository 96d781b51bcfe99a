# Basilisk-KPN

Basilisk-KPN is the kernel-prediction spatial denoiser of a phone camera ISP,
one instance per camera pipe. It takes 36x36 tiles of 12-bit raw Bayer pixels
with an 8-bit noise map on a 40-bit AXI4-Stream, predicts a normalized 5x5
kernel for each of the 32x32 inner pixels with a fixed INT8 network of 140
multiply-accumulates per pixel, applies the kernel to the raw pixels and sends
the tile on a 24-bit AXI4-Stream. Weights for eight sensor-gain settings are
loaded over APB. The block is a flat ASAP7 layout of about 55,000 cells and
five SRAM macros, closed at 1.0 GHz at SS, 0.63 V, 100 C with 5% OCV.

![Routed layout](runs/signoff_layout.png)

## Targets and results

The figures below come from the sign-off run recorded in
`runs/07_signoff.rst` (@RUN_COMMIT@). Setup is at SS with 30 ps of
uncertainty and 5% derates, hold at FF and SS with 10 ps. Figures that rest on
the SRAMs' typical-only timing and power views are estimates.

@TARGETS_TABLE@

@STATUS@

## Documents

- `doc/specification.rst`: the block specification, with floorplan, clocking and verification plan
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/integration.rst`: notes for the ISP integration team
- `doc/design_review.rst`: the review findings and the test that covers each
- `runs/`: the table of layout runs and a record of each run that decided something

## Building and testing

The test command, which CI runs, is

    make ci

It runs the function checks of sign-off (lock, design, bench, mutants,
coverage), the unit benches, the four-state reset simulation, the flow through
detailed placement, the floorplan and scan check, the early sign-off on the
placed DEF and the equivalence proof of the placed netlist against the RTL.

`make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views (GDS, LEF, Liberty for SS and FF, netlist, SPEF, SDC by mode
under `build/kpn/views`), runs the whole sign-off and then the project's own
checks: floorplan and scan, Vt mix, scan shift through every chain, four-state
reset simulation and the unit benches with the logit-to-output latency.
`make model` is not needed: the vectors in `tests/cases` are committed with
their generator, `model/gen_cases.py`.

`build/` is meant to be a link to a scratch folder. Every stage is redone when
the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools listed in
`tools/README.rst` with their versions and the step each one runs. It also
uses OpenROAD and KLayout (pictures, GDS merge), Verilator (unit benches) and
Python 3 with its standard library. The ASAP7 platform is taken from the
OpenROAD flow scripts installation (`$FLOW_HOME/platforms/asap7`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | the project's own models of the SRAM macros, and cell models for local unit simulations |
| `tb/` | the top-level self-checking testbench |
| `tests/` | vectors (`cases/`), unit benches, reset and scan simulations, planted faults |
| `model/` | the integer reference model and the vector generators |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | the layout stages, from floorplan to GDS |
| `tools/` | tool-specific scripts and make include |
| `scripts/` | the project's own layout checks |
| `signoff/` | sign-off configuration, locked limits and open items |
