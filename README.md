# Salinas-MBR

Salinas-MBR is the macroblock reorder unit of an HD broadcast AVC decoder. It takes macroblock
descriptors from four entropy engines in any order, files them in an index map of eight SRAM banks
that covers one picture, walks the map in raster order, fetches each macroblock's syntax record over a
128-bit AXI4 read port into a reassembly buffer, and streams the records to reconstruction in raster
order, tagged with neighbour availability. It is one flat block in IHP SG13G2 at 100 MHz at the slow
corner (1.08 V, 125 C), with ten SRAM macros. The A1 stepping is a metal-only respin of it.

![Placed layout](runs/place.png)

Placed layout, run place_regions at commit d445c37 (cells coloured by unit; grey blocks are the eight index map banks and
the two reassembly buffer macros).

## Status

The design is **not signed off**. The RTL, testbench, reference model, protocol models, constraints and
the flow through placement are in place and run in CI. The clock tree meets its insertion and skew
limits and global routing closes without overflow, but setup repair on global routes stops at the read
bus into the raster reader, so detailed routing has not run and there is no routed database, GDS or full
sign-off run yet. RTL freeze is not declared, and the A1 respin is not started. Every open item is in
`signoff/pending`.

Figures below come from commit d445c37 (flow) on the RTL of commit bbb6960, which is unchanged since.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 10 ns, WNS at least -0.5 ns before routing | placed WNS -0.077 ns, TNS -0.216 ns | `make place`, run place_regions |
| Grant path slack (A1 reserve) | at least 2.0 ns | 5.925 ns placed | `make place`, run place_regions |
| Throughput, 12-beat records | at most 25 cycles | 24 cycles | `mbr_tb +test=workload` (`FIGURE mb_cycles`) |
| Bench, mutants, coverage | all runs pass; 26 of 30 and 14 of 20 mutants; 90% | 11 of 11 runs; 30 of 30 and 19 of 20; 99.7% lines, 99.6% branches | `make function` |
| Utilization at floorplan | 54% | 54.01% | `make floorplan` |
| Outline | 1.4:1 | core 1998.24 x 1428.84 um (1.399:1) | `make floorplan` |
| Cells | planned 31,000 | 24,374 at synthesis (`DESC_QUEUE_DEPTH` 16) | `make synth` |
| Clock insertion, slow | at most 3.0 ns | 2.575 ns (clock tree database) | `checks/clock_tree.py`, run cts_regions2 |
| Clock skew, slow | within 0.6 ns | 0.498 ns (clock tree database) | same |
| Macro clock lead | 0.2 to 0.4 ns (plan) | 0.147 to 0.330 ns (open) | same |
| Global routing | no overflow | 0 gcells | run route_regions_d |
| Setup on global routes | met | -3.174 ns on the read bus (open) | run route_regions_d |
| Detailed routing, DRC, LVS, antennas | clean | not run | |
| Static IR drop | 3% | not run | |
| Sign-off (`signoff run`) | SIGNOFF PASS | not run in full; early run passes lock, sdc, constrained, exceptions | `make early` |

The queue depth is 16, the legal value nearest the planned size (20,506 cells at 12 and 22,792 at 16
in one quick synthesis); the design stays below the planned cell count, and nothing was added to reach
it. The design is flat, so the flat timing run is the block's own timing run.

What was run and what was not is listed in `runs/` and in `signoff/pending`.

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
| `checks/` | the project's own checks (floorplan, clock tree, TopMetal2, four-state simulation) |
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
| `bash .ci/run` | the test command: bench, coverage and mutants, four-state simulation, flow through placement, early sign-off, floorplan check (about 7 minutes) |
| `make bench` | testbench on the RTL through `signoff` |
| `make function` | bench, coverage and mutants through `signoff` |
| `make place` | synthesis, scan replacement, floorplan, power grid and placement into `build/mbr/` |
| `make signoff` | every stage to GDS, the clock and TopMetal2 checks and the full sign-off run (outside CI); it stops today at the route stage's timing gate |
| `make model` | the Murphi protocol models (outside CI) |
| `make doc` | the documents as HTML |

`build/` is best made a link to a folder under `/var/cache` before the first run.

## Known weaknesses

- The read bus from the banks to the raster reader, which placement now puts in the north-west corner,
  misses setup by 3.17 ns on global routes. The plan puts the reader at the channel mouth; moving it
  there, or registering the bus there, is the next change.
- The A1 grant rule needs about 50 gates and six flops, more than the three spare groups beside the
  arbiter hold (24 gates, six flops).
- One mutant survives in control logic: the skip acknowledge without a reset, which the four-phase
  handshake recovers from unseen at the ports.
- The bench does not reach the count wrap at 65,536, the stepping of `READER_PICTURE` during the
  initialization, A1 behaviour or scan. No scan shift simulation exists yet.
- The Murphi map model leaves out range drops, the registers, resets, availability and queue depths
  above one (`doc/protocol_models.rst`).
