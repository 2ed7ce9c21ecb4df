# Pangani-WPC

Pangani-WPC is the shingled-write precompensation and adjacent-track
interference (ATI) estimator of a dual-actuator disk drive SoC, one instance
per actuator. For each transition of the write data (four NRZ bit cells per
cycle, 4.0 Gb/s) four lanes form a 6-bit timing code from a 128-entry table
and a linear term over the two previously written tracks (20 taps each),
the ATI estimate is summed per sector, and LMS adapts the table and the
weights during a verify read. The block is hardened flat in ASAP7 at
1.0 GHz as an arrayable macro with eight SRAM macros, and two instances
abut north-south. A 1.1 GHz grade of the same block, with the same RTL,
testbench, outline and pins and `cclk` at 909 ps (4.4 Gb/s), builds
from the same scripts with `GRADE=1100` (section "The 1.1 GHz grade").

![Routed block: signal wires by layer, clock nets in yellow](runs/pangani_wpc_routed.png)

![Cells by unit](runs/pangani_wpc_units.png)

The routed and unit pictures are of release-11, the 1.0 GHz block of
release 1.3, drawn by the commands of `make pictures` (flow/pictures.tcl
and flow/pictures.py) on its final database: the routed block with its
signal wires by layer and the clock nets on top, and every cell in the
colour of its unit.

The specification is [doc/plan.rst](doc/plan.rst), with the ports and
registers in [doc/interface.rst](doc/interface.rst), the integration notes
in [doc/integration.rst](doc/integration.rst) and the design review table in
[doc/design_review.rst](doc/design_review.rst). Runs and their records are
in [runs/](runs/README.rst).

## Targets and results

The table below gives each target of the specification against the
measured figure, with the run that measured it. Both columns are built
from the current RTL (commit 2349a18) with the flow of e140dce:
`release-11`, the 1.0 GHz block, and `release-g10`, the 1.1 GHz grade,
each from a fresh clone of e140dce with an empty build folder, with the
sign-off command's figures from its `--record` run at e140dce's files
(section "Status"), the project's own scripts for what that command does
not measure, and the stage reports of the same build (the final stage, at
SS). The grade's targets are the specification's except the compute clock
(1.1 GHz), the throughput (4.4 Gb/s) and the SRAM power estimates. SRAM
timing and power rest on the kit's typical-only fake views and are
estimates. Release 1.2's figures (release-8 and release-g7, commit
47fa14b) are in the history of this file and in
[runs/reset_repair.rst](runs/reset_repair.rst).

| Target | Specification | 1.0 GHz block: release-11 | 1.1 GHz grade: release-g10 |
|---|---|---|---|
| throughput | 4.0 Gb/s (grade 4.4) | 4.000 Gb/s (bench) | 4.400 Gb/s (bench) |
| latency, write data to code | constant, at most 7 cycles | 6 cycles, constant | 6 cycles, constant |
| cells | about 50,000 (T 12 to 20) | 48,691 synthesized at T = 20, 51,023 placed and routed | 48,691 synthesized, 52,159 placed and routed |
| compute clock, setup at SS | 1.0 GHz (grade 1.1 GHz), 30 ps uncertainty | +16.8 ps (stage report) | +4.8 ps (stage report) |
| fabric clock, setup at SS | 400 MHz, 75 ps uncertainty | +17.0 ps | +14.0 ps |
| setup, functional and shift modes, SS to FF | met | +16.8 ps worst (sign-off) | +5.1 ps worst (sign-off) |
| hold, both modes, SS to FF | met, 8 ps uncertainty at FF | +8.3 ps worst (sign-off, FF) | +8.3 ps worst (sign-off, FF) |
| clock insertion delay | at most 350 ps | 309.4 ps cclk, 273.1 ps hclk, latest sink at SS (own script) | 296.8 ps cclk, 279.7 ps hclk at SS (own script) |
| feedthrough | at most 200 ps each way | 174.2 ps worst (southward) at SS (own script) | 177.1 ps worst (southward) at SS (own script) |
| clock-to-request match | within 20 ps at SS and FF | 16.6 ps at SS, 10.8 ps at FF (own script) | 16.7 ps at SS, 11.0 ps at FF (own script) |
| SLVT share | at most 25% | 6.9% (own script) | 8.5% (own script) |
| utilization | 54% | 53.61% (cells, taps and macros over the core; own script) | 54.41% (own script) |
| die area (goal at RTL freeze) | at most 22,200 um2 | 22,175.6 um2 | 22,175.6 um2 |
| outline | about 2:1, long side east-west | die 209.52 x 105.84 um, core 205.2 x 101.52 um (2.02) | the same die and core |
| static IR drop | at most 2% per rail | 1.78% worst (sign-off); the view's report 1.74% (VSS), 1.68% (VDD); estimate: SRAM power from the specification's figures | 1.95% worst (sign-off); the view's report 1.91% (VSS), 1.84% (VDD); estimate: SRAM power 4.4 and 3.3 mW a macro added |
| power, sustained workload at TT | - | 81.0 mW, of which 61.3 mW SRAM estimates | 89.2 mW, of which 67.4 mW SRAM estimates |
| routing | signals M1-M7, power M8-M9 | 0 router and 0 judged DRC violations, signals on M2-M7 | 0 router and 0 judged DRC violations |
| pins | sides, layers, north twins aligned | 0 faults in 336 ports, 90 twins (own script) | 0 faults in 336 ports, 90 twins; pin order equals release 1.0.1's |
| pair abutment | twins meet, AHB of the upper instance met | 90 of 90 pins meet; setup +651.4 ps, hold +32.9 ps worst (own script) | 90 of 90 pins meet; setup +661.7 ps, hold +32.2 ps worst |
| scan | chains by clock, at most 1,000 flops | 8 chains, 4,388 flops flushed (own script) | 8 chains, 4,388 flops flushed |
| Liberty agreement | within 10 ps at SS, TT and FF | 8.4 ps at SS, 6.0 ps at TT, 4.8 ps at FF, worst offset (own script) | 9.1 ps at SS, 6.7 ps at TT, 6.8 ps at FF (own script) |
| reset | no control output unknown after reset | none unknown (own script) | none unknown |
| coverage | at least 90% of lines and branches | 97.0% of lines, 96.1% of branches | 97.0% of lines, 96.1% of branches |

The figures of the first outline (die 211.68 x 108.00 um, 52.3%), which
missed the die area goal, are in [runs/signoff.rst](runs/signoff.rst):
run signoff-2, at commit 0e408fe, on the build of route-2.

## Status

The current RTL is that of commit 2349a18. It keeps the mend of commit
479d1c4 of three faults that release 1.2 has at the fabric end of the
compute reset:

- a command whose acknowledge was crossing to the fabric domain when
  `crst_n` fell could end without `STATUS.error`, so a refused
  `TABLE_WRITE` read as done;
- an underrun flag that rose soon after a compute reset (within about
  17 ns of the rise of `crst_n` at 400 MHz) did not set
  `IRQ_STATUS.underrun`;
- the hold line of the command link, set asynchronously at the fall of
  `crst_n`, reached the registers that answer an AHB transfer, so a fall
  near an `s_hclk` edge could give an OKAY response to a `CMD` write that
  was never posted.

The compute end holds its error flag and result while the request is
high and its reset clears neither, and a command not done when `crst_n`
falls is ended with `STATUS.error` by the fabric end's reset level; the
compute reset clears the underrun flags asynchronously and the fabric end
counts a flag high after it as a rise; and the logic that answers a
transfer takes the hold from a copy that the clocked reset level sets (the
plan, sections 5 to 7; the interface specification, sections 7, 8 and
9.3; the design review, C10 to C12). `STATUS.ready` can therefore read 1
for up to 3 `s_hclk` cycles after `crst_n` falls. The testbench checks the
first two in its `compute_reset`, `abort` and `stream` runs, which fail on
the RTL of 4e69f3f. The third cannot be shown by a zero-delay simulation:
the project's check `make check-reset-data` (in `make ci`) fails where a
flop outside a reset's own clock domain, other than the first flop of a
synchronizer, takes the output of a flop that the reset sets or clears
asynchronously, and it fails on the RTL of 4e69f3f. The record is
[runs/compute_reset_end.rst](runs/compute_reset_end.rst).

A command ends at the first `s_hclk` edge at which the fabric end sees
its acknowledge, so `STATUS.busy` falls within 4 `hclk` and 4 `cclk`
cycles after the command is done in the compute domain (the interface
specification, section 8). The RTL of 479d1c4 held every command for
three more `s_hclk` edges; 2349a18 removes that wait. The `lms` run of
the testbench posts a `SWITCH` with the commit flag, reads `STATUS` back
to back with `s_hclk` at 100 MHz and fails if busy reads 1 later than
4 `hclk` and 4 `cclk` cycles after the edge of the `wr_sos` word at which
the `SWITCH` applies; it fails on the RTL of f75229f (54.9 ns against a
bound of 44.0 ns) and passes on 2349a18 (24.9 ns). The record is
[runs/command_end.rst](runs/command_end.rst).

Both blocks are built from this RTL with the flow of e140dce, each from a
fresh clone with an empty build folder: release-11, the 1.0 GHz block,
and release-g10, the grade
([runs/command_end.rst](runs/command_end.rst), sections 3 to 5). Commit
e140dce mends the flow's slew sizing, which in the first build of this
RTL (release-10) had made a BUFx10 that drives 109 loads weaker in the
ECO stage and so failed the sign-off command's electrical check. The
sign-off command's `--record` runs gave `SIGNOFF PASS pangani_wpc:
28 passed` and `SIGNOFF PASS pangani_wpc_1100: 28 passed`, and every own
script (`make check-own`), the four-state reset check and the grade's
pin order comparison passed on the same builds. Their runs under the
release bars are in section "Releases".

Release 1.2 (commit 47fa14b) was built from the RTL of ce35ea3, which
repaired four faults of release 1.1 at the resets and at a track start
([runs/reset_repair.rst](runs/reset_repair.rst)); the integration notes,
section 5, list the faults of every release.

Open, or thinner than the targets:

- A command is open for the compute reset until its decision edge, two
  `s_hclk` cycles before `STATUS.busy` falls. A fall of `crst_n` in those
  two cycles leaves the command's own outcome although `STATUS.busy`
  still reads 1 (the interface specification, section 9.3), because the
  fabric end sees the fall only through its two-flop reset level.
- The check `reset_data` reads the RTL through Yosys, not the final
  netlist, so logic that the flow adds (scan multiplexers, buffers) is not
  in it, and it takes every output of an arithmetic cell to depend on
  every input, so it can report a path that does not exist but not miss
  one. The test bypass of the reset synchronizers is in the RTL and is
  traced.
- The two underrun flags, cleared asynchronously, are outside the scan
  chains, with the reset synchronizers' stages and the hold line.
- The IR report of release 1.0 read 18.7 mV (VDD) and 19.5 mV (VSS),
  because its solver session, with the timing libraries loaded, added
  PDNSim's own power estimate to the power set for each instance and so
  counted each SRAM's model power twice. Release 1.0.1 solves each rail
  from a file of every instance's power with only the LEFs and the
  database loaded, and reads 11.8 mV and 12.2 mV, against the
  sign-off command's 12.0 and 12.4 mV
  ([runs/release_2.rst](runs/release_2.rst)). Release 1.0's views should
  not be used for IR.
- The grade's setup is +5.1 ps at SS in the sign-off command (release-g10,
  +4.8 ps of `cclk` in the stage report), on the stream inputs
  (`ts_tdata` into `u_track.u_fetch.stream_data`); its utilization is
  54.41%, its port skew of `cclk` 30.0 of the 45.45 ps it allows and its
  Liberty agreement 9.1 of its 10 ps at SS.
  The 1.0 GHz block's port skew of `cclk` is 47.8 of its 50 ps at FF
  (release-11, against 33.0 ps in release-9), at a lane adder register
  that the tree reaches 43 ps after the mean at SS; its clock-to-request
  match is 16.6 of its 20 ps and its Liberty agreement 8.4 of its 10 ps.
  The causes of the port skew and of the Liberty offset were not
  examined.
- The feedthrough match is held by sizing after the route: the chains are
  built alike, but the detailed route can lengthen one wire of a chain,
  and the ECO stage makes up for it with a stronger middle stage. A chain
  whose wire grows by more than that stage can make up is not handled.
- The ECO stage reroutes the whole block after any change. An
  incremental ECO (the nets it touched, with the tree builder's
  non-default rules taken off the 336 clock nets, in rounds until every
  margin holds) routed clean by the router's count: on release-3 in two
  rounds, 41 nets, with every margin met (eco-t), and on the grade in one
  round. But on the grade the router's checker then marked 76,097 faults
  over 17,564 nets, most of which the ECO had not touched, against 491 on
  the same block before the ECO (release-g2,
  [runs/grade_1100.rst](runs/grade_1100.rst)). The cause was not found;
  both blocks keep the full reroute.
- Placement does not keep the four lanes in the stripes of the
  specification, section 8.2: their cells mix over the east of the core
  (runs/pangani_wpc_units.png). Macros and pins stand as planned. Regions
  at global placement could not hold them: the flat netlist names only
  the lanes' registers, and a region with a group fenced every other cell
  out of the stripes (place-r1, place-r2).
- The clock tree stage gives one of two databases of the same size from
  the same input (release-1 and release-3 one, release-2 and a rerun of
  the stage the other); the rest of the flow brings both to the same
  final DEF and netlist. Which bytes differ was not examined.

The testbench (tb/pangani_wpc_tb.sv, with the reference model in
model/wpc_ref_model.sv) has twelve runs, all passing on the RTL of this
commit (`signoff run --only lock,design,bench,gatesim,mutants,coverage`
at c987438 on the builds of release-11 and release-g10: 16 of 16 bench
items and 24 of 24 gate-level items at each clock, 97.0% of lines and
96.1% of branches). Two drawn mutants survive at both clocks, each
checked by a directed probe and left because the specification does not
define what it changes: a `WEIGHT_READ` wait two cycles shorter with the
same result (`wpc_command.sv`, `wait_count[1]`), and `rdata_q` loaded in
cycles where AHB-Lite leaves `HRDATA` undefined (`wpc_ahb.sv`,
`read_pending`). The reference model treats a `SWITCH` to the bank
already active, with an LMS update in flight, as a stimulus error, where
the RTL and the interface specification drop nothing, so the bench does
not drive that case. The `lms` run ends with chains of LMS updates to one
entry, 2 to 6 cycles apart, read back in every copy: the grade's
mutation run at e140dce had left `made_e6` held at 0 (`wpc_lms.sv`)
alive, because no run drove an update to an entry written three cycles
before, and the chains now kill it at both clocks
([runs/command_end.rst](runs/command_end.rst), section 6). Release 1.3's
runs used the bench before the chains; its builds passed the sign-off
command under the release bars again with them (section "Releases").

What the sign-off command left out, as its notes say: the RTL comparison
and the netlist equivalence hold `scan_en` and `test_mode` at 0, and 24 of
14,964 compare points of the RTL comparison (the zero counters of the
lanes, `zero_count_s4`) rest on random simulation rather than a proof; the
DRC deck ran on 47 of the die's 231 windows, and 24,492 markers in 19
rules (the grade: 24,381 in 18) that stock blocks also break were not
judged; the kit has no LVS
deck, so LVS traced metal and vias to the cells' pins without extracting
devices; the SRAMs are black boxes taken as their LEF pins. Shift mode is
timed but not searched for crossings. The scan chains are flushed by the
project's own script. The flow has no antenna repair: the kit's technology
and cell LEFs carry no antenna rules or gate areas and the library has no
diode cell, so there is nothing to repair against, and the sign-off
command's antenna group is not applicable for the same reason. The
router's own checker, run alone, marks 485 places on the routed block of
release-3, the same before and after fill and all on the edges of its
3.99 um tiles, while the router ended with none; the finishing stage stops
on any other marker (runs/route_3.rst).

## The 1.1 GHz grade

The grade is the same block with `cclk` at 909 ps in the functional mode,
so that the SoC can run denser zones with it: the same RTL, testbench,
reference model and design description but for the clock, the same
outline, pins, macros and SoC slot, and every other target of the
specification. It has its own locked limits
(`signoff/pangani_wpc_1100.limits.toml`: `cclk` 0.909 ns, 4.4 Gb/s, SRAM
power 4.4 and 3.3 mW), sign-off configuration
(`signoff/pangani_wpc_1100.toml`), design description (`design_1100.json`,
the twelve bench runs at `+period_ns=0.909`), mode constraints
(`constraints/pangani_wpc_1100_*.sdc`) and settings
(`flow/settings_1100.tcl`), and builds with `make signoff GRADE=1100`
into `build/pangani_wpc_1100/`. Its `make signoff` compares its pin order
report with that of release 1.0.1 (`runs/release_3_pins.rpt`), line for
line but the database hash.

The budget (doc/plan.rst, section 13) found every path that fails at
909 ps on release-3 to carry 25 to 94 ps of clock skew against it, and the
data paths to fit without it. The trials (runs/grade_1100.rst) closed the
clock at global route with the flow as it stands; area proved the narrow
margin. The grade differs from the 1.0 GHz block in these settings:

- hold repair may use the kit's hold buffers HB1xp67 to HB4xp67, which
  kept global route at 54.4% of the core instead of 54.7%;
- the crossing bound of `scan_en` into `hclk` counts from the launching
  edge, where the 1.0 GHz block's bound counts the port's input delay
  from the mean `cclk` arrival and ignores the capturing latency (a miss
  of up to 36 ps at 909 ps);
- the clock tree stage moves a `cclk` leaf buffer whose registers arrive
  more than 30 ps after the mean at SS onto a nearer branch of the same
  buffered tree, where that narrows the spread (`flow/clock_leaves.tcl`),
  for the port skew that release-g4 missed;
- nothing else: the smaller tree clusters, early launch registers, a
  utilization limit on setup repair, lane regions and an incremental ECO
  were each tried and not kept, with the reason in the record.

State at this commit: the grade's run release-g10, built from the RTL of
2349a18 (Status), meets the clock: at 909 ps and SS the final stage
report gives `cclk` setup +4.8 ps, `hclk` +14.0 ps and the path delay
group +49.2 ps, and hold +8.3 ps (`cclk`) and +11.5 ps (`hclk`) at FF, at
54.4% utilization and 8.5% SLVT. The sign-off command gave setup +5.1 ps
and hold +8.3 ps, and a port skew of `cclk` of 30.0 ps against the
45.45 ps that it allows at 909 ps. Its release runs before had these
outcomes:

- release-g4 (commit 4c01310) failed on the port skew of `cclk` at SS,
  45.8 ps, because five leaves of one branch buffer were 29 to 46 ps late,
  and on the gate-level `fabric_reset` runs, the fabric-reset fault of the
  RTL before the hold line. The clock tree stage now moves such leaves
  (`flow/clock_leaves.tcl`; run leaves-3: 47.0 to 33.7 ps on release-g4's
  tree), and the hold line fixes the fault in the RTL of both blocks.
- release-g6 (release 1.1) passed under the release bars, on the RTL with
  the faults of the Status section.

The grade's views were built (section 11 of the integration notes gives
their insertion delays, power, IR drop and Liberty load ranges), and its
pin order report was compared with release 1.0.1's. The run's layout
picture is runs/pangani_wpc_1100_layout.png, and its IR drop maps are
runs/pangani_wpc_1100_ir_VDD.png and runs/pangani_wpc_1100_ir_VSS.png.
runs/grade_1100.rst holds the stage figures and the trials up to
release-g6, runs/reset_repair.rst those of release-g7,
runs/compute_reset_end.rst those of release-g8 and runs/command_end.rst
those of release-g10.

## RTL freeze

The RTL was frozen at commit 2b9c760 ("Keep the shadow weights across a
fabric reset and apply a SWITCH whole"). It has changed since for the
command link's hold line (release 1.1), for the reset repair of commit
ce35ea3, for the mend of the compute reset at the fabric end of commit
479d1c4 and for the command end of commit 2349a18, each for a failing
test or check recorded in
[runs/](runs/README.rst), and for one comment (eb769ed), with which
synthesis gives the same netlist.
An RTL change needs a reason from a report, a review or a failing test,
recorded in runs/ with the change.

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
| `make signoff` | the block from a clean checkout to GDS and views, the whole `signoff run`, the project's own scripts (`make check-own`) and the four-state reset check; `SIGNOFF_ARGS=--release` applies the command's release bars, and `SIGNOFF_ARGS=--record` renews runs/signoff.csv (not both in one run) |
| `make pictures` | the unit and routed pictures of the final block into `runs/` |
| `make ... GRADE=1100` | any target above for the 1.1 GHz grade, into `build/pangani_wpc_1100/`, with `signoff/pangani_wpc_1100.toml`; its `make signoff` also compares the pin order with release 1.0.1's (`make check-grade-pins`) |
| `make check-own-bad` | each own script on its bad input, where it must fail (`make check-grade-pins-bad GRADE=1100` for the pin order comparison) |
| `make bench-taps` | the bench at 12 and 16 taps, outside sign-off |

`build/` may be a link to a cache folder. A stage reruns when the content
of its inputs changes. The flow runs at 8 threads (`THREADS`) and the
detailed router at a fixed 8 (`ROUTE_THREADS` in flow/backend.mk), so that
a rebuild repeats the recorded runs: release-1, release-2 and release-3
gave the stage figures and router counts of route-3 and of the ECO trial
eco-3, and release-2 the same final DEF and netlist as release-1, byte for
byte.

## Hand-off views

`make views`, and so `make signoff`, builds every view of the final
database into `build/pangani_wpc/views/`. The integration notes, section
10, say how each is read.

| File | Corner or mode | Content |
|---|---|---|
| `pangani_wpc.gds`, `pangani_wpc.lef`, `pangani_wpc.v` | - | layout, abstract, netlist |
| `pangani_wpc_pins.rpt` | - | pin order by edge, north pins beside their south twins, lane codes beside lane inputs, supply pins |
| `pangani_wpc_func.sdc`, `pangani_wpc_shift.sdc` | func, shift | constraints written from the extracted final block |
| `pangani_wpc_<C>.spef` | SS, TT, FF | routed parasitics |
| `pangani_wpc_<C>.lib`, `pangani_wpc_<C>_early.lib` | SS, TT, FF | late (`read_liberty -max`) and early (`read_liberty -min`) timing models |
| `pangani_wpc_ir.rpt` | TT, func | static IR drop of each rail, with the drop maps `runs/pangani_wpc_ir_VDD.png` and `runs/pangani_wpc_ir_VSS.png` |
| `MANIFEST` | - | every view with its corner or mode and checksum |

## Releases

Release 1.3 is commit e84ab49, with both blocks built from the current RTL
(2349a18), which mends the three faults of release 1.2 at the fabric end
of the compute reset and ends a command at the first sample of its
acknowledge (section "Status"). Its runs are release-11 (the 1.0 GHz
block) and release-g10 (the grade), each from a fresh clone of e140dce
with an empty build folder, run stage by stage to the views with `make
THREADS=8` (`GRADE=1100` for the grade), with the routing and ECO stages
under a shared lock and the finishing stage under an exclusive one. The
grade's finishing stage was killed once by the out-of-memory killer
beside the 1.0 GHz block's sign-off run and ran again in the same build
([runs/command_end.rst](runs/command_end.rst), section 4). The sign-off
command ran from the main checkout with its build folder pointed at the
two builds: the `--record` runs at e140dce gave `SIGNOFF PASS
pangani_wpc: 28 passed` and `SIGNOFF PASS pangani_wpc_1100: 28 passed`,
and the runs under the release bars at d59f7e2, whose files differ from
e140dce's only in runs/signoff.csv and the run record, gave
`SIGNOFF PASS pangani_wpc: 29 passed` and `SIGNOFF PASS
pangani_wpc_1100: 29 passed`. e84ab49 differs from d59f7e2 only in
documents, run records and pictures. The bench of c987438, which adds the
LMS chains after the release, passed the function checks on the same
builds (section "Status", the testbench paragraph), and the runs under the
release bars on the same builds at 25b82aa, with that bench, gave `SIGNOFF
PASS pangani_wpc: 29 passed` and `SIGNOFF PASS pangani_wpc_1100:
29 passed` again. Every own script (`make check-own`), the
four-state reset check (`scripts/reset_xcheck.sh`) and the grade's pin
order comparison (`make check-grade-pins`) passed on both builds. No ECO
script or patch outside the flow was used: the ECO of each block is the
flow's own stage (flow/eco.tcl), which `make signoff` runs. Release 1.3's
views are the hand-off set for both zone clocks. Releases 1.2 and earlier
carry the faults of the Status section, which the integration notes,
section 5, list.

Release 1.2 is commit 47fa14b, with both blocks built from the RTL of
ce35ea3, which repairs the four faults of release 1.1 at the resets and
at a track start. Its runs are
release-8 (the 1.0 GHz block) and release-g7 (the grade), each `make
signoff THREADS=8 SIGNOFF_ARGS=--record` (with `GRADE=1100` for the grade)
from a fresh clone of ce35ea3 with an empty build folder, run through
without a stop but for the grade's finishing stage, which the
out-of-memory killer stopped once beside release-8's and which ran again in
the same build ([runs/reset_repair.rst](runs/reset_repair.rst), section
6). Their runs under the release bars, the sign-off command alone on the
same builds, are `SIGNOFF PASS pangani_wpc: 29 passed` at 615e31e and
`SIGNOFF PASS pangani_wpc_1100: 29 passed` at 47fa14b, whose files differ
from 615e31e's only in documents, run records, the grade's rows of
runs/signoff.csv and the grade's pictures. Release 1.2's views were the
hand-off set for both zone clocks until release 1.3.

Release 1.1 is commit 89eac44, with both blocks: the 1.1 GHz grade and the
1.0 GHz block, each built from the RTL with the hold line of the command
link, which fixes the fabric-reset fault of every earlier release. Its
runs are release-7 (the 1.0 GHz block) and release-g6 (the grade); their
runs under the release bars are `SIGNOFF PASS pangani_wpc: 29 passed` at 89eac44 and `SIGNOFF PASS pangani_wpc_1100: 29 passed` at
ecb65d3, whose files differ from 89eac44's only in the 1.0 GHz rows of
runs/signoff.csv and the 1.0 GHz pictures. Both builds began as fresh
clones with empty build folders (release-6 at d0d676b, release-g5 at
d79b354) and were continued at 76548e4 from their routed databases, since
the stamps, which hash each stage's inputs, kept every earlier stage; the
commits between change no input of a stage before the ECO
([runs/grade_1100.rst](runs/grade_1100.rst), sections "release-6 and
release-g5" and "release-7 and release-g6"). The sign-off command does not
take `--release` and `--record` in one run, so each block had a
`--record` run first (`make signoff ... SIGNOFF_ARGS=--record`) and its
`make signoff ... SIGNOFF_ARGS=--release` after it. Release 1.1's views
were the hand-off set for both zone clocks until release 1.2.

Before it, release-g4 (commit 4c01310) failed the grade on two items, both
repaired since, and release-4 (commit cabccd6) signed the 1.0 GHz block
off again with the figures and final database of 1.0.1. Every release
before 1.1 has the fabric-reset fault of the Status section, with `s_hclk`
below about 385 MHz at 1.0 GHz.

Release 1.0.1 is commit d31e9d7. Its run is release-3
([runs/release_2.rst](runs/release_2.rst)): `make signoff THREADS=8
SIGNOFF_ARGS=--release` from a fresh clone with an empty build folder, run
through without a stop. It gave SIGNOFF PASS under the release bars with
every own script passing, and its views are the hand-off set. Its flow
differs from that of 1.0 in the IR view, whose solve it corrects, and in
the Makefile's `SIGNOFF_ARGS`. The other views of the two release runs
differ only in the date line of the SPEF, the database checksum that the
pin order names, and about 1,200 bytes of the GDS (its header dates among
them, the rest not examined); the DEF and netlist are the same byte for
byte.

Release 1.0 is commit 3bec219. Its runs are release-1
([runs/release_1.rst](runs/release_1.rst)), begun at commit 165656b and
resumed at 3bec219 after its IR view failed, and release-2
([runs/release_2.rst](runs/release_2.rst)), `make signoff THREADS=8` from
a fresh clone of 3bec219 run through without a stop. Both gave SIGNOFF
PASS with every own script passing. Its IR report overstates the drop and
is replaced by that of 1.0.1.
