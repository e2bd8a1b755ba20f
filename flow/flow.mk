NUM_THREADS ?= 8
DESIGN_TOP ?= mbr
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

export DESIGN_TOP
export RTL_FILES
export NUM_THREADS

# DIRECTORIES
export STAGE_DIR ?= build/mbr
export REPORTS_DIR = $(STAGE_DIR)/reports
export WORK_DIR = build/flow
LOG_DIR = $(STAGE_DIR)/logs
HASH_DIR = $(STAGE_DIR)/hashes

# KIT
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
export STDCELL_LEF = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# Sign-off times the cells with the platform's Liberty, whose tables differ from the kit's release: on one routed
# database the kit's read setup 0.205 ns worse (run correlation).
export STDCELL_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export STDCELL_FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export STDCELL_TYP_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export STDCELL_GDS = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export BANK_MACRO = RM_IHPSG13_1P_1024x32_c2_bm_bist
export BUFFER_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
export MACRO_LEFS = $(foreach macro,$(BANK_MACRO) $(BUFFER_MACRO),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef)
export MACRO_SLOW_LIBS = $(foreach macro,$(BANK_MACRO) $(BUFFER_MACRO),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
export MACRO_FAST_LIBS = $(foreach macro,$(BANK_MACRO) $(BUFFER_MACRO),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
export MACRO_TYP_LIBS = $(foreach macro,$(BANK_MACRO) $(BUFFER_MACRO),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
export MACRO_GDS = $(foreach macro,$(BANK_MACRO) $(BUFFER_MACRO),$(KIT_DIR)/sg13g2_sram/gds/$(macro).gds)

# CONSTRAINTS
export FUNC_SDC = constraints/mbr_func.sdc
export SHIFT_SDC = constraints/mbr_shift.sdc

# SYNTHESIS
export CLOCK_PERIOD_PS = 10000
export ABC_DRIVER_CELL = sg13g2_buf_4
export ABC_LOAD_FF = 6
# Flops other than the two with scan twins, latches and the clock gates that only the RTL instantiates
export DONT_USE_CELLS = sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold

# FLOORPLAN
# The outline is fixed at the RTL freeze: core 1998.24 x 1428.84 um, 54% utilization on the frozen netlist.
export CORE_WIDTH_UM = 1998.24
export CORE_HEIGHT_UM = 1428.84
export ASPECT_RATIO = 1.4
export UTILIZATION_PCT = 54
export MACRO_HALO_UM = 10
# At 120 um the channel had about 420 horizontal tracks on Metal3 and Metal5 where 507 global-route segments
# crossed it, and 92 nets took detours of 0.3 to 1.3 mm around the banks (run cts_trial). At 150 um, 20 did and
# global routes met setup and hold after repair (run channel150); at 170 um, 11 did with less slack.
export CHANNEL_UM = 150
export TRACK_PITCH_X_UM = 0.48
export TRACK_PITCH_Y_UM = 0.42

# POWER GRID
export TOPMETAL1_STRAP_UM = 2.2
export TOPMETAL1_PITCH_UM = 50.0
export TOPMETAL1_OFFSET_UM = 10.0
export METAL5_STRAP_UM = 2.0
export METAL5_PITCH_UM = 40.0
export METAL5_OFFSET_UM = 10.0

# ROUTING LAYERS
# Signals and clocks stay on Metal2 to Metal5. TopMetal1 carries the supply straps and TopMetal2 belongs to the chip.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MIN_CLOCK_ROUTING_LAYER = Metal4

# SCAN
export SCAN_CHAINS = 16
export SCAN_CHAINS_PCLK = 1

# PARASITIC ESTIMATES
# Capacitance of the estimates over the platform's layer figures, for coupling; see flow/parasitics.tcl. At 1.2 the
# placement estimates of the routed database of run route_detail read setup -0.947 ns against sign-off's -1.015.
export COUPLING_SCALE = 1.2
# Slew and capacitance margin of every repair_design before routing. Nets of over 0.1 pF extract up to 53% above
# their estimates (90th percentile), and the issue registers' nets in the channel up to 2.5 times their limit.
export DESIGN_MARGIN_PCT = 25

# PLACEMENT
export PLACE_DENSITY = 0.65
# Longest wire without a repeater, and the setup margin of placement's repair (see flow/place.tcl). The resizer
# puts the best repeater distance at 1,483 um here (RSZ-0065). Repeaters every 400 um added 6,000 buffers, and the
# global route overflowed in 7,978 gcells at the mouth of the channel (run route_wire400).
export MAX_WIRE_UM = 1500
export PLACE_SETUP_MARGIN_NS = 0.6
# Cells that repair may not choose: flops without scan twins, latches and clock gates
export RESIZER_DONT_USE = sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
export GRANT_FROM = g_queue*.u_queue.*head*
export GRANT_TO = issue_valid*

# CLOCK TREE
# A buffer every 400 um in the trees of the regions. At 100 um a tree across the core had paths of 20 buffers.
export CTS_BUFFER = sg13g2_buf_8
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER_UM = 60
export CTS_BUF_DISTANCE_UM = 400
# Longest clock wire without a repeater, on the trunk from the port to each region
export CLOCK_WIRE_UM = 600
export MACRO_CLOCK_BUFFER = sg13g2_buf_8
# Each macro group's buffer taps the register tree within this distance.
export MACRO_TAP_RADIUS_UM = 300
# Behind each clock gate, for the clock pin slew of its registers
export CLOCK_GATE_BUFFER = sg13g2_buf_4
# The ECO stage sizes up a clock gate's buffer whose registers arrive more than this after the earliest clk sink
# (the limit is 0.6 ns, the rest left for the rerouted nets).
export CLOCK_SKEW_TARGET_NS = 0.56
export MACRO_CLOCK_LEAD_NS = 0.3
# The plan's window for each macro's lead is 0.2 to 0.4 ns. Delay goes in by steps of the small buffer, about
# 0.05 ns, until no macro leads by more than the window's top.
export MACRO_CLOCK_LEAD_MAX_NS = 0.39
# The ECO stage sizes up a group's delay buffers while its macros lead by less than this on extracted parasitics
# (the window's bottom, 0.2 ns, and 0.02 ns for the nets that route again after it).
export MACRO_CLOCK_LEAD_MIN_NS = 0.22
# No lead step takes a group's earliest macro more than this before the latest register (the skew limit over every
# clk sink is 0.6 ns; 0.02 ns for the nets that route again).
export MACRO_CLOCK_SKEW_MAX_NS = 0.58
# The ECO stage sizes up the driver of each pin within this share of its slew or capacitance limit at the slow
# corner, or buffers its output where no stronger cell of the function exists.
export ELECTRICAL_MARGIN_PCT = 10
export ELECTRICAL_BUFFER = sg13g2_buf_4
# The ECO stage sizes up the buffer that gives a register clock pin more slew than this at the slow corner
# (sign-off's limit is 150 ps at the typical corner, about 0.24 ns at the slow one).
export CLOCK_PIN_SLEW_NS = 0.2
export MACRO_CLOCK_DELAY_BUFFER = sg13g2_buf_1
export SETUP_MARGIN_NS = 0.1
export HOLD_MARGIN_NS = 0.05
# The macros' input hold of up to 1.4 ns at the slow corner takes several buffers on each of their 900 inputs.
export HOLD_BUFFER_PCT = 60

# ROUTING
# Capacity held back from global routing on each layer, for pin access. Metal2 and Metal3 reach the cells' pins.
# Metal4 and Metal5 have few pins, so they keep nearly all their tracks. With 0.3 on every layer the channel
# overflowed at the via stacks under the TopMetal1 straps. Metal4 carries every clock net's upright wires, and
# at 0.15 the channel's west mouth had no upright track left beside the A1 reserve: repaired nets there went
# round by up to 1.7 mm and setup missed by 4.2 ns on global routes (run r30a). At 0.05 one net went more than
# 300 um round and setup missed by 0.083 ns (run r30_m4).
export ROUTING_ADJUSTMENT = Metal2 0.4 Metal3 0.2 Metal4 0.05 Metal5 0.05
# Global routing reserve for the A1 ECO (flow/route_global.tcl): the A1 arbiter's spare groups stand in the
# channel's west mouth, where the A0 wires left the A1 patch one or two tracks short per gcell (design review
# DR-19). Inside x 160-255 um, y 430-700 um, the A0 route keeps 60% of Metal2 and 40% of Metal3 free. The window
# stays off the macros: one reaching into bank 0 (x from 268.8 um) wrapped the gcell capacity (GRT-0114).
export ROUTE_RESERVE ?= Metal2 0.6 160 430 255 700 Metal3 0.4 160 430 255 700
# Extra rounds of the global router to remove overflow. A route that converges needs few, and one that fails
# stops within about fifteen minutes.
export GLOBAL_ROUTE_ITERATIONS = 50
# Detailed routing starts only when global routing left slack above this in setup and hold.
# On global routes, within 0.3 ns: the ECO stage after detailed routing repairs what remains on extracted parasitics.
# With the register block's reset mend, A0's global routes missed by 0.228 ns in queue 1's head logic
# (read_pointer[0] to head_slice_low through five sg13g2_buf_1 fanout buffers of 0.37 to 0.58 ns each), where the
# released netlist had +0.067 ns; B0's routes of run b0r missed by 0.247 ns on such buffers and met after the
# ECO stage's setup sizing (+0.322 ns at sign-off).
export ROUTE_LEAST_SLACK_NS = -0.3
export DROUTE_END_ITER = 30
# Diode repair treats nets within this share of the antenna limit as breaking it, and repeats after routing.
export ANTENNA_MARGIN_PCT = 30
export ANTENNA_ROUNDS = 3
# Plain fill only: the kit's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# CHECKPOINTS
export SYNTH_NETLIST = $(STAGE_DIR)/synth.v
export SYNTH_UNITS = $(STAGE_DIR)/synth_units.tsv
export FLOORPLAN_UNITS = $(STAGE_DIR)/floorplan_units.tsv
export FLOORPLAN_REGIONS = $(STAGE_DIR)/floorplan_regions.tsv
export SCAN_DB = $(STAGE_DIR)/scan.odb
export FLOORPLAN_DB = $(STAGE_DIR)/floorplan.odb
export PDN_DB = $(STAGE_DIR)/pdn.odb
export PLACE_DB = $(STAGE_DIR)/place.odb
export PLACE_DEF = $(STAGE_DIR)/place.def
export CTS_TREE_DB = $(STAGE_DIR)/cts_tree.odb
export CTS_DB = $(STAGE_DIR)/cts.odb
export GLOBAL_ROUTE_DB = $(STAGE_DIR)/route_global.odb
export ROUTE_DB = $(STAGE_DIR)/route.odb
export ECO_DB = $(STAGE_DIR)/eco.odb
export FINAL_DB = $(STAGE_DIR)/final.odb
export FINAL_DEF = $(STAGE_DIR)/final.def
export FINAL_GDS = $(STAGE_DIR)/final.gds
export ROUTE_SPEF = $(STAGE_DIR)/route.spef
export FINAL_NETLIST = $(STAGE_DIR)/final.v
export FINAL_POWER_NETLIST = $(STAGE_DIR)/final_power.v

PYTHON_EXE ?= python3
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
TIME = /usr/bin/time -f "%e s elapsed, %M kB peak"

# A stage's hash covers its scripts, its inputs and the settings that it reads. The hash file is rewritten only
# when that content changes, so a stage runs again only then, whatever the files' times.
define hash
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(foreach name,$(1),'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR) $(WORK_DIR)
	@echo "$(1): log in $(LOG_DIR)/$(1).log"
	@$(TIME) -o $(LOG_DIR)/$(1).time $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
	@echo "$(1): $$(cat $(LOG_DIR)/$(1).time)"
endef

.PHONY: synth scan floorplan pdn place cts route_global route eco final power_sources FORCE

synth: $(SYNTH_NETLIST)
scan: $(SCAN_DB)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route_global: $(GLOBAL_ROUTE_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_GDS)

# STAGES
$(HASH_DIR)/synth: flow/synth.tcl $(RTL_FILES) $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS) FORCE
	$(call hash,DESIGN_TOP CLOCK_PERIOD_PS ABC_DRIVER_CELL ABC_LOAD_FF DONT_USE_CELLS)

$(SYNTH_NETLIST): $(HASH_DIR)/synth
	$(call run,synth,yosys -c flow/synth.tcl)

$(SYNTH_UNITS): $(SYNTH_NETLIST) ;

$(HASH_DIR)/scan: flow/scan.tcl flow/libraries.tcl $(SYNTH_NETLIST) FORCE
	$(call hash,TECH_LEF STDCELL_LEF MACRO_LEFS)

$(SCAN_DB): $(HASH_DIR)/scan
	$(call run,scan,$(OPENROAD) flow/scan.tcl)

$(HASH_DIR)/floorplan: flow/floorplan.tcl flow/pins.tcl flow/libraries.tcl $(SCAN_DB) $(SYNTH_UNITS) FORCE
	$(call hash,BANK_MACRO BUFFER_MACRO CORE_WIDTH_UM CORE_HEIGHT_UM ASPECT_RATIO UTILIZATION_PCT MACRO_HALO_UM CHANNEL_UM TRACK_PITCH_X_UM TRACK_PITCH_Y_UM)

$(FLOORPLAN_DB): $(HASH_DIR)/floorplan
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOORPLAN_UNITS) $(FLOORPLAN_REGIONS): $(FLOORPLAN_DB) ;

$(HASH_DIR)/pdn: flow/pdn.tcl flow/libraries.tcl $(FLOORPLAN_DB) FORCE
	$(call hash,BANK_MACRO BUFFER_MACRO MACRO_HALO_UM TOPMETAL1_STRAP_UM TOPMETAL1_PITCH_UM TOPMETAL1_OFFSET_UM METAL5_STRAP_UM METAL5_PITCH_UM METAL5_OFFSET_UM)

$(PDN_DB): $(HASH_DIR)/pdn
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

$(HASH_DIR)/place: flow/place.tcl flow/parasitics.tcl flow/grant.tcl flow/regions.tcl flow/fanout_tree.tcl flow/scan_stitch.tcl flow/pins.tcl flow/picture.py flow/libraries.tcl $(FUNC_SDC) $(PDN_DB) $(FLOORPLAN_UNITS) $(FLOORPLAN_REGIONS) FORCE
	$(call hash,SCAN_CHAINS SCAN_CHAINS_PCLK MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY COUPLING_SCALE DESIGN_MARGIN_PCT MAX_WIRE_UM PLACE_SETUP_MARGIN_NS RESIZER_DONT_USE GRANT_FROM GRANT_TO)

$(PLACE_DB): $(HASH_DIR)/place
	$(call run,place,$(OPENROAD) flow/place.tcl)
	$(PYTHON_EXE) flow/picture.py $(PLACE_DEF) $(FLOORPLAN_UNITS) $(REPORTS_DIR)/place.png

$(HASH_DIR)/cts: flow/cts.tcl flow/corners.tcl flow/parasitics.tcl flow/regions.tcl flow/fanout_tree.tcl $(FLOORPLAN_REGIONS) $(FUNC_SDC) $(SHIFT_SDC) $(PLACE_DB) $(STDCELL_FAST_LIB) $(MACRO_FAST_LIBS) FORCE
	$(call hash,MIN_ROUTING_LAYER MAX_ROUTING_LAYER RESIZER_DONT_USE CTS_BUFFER CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER_UM CTS_BUF_DISTANCE_UM CLOCK_WIRE_UM COUPLING_SCALE DESIGN_MARGIN_PCT MACRO_TAP_RADIUS_UM CLOCK_GATE_BUFFER MACRO_CLOCK_BUFFER MACRO_CLOCK_LEAD_NS MACRO_CLOCK_LEAD_MAX_NS MACRO_CLOCK_DELAY_BUFFER SETUP_MARGIN_NS HOLD_MARGIN_NS HOLD_BUFFER_PCT)

$(CTS_DB): $(HASH_DIR)/cts
	$(call run,cts,$(OPENROAD) flow/cts.tcl)

$(HASH_DIR)/route_global: flow/route_global.tcl flow/corners.tcl flow/parasitics.tcl flow/clock_arrivals.tcl $(FUNC_SDC) $(SHIFT_SDC) $(CTS_DB) FORCE
	$(call hash,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER RESIZER_DONT_USE COUPLING_SCALE DESIGN_MARGIN_PCT MAX_WIRE_UM SETUP_MARGIN_NS HOLD_MARGIN_NS HOLD_BUFFER_PCT ROUTING_ADJUSTMENT ROUTE_RESERVE GLOBAL_ROUTE_ITERATIONS ROUTE_LEAST_SLACK_NS)

$(GLOBAL_ROUTE_DB): $(HASH_DIR)/route_global
	$(call run,route_global,$(OPENROAD) flow/route_global.tcl)

$(HASH_DIR)/route: flow/route_detail.tcl flow/macro_blockage.tcl flow/corners.tcl $(FUNC_SDC) $(GLOBAL_ROUTE_DB) FORCE
	$(call hash,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER RESIZER_DONT_USE ROUTING_ADJUSTMENT DROUTE_END_ITER ANTENNA_MARGIN_PCT ANTENNA_ROUNDS FILL_CELLS)

$(ROUTE_DB): $(HASH_DIR)/route
	$(call run,route,$(OPENROAD) flow/route_detail.tcl)

# The last setup, hold, slew and capacitance misses are repaired on extracted parasitics, as an ECO on the routed
# database, and the final stage reads its result.
export ECO_SPEF = $(STAGE_DIR)/eco.spef
$(HASH_DIR)/eco: flow/extract.tcl flow/eco.tcl flow/macro_blockage.tcl flow/corners.tcl flow/parasitics.tcl $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_DB) FORCE
	$(call hash,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER RESIZER_DONT_USE ROUTING_ADJUSTMENT SETUP_MARGIN_NS HOLD_MARGIN_NS HOLD_BUFFER_PCT DROUTE_END_ITER ANTENNA_MARGIN_PCT ANTENNA_ROUNDS FILL_CELLS CLOCK_SKEW_TARGET_NS MACRO_CLOCK_LEAD_MIN_NS MACRO_CLOCK_LEAD_MAX_NS MACRO_CLOCK_SKEW_MAX_NS ELECTRICAL_MARGIN_PCT ELECTRICAL_BUFFER CLOCK_PIN_SLEW_NS)

$(ECO_DB): $(HASH_DIR)/eco
	$(call run,extract,$(OPENROAD) flow/extract.tcl)
	$(call run,eco,$(OPENROAD) flow/eco.tcl)

# The wires are first ordered into one tree a net, as the extractor orders them (flow/wire_order.py).
export ORDERED_DB = $(STAGE_DIR)/ordered.odb
$(HASH_DIR)/final: flow/wire_order.py flow/final.tcl flow/grant.tcl flow/stream.py flow/corners.tcl flow/parasitics.tcl flow/clock_arrivals.tcl $(FUNC_SDC) $(ECO_DB) $(STDCELL_GDS) $(MACRO_GDS) FORCE
	$(call hash,TECH_LEF STDCELL_LEF MACRO_LEFS)

$(FINAL_GDS): $(HASH_DIR)/final
	$(call run,wire_order,env WIRE_ORDER_IN=$(ECO_DB) WIRE_ORDER_OUT=$(ORDERED_DB) \
	  WIRE_ORDER_REPORT=$(REPORTS_DIR)/wire_order.txt $(OPENROAD) -python flow/wire_order.py)
	$(call run,final,$(OPENROAD) flow/final.tcl)
	$(call run,stream,$(PYTHON_EXE) flow/stream.py)

# IR analysis feeds, from the power grid
export POWER_SOURCES = signoff/mbr_power.toml
power_sources: $(PDN_DB) flow/power_sources.py
	openroad -python -no_splash -exit flow/power_sources.py

# HAND-OFF VIEWS
# GDS, abstract LEF, netlist, SPEF at the slow, typical and fast corners as sign-off extracts them, the two modes'
# SDC as read on the built tree, and Liberty at the three corners
export VIEWS_DIR = $(STAGE_DIR)/views
.PHONY: views
views: $(VIEWS_DIR)/$(DESIGN_TOP)_fast.lib

$(HASH_DIR)/views: flow/views.tcl flow/parasitics.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FINAL_GDS) FORCE
	$(call hash,DESIGN_TOP)

$(VIEWS_DIR)/$(DESIGN_TOP)_fast.lib: $(HASH_DIR)/views
	$(call run,views_abstract,env VIEW=abstract $(OPENROAD) flow/views.tcl)
	$(call run,views_shift,env VIEW=shift $(OPENROAD) flow/views.tcl)
	$(call run,views_slow,env VIEW=slow $(OPENROAD) flow/views.tcl)
	$(call run,views_typ,env VIEW=typ $(OPENROAD) flow/views.tcl)
	$(call run,views_fast,env VIEW=fast $(OPENROAD) flow/views.tcl)
	cp $(FINAL_GDS) $(VIEWS_DIR)/$(DESIGN_TOP).gds
