# Salinas-MBR

Salinas-MBR is the macroblock reorder unit of an HD broadcast AVC decoder. It takes macroblock
descriptors from four entropy engines in any order, files them in an index map of eight SRAM banks
that covers one picture, walks the map in raster order, fetches each macroblock's syntax record over a
128-bit AXI4 read port into a reassembly buffer, and streams the records to reconstruction in raster
order, tagged with neighbour availability. It is one flat block in IHP SG13G2 at 100 MHz at the slow
corner (1.08 V, 125 C), with ten SRAM macros. The A1 stepping is a metal-only respin of it.

![Routed layout](runs/final.png)

Routed layout of run route_lead, the A0 of the flow of commit 0a56b39 (cells coloured by unit, fill in
grey; the dark blocks are the eight index map banks, in two rows either side of the 150 um channel, and
above them the two reassembly buffer macros). `flow/picture.py` drew it from `build/mbr/final.def`.

## Status

**A0 is signed off**: `signoff run signoff/mbr.toml` gives **SIGNOFF PASS** (29 checks pass; frozen,
rebuilt, levels, faults and record have nothing to judge) on the A0 of the flow of commit 0a56b39, with
the routing reserve for A1, and every own check passes. **A1 is not signed off** (below), so release 1.0
is not declared.

That A0 is run route_lead, in a clean clone of commit 0a56b39 (`runs/signoff_a0.rst`,
`runs/route_reserve.rst`): synthesis to global routing of run route_reserve (from an empty `build/`), the
route stage of run route_hold and the ECO and final stages of run route_lead, each taken over by the hashes
of its inputs, then `make signoff-a0` (views, own checks, `signoff --record`). It was built in several make
invocations across commits whose stage inputs are equal, **not in one `make signoff` from an empty
`build/`**; that single run (about four hours to the final stage) has not been done. `signoff/pending` is
empty. The earlier signed-off A0, run route_next (no reserve), is kept in `runs/signoff_a0.rst`.

- Run route_reserve (commit fe7e3bf, from an empty `build/`): placement and global routes repeat
  route_next's exactly; a route stage of 4 h 12 min left 42 shorts at bank 0's supply pins, and its ECO
  stage did not converge (stopped twice, at 9 and at 5 violations, all at bank 0's south-west corner).
- Run route_hold (commit a39da3e: the route stage holds Metal4 off the macros, as the ECO stage did): route
  stage 2 h 16 min with no violation and no antenna net left; ECO stage 48 -> 0 violations in 3.8 min;
  setup +0.271 ns, hold +0.048 ns. Its sign-off gave SIGNOFF FAIL with 28 checks passing: electrical failed
  on three long nets (slew 2.694 ns against 2.507, 408 fF against 300), and the project's clock check failed
  because the banks led the register mean by 0.187 to 0.197 ns, under the plan's 0.2 ns (the channel's
  clock trunk beside bank 0 routed 0.12 ns slower than in route_next).
- Commit 0a56b39 adds two steps to the ECO stage, on extracted parasitics: a macro clock lead step (one of
  bank_9's delay buffers out, the channel tap one size up) and electrical sizing (drivers of pins near their
  slew or capacitance limit one size up, or a buffer on the output). Run route_lead is that ECO stage and the
  final stage on route_hold's route database: ECO 409 -> 0 violations in 1 h 23 min (passes of 10 to 15
  minutes on one thread) and two antenna rounds; setup +0.274 ns, hold +0.050 ns; clock insertion 2.445 ns,
  macros leading by 0.252 to 0.283 ns. Sign-off: SIGNOFF PASS, 29 checks.

- Closed since the last landing: A0 with the routing reserve for A1, signed off (run route_lead); the
  macro clock lead (0.187 -> 0.252 ns at least) and three long nets' slew and capacitance, both by steps of
  the ECO stage on extracted parasitics; and the route stage's shorts at bank 0's supply pins. The route stage holds
  Metal4 off the macro outlines (`flow/macro_blockage.tcl`), its antenna rounds stop once their nets are
  done, and it takes 2 h 16 min instead of 4 h 12 min with no violation left (run route_hold).
- Closed at the landing before: the surviving control mutant (the SKIP acknowledge flop without its
  reset). The bench run `skip_resets` now also asserts the core reset with `clk` stopped and reads
  `STATUS` before the core sees a clock edge; it fails on a copy of the RTL with that reset removed, and
  sign-off's function groups (bench, coverage, mutants) on the changed bench give mutants 30 of 30 and 20
  of 20 for A0 and pass for A1 (100% and 100%). The A1 grant path is reported from the A1 rank registers
  as well (`eco/a1_grant.tcl`; 5.988 ns on the unclean A1 of run a1_release_next).
- Before that (`runs/closure_a0.rst`): the parasitics check, which had stood open on a
  tool row. The tie net `scan_out[0]_1063` of a spare group was written by the router as loose paths, two
  of which met end to end on one point; the extraction orders paths into trees before it builds the RC
  network, and its ordering left that net in two parts. The final stage now orders a copy of the database
  the same way and writes any net left in parts again as one tree from its driver, with the router's own
  segments, vias and patches (`flow/wire_order.py`). The row was a fault of the wire's encoding in the
  project's database, not of the extractor's rules, so it is no longer a tool row.
- Before that, at its cause in each case: clock nets on the default rule, no fanout repair of nets that
  only diodes overload, Metal4 held off the macros in the ECO stage, antenna rounds repeated while a net
  breaks the rule, and a clock balance on extracted arrivals (skew 0.610 -> 0.581 ns).

A1: **not signed off, and no clean A1 database exists.** The ECO edits (`eco/a1_eco.tcl`) connect 123
spare cells and 5 repeaters on the routed A0 and touch 333 nets; their routing does not close on route_next
(`runs/a1_eco.rst`). The ECO routes the touched nets in a scratch session with every other net held
as special wires (`eco/a1_route.py`), releases the held nets that the markers name and routes again,
splices the wiring into the edited DEF (`eco/a1_splice.py`, `eco/a1_finish.tcl`), loads nets over the
antenna limit with free spare inputs (`eco/a1_antenna.tcl`), and routes the nets of the last markers again
in the whole database (`eco/a1_window.py`, `eco/a1_cleanup.tcl`). On route_next every variant stopped at
tens to hundreds of markers beside the arbiter's spare groups in the west column (x 165 to 275 um, y 430
to 570 um), where the A0 wires leave one or two tracks too few per gcell; the reserve above is the A0 fix
for that. On the reserve A0 of run route_hold (run a1_hold) the scratch routes left 52 and then 60 markers
(722, 162 and 218 on route_next), only 2 of them in the reserve's window; the rest stand at bank 0's
south-west and north-west corners and at the channel's mouths. The cleanup in the whole database went from
14,785 to 71 markers in nine passes and then rose again to 339, and was stopped. A1's final stage, layer
comparison, views and sign-off have not run on a clean A1.

**RTL freeze** is declared at commit bbb6960. Since then one RTL change was made, with its reason in the
design review (DR-18): the spare groups beside the arbiter.

Figures below come from run route_lead (the flow of commit 0a56b39; stages as in Status) and the sign-off
run recorded on it in `runs/signoff.csv`, unless a row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner | met | placed +0.450 ns; global routes +0.067 ns; extracted before the ECO stage +0.271 ns; sign-off +0.274 ns | `flow/place.tcl`, `flow/route_global.tcl`, `flow/eco.tcl`, `signoff` |
| Hold, fast corner | met | global routes +0.057 ns; before the ECO stage -0.111 ns; sign-off +0.050 ns | same |
| Grant path slack (A1 reserve) | at least 2.0 ns | 5.445 ns routed | `build/mbr/reports/final_grant.txt` |
| Throughput, 12-beat records | at most 25 cycles | 24 cycles (A0 and A1) | `mbr_tb +test=workload` (`FIGURE mb_cycles`) |
| Bench, mutants, coverage | all runs pass; 26 of 30 and 14 of 20 mutants; 90% lines and branches | 12 of 12 runs (16 items); coverage 624/624 lines and 237/237 branches with one exclusion; mutants as in `runs/signoff.csv` | `make function` |
| A1 grant wait | at most 4 cycles | 4 cycles | A1 bench, `FIGURE grant_wait_max` |
| Outline | die at most 2,908,000 um2 | die 2013.60 x 1443.96 um (2,907,578 um2), core 1998.24 x 1428.84 um | `flow/floorplan.tcl`, `signoff` goals |
| Utilization at floorplan | 54% | 54.07% (60.54% placed) | `checks/check_floorplan.py` |
| Cells | planned 31,000; lock at most 62,000 | 24,484 at synthesis | `signoff` figures |
| Clock insertion, slow | at most 3.0 ns | 2.445 ns routed (fast 1.125 ns) | `checks/clock_tree.py` |
| Clock skew over all clk sinks, slow | within 0.6 ns | 0.493 ns routed (fast 0.265 ns) | same |
| Macro clock lead | 0.2 to 0.4 ns (plan) | 0.252 to 0.283 ns routed | same |
| Clock pin slew, typical | at most 150 ps | met | `signoff`, clocks |
| Clock fanout | at most 8 | met | `signoff`, electrical |
| Global routing | no overflow | 0 gcells; 17 nets with detours over 300 um | run route_reserve |
| Detailed routing | no violation | none after the route stage and none after the ECO stage | `build/mbr/reports/eco_drc.rpt`, `signoff` routing |
| LVS | clean | clean | `signoff`, lvs |
| Antennas | none | none (none after the route stage either) | `signoff`, antenna |
| Parasitics | every net fully extracted | every net, at each corner | `signoff`, parasitics; `build/mbr/reports/wire_order.txt` |
| Signals on TopMetal2 | none | none | `checks/top_metal2.py` |
| Scan | 16 chains, every flop, spares included | 16 chains, every flop, 129 spare flops; every chain flushed | `checks/scan_shift.py` |
| Spares | 2% of cell area, clocked, on chains, beside their logic | 2.11%, 129 flops clocked and on chains, every cell in its region | `checks/spares.py` |
| DRC | clean | clean (the kit's deck; density not checked by sign-off) | `signoff`, drc |
| Static IR drop, power | 3% | IR passes; 45.1 mW on the bench workload (slow corner) | `signoff`, ir and power |
| Sign-off (`signoff run`), A0 | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, 5 not applicable | `make signoff`, `runs/signoff_a0.rst` |
| Sign-off, A1 | SIGNOFF PASS | not run: no clean A1 database (routing does not close, `runs/a1_eco.rst`) | `signoff run signoff/mbr_a1.toml` |

The queue depth is 16, the legal value nearest the planned size (20,506 cells at 12 and 22,792 at 16
in one quick synthesis); the design stays below the planned cell count, and nothing was added to reach
it. The design is flat, so the flat timing run is the block's own timing run, in both modes at both
corners.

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
| `checks/` | the project's own checks (floorplan, spares, clock tree, scan shift, TopMetal2, four-state simulation, A0 and A1 layer comparison) |
| `eco/` | the A1 stepping: RTL and test patches, spare-mapped logic and the ECO scripts (edits, scratch routes and splice, antenna loading, cleanup) |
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
| `bash .ci/run` | the test command: bench, coverage and mutants, four-state simulation, flow through placement, early sign-off, floorplan and spare checks (about 6 minutes on a clean clone) |
| `make bench` | testbench on the RTL through `signoff` |
| `make function` | bench, coverage and mutants through `signoff` |
| `make place` | synthesis, scan replacement, floorplan, power grid and placement into `build/mbr/` |
| `make -j2 -k signoff` | every stage to GDS, the hand-off views, the A1 ECO with its views and layer comparison, every own check and the sign-off runs of `mbr` and `mbr_a1` with `--record`; `signoff-a0` and `signoff-a1` run side by side (outside CI; the route stage took 2 h 16 min in run route_hold and the ECO stage 1 h 23 min in run route_lead) |
| `make a1-final` | the A1 ECO on the routed A0 into `build/mbr_a1/` (edits, scratch routes, antenna loading, cleanup), with its netlist and GDS |
| `make a1-compare` | the layer-by-layer comparison of the A0 and A1 GDS (`checks/layer_compare.py`) |
| `make a1-spare-map` | regenerates `eco/spare_map/` from the patches in `eco/` after any new A0 synthesis |
| `make views` | hand-off views into `build/mbr/views/`: GDS, LEF, netlist, SPEF and Liberty at three corners, SDC of both modes (`make a1-views` for A1) |
| `make own-checks` | the project's own checks on the final database: clock tree, TopMetal2, spares, scan shift, floorplan, four-state simulation |
| `make model` | the Murphi protocol models (outside CI) |
| `make doc` | the documents as HTML |

`build/` is best made a link to a folder under `/var/cache` before the first run.

## Known weaknesses

- `flow/wire_order.py` joins a net's paths only where they share a point on one layer; a net whose paths
  met otherwise (a path ending inside another's via) would stop the final stage with an error rather than
  be joined. On route_next one net needed it.
- The route stage takes 2 h 16 min (run route_hold; 2 h 36 min on route_next). Its first detailed route
  takes about 1 h 25 min, the last passes on one thread at the channel's west mouth beside bank 0's
  north-west corner.
- The ECO stage's detailed route is slow: on route_hold, with the macro lead and electrical steps of this
  commit, its passes took 10 to 15 minutes each on one thread and it took 1 h 23 min (run route_lead). The
  electrical step resizes registers and buffers long nets in the west column beside bank 0, where the route
  stage is densest; with the lead step alone it routed in three passes.
- The ECO stage's clock balance only sizes the buffers behind clock gates; skew is 0.493 ns against 0.6 ns
  over all sinks on route_lead, with the macros leading on purpose, so the registers themselves spread over
  0.455 ns. Its macro lead step can only take out whole delay buffers or size the tap: a bank pair with a
  single delay buffer (0.19 ns) cannot be moved by a smaller step.
- The kit's SRAM abstracts carry antenna gate areas on their pins, so the flow's antenna check covers the
  nets into the macros. A stricter copy of the kit's antenna deck, which gives no credit to a diode that
  joins a net only through a higher metal, marks four nets of A0 at ratios 200.1 to 207.0 against 200,
  within the 220 that may stand (`runs/closure_a0.rst`); it is a one-off run, not part of `make signoff`.
- A1 is not signed off: its routing closed neither on route_next nor on the reserve A0 of route_hold
  (Status, `runs/a1_eco.rst`, `runs/route_reserve.rst`), and it has not run on route_lead. Its final stage, layer comparison, hand-off views and sign-off have not run on a clean A1. `make a1-final`,
  `make a1-compare` and `make a1-views` exist. The A1 route takes about two hours (run a1_release_next).
- A0's hand-off views were built from route_lead's final stage by `make signoff-a0` in the clean clone; they
  are build products, not committed.
- Repeated code left in place (`duplicates`): the antenna rounds of `flow/eco.tcl` repeat those of
  `flow/route_detail.tcl`, and the clock sink walk of `checks/clock_tree.tcl` repeats `flow/cts.tcl` and
  `flow/scan_stitch.tcl`. The Metal4 blockage over the macros is one procedure (`flow/macro_blockage.tcl`)
  for the A0 route and ECO stages and the A1 cleanup.
- The bench does not do scan capture. The scan shift simulation has no delays.
- The Murphi map model leaves out range drops, the registers, resets, availability and queue depths
  above one (`doc/protocol_models.rst`).
