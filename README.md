# Salinas-MBR

Salinas-MBR is the macroblock reorder unit of an HD broadcast AVC decoder. It takes macroblock
descriptors from four entropy engines in any order, files them in an index map of eight SRAM banks
that covers one picture, walks the map in raster order, fetches each macroblock's syntax record over a
128-bit AXI4 read port into a reassembly buffer, and streams the records to reconstruction in raster
order, tagged with neighbour availability. It is one flat block in IHP SG13G2 at 100 MHz at the slow
corner (1.08 V, 125 C), with ten SRAM macros. The A1 stepping is a metal-only respin of it.

![Routed layout](runs/final.png)

Routed layout of run route_detail at commit 71a9e57 (cells coloured by unit, fill in grey; the dark blocks are
the eight index map banks and, above them, the two reassembly buffer macros).

## Status

The design is **not signed off**. The flow runs from the RTL to a routed database and GDS with no
routing violation, DRC and LVS clean, and `make signoff` runs the full sign-off and the project's own
checks on it. The sign-off verdict is OPEN: everything that fails stands in `signoff/pending`.

The routed block misses its clock tree targets and some timing. On the routed clock tree the channel's
register tree has long nets whose delay the tree builder's estimates did not show, so insertion delay is
3.475 ns, skew 1.701 ns and the macros arrive after the register mean instead of before it. Setup misses
by 0.595 ns and hold by 0.422 ns on the flow's extraction (sign-off: -1.015 and -0.325 ns). The clock gates
drive their eight registers directly, as the plan asks, but their weak output leaves clock pin slew at
332 ps against 150 ps at the typical corner, so each gate needs a buffer behind it, tapped earlier in the
tree. Eleven nets break an antenna rule after two rounds of repair, and some long nets break their slew
and capacitance limits. The ECO stage that repairs the last setup and hold misses is not yet in the
stage chain. Every open item is in `signoff/pending` with its figure.

**RTL freeze** is declared at commit bbb6960: the RTL has not changed since, and from here an RTL change
needs a reason from a report, a review or a failing test. The A1 respin is not started.

Figures below come from commit 71a9e57 (runs place_wire1500 to route_detail in `runs/runs.csv`) on the RTL
of commit bbb6960, unless a row names another run. Sign-off figures come from the run recorded in
`runs/signoff.csv`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner | met | placed +0.494 ns; global routes -0.073 ns; flow's extraction -0.595 ns; sign-off -1.015 ns, 44 endpoints (open) | `flow/place.tcl`, `flow/route_global.tcl`, `flow/final.tcl`, `signoff` |
| Hold, fast corner | met | global routes -0.142 ns; flow's extraction -0.422 ns; sign-off -0.325 ns, 106 endpoints (open) | same |
| Grant path slack (A1 reserve) | at least 2.0 ns | 5.889 ns placed, 5.034 ns routed | `build/mbr/reports/final_grant.txt` |
| Throughput, 12-beat records | at most 25 cycles | 24 cycles | `mbr_tb +test=workload` (`FIGURE mb_cycles`) |
| Bench, mutants, coverage | all runs pass; 26 of 30 and 14 of 20 mutants; 90% lines and branches | 12 of 12 runs; 30 of 30 and 19 of 20; 100% lines and branches with one exclusion | `make function` |
| Utilization at floorplan | 54% | 54.01% (58.99% placed) | `checks/check_floorplan.py` |
| Outline | 1.4:1 | core 1998.24 x 1428.84 um (1.399:1) | same |
| Cells | planned 31,000; lock at most 62,000 | 24,374 at synthesis; 33,135 routed without fill (803,458 um2) | `make synth`, final database |
| Clock insertion, slow | at most 3.0 ns | 2.627 ns on the tree's estimates; 3.475 ns routed (open) | `checks/clock_tree.py` |
| Clock skew, slow | within 0.6 ns | 0.642 ns on the tree's estimates; 1.701 ns routed (open) | same |
| Macro clock lead | 0.2 to 0.4 ns (plan) | 0.159 to 0.344 ns on the tree's estimates; -0.694 to -0.158 ns routed (open) | same |
| Clock gates | leaves of at most eight flops (DR-11) | 734 gates, none with a tree behind it; 609 clock tree cells, 14,620 um2 | `flow/cts.tcl` |
| Global routing | no overflow | 0 gcells | run route_global_spef |
| Detailed routing | no violation | 0 violations | run route_detail |
| Antennas | none | 11 nets, ratio up to 333 against 200 (open) | `signoff`, antenna |
| Signals on TopMetal2 | none | none | `checks/top_metal2.py` |
| Scan | 16 chains, every flop, spares included | 16 chains, 8,064 of 8,064 flops, 138 spare flops; every chain flushed | `checks/scan_shift.py` |
| Spares | 2% of cell area, clocked, on chains, beside their logic | 2.06%, 138 flops clocked and on chains; 4 cells stand just outside their region (open) | `checks/spares.py` |
| DRC and LVS | clean | DRC 0 violations with the kit's decks; LVS clean (the SRAMs as the kit's black boxes) | `signoff`, drc and lvs |
| Static IR drop | 3% | 0.110% on VDD, 0.073% on VSS, fed at the assumed TopMetal2 crossings | `signoff`, ir |
| Power | | 45.8 mW on the bench workload (slow corner) | `signoff`, power |
| Sign-off (`signoff run`) | SIGNOFF PASS | not signed off: lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, goals, sdc, constrained and exceptions pass; antenna, parasitics, slack, clocks and electrical fail and stand in `signoff/pending` | `make signoff`, `runs/signoff_a0.rst` |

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
| `checks/` | the project's own checks (floorplan, spares, clock tree, scan shift, TopMetal2, four-state simulation) |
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
| `make signoff` | every stage to GDS, the hand-off views, every own check and the full sign-off run with `--record` (outside CI, about two hours) |
| `make views` | hand-off views into `build/mbr/views/`: GDS, LEF, netlist, SPEF, SDC of both modes, Liberty at three corners |
| `make own-checks` | the project's own checks on the final database: clock tree, TopMetal2, spares, scan shift, floorplan, four-state simulation |
| `make model` | the Murphi protocol models (outside CI) |
| `make doc` | the documents as HTML |

`build/` is best made a link to a folder under `/var/cache` before the first run.

## Known weaknesses

- The routed clock tree misses its targets. In the channel the register tree's upper nets are long
  (0.45 and 0.52 pF at the fast corner, 0.39 and 0.61 ns each), and the macro branch arrives late. The tree
  was built and balanced on estimated wire parasitics, which put it within 0.05 ns of its skew limit.
  Repeaters on the channel tree's long nets and a balance on extracted parasitics come next.
- The clock gates drive their registers directly (734 gates, none with a tree behind it), which saved
  about 50,000 um2 of clock buffers, but `sg13g2_slgcp_1` is the kit's only clock gate and its output
  leaves 4,804 clock pins above the 150 ps slew limit at the typical corner. One buffer behind each gate
  fixes the slew, but in a trial (run cts_gate_buffers) the gated branches then set the whole tree's
  latency: insertion 3.388 ns and skew 0.872 ns on estimates. The gates must be tapped earlier in the tree
  than the registers, by their own and their buffer's delay.
- Setup misses by 0.595 ns in queue 3's head request logic and hold by 0.422 ns into the channel's bank
  registers, both after the clock tree's errors. The ECO stage (`flow/eco.tcl`) repairs both on extracted
  parasitics (417 hold cells, setup +0.104 ns by sizing), but its detailed route of the 3,619 changed nets
  had 2,732 violations left after 60 minutes and was stopped (run eco_third), so the final stage still
  reads the routed database. The hold cells land in the crowded channel.
- 223 pins break their slew limit and 119 their capacitance limit at the slow corner, most on the issue
  registers' long nets along the channel, which repair on global routes left as they were.
- Eleven nets break an antenna rule after two rounds of repair. The kit's SRAM abstracts carry no antenna
  values, so nets into the macros are not judged at all; the stricter antenna deck was not run.
- Four spare cells stand up to 1 um outside their planned region after the route stage's legalization.
- The A1 grant rule needs about 50 gates and six flops, more than the three spare groups beside the
  arbiter hold (24 gates, six flops).
- One mutant survives in control logic: the skip acknowledge without a reset. The bench run
  `skip_resets` resets each domain at each phase of the SKIP handshake, and no port shows a difference.
- The bench does not reach the count wrap at 65,536, the stepping of `READER_PICTURE` during the
  initialization, A1 behaviour or scan capture. The scan shift simulation has no delays.
- The Murphi map model leaves out range drops, the registers, resets, availability and queue depths
  above one (`doc/protocol_models.rst`).
