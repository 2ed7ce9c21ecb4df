# Pangani-WPC

Pangani-WPC is the shingled-write precompensation and adjacent-track
interference (ATI) estimator of a dual-actuator disk drive SoC, one instance
per actuator. For each transition of the write data (four NRZ bit cells per
cycle, 4.0 Gb/s) four lanes form a 6-bit timing code from a 128-entry table
and a linear term over the two previously written tracks (20 taps each),
the ATI estimate is summed per sector, and LMS adapts the table and the
weights during a verify read. The block is hardened flat in ASAP7 at
1.0 GHz as an arrayable macro with eight SRAM macros, and two instances
abut north-south.

![Routed block](runs/pangani_wpc_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and
registers in [doc/interface.rst](doc/interface.rst), the integration notes
in [doc/integration.rst](doc/integration.rst) and the design review table in
[doc/design_review.rst](doc/design_review.rst). Runs and their records are
in [runs/](runs/README.rst).

## Targets and results

The table below gives each target of the specification against the
measured figure. Figures marked `route-1` come from `signoff run --only`
(timing, layout, structure and crossings) on the routed database before
the ECO stage, at commit of this README; `grt-2` from the stage report at
global route; `bench` from the sign-off bench run on the RTL. SRAM timing
and power rest on the kit's typical-only fake views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | 4.0 Gb/s | 4.000 Gb/s | bench, `test=workload` |
| latency, write data to code | constant, at most 7 cycles | 6 cycles, constant | bench, `test=workload` |
| cells | about 50,000 (T 12 to 20) | 48,567 synthesized at T = 20, 51,922 placed | synth, route-1 |
| compute clock, setup at SS | 1.0 GHz, 30 ps uncertainty | +26.4 ps | route-1 stage report |
| fabric clock, setup at SS | 400 MHz, 75 ps uncertainty | +10.0 ps | route-1 stage report |
| functional mode, setup at SS and FF | met | +10.0 ps worst | route-1 |
| hold at FF | 8 ps uncertainty | +3.9 ps | route-1 |
| shift mode at SS | 100 MHz | -63.6 ps (open, see Status) | route-1 |
| clock insertion delay | at most 350 ps | 252 ps mean, 292 ps latest (SRAM pin) at SS | route-1 |
| feedthrough | at most 200 ps each way | 190.0 ps worst (n_hrdata to s_hrdata) at SS | route-1 stage report |
| clock-to-request match | within 20 ps | 23.2 ps (open) | route-1 stage report |
| SLVT share | at most 25% | 7.7% | route-1 stage report |
| utilization | 54% | 52.2% | route-1 |
| outline | about 2:1, long side east-west | 211.68 x 108.00 um die, core 207.36 x 103.68 um | route-1 |
| static IR drop | at most 2% per rail | 1.73% (estimate: SRAM power from the specification's figures) | route-1 |
| routing | signals M1-M7, power M8-M9 | 0 router violations, signals on M2-M7 | route-1 |
| pins | sides, layers, north twins aligned | checked at placement | `make check-floorplan` |
| Liberty agreement | within 10 ps | open | - |


## Status

The block is **not signed off**. The RTL, bench, constraints and flow are
complete at full size, and the flow runs from a clean checkout to a routed
database with no router violations, timing met in functional mode at SS
and FF, and IR drop within its limit. The open items are listed with their
figures in [signoff/pending](signoff/pending); the main ones are the
shift-mode setup path through the test-mode reset bypass (the crossing
bound now follows the mode), ten high-fanout pins over the slew limit
that the flow's repair does not see, the 23.2 ps clock-to-request match
of the feedthrough chains, and the Liberty agreement of the hand-off views.
The first ECO stage on the routed database did not converge and was
stopped (runs/eco.rst), so no final database, GDS or hand-off views came
out of this pass, and the whole sign-off run, DRC and LVS among it, has not
been run on a final layout yet.

The testbench (tb/pangani_wpc_tb.sv, with the reference model in
model/wpc_ref_model.sv) has twelve runs, all passing on the RTL and on the
synthesized and clock-tree netlists in the sign-off gate-level simulation.
Coverage and the mutation bars pass. Three drawn mutants survive, each
checked by a directed probe and left because the specification does not
define what it changes: a `WEIGHT_READ` wait two cycles shorter with the
same result (`wpc_command.sv`, `wait_count[1]`), the reset value of the
fabric-side record of the compute reset, which only delays an internal flag
by a cycle (`wpc_ahb.sv`, `crst_seen_last`), and `rdata_q` loaded in cycles
where AHB-Lite leaves `HRDATA` undefined (`wpc_ahb.sv`, `read_pending`).

RTL freeze is not declared yet.


## Building

The flow needs the tools of the machine image: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, and the sign-off command `signoff`. `signoff` judges
every result and is the project's sign-off: only its `SIGNOFF PASS` signs
the block off. The ASAP7 kit comes from the platform of
OpenROAD-flow-scripts.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | the flow through detailed placement, the floorplan check and its bad case, `signoff run --only lock,design,bench,mutants,coverage` and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish`, `make gds`, `make views` | the flow stage by stage into `build/pangani_wpc/`, one database per stage |
| `make signoff` | the block from a clean checkout to GDS and views, the whole `signoff run`, the project's own scripts (`make check-own`) and the four-state reset check |
| `make check-own-bad` | each own script on its bad input, where it must fail |
| `make bench-taps` | the bench at 12 and 16 taps, outside sign-off |

`build/` may be a link to a cache folder. A stage reruns when the content
of its inputs changes. The hand-off views (GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF, SDC) are written to `build/pangani_wpc/views/`.
