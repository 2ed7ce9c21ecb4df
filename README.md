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
measured figure. `signoff-2` is the whole `make signoff` run recorded in
[runs/signoff.rst](runs/signoff.rst): the sign-off command's figures, and
the project's own scripts for what that command does not measure. `route-2`
is the stage report of the same build ([runs/route_2.rst](runs/route_2.rst)).
Both ran on the scripts of the commit that added these records, with the
flow at 8 threads. SRAM timing and power rest on the kit's typical-only
fake views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | 4.0 Gb/s | 4.000 Gb/s | signoff-2, bench |
| latency, write data to code | constant, at most 7 cycles | 6 cycles, constant | signoff-2, bench |
| cells | about 50,000 (T 12 to 20) | 48,567 synthesized at T = 20, 51,892 placed and routed | signoff-2 |
| compute clock, setup at SS | 1.0 GHz, 30 ps uncertainty | +21.1 ps | route-2 |
| fabric clock, setup at SS | 400 MHz, 75 ps uncertainty | +8.5 ps | route-2 |
| setup, functional and shift modes, SS to FF | met | +8.5 ps worst | signoff-2 |
| hold, both modes, SS to FF | met, 8 ps uncertainty at FF | +6.4 ps worst (FF) | signoff-2 |
| clock insertion delay | at most 350 ps | 305.6 ps cclk, 287.0 ps hclk, latest sink at SS | signoff-2, own script |
| feedthrough | at most 200 ps each way | 182.4 ps worst (southward) at SS | signoff-2, own script |
| clock-to-request match | within 20 ps at SS and FF | 14.6 ps at SS, 9.4 ps at FF | signoff-2, own script |
| SLVT share | at most 25% | 7.7% | signoff-2, own script |
| utilization | 54% | 52.3% | signoff-2 |
| outline | about 2:1, long side east-west | die 211.68 x 108.00 um, core 207.36 x 103.68 um (2.00) | signoff-2 |
| static IR drop | at most 2% per rail | 1.73% (estimate: SRAM power from the specification's figures) | signoff-2 |
| power, sustained workload at TT | - | 81.5 mW, of which 61.3 mW SRAM estimates | signoff-2 |
| routing | signals M1-M7, power M8-M9 | 0 router and 0 judged DRC violations, signals on M2-M7 | signoff-2 |
| pins | sides, layers, north twins aligned | 0 faults in 336 ports, 90 twins | signoff-2, own script |
| pair abutment | twins meet, AHB of the upper instance met | 90 of 90 pins meet; setup +645.7 ps, hold +35.0 ps worst | signoff-2, own script |
| scan | chains by clock, at most 1,000 flops | 8 chains, 525 to 615 flops, 4,383 flops flushed | signoff-2, own script |
| Liberty agreement | within 10 ps at SS, TT and FF | 8.7 ps at SS, 6.1 ps at TT, 4.8 ps at FF, worst offset | signoff-2, own script |
| reset | no control output unknown after reset | none unknown | signoff-2, own script |
| coverage | at least 90% of lines and branches | 96.6% of lines, 95.6% of branches | signoff-2 |


## Status

The block is **signed off**: the whole `make signoff` run, signoff-2, gave
`SIGNOFF PASS pangani_wpc` in the functional and shift modes on the
routed, finished block and its GDS, and every one of the project's own
scripts and the four-state reset check passed. No item is pending
([signoff/pending](signoff/pending) is empty). Route-2 needed no ECO: the
scripted ECO stage ran on the routed database, found no setup, hold or
design-rule miss with the extracted parasitics of each corner, and touched
no net.

The closest margins are setup +8.5 ps on the fabric clock at SS, hold
+6.4 ps at FF, the response feedthrough at 182.4 ps of its 200 ps, the
clock insertion delay at 305.6 ps of its 350 ps, and the Liberty agreement
at 8.7 ps of its 10 ps, each from signoff-2.

The testbench (tb/pangani_wpc_tb.sv, with the reference model in
model/wpc_ref_model.sv) has twelve runs, all passing on the RTL and on the
synthesized and final netlists in the sign-off gate-level simulation.
Coverage and the mutation bars pass. Three drawn mutants survive, each
checked by a directed probe and left because the specification does not
define what it changes: a `WEIGHT_READ` wait two cycles shorter with the
same result (`wpc_command.sv`, `wait_count[1]`), the reset value of the
fabric-side record of the compute reset, which only delays an internal flag
by a cycle (`wpc_ahb.sv`, `crst_seen_last`), and `rdata_q` loaded in cycles
where AHB-Lite leaves `HRDATA` undefined (`wpc_ahb.sv`, `read_pending`).

What the sign-off command left out, as its notes say: the RTL comparison
and the netlist equivalence hold `scan_en` and `test_mode` at 0, and 24 of
14,931 compare points of the RTL comparison (the zero counters of the
lanes, `zero_count_s4`) rest on random simulation rather than a proof; the
DRC deck ran on 49 of the die's 242 windows, and 25,591 markers in 19
rules that stock blocks also break were not judged; the kit has no LVS
deck, so LVS traced metal and vias to the cells' pins without extracting
devices; the SRAMs are black boxes taken as their LEF pins. Shift mode is
timed but not searched for crossings. The scan chains are flushed by the
project's own script. The flow has no antenna repair: the kit's technology
and cell LEFs carry no antenna rules or gate areas and the library has no
diode cell, so there is nothing to repair against, and the sign-off
command's antenna group is not applicable for the same reason.

## RTL freeze

The RTL is frozen at commit 2b9c760 ("Keep the shadow weights across a
fabric reset and apply a SWITCH whole"), the last change to `rtl/`. The
full pass to GDS and the whole sign-off run called for no further RTL
change. From here on, an RTL change needs a reason from a report, a review
or a failing test, recorded in [runs/](runs/README.rst) with the change.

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
of its inputs changes. The hand-off views (GDS, LEF, netlist, SDC, and SPEF
and a late and an early Liberty view at SS, TT and FF) are written to
`build/pangani_wpc/views/`; the SoC reads `pangani_wpc_<corner>.lib` with
`read_liberty -max` and `pangani_wpc_<corner>_early.lib` with
`read_liberty -min`, as the integration notes, section 10, describe.
