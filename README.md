# Salinas-MBR

Salinas-MBR is the macroblock reorder unit of an HD broadcast AVC decoder. It takes macroblock
descriptors from four entropy engines in any order, files them in an index map of eight SRAM banks
that covers one picture, walks the map in raster order, fetches each macroblock's syntax record over a
128-bit AXI4 read port into a reassembly buffer, and streams the records to reconstruction in raster
order, tagged with neighbour availability. It is one flat block in IHP SG13G2 at 100 MHz at the slow
corner (1.08 V, 125 C), with ten SRAM macros. The A1 stepping is a metal-only respin of it.

![Routed layout](runs/final.png)

Routed layout of run a0_make, the A0 built by one `make signoff` from an empty `build/` at commit b035ac8
(redrawn from its final DEF, the picture is byte for byte that of run route_lead; cells coloured by unit, fill in
grey; the dark blocks are the eight index map banks, in two rows either side of the 150 um channel, and
above them the two reassembly buffer macros). `flow/picture.py` drew it from `build/mbr/final.def`.

## Status

**A0 is signed off**: one `make signoff` from an empty `build/` in a clean clone of commit b035ac8 (run
a0_make, `runs/signoff_a0.rst`) built every stage and gave **SIGNOFF PASS** for `mbr` (29 checks pass;
frozen, rebuilt, levels, faults and record have nothing to judge), with every own check passing. Its
databases through the route stage are byte for byte those of run route_lead, its final DEF is the same file,
and the figures that `--record` wrote to `runs/signoff.csv` are unchanged. The flow's stage scripts are the
same at this commit. `signoff/pending` is empty. **A1 is signed off**: `make signoff-a1` on that A0 gave **SIGNOFF PASS** for
`mbr-a1` (30 checks pass; run a1_lead, commit eaf8dcd, `runs/a1_eco.rst`), with the layer comparison passing
(only Metal1 to Metal5 and their vias differ). **Release 1.0 is not declared**: both revisions pass, but not
yet from the single `make signoff` from an empty `build/` that the release calls for (Known weaknesses).

Run a0_make took 4 h 47 min on 8 threads while other runs shared the machine (route stage 2 h 17 min, ECO
stage 1 h 45 min). Its A1 half ran the A1 flow of commit b035ac8, which this session replaced, and was
stopped, so that `make` ended with status 2 on `signoff-a1`; A1 was then built and signed off on the same
A0 with the A1 flow of commit eaf8dcd (below). The A0 history before it:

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

- Closed since the last landing: A0 from one `make signoff` from an empty `build/` (run a0_make, SIGNOFF
  PASS, every own check passing); and A1: its route (the global router over the A0 routing, whole-block
  detailed route, bounding boxes for detoured nets, hold-delay buffers from the ports, antenna loading
  within the fanout limit, a repair step), its final stage, views, layer comparison and sign-off (run
  a1_lead, SIGNOFF PASS for `mbr-a1`).
- Closed at the landing before: A0 with the routing reserve for A1, signed off (run route_lead); the
  macro clock lead (0.187 -> 0.252 ns at least) and three long nets' slew and capacitance, both by steps of
  the ECO stage on extracted parasitics; and the route stage's shorts at bank 0's supply pins. The route stage holds
  Metal4 off the macro outlines (`flow/macro_blockage.tcl`), its antenna rounds stop once their nets are
  done, and it takes 2 h 16 min instead of 4 h 12 min with no violation left (run route_hold).
- Before that: the surviving control mutant (the SKIP acknowledge flop without its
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

A1 (`eco/`, `runs/a1_eco.rst`): the ECO edits (`eco/a1_eco.tcl`) connect 123 spare cells, 5 repeaters and
4 hold-delay buffers on the routed A0 and touch 252 nets. Every earlier A1 route (scratch routes with the
other nets held, release passes, cleanups) stopped at tens to hundreds of markers. The cause: an incremental
global route on a database read from disk loads none of its guides, so the global router saw an empty
block and placed the touched nets as though no A0 wire stood in their way. The edits now run under a global
route that reads the routed A0's guides back from a file, the touched nets are detailed-routed in the whole
block with Metal4 held off the macros (`eco/a1_route.tcl`, as the A0 ECO stage), nets that the global router
sent far around the arbiter's spare groups also get their pins' bounding box as guides, nets over the
antenna limit take free spare inputs (within the fanout limit, never on a port's net), and the AXI response
ports feed their patch loads through two spare buffers each (hold). Run a1_lead_open routed clean in nine
passes with no antenna net, setup +0.544 ns, hold +0.050 ns; its sign-off found one open net, the tie net
of a spare group that the router had moved (two pins without a via), which a scripted repair step on the
routed database routes again (`eco/a1_repair.tcl`). Run a1_lead (commit eaf8dcd) then gave SIGNOFF PASS for
`mbr-a1`, 30 checks: setup +0.544 ns, hold +0.050 ns, grant path slack 4.565 ns, 45.13 mW; the layer
comparison passes.

**RTL freeze** is declared at commit bbb6960. Since then one RTL change was made, with its reason in the
design review (DR-18): the spare groups beside the arbiter.

Figures below come from run a0_make (one `make signoff` from an empty `build/` at commit b035ac8; the same
databases and figures as run route_lead) and the sign-off run recorded on it in `runs/signoff.csv`, unless a
row names another run; the A1 rows come from run a1_lead (commit eaf8dcd).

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
| Sign-off, A1 | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass, 4 not applicable (run a1_lead) | `make signoff-a1`, `runs/a1_eco.rst` |
| A1 setup and hold (run a1_lead) | met | setup +0.544 ns slow, hold +0.050 ns fast; grant path slack 4.565 ns (A0 heads) | `build/mbr_a1/reports/final_timing.txt`, `signoff` slack |
| A1 layers (run a1_lead) | only Metal1 and above differ | PASS: Metal1 to Metal5 and Via1 to Via4 differ (at most 3,371 um2 a layer, on Metal3); every base layer, TopVia1 and TopMetal1 equal | `checks/layer_compare.py` (`make a1-compare`) |
| A1 routing (run a1_lead) | no violation, no antenna net | 252 touched nets routed clean in 9 passes (16 min); 2 nets loaded with 4 spare inputs; 1 net routed again by the repair step | `build/mbr_a1/logs/route.log`, `repair.log` |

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
| `eco/` | the A1 stepping: RTL and test patches, spare-mapped logic and the ECO scripts (edits under a global route over the A0 routing, detailed route with antenna rounds, repair) |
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
| `make a1-final` | the A1 ECO on the routed A0 into `build/mbr_a1/` (edits with their global route, detailed route and antenna rounds, repair of sign-off's last findings), with its netlist and GDS |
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
- A1's route leaves nets to the repair step by name: the detailed router left the tie net
  `scan_out[0]_1063` open with no marker (run a1_lead_open), and `A1_REPAIR_NETS` in `eco/a1.mk` names it
  from that sign-off report. Another A0 or another A1 route could leave another net open; only sign-off's
  routing check finds it.
- A1's global route is still 190 gcell-layers short beside the arbiter's spare groups; nets that it sends
  far around them take their pins' bounding box as guides as well, by thresholds (3 x the half perimeter,
  1.4 x for nets that a gate drives) chosen from the runs on this A0 (`runs/a1_eco.rst`). Jumper-only
  antenna repair inserted no jumper on A1; nets over the antenna limit take free spare inputs, so a net that
  needed more than the fanout limit allows, or a port's net, would stay over it (sign-off's antenna check
  would then fail).
- Release 1.0 calls for one `make signoff` from an empty `build/` that builds A0 and A1 together. A0 was
  built that way at commit b035ac8 (run a0_make; the flow's stage scripts are unchanged since), and A1 was
  built and signed off on the same A0 in a clean clone by `make signoff-a1` (the A0 stages taken over by
  their hashes); the single run of both at this commit has not been made.
- The hand-off views of both revisions are build products of the clean clones (`make signoff-a0` in run
  a0_make, `make signoff-a1` in run a1_lead), not committed.
- Repeated code left in place (`duplicates`): the antenna rounds of `flow/eco.tcl` repeat those of
  `flow/route_detail.tcl`, and the clock sink walk of `checks/clock_tree.tcl` repeats `flow/cts.tcl` and
  `flow/scan_stitch.tcl`. The Metal4 blockage over the macros is one procedure (`flow/macro_blockage.tcl`)
  for the A0 route and ECO stages and the A1 route and repair steps.
- The bench does not do scan capture. The scan shift simulation has no delays.
- The Murphi map model leaves out range drops, the registers, resets, availability and queue depths
  above one (`doc/protocol_models.rst`).
