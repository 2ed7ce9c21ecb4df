# Pangani-WPC

Pangani-WPC is the shingled-write precompensation and adjacent-track
interference (ATI) estimator of a dual-actuator disk drive SoC, one instance
per actuator. For each transition of the write data (four NRZ bit cells per
cycle, 4.0 Gb/s) four lanes form a 6-bit timing code from a 128-entry table
and a linear term over the two previously written tracks, the ATI estimate
is summed per sector, and LMS adapts the table and the weights during a
verify read. The block is hardened flat in ASAP7 at 1.0 GHz as an arrayable
macro with eight SRAM macros, and two instances abut north-south.

![Placed block](runs/pangani_wpc_placement.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and
registers in [doc/interface.rst](doc/interface.rst), the integration notes
in [doc/integration.rst](doc/integration.rst) and the design review table in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

RESULTS_TABLE

## Status

STATUS_TEXT

## Building

The flow needs the tools of the machine image: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, and the sign-off command `signoff`, which judges every
result and is the project's sign-off. The ASAP7 kit comes from the
platform of OpenROAD-flow-scripts.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off checks of lock, design and bench (with mutants), the flow through global placement, `signoff run --early` and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage into `build/pangani_wpc/` |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run and the project's own scripts |

`build/` may be a link to a cache folder. Stages rerun when the content of
their inputs changes.
