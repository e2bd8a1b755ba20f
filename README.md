# Salinas-MBR

Salinas-MBR is the macroblock reorder unit of an HD broadcast AVC decoder. It takes macroblock
descriptors from four entropy engines in any order, files them in an index map of eight SRAM banks
that covers one picture, walks the map in raster order, fetches each macroblock's syntax record over a
128-bit AXI4 read port into a reassembly buffer, and streams the records to reconstruction in raster
order, tagged with neighbour availability. It is one flat block in IHP SG13G2 at 100 MHz at the slow
corner (1.08 V, 125 C), with ten SRAM macros. The A1 stepping is a metal-only respin of it.

![Routed layout](runs/final.png)

Routed layout of run route_next, made by the flow of commit cec116d (the final stage of commit 2346284
changed one net's encoding, not its shapes) (cells coloured by unit, fill in grey;
the dark blocks are the eight index map banks, in two rows either side of the 150 um channel, and above
them the two reassembly buffer macros). `flow/picture.py` drew it from `build/mbr/final.def`.

## Status

**A0 is signed off**: `signoff run signoff/mbr.toml` gives **SIGNOFF PASS** (29 checks pass; frozen,
rebuilt, levels, faults and record have nothing to judge), and every own check passes. **A1 is not
signed off** (below), so release 1.0 is not declared.

A0 is run route_next: route stage of commit 2f404c6, ECO stage of commit cec116d, final stage of commit
2346284. Its sign-off is recorded in `runs/signoff.csv` and `runs/signoff_a0.rst`; `signoff/pending` is
empty. That A0 was routed without the routing reserve that the flow now keeps for A1 (`ROUTE_RESERVE` in
`flow/flow.mk`, commit fe7e3bf); `make ROUTE_RESERVE=` gives its flow. The flow at this commit, with the
reserve, has been run from an empty `build/` through the route stage (run route_reserve,
`runs/route_reserve.rst`): placement identical to route_next's, global routes with no overflow and setup
+0.067 ns, a route stage of 4 h 12 min that left 42 shorts at bank 0's edges, and an ECO stage that went
from 409 to 9 violations in 64 minutes and was stopped there, so it has no ECO database, final stage or
sign-off. No `make signoff` from an empty `build/` has given SIGNOFF PASS yet, and the A0 of this flow is
not signed off.

- Closed since the last landing: the surviving control mutant (the SKIP acknowledge flop without its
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
to 570 um), where the A0 wires leave one or two tracks too few per gcell. The cause is in A0, and the
reserve above is its fix; the A1 ECO has not yet run on an A0 routed with it. A1's final stage, layer
comparison, views and sign-off have not run on a clean A1.

**RTL freeze** is declared at commit bbb6960. Since then one RTL change was made, with its reason in the
design review (DR-18): the spare groups beside the arbiter.

Figures below come from run route_next (commit cec116d for the ECO stage, 2346284 for the final stage)
and the sign-off run recorded on it in `runs/signoff.csv`, unless a row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner | met | placed +0.450 ns; global routes -0.157 ns; extracted before the ECO stage +0.413 ns; sign-off +0.413 ns | `flow/place.tcl`, `flow/route_global.tcl`, `flow/eco.tcl`, `signoff` |
| Hold, fast corner | met | global routes +0.054 ns; before the ECO stage -0.003 ns; sign-off +0.042 ns | same |
| Grant path slack (A1 reserve) | at least 2.0 ns | 5.348 ns routed | `build/mbr/reports/final_grant.txt` |
| Throughput, 12-beat records | at most 25 cycles | 24 cycles (A0 and A1) | `mbr_tb +test=workload` (`FIGURE mb_cycles`) |
| Bench, mutants, coverage | all runs pass; 26 of 30 and 14 of 20 mutants; 90% lines and branches | 12 of 12 runs (16 items); coverage 624/624 lines and 237/237 branches with one exclusion; mutants as in `runs/signoff.csv` | `make function` |
| A1 grant wait | at most 4 cycles | 4 cycles | A1 bench, `FIGURE grant_wait_max` |
| Outline | die at most 2,908,000 um2 | die 2013.60 x 1443.96 um (2,907,578 um2), core 1998.24 x 1428.84 um | `flow/floorplan.tcl`, `signoff` goals |
| Utilization at floorplan | 54% | 54.07% (60.54% placed) | `checks/check_floorplan.py` |
| Cells | planned 31,000; lock at most 62,000 | 24,484 at synthesis | `signoff` figures |
| Clock insertion, slow | at most 3.0 ns | 2.447 ns routed (fast 1.061 ns) | `checks/clock_tree.py` |
| Clock skew over all clk sinks, slow | within 0.6 ns | 0.581 ns routed (fast 0.258 ns) | same |
| Macro clock lead | 0.2 to 0.4 ns (plan) | 0.286 to 0.321 ns routed | same |
| Clock pin slew, typical | at most 150 ps | met | `signoff`, clocks |
| Clock fanout | at most 8 | met | `signoff`, electrical |
| Global routing | no overflow | 0 gcells; 7 nets with detours over 300 um | run route_next |
| Detailed routing | no violation | none after the ECO stage (8 shorts after the route stage) | `build/mbr/reports/eco_drc.rpt`, `signoff` routing |
| LVS | clean | clean | `signoff`, lvs |
| Antennas | none | none (2 nets after the route stage) | `signoff`, antenna |
| Parasitics | every net fully extracted | every net, at each corner (one tie net's wire written again as one tree) | `signoff`, parasitics; `build/mbr/reports/wire_order.txt` |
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
| `make -j2 -k signoff` | every stage to GDS, the hand-off views, the A1 ECO with its views and layer comparison, every own check and the sign-off runs of `mbr` and `mbr_a1` with `--record`; `signoff-a0` and `signoff-a1` run side by side (outside CI; about seven hours with the reserve, of which the route stage took 4 h 12 min in run route_reserve) |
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
- The route stage takes 2 h 36 min on route_next and 4 h 12 min with the reserve (run route_reserve). Its
  first detailed route takes 1 h 45 to 1 h 57 min, the last passes on one thread at the channel's west
  mouth beside bank 0's north-west corner. With the reserve, each antenna round then ran all 30 passes
  (66, 41 and 32 min) on shorts that it cannot remove: Metal3 and Metal4 against bank 0's supply pins at
  its south-west corner and north edge, 42 of them at the end of the stage. The ECO stage holds Metal4 off
  the macros to clear them; the route stage does not yet. Holding Metal4 off the macros did not shorten
  the first detailed route (experiment exp_m4_block).
- The ECO stage's clock balance only sizes the buffers behind clock gates; skew is 0.581 ns against 0.6 ns
  over all sinks, with the macros leading on purpose, so the registers themselves spread over 0.49 ns.
- The kit's SRAM abstracts carry antenna gate areas on their pins, so the flow's antenna check covers the
  nets into the macros. A stricter copy of the kit's antenna deck, which gives no credit to a diode that
  joins a net only through a higher metal, marks four nets of A0 at ratios 200.1 to 207.0 against 200,
  within the 220 that may stand (`runs/closure_a0.rst`); it is a one-off run, not part of `make signoff`.
- A1 is not signed off: its routing does not close on this A0 (Status, `runs/a1_eco.rst`), so its final
  stage, layer comparison, hand-off views and sign-off have not run on a clean A1. `make a1-final`,
  `make a1-compare` and `make a1-views` exist. The A1 route takes about two hours (run a1_release_next).
- A0's hand-off views were rebuilt from the final stage of commit 2346284 (`make views`).
- Repeated code left in place (`duplicates`): the antenna rounds of `flow/eco.tcl` repeat those of
  `flow/route_detail.tcl`, and the clock sink walk of `checks/clock_tree.tcl` repeats `flow/cts.tcl` and
  `flow/scan_stitch.tcl`. The Metal4 blockage over the macros is now one procedure
  (`flow/macro_blockage.tcl`) for the A0 ECO stage and the A1 cleanup; the ECO stage run again with it
  from route_next's route database gave a DEF identical to the signed-off one (run eco_check).
- The bench does not do scan capture. The scan shift simulation has no delays.
- The Murphi map model leaves out range drops, the registers, resets, availability and queue depths
  above one (`doc/protocol_models.rst`).
