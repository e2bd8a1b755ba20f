# Salinas-MBR

Salinas-MBR is the macroblock reorder unit of an HD broadcast AVC decoder. It takes macroblock
descriptors from four entropy engines in any order, files them in an index map of eight SRAM banks
that covers one picture, walks the map in raster order, fetches each macroblock's syntax record over a
128-bit AXI4 read port into a reassembly buffer, and streams the records to reconstruction in raster
order, tagged with neighbour availability. It is one flat block in IHP SG13G2 at 100 MHz at the slow
corner (1.08 V, 125 C), with ten SRAM macros. The A1 stepping is a metal-only respin of it.

![Routed layout](runs/final.png)

Routed layout of A0 as released, drawn by `flow/picture.py` from run a0_make's `build/mbr/final.def`, which
is the same file as run release_1_0's. The eight large blocks are the index map banks, in two rows either
side of the 150 um channel, and above them stand the two reassembly buffer macros. Cells are coloured by
the unit that the floorplan assigns them to:

| Colour | Cells |
|---|---|
| blue | descriptor queues (`desc_queue`) |
| light blue | queue head registers |
| red | write crossbar (`write_xbar`) |
| orange | index map registers beside the banks (`index_map`) |
| purple | raster reader |
| green | fetch scheduler |
| cyan | availability unit |
| olive | reassembly buffer registers (`reasm_buffer`) |
| pink | output stage (`recon_out`) |
| brown | register block and reset synchronizers (`mbr_regs`, `reset_sync`) |
| light grey | every other cell: spares, the buffer wrapper, clock tree, repair, hold and antenna cells, fill |
| dark grey | SRAM macros |
| white | ports and the die outline |

## Status

**HEAD is not signed off as a whole.** Since release 1.0 the register block was mended against resets of
one domain that split a capture in the other (Design plan, section Clocks and resets; `runs/reset_mend.rst`),
A1's sign-off target runs the project's own checks on A1, and the global route keeps every clock net on
Metal4 and Metal5 again. Run r30 laid out all three steppings from the RTL of commit 83fb367
(`runs/r30.rst`); run r31 carried A0's and B0's ECO and final stages and the A1 ECO on from it with the flow
and ECO scripts of commit 8fb165b (`runs/r31.rst`). A0's ECO stage wrote the same database in r31 as in r30,
so A0's final database is run r30's. The sign-off runs used the configurations of commit fdfb8bc, and each
level went through sign-off in a run of its own (`make signoff-a0`, `make signoff-a1`, `make signoff-b0`); no
single `make signoff` has built all three levels together.

| Stepping | State of the layout of HEAD |
|---|---|
| A0 | **SIGNOFF PASS** for `mbr`, 29 checks, with every own check passing (run r30_signoff_a0): setup +0.169 ns, hold +0.052 ns, clock skew 0.572 ns and insertion 2.446 ns (own check), power 45.584 mW, static drop 0.062%, 24,513 cells in the synthesis report (24,503 by sign-off), 54.29% at floorplan (`runs/r30_signoff_a0.txt`, picture `runs/r30_final.png`) |
| A1 | **not signed off** (run r31_signoff_a1): SIGNOFF FAIL for `mbr-a1`, 28 passed; antenna fails on one net (`axi_error`, 210.47 against 200) and electrical on input slew at 11 spare-gate pins on tie nets that the ECO routed again (worst 2.946 ns against 2.507 ns, slow). Own checks: clock tree PASS (skew 0.576 ns, insertion 2.452 ns), scan shift through all 16 chains of A1's final netlist PASS, four-state simulation, SKIP wait states, reset crossings (207), TopMetal2 PASS; spares FAIL at 1.86% against 2% (a metal-only ECO uses spares and adds no cell; `signoff/pending` row a1_spares). Setup +0.163 ns, hold +0.051 ns, power 45.647 mW, static drop 0.064%; layer comparison PASS (`runs/r31_signoff_a1.txt`) |
| B0 | **not signed off** (run r31_signoff_b0): SIGNOFF FAIL for `mbr-b0`, 28 passed; antenna fails on two nets (`issue_row[26]` at 491.02 and `net2200` at 227.91 against 200, Metal3) that the ECO stage's diode rounds and jumper round left. Clocks (clock pin slew included) and every own check pass: clock tree (skew 0.597 ns against 0.6 ns, insertion 2.565 ns), spares 2.41%, scan shift, floorplan, four-state simulation, SKIP wait states, reset crossings (228), TopMetal2. Setup +0.323 ns, hold +0.049 ns, power 37.346 mW against the goal of 40.6 mW, static drop 0.056% (`runs/r31_signoff_b0.txt`) |

CI (`bash .ci/run` on a clean clone of commit 8fb165b with an empty HOME, run ci32): 19 passed, 0 failed.

Open items, each with its reason, are the rows of `signoff/pending`. The released A0 and A1 (below) are
not the layout of HEAD: their RTL is commit deb3b1a's, which the reset mend changed.

### Release 1.0

**Release 1.0 is signed off.** Its content is commit deb3b1a. One `make -j2 -k signoff NUM_THREADS=8` from
an empty `build/` in a clean clone of that commit (run release_1_0, 6 h 39 min, `runs/release_1_0.rst`)
built A0, the A1 ECO, the hand-off views of both revisions and the layer comparison, and gave SIGNOFF PASS
for `mbr` (29 checks) and `mbr-a1` (30 checks), with every own check of A0 passing. No own check ran on A1: its
sign-off target ran the sign-off command alone, so A1's scan chains, clock tree and spares were not checked in
that release. `signoff run --release` on
that build then passed for both (30 and 31 checks). The release is named by its commits: deb3b1a holds
the content, and commit 62497bb adds the release records, changing only `README.md` and `runs/`. No tag
marks the release. `signoff/pending` has no row for `mbr` or `mbr-a1`; its rows are B0's and the release 1.0 figures that are still not measured.

| Revision | State | Run | Record |
|---|---|---|---|
| A0 | **signed off**: SIGNOFF PASS for `mbr`, 29 checks; `--release` PASS, 30 checks; every own check passing | release_1_0 (the same final DEF and netlist as runs a0_make and route_lead) | `runs/release_1_0.rst`, `runs/signoff_a0.rst` |
| A1 | **signed off**: SIGNOFF PASS for `mbr-a1`, 30 checks; `--release` PASS, 31 checks; layer comparison PASS | release_1_0 (the same final DEF and netlist as run a1_lead) | `runs/release_1_0.rst`, `runs/a1_eco.rst` |
| Release 1.0 | **signed off** | release_1_0 at commit deb3b1a | `runs/release_1_0.rst` |

How the two revisions were closed is told in `runs/`: `runs/route_closure.rst`, `runs/route_reserve.rst` and
`runs/closure_a0.rst` for the A0 route and ECO stages, `runs/signoff_a0.rst` for A0's sign-off runs,
`runs/a1_eco.rst` for the A1 route, and `runs/runs.csv` for every run with its commit and figures. In short,
A0 was brought to SIGNOFF PASS by a routing reserve over the arbiter's spare groups (for A1), Metal4 held
off the macro outlines in the route and ECO stages (shorts at bank 0's supply pins), clock nets on the
default rule, a clock balance and a macro clock lead step on extracted arrivals, electrical sizing on
extracted parasitics, and wire ordering of a net that the router wrote as loose paths. A1 routes its 252
touched nets under a global route that reads the routed A0's guides back (a database read from disk has
none, and without them the global router saw an empty block), with bounding-box guides for nets sent far
around the spare groups, hold-delay buffers from the AXI response ports, antenna loading with free spare
inputs, and a repair step for a net that the router left open with no marker.

**Repeat of release 1.0.** Run rel_repeat2 (clean clone of commit 133acab, whose A0 and A1 stage
inputs are release 1.0's), continued in the same folder after a session stop from its ECO
stage, gave SIGNOFF PASS for `mbr` (28 checks) and `mbr-a1` (29 checks) with every A0 own check passing:
A0 power 45.100 mW, A1 45.134 mW (clock 10.787, sequential 16.212, combinational 3.414, macro 14.721 mW
for A1); static drop A0 0.657 mV (0.055%) on VDD and 0.568 mV (0.047%) on VSS; spares 1.79% of the final
database's 810,470.7 um2 and 2.11% after scan replacement. Excerpts: `runs/rel_repeat2_signoff_a0.txt`,
`runs/rel_repeat2_signoff_a1.txt` (generated by `runs/signoff_excerpt.py`). The tables below predate these runs where they say "not kept" or "not
measured".

**B0 (release 2.0).** B0 is A1's function built in every layer with power recovered, a drop-in for A0 and
A1 (level `mbr-b0`, `make signoff-b0`, Design plan section B0 stepping). Release 2.0 is not made: no
`make signoff` from an empty `build/` has built A0, A1 and B0 together (`signoff/pending` row b0_release).
The earlier B0 candidates (runs b0r and b0s) are told in `runs/b0_power.rst`. B0's figures on the layout of
HEAD, run r31 (from run r30's global route, built on 6 threads):

| Target | Limit | B0, run r31 |
|---|---|---|
| Sign-off (`make signoff-b0`) | SIGNOFF PASS | FAIL, 28 passed; antenna failed on `issue_row[26]` (491.02) and `net2200` (227.91) (run r31_signoff_b0) |
| Power on the workload, typical corner, `func` | at most 40.6 mW (A1 45.647 mW, run r31_signoff_a1) | 37.346 mW (sign-off's power check; clock 10.443, sequential 9.885, combinational 2.294, macro 14.724 mW) |
| Bench, coverage, mutants | every run passes; 90% lines and branches | 16 of 16 bench items, coverage, mutants PASS (one survivor, the register block's `apb_psel` mutant that `checks/skip_wait_states.sv` catches); gatesim 24 of 24 |
| Lockstep with A1 | no mismatch | 12 of 12 runs (run r30's `make b0-lockstep`) |
| Outline, pins | A0's die, core, pins, pin order, layers | 2013.60 x 1443.96 um, A0's core; floorplan check PASS |
| Cells, utilization at floorplan | at most 62,000; at most 55% in A0's core | 24,508 at synthesis; 54.87% |
| Setup, slow corner; hold, fast corner | met | +0.323 ns; +0.049 ns (sign-off) |
| Clock insertion and skew over every clk sink, slow | at most 3.0 ns; within 0.6 ns | 2.565 ns and 0.597 ns (fast 1.152 and 0.277 ns), own check |
| Macro clock lead | 0.2 to 0.4 ns (plan) | 0.247 to 0.296 ns |
| Clock pin slew (typical) | at most 150 ps | met (sign-off's clocks check PASS; the two queue head gates' buffers sized by the ECO stage) |
| Static IR drop | at most 3% on each rail | 0.668 mV (0.056%) on VDD, 0.529 mV (0.044%) on VSS |
| Spares, scan shift, TopMetal2, four-state simulation, SKIP wait states, reset crossings | own checks | spares 2.41% after scan replacement (2.05% of the final 818,018.6 um2), 151 flops clocked and on chains; scan shift, TopMetal2, four-state, SKIP wait states, reset crossings (228) PASS |

**RTL freeze** is declared at commit bbb6960. Since then two changes were made to `rtl/`: the spare groups
beside the arbiter, with their reason in the design review (DR-18), and the register block's reset mend
(commits 505801c and 83fb367, from issues filed against release 1.0). B0's changes are patches in `b0/`, applied to
a copy, so `rtl/` is still A0's.

### Targets and measured figures

Figures come from the run named beside each. Run release_1_0 built the release, and its sign-off runs
recorded their main figures in `runs/signoff.csv`, but its reports were not kept. Its final DEF and netlist
are the same files as those of runs a0_make and route_lead (A0) and a1_lead (A1), so figures from the
reports of those runs, quoted in their records, hold for the release. Run rel_repeat, a repeat of the
release build from a clean checkout, stopped at the start of its route stage (`runs/rel_repeat.rst`), and
gives the figures of the stages before it, each equal to the earlier record where one exists. A second
repeat (run rel_repeat2, commit 133acab) gave the same figures through global route and routed A0 without
a violation, but was stopped at the start of its ECO stage, so it reached no sign-off either. A figure that
no kept report holds is marked as not kept. The runs are of these commits: release_1_0 deb3b1a, a0_make
b035ac8, route_lead 0a56b39, a1_lead eaf8dcd and rel_repeat 16c5ca7. Their RTL, bench, constraints, flow,
ECO scripts and sign-off configurations are the same files. "Frozen" means that sign-off's frozen check
found the A1 layout equal to A0's in that respect.

| Target | Limit | A0 | A1 | Run |
|---|---|---|---|---|
| Sign-off (`signoff run`) | SIGNOFF PASS | PASS, 29 checks (5 not applicable) | PASS, 30 checks (4 not applicable) | release_1_0 |
| Release bars (`signoff run --release`) | pass | PASS, 30 checks | PASS, 31 checks | release_1_0 |
| Setup, slow corner | met | +0.274 ns | +0.544 ns | release_1_0 (`runs/signoff.csv`) |
| Hold, fast corner | met | +0.050 ns | +0.050 ns | release_1_0 (`runs/signoff.csv`) |
| Grant path slack (A1 reserve) | at least 2.0 ns | 5.446 ns | 4.565 ns (heads into issue bits) | release_1_0 (final stage grant reports) |
| Mean interval between 12-beat records | at most 25 cycles | 24 cycles | 24 cycles | release_1_0 (bench `FIGURE mb_cycles` of the `test=workload` run, read latency 20 to 40 cycles) |
| Worst grant wait of a refused head | at most 4 cycles (A1) | not a target (A0 rule) | 4 cycles | release_1_0 (A1 bench `FIGURE grant_wait_max`) |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | every run passes; 624/624 lines, 237/237 branches (one exclusion) | every run passes; coverage and mutants pass | release_1_0 (checks pass); line and branch counts from `make function` at commit a5e6a40, whose RTL and bench are the release's. Mutant counts were not kept |
| Outline | die at most 2,908,000 um2 | 2013.60 x 1443.96 um (2,907,558 um2) | frozen | release_1_0 (`runs/signoff.csv`); rel_repeat floorplan, equal |
| Utilization at floorplan | 54% | 54.07% (60.54% placed) | frozen placement | rel_repeat (`floorplan_size.txt`, `place_cells.txt`) |
| Cells | planned 31,000; at most 62,000 | 24,484 at synthesis | 24,487 at synthesis; no cell added, moved or resized | release_1_0 (`runs/signoff.csv`); rel_repeat synthesis, equal |
| Clock insertion, slow | at most 3.0 ns | 2.445 ns (fast 1.125 ns) | not measured; clock tree frozen | A0 slow: release_1_0 (own clock check); A0 fast: route_lead. The clock tree check did not run on A1 in release 1.0 |
| Clock skew over all clk sinks, slow | within 0.6 ns | 0.493 ns (fast 0.265 ns) | not measured | same |
| Macro clock lead | 0.2 to 0.4 ns (plan) | 0.252 to 0.283 ns | not measured | same |
| Clock pin slew (typical), clock fanout | at most 150 ps; at most 8 | met; figures not kept | met; figures not kept | release_1_0 (sign-off clocks, electrical) |
| Global routing | no overflow | 0 gcells; 17 nets with detours over 300 um | 190 gcell-layers over beside the arbiter's spare groups (routed with `-allow_congestion`, bounding boxes for 45 nets) | A0: rel_repeat, equal to route_reserve; A1: a1_lead |
| Detailed routing | no violation | none after the route and ECO stages | 252 touched nets clean in 9 passes; 1 net routed again by the repair step | A0: route_hold and route_lead, whose databases a0_make and release_1_0 repeated; A1: a1_lead |
| LVS, DRC | clean | clean (the kit's deck; density not checked by sign-off) | clean | release_1_0 |
| Antennas | none | none | none (2 nets loaded with 4 spare inputs) | release_1_0; loading: a1_lead |
| Parasitics | every net fully extracted | every net at each corner | every net at each corner | release_1_0 |
| Layers changed by A1 | only Metal1 and above | | Metal1 to Metal5 and Via1 to Via4 (at most 3,371 um2 a layer, Metal3); base layers, TopVia1, TopMetal1 equal | a1_lead (`runs/a1_eco.rst`); release_1_0's table was line for line the same |
| Signals on TopMetal2 | none | none | none (frozen top layers) | release_1_0 (own check, sign-off frozen) |
| Scan | 16 chains, every flop, spares included | 16 chains (225 to 653 flops on `clk`, 172 on `pclk`), every flop, 129 spare flops; every chain flushed | frozen placement and clocks; spare flops renamed to A1 registers; no scan shift simulation ran on A1 | release_1_0 (own scan shift check); chain lengths: rel_repeat |
| Spares | 2% of cell area, clocked, on chains, beside their logic | 2.11% of the cell area after scan replacement; 129 flops clocked and on chains; every cell in its region | 123 spare cells, 5 repeaters and 4 delay buffers used; the spares check did not run on A1 | A0: rel_repeat (`checks/spares.py`), release_1_0 (own check, 0 misses); A1: a1_lead |
| Static IR drop | at most 3% of the supply on each rail | passes; figures not kept | passes; figures not kept | release_1_0 (sign-off ir) |
| Power (reported) | none | 45.10 mW | 45.13 mW | release_1_0 (`runs/signoff.csv`) |

Sign-off's power check runs at the typical corner (`typ_1p20V_25C`), because `signoff/mbr_power.toml` names
no corner, in mode `func` on the bench's `test=workload` run, and counts no glitch power. The static IR drop
is computed at that power. The split of the power into clock, sequential, combinational, macro, leakage,
internal and switching power, and the IR drop of each rail, are not known for the released databases:
release_1_0's sign-off reports were not kept, and neither rel_repeat nor rel_repeat2 reached sign-off.
On A0's route stage database (run a0_route_power, before the ECO stage) sign-off's power check gives
45.09 mW: clock 10.776, sequential 16.197, combinational 3.395, macro 14.722, internal 37.042, switching
8.033 and leakage 0.015 mW.

The spare share has two bases. The 2% target and `checks/spares.py` measure the spares' 14,506 um2 against
the 686,662 um2 of cells after scan replacement, which gives 2.11%. Later databases add repair, clock tree
and hold cells, so the share of their cell area is lower: 1.89% of the 768,872 um2 of cells in the placed
database (`checks/spares.py` on a copy of rel_repeat's placement database). The share of the final
database's cell area was not measured, because no final database of the release was at hand.

The queue depth is 16, the legal value nearest the planned size (20,506 cells at 12 and 22,792 at 16
in one quick synthesis); the design stays below the planned cell count, and nothing was added to reach
it. The design is flat, so the flat timing run is the block's own timing run, in both modes at both
corners.

### Worst paths at sign-off

The worst setup and hold slacks of the release are those in the table above. Their start and end points
are not known: sign-off's path reports of release_1_0 were not kept, and neither repeat of the release
build reached sign-off. The flow's final stage of run route_lead, on the same final DEF, timed A0 in
`func` with sign-off's extraction (`runs/route_reserve.rst`):

| Mode, corner | Setup | Hold |
|---|---|---|
| `func`, slow | +0.274 ns | +0.120 ns |
| `func`, fast | +3.402 ns | +0.050 ns |

No kept report gives the `shift` mode's slacks or A1's by mode and corner. Sign-off's slack check passed
for both revisions in both modes at both corners in release_1_0.

### What sign-off did not check

The notes that sign-off prints under its checks were not kept for the release runs. The following are
left out by the checks themselves, as the reports of the earlier sign-off runs signoff_a0 and route_next
(`runs/signoff_a0.rst`) and the checks' own descriptions state them:

- The rtl check proves the final netlist against the RTL only in part. In run route_next, 64 of 26,026
  compare points rested on 20,000 random cycles instead of a proof.
- Equivalence of the final netlist is judged with `scan_en` and `test_mode` at 0.
- Power counts no glitches, and is taken at the typical corner on one workload.
- IR drop is static, fed from ideal sources at the assumed TopMetal2 crossings. Current density is not
  judged.
- DRC runs the kit's deck without density checks, with the SRAMs as the kit's black boxes.
- The exceptions check requires a reason and matching paths for each exception, but does not prove a false
  path false.
- The bench does no scan capture, and the scan shift simulation has no delays.

What was run and what was not is listed in `runs/` and in `signoff/pending`. `runs/route_closure.rst`
records how the route stage was brought to a routed database, and `runs/signoff_a0.rst` the sign-off run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model |
| `murphi/` | protocol models of map filing and the AXI slots (`make model`) |
| `tests/cases/` | test inputs written by the project |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `checks/` | the project's own checks (floorplan, spares, clock tree, scan shift, TopMetal2, four-state simulation, A0 and A1 layer comparison, A1 and B0 lockstep simulation) |
| `eco/` | the A1 stepping: RTL and test patches, spare-mapped logic and the ECO scripts (edits under a global route over the A0 routing, detailed route with antenna rounds, repair) |
| `b0/` | the B0 stepping: its RTL patches, its stage rules (`b0/b0.mk`) and the lockstep simulation's rules |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface specification, integration notes, design review, protocol models |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS counts), Yosys with
read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU make, and the IHP SG13G2 PDK
under `$PDK_ROOT`. The protocol models need Debian's `rumur`. Nothing from the PDK is copied into the
repository.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: for A0 and, in a second lane beside it, for B0: bench, coverage and mutants, four-state simulation, the SKIP wait-state test and the reset crossing check (A0, A1 and B0), flow through placement, early sign-off, floorplan and spare checks, and for B0 the lockstep simulation with A1 (18 to 21 min on a clean clone with an empty HOME in runs ci3, ci4 and ci5, and about 11 min in run ci31 at commit 2055c24, each beside routes on the machine) |
| `make bench` | testbench on the RTL through `signoff` |
| `make function` | bench, coverage and mutants through `signoff` |
| `make place` | synthesis, scan replacement, floorplan, power grid and placement into `build/mbr/` |
| `make -j3 -k signoff` | every stage to GDS, the hand-off views, the A1 ECO with its views and layer comparison, B0 from its own synthesis, every own check and the sign-off runs of `mbr`, `mbr_a1` and `mbr_b0` with `--record`; `signoff-a0`, `signoff-a1` and `signoff-b0` run side by side (B0 on 6 threads beside A0 on 8). Release 1.0 was built by `make -j2 -k signoff` before B0 was in it (outside CI; 4 h 47 min in run a0_make without its A1 half, and longer on a slower machine: run release_1_0's route stage took 3 h 17 min). After a stop, the same command in the same folder builds only what is missing, since each stage is redone only when its inputs' content changes |
| `make b0-rtl` | B0's RTL: `rtl/` with the A1 patches and B0's patches from `b0/`, into `build/b0_rtl/` |
| `make b0-cts`, `make b0-route-global`, `make b0-final` | B0's stages into `build/mbr_b0/` on 6 threads (`b0/b0.mk`): A0's stage rules with B0's RTL |
| `make b0-function`, `make b0-lockstep`, `make b0-lockstep-break` | B0's bench, coverage and mutants through `signoff`; the lockstep simulation of A1 and B0 on the bench's runs; the same with one of B0's clock gates held shut, which passes only when the comparison catches it |
| `make b0-power-cts`, `make b0-power-route-global` | the power estimate of B0's clock tree or global route database (`flow/power_estimate.py`) |
| `make signoff-b0` | B0 to GDS and views, every own check on B0, and `signoff run signoff/mbr_b0.toml --record` |
| `make a1-final` | the A1 ECO on the routed A0 into `build/mbr_a1/` (edits with their global route, detailed route and antenna rounds, repair of sign-off's last findings), with its netlist and GDS |
| `make a1-compare` | the layer-by-layer comparison of the A0 and A1 GDS (`checks/layer_compare.py`) |
| `make a1-spare-map` | regenerates `eco/spare_map/` from the patches in `eco/` after any new A0 synthesis |
| `make views` | hand-off views into `build/mbr/views/`: GDS, LEF, netlist, SPEF and Liberty at three corners, SDC of both modes (`make a1-views` for A1) |
| `make own-checks` | the project's own checks on the final database: clock tree, TopMetal2, spares, scan shift, floorplan, four-state simulation, SKIP wait states, reset crossings (`make a1-own-checks` and `make b0-own-checks` for A1 and B0) |
| `make model` | the Murphi protocol models (outside CI) |
| `make doc` | the documents as HTML |

`build/` is best made a link to a folder under `/var/cache` before the first run.

## Known weaknesses

- `flow/wire_order.py` joins a net's paths only where they share a point on one layer; a net whose paths
  met otherwise (a path ending inside another's via) would stop the final stage with an error rather than
  be joined. On route_next one net needed it.
- The route stage takes 2 h 16 min (run route_hold; 2 h 17 min in run a0_make, 3 h 17 min in run
  release_1_0 on a machine whose threads ran 36 to 43% slower). Its first detailed route takes about 1 h 25
  min, the last passes on one thread at the channel's west mouth beside bank 0's north-west corner. With
  the ECO stage, A0 takes five to six and a half hours from an empty `build/`, and the whole `make signoff`
  six to eight, so a release build may be stopped before it ends; the same command in the same folder then
  continues from the stages built.
- The ECO stage's detailed route is slow: on route_hold, with the macro lead and electrical steps of this
  commit, its passes took 10 to 15 minutes each on one thread and it took 1 h 23 min (run route_lead; 1 h 45 min
  in run a0_make and 2 h 8 min in run release_1_0). The
  electrical step resizes registers and buffers long nets in the west column beside bank 0, where the route
  stage is densest; with the lead step alone it routed in three passes.
- The ECO stage's clock balance sizes the buffers that drive the latest registers (clock gates' buffers and
  tree leaves), one size a round, and keeps a round only if the latest register comes earlier; it does not
  move or split a leaf whose registers lie far apart. B0's skew is 0.597 ns against 0.6 ns after it (run
  r31), 3 ps inside the limit. Its macro lead step can only take out whole delay buffers or size the tap: a
  bank pair with a single delay buffer (0.19 ns) cannot be moved by a smaller step.
- The ECO stage judges clock pin slew at the slow corner (0.2 ns), where sign-off's limit is 150 ps at the
  typical corner; the ratio of the two corners' slews on clock pins was 1.54 to 1.63 on B0 (run r30).
- The kit's SRAM abstracts carry antenna gate areas on their pins, so the flow's antenna check covers the
  nets into the macros. A stricter copy of the kit's antenna deck, which gives no credit to a diode that
  joins a net only through a higher metal, marks four nets of A0 at ratios 200.1 to 207.0 against 200,
  within the 220 that may stand (`runs/closure_a0.rst`); it is a one-off run, not part of `make signoff`.
- The ECO stage's antenna repair ends with diode rounds and a jumper round; on B0 (run r31) two nets stayed
  over the limit through four diode rounds and took no jumper, so B0 fails sign-off's antenna check. The
  A1 route step's jumper round and spare-input loading left `axi_error` at 210 against 200 on A1.
- A1's ECO routes tie nets of spare inputs again without judging their slew; on run r31 eleven spare-gate
  inputs on such nets broke the slow corner's slew limit (worst 2.946 ns against 2.507 ns, on the
  sg13g2_tielo net `scan_out[0]_1094`).
- A1's route leaves nets to the repair step by name: the detailed router left the tie net
  `scan_out[0]_1063` open with no marker (run a1_lead_open), and `A1_REPAIR_NETS` in `eco/a1.mk` names it
  from that sign-off report. Another A0 or another A1 route could leave another net open; only sign-off's
  routing check finds it.
- A1's global route is still 190 gcell-layers short beside the arbiter's spare groups; nets that it sends
  far around them take their pins' bounding box as guides as well, by thresholds (3 x the half perimeter,
  1.4 x for nets that a gate drives) chosen from the runs on release 1.0's A0 (`runs/a1_eco.rst`), unless the
  box overlaps a macro: on run r31 two nets, a queue head bit and a repeated AXI error net, keep their global
  route's detours alone (1,426 and 1,296 um of guides), since the detailed router otherwise crossed bank 0 on
  Metal4 through the blockage (`runs/r31.rst`). Jumper-only
  antenna repair inserted no jumper on A1; nets over the antenna limit take free spare inputs, so a net that
  needed more than the fanout limit allows, or a port's net, would stay over it (sign-off's antenna check
  would then fail).
- Release 1.0's build reports were not kept. Their first repeat (run rel_repeat) stopped at the start of
  its route stage. The second (run rel_repeat2, `runs/rel_repeat.rst`) repeated every stage through global
  route to the same figures, but its route stage ran beside B0's runs and did not end in time for its ECO
  stage and sign-off within the session. The IR drop of each rail, the split of the power, the end points of the worst paths and
  sign-off's notes are therefore not known for the released databases.
- Release 1.0's build took 6 h 39 min on a machine whose threads ran 36 to 43% slower than in run a0_make;
  its databases before each final stage differ from run a0_make's and a1_lead's in a few bytes (five cells'
  pin access pattern numbers, which the router's threads number in no fixed order), while every route and
  final DEF and netlist is the same file.
- The hand-off views of both revisions are build products (`make views`, `make a1-views`; built in run
  release_1_0), not committed.
- Repeated code left in place (`duplicates`): the antenna rounds of `flow/eco.tcl` repeat those of
  `flow/route_detail.tcl`, and the clock sink walk of `checks/clock_tree.tcl` repeats `flow/cts.tcl` and
  `flow/scan_stitch.tcl`. The Metal4 blockage over the macros is one procedure (`flow/macro_blockage.tcl`)
  for the A0 route and ECO stages and the A1 route and repair steps. `checks/skip_wait_states.sv` repeats
  the top's signal declarations and instance of `checks/xcheck_tb.sv` and its compile line of `checks/xcheck.sh`.
- B0's clock gates are checked for function by the bench and the lockstep simulation, but a gate whose
  enable is stuck open changes only power, so neither of them can see it; only sign-off's power check
  would, as a higher figure. Run b0r_function's mutant draw held three mutants in B0's new gating (the
  index map's, since dropped) and run b0s_function's one, in the queue input register; all were caught.
- One control mutant of the register block survives the locked testbench on A0 and on B0 (run r30's
  `make function` and `make b0-function`): `apb_psel` inverted in `skip_accepted`'s hold term, which only a
  SKIP write with wait states after a register reset can show. The bench writes SKIP there but accepts
  either outcome, and it is locked, so the project's own test `checks/skip_wait_states.sv` judges that case
  instead (in CI and in each stepping's own checks) and fails on the mutant. signoff's mutants check still
  lists the survivor. The test passes with Icarus Verilog 13 (`/usr/local/bin`); with the Debian Icarus 12
  first on `PATH` it fails on the good RTL ("record of macroblock 0 missing"), a false failure whose cause
  was not looked into. B0's earlier survivor, `u_avail.g_column[109].g_inner.tap` stuck at 0 (run
  b0s_function), was not drawn in run r30; no bench run uses a picture 110 macroblocks wide.
- Every clock net keeps Metal4 and Metal5 only because the route stage's first global route runs before
  the Liberty views are read: the installed global router gives the clock layers only to nets that drive
  no register clock pin once it knows the registers, and incremental routes take a clock net to the signal
  layers if one of its cells moves or is resized. The route stage locks those cells; the ECO stage's clock
  slew and balance steps resize gate buffers and tree leaves, whose nets it routes again on the signal layers
  (one in A0's run r30, ten in B0's run r31).
- The A1 ECO's spare flops depend on A0's synthesis and placement, so the `[frozen]` except list of
  `signoff/mbr_a1.toml` names the ten spare flops that run r30's ECO chose; another A0 needs the list
  again from `build/mbr_a1/reports/a1_edits.txt`, and `make a1-spare-map` again after any new A0 synthesis.
- B0 routes in detail from global-route setup slack down to -0.3 ns, where A0 stops at -0.2 ns
  (`b0/b0.mk`). On run b0r the ECO stage met setup (+0.322 ns at sign-off), but the ECO stage's electrical
  step left one crossbar issue register over the capacitance limit and one clock pin over the slew limit.
- Run b0r's global route database was kept when the threshold above changed from -0.2 to -0.3 ns: the stage
  had written it before stopping, and its hash file was rewritten by the stage's own make rule with only
  the threshold line changed, instead of routing again. Run b0s built every stage from an empty folder.
- B0's power estimate on unrouted databases (`flow/power_estimate.py`) annotates about 91% of the cell
  input pins, against sign-off's 95%; on run b0r it came within 0.1% of sign-off's routed figure unscaled,
  while A0's routed figure is 1.046 times its estimate.
- The lockstep simulation's wrapper (`checks/lockstep_mbr.sv`) repeats the top's port list, as `duplicates`
  shows; `checks/lockstep.py` compares its header with both revisions' and stops on any difference.
- The bench does not do scan capture. The scan shift simulation has no delays.
- The Murphi map model leaves out range drops, the registers, resets, availability and queue depths
  above one (`doc/protocol_models.rst`).
