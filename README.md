# Salinas-MBR

Salinas-MBR is the macroblock reorder unit of an HD broadcast AVC decoder. It takes macroblock
descriptors from four entropy engines in any order, files them in an index map of eight SRAM banks
that covers one picture, walks the map in raster order, fetches each macroblock's syntax record over a
128-bit AXI4 read port into a reassembly buffer, and streams the records to reconstruction in raster
order, tagged with neighbour availability. It is one flat block in IHP SG13G2 at 100 MHz at the slow
corner (1.08 V, 125 C), with ten SRAM macros. The A1 stepping is a metal-only respin of it.

![Routed layout](runs/final.png)

Routed layout of run route_a0, made by the flow of commit f8f3978 (cells coloured by unit, fill in grey; the dark
blocks are the eight index map banks, in two rows either side of the 150 um channel, and above them the two
reassembly buffer macros).

## Status

The design is **not signed off**. The flow runs from the RTL to a routed database and GDS, and `make
signoff` runs the full sign-off of A0 and A1 and the project's own checks. Everything that fails stands in
`signoff/pending` with its figure.

Closed since the last landing, each at its cause (`runs/correlation.rst`, `runs/closure_a0.rst`):

- The flow now times the design exactly as sign-off does (same extraction rules, cut resistance and
  corner scale, same Liberty), and its estimates carry sign-off's scale with a coupling allowance.
- The clock tree passes every sign-off clock check (clock pin slew at the typical corner, port registers
  within the window of the mean, no clock net over eight loads) and reads 2.021 ns of insertion against
  3.0 ns. Each clock gate drives its registers through a buffer, and each macro group taps the tree near
  itself. But the rule of double width and spacing given to the upper clock nets left 108 of them open in
  two pieces after detailed routing, so the routed clock figures rest on partly extracted trunks and are
  not yet a measurement. The rule is out of the flow now; the database was not rebuilt.
- The channel is 150 um instead of 120 um: 92 nets had taken detours of up to 1.3 mm round the banks,
  which caused the issue registers' 0.74 pF loads, the slew misses and most antenna faults. 20 detours
  remain.
- Slew and capacitance fell from 223 and 119 pins to 2 and 3, antenna nets from 11 to 2, and setup from
  -1.015 ns to -0.492 ns (it was +0.255 ns before the ECO stage, see below).
- The ECO stage is in the chain, spares stay in their regions, the tie net with partial parasitics is
  gone, and the A1 spares are sized from a dry run of both changes (design review, DR-18).

Open on A0 (run route_a0): 108 open clock nets and one short at sign-off's LVS; setup -0.492 ns on 17 endpoints and hold -0.029 ns on 30 endpoints into one
bank's macro pins; 2 antenna nets; 2 slew and 3 capacitance pins; 108 clock nets with the double rule read
as partially extracted by sign-off; clock skew 0.616 ns against 0.6 ns and the macros leading by 0.137 ns at
the least against 0.2 ns; the ECO stage's route left 10 routing violations. The setup and electrical misses
come from fanout buffers that the ECO stage's `repair_design` put on nets whose extra loads were antenna
diodes. That repair is out of the ECO stage now, but the database was not rebuilt with the change.

A1 (`make a1-final`) is built by `eco/a1_eco.tcl` from spare cells on the routed A0, and its bench passes
(16 of 16, worst grant wait 4 cycles, 24 cycles a macroblock). It is not signed off: see Known weaknesses.

**RTL freeze** is declared at commit bbb6960. Since then one RTL change was made, with its reason in the
design review (DR-18): the spare groups beside the arbiter.

Figures below come from run route_a0, made by the flow and RTL of commit f8f3978, and the sign-off run recorded in
`runs/signoff.csv` on it, unless a row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner | met | placed +0.450 ns; global routes +0.098 ns; extracted before the ECO stage +0.255 ns; sign-off -0.492 ns, 17 endpoints (open) | `flow/place.tcl`, `flow/route_global.tcl`, `flow/eco.tcl`, `signoff` |
| Hold, fast corner | met | global routes +0.055 ns; before the ECO stage +0.018 ns; sign-off -0.029 ns, 30 endpoints (open) | same |
| Grant path slack (A1 reserve) | at least 2.0 ns | 5.356 ns routed | `build/mbr/reports/final_grant.txt` |
| Throughput, 12-beat records | at most 25 cycles | 24 cycles (A0 and A1) | `mbr_tb +test=workload` (`FIGURE mb_cycles`) |
| Bench, mutants, coverage | all runs pass; 26 of 30 and 14 of 20 mutants; 90% lines and branches | 12 of 12 runs (16 items); coverage 624/624 lines and 237/237 branches with one exclusion; mutants as in `runs/signoff.csv` | `make function` |
| A1 grant wait | at most 4 cycles | 4 cycles | A1 bench, `FIGURE grant_wait_max` |
| Outline | die at most 2,908,000 um2 | die 2013.60 x 1443.96 um (2,907,578 um2), core 1998.24 x 1428.84 um | `flow/floorplan.tcl`, `signoff` goals |
| Utilization at floorplan | 54% | 54.07% | `checks/check_floorplan.py` |
| Cells | planned 31,000; lock at most 62,000 | 24,374 at synthesis before the spare change | `make synth` |
| Clock insertion, slow | at most 3.0 ns | 2.021 ns routed, with 108 clock nets open and partly extracted (open) | `checks/clock_tree.py` |
| Clock skew, slow | within 0.6 ns | 0.616 ns routed (open); 0.235 ns fast | same |
| Macro clock lead | 0.2 to 0.4 ns (plan) | 0.137 to 0.335 ns routed (open) | same |
| Clock pin slew, typical | at most 150 ps | met | `signoff`, clocks |
| Clock fanout | at most 8 | met | `signoff`, electrical |
| Global routing | no overflow | 0 gcells; 20 nets with detours over 300 um | run channel150 |
| Detailed routing | no violation | 10 violations after the ECO stage (open) | `build/mbr/reports/eco_drc.rpt` |
| LVS | clean | 108 opens (clock nets with the double rule) and 1 short (open) | `signoff`, lvs |
| Antennas | none | 2 nets (open) | `signoff`, antenna |
| Signals on TopMetal2 | none | none | `checks/top_metal2.py` |
| Scan | 16 chains, every flop, spares included | 16 chains, 8,055 of 8,055 flops, 129 spare flops; every chain flushed | `checks/scan_shift.py` |
| Spares | 2% of cell area, clocked, on chains, beside their logic | 2.11%, 129 flops clocked and on chains, every cell in its region | `checks/spares.py` |
| DRC | clean | 296 minimum-area faults on the double-rule clock nets and 2 spacing faults (open) | `signoff`, drc |
| Static IR drop, power | 3% | IR passes; 44.1 mW on the bench workload (slow corner) | `signoff`, ir and power |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; routing, drc and lvs fail on the double-rule clock nets and the ECO stage's left-over violations, clocks only on its stale pending row; antenna, parasitics, slack and electrical open | `make signoff`, `runs/signoff_a0.rst` |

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
| `eco/` | the A1 stepping: RTL and test patches, spare-mapped logic and the ECO script |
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
| `make signoff` | every stage to GDS, the hand-off views, the A1 ECO with its views and layer comparison, every own check and the sign-off runs of `mbr` and `mbr_a1` with `--record` (outside CI, about five hours) |
| `make a1-final` | the A1 ECO on the routed A0 into `build/mbr_a1/`, with its netlist and GDS |
| `make a1-compare` | the layer-by-layer comparison of the A0 and A1 GDS (`checks/layer_compare.py`) |
| `make a1-spare-map` | regenerates `eco/spare_map/` from the patches in `eco/` after any new A0 synthesis |
| `make views` | hand-off views into `build/mbr/views/`: GDS, LEF, netlist, SPEF and Liberty at three corners, SDC of both modes (`make a1-views` for A1) |
| `make own-checks` | the project's own checks on the final database: clock tree, TopMetal2, spares, scan shift, floorplan, four-state simulation |
| `make model` | the Murphi protocol models (outside CI) |
| `make doc` | the documents as HTML |

`build/` is best made a link to a folder under `/var/cache` before the first run.

## Known weaknesses

- A0 misses setup by 0.492 ns and hold by 0.029 ns at sign-off, and 5 pins break their slew or
  capacitance limit. Before the ECO stage the routed database met setup (+0.255 ns) and hold (+0.018 ns)
  on sign-off's own extraction; the ECO stage's `repair_design` then split 23 nets that only the antenna
  diodes put over the fanout limit, with weak buffers on long wires. That repair is now out of the ECO
  stage, and the database has not been rebuilt since.
- The 108 clock nets that carried the double-width rule came out of detailed routing in two pieces:
  sign-off's LVS reads them as opens and its extraction as partial parasitics, and the flow's own checks
  did not catch it. The rule is removed from `flow/cts.tcl`; the tree without it has not been routed, so
  the coupling on the channel trunks that the rule was meant to cut is back.
- The route stage takes 2.5 hours: each of its three antenna rounds starts the detailed router again
  from about 10,000 violations, and the last rounds left 24 shorts on Metal4, which the ECO stage brought
  to 10. Two antenna nets remain. The kit's SRAM abstracts carry antenna gate areas on their pins,
  so the flow's antenna check covers the nets into the macros; the stricter antenna deck was not run.
- Clock skew is 0.616 ns against 0.6 ns, and the macros lead the register mean by 0.137 ns at the least
  against the plan's 0.2 ns. The tree is balanced on placement estimates; no balance on extracted arrivals
  was built.
- A1 is not signed off. On the routed A0 of run route_a0 the ECO script stopped in the incremental global
  route (signal 11 in `updateDirtyRoutes`): it destroyed the tie nets that lost every load while the global
  router still held them as changed nets. They are now removed after the global route (run a1_try_route_a0,
  which then routed until the detailed router's connectivity check stopped on the 108 clock nets that A0
  itself left open). On the earlier A0 it routed with no violation but left 9 rerouted nets over the antenna
  limit, since no metal-only antenna repair was found (jumper-only repair inserted nothing), and the router
  also rerouted nets that the ECO did not touch. The AXI error net from the R port to the register block
  (2.8 mm, 0.48 pF on a drive-1 flop on the earlier A0) is now split by five spare buffers (a dry run on
  route_a0); not yet routed.
- The grant path report still names the A0 start points only; the A1 rank flops are not in it.
- One mutant survives in control logic: the skip acknowledge without a reset. The bench run
  `skip_resets` resets each domain at each phase of the SKIP handshake, and no port shows a difference.
- The bench does not do scan capture. The scan shift simulation has no delays.
- The Murphi map model leaves out range drops, the registers, resets, availability and queue depths
  above one (`doc/protocol_models.rst`).
