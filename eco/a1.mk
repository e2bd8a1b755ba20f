# A1 STEPPING
# A metal-only ECO on the routed A0 database. The A1 RTL is rtl/ with the patches in eco/ applied to a copy.
A1_DIR ?= build/mbr_a1
# The signed-off A0 database
A1_START_DB ?= $(FINAL_DB)
A1_BASE_GDS ?= $(FINAL_GDS)
A1_RTL_DIR = build/a1_rtl
A1_DESIGN_JSON = design_a1.json
# Each change with its tests and its reference model, applied in order
A1_CHANGE_PATCHES = eco/a1_grant.patch eco/a1_status.patch
A1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(A1_DESIGN_JSON)"))["files"]))' 2>/dev/null)
A1_LOG_DIR = $(A1_DIR)/logs

# Edited layout: touched nets without wires, with the global route's guides (eco/a1_eco.tcl)
export A1_EDIT_DB = $(A1_DIR)/edit.odb
export A1_TOUCHED = $(A1_DIR)/touched.txt
# The routed A0's guides, written for the global router to read, and the same for the antenna rounds
export A1_START_GUIDES = $(A1_DIR)/start.guide
export A1_ROUTE_GUIDES = $(A1_DIR)/route.guide
# The routed A1 database (eco/a1_route.tcl), and the same with the nets of sign-off's last findings routed again
# (eco/a1_repair.tcl)
export A1_ROUTE_DB = $(A1_DIR)/route.odb
export A1_REPAIRED_DB = $(A1_DIR)/repaired.odb
export A1_REPAIR_NETS = scan_out[0]_1063
export A1_REPORTS_DIR = $(A1_DIR)/reports
export A1_SPARE_MAP = eco/spare_map
export A1_PATCHES = eco_grant eco_axi_error eco_error_core eco_status_read
# Groups placed beside each patch's logic, tried before any other group
export A1_SPARE_GROUPS = eco_grant g_spare_xbar eco_axi_error g_spare_axi eco_error_core g_spare_regs \
  eco_status_read {g_spare_pclk g_spare_regs}
export A1_MAX_FANOUT = 8
# Patch nets whose pins span more than this are split by spare buffers
export A1_REPEATER_UM = 800
# The old grant cells, which drive nothing in A1, keep their inputs: tying them low took 88 more nets into the
# route and a third of the global route's demand beside the arbiter's spare groups (overflow 270 -> 190 without
# it, experiment exp_a1_grt), where they stand.
export A1_CUT_DEAD_LOADS = 0
# Nets whose patch loads move behind spare buffers for hold (eco/a1_eco.tcl)
export A1_DELAY_NETS = axi_rresp[0] axi_rresp[1]
export A1_DELAY_BUFFERS = 2
export A1_REGISTER_NAMES = 1
# A touched net whose global route runs longer than A1_DETOUR_FACTOR (A1_DETOUR_FACTOR_GATE for a net that a gate,
# not a flop, drives) times its pins' half perimeter plus
# A1_DETOUR_GCELLS gcells is also guided over its pins' bounding box widened by A1_CORRIDOR_GCELLS (eco/a1_eco.tcl)
export A1_DETOUR_FACTOR = 3
export A1_DETOUR_FACTOR_GATE = 1.4
export A1_DETOUR_GCELLS = 10
export A1_CORRIDOR_GCELLS = 2
# Antenna loading rounds after the detailed route
export A1_ANTENNA_ROUNDS = 3
# Antenna loading takes spare inputs until the worst ratio would fall to this share of its limit
export A1_ANTENNA_LOAD_SHARE = 0.6

.PHONY: a1-rtl a1-synth a1-eco a1-final a1-compare a1-spare-map

a1-rtl: $(A1_RTL_DIR)/patched
a1-synth: $(A1_DIR)/synth.v
a1-eco: $(A1_REPAIRED_DB)
a1-final: $(A1_DIR)/final.gds $(A1_REPORTS_DIR)/grant_timing.txt
a1-compare: $(A1_REPORTS_DIR)/layer_compare.txt

define a1_run
	@mkdir -p $(A1_LOG_DIR) $(A1_REPORTS_DIR) $(A1_DIR)/flow
	@echo "$(1): log in $(A1_LOG_DIR)/$(1).log"
	@$(TIME) -o $(A1_LOG_DIR)/$(1).time $(2) > $(A1_LOG_DIR)/$(1).log 2>&1 || { tail -20 $(A1_LOG_DIR)/$(1).log; exit 1; }
	@echo "$(1): $$(cat $(A1_LOG_DIR)/$(1).time)"
endef

# PATCHED RTL
$(A1_RTL_DIR)/patched: $(wildcard rtl/*.sv tb/*.sv model/*.py) $(A1_CHANGE_PATCHES)
	rm -rf $(A1_RTL_DIR)
	mkdir -p $(A1_RTL_DIR)
	cp -r rtl tb model $(A1_RTL_DIR)/
	for patch in $(A1_CHANGE_PATCHES); do patch -d $(A1_RTL_DIR) -p1 -s < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF A1
# The netlist that equivalence compares the ECO result with
$(A1_DIR)/synth.v: $(A1_RTL_DIR)/patched flow/synth.tcl $(A1_DESIGN_JSON)
	$(call a1_run,synth,env RTL_FILES="$(A1_RTL_FILES)" SYNTH_NETLIST=$@ SYNTH_UNITS=$(A1_DIR)/synth_units.tsv \
	  REPORTS_DIR=$(A1_REPORTS_DIR) WORK_DIR=$(A1_DIR)/flow yosys -c flow/synth.tcl)

# ECO
$(FINAL_DB): $(FINAL_GDS) ;

# The edits on the routed A0 database: spares connected, tie-offs removed, touched nets' wires taken out and their
# guides from an incremental global route over the A0 routing
$(A1_EDIT_DB): eco/a1_eco.tcl eco/a1_common.tcl $(wildcard $(A1_SPARE_MAP)/*.v) $(A1_SPARE_MAP)/ports.json $(A1_START_DB)
	$(call a1_run,eco,env A1_START_DB=$(A1_START_DB) $(OPENROAD) eco/a1_eco.tcl)

# The touched nets routed in the whole database, with antenna loading rounds
$(A1_ROUTE_DB): $(A1_EDIT_DB) eco/a1_route.tcl eco/a1_antenna.tcl eco/a1_common.tcl flow/macro_blockage.tcl
	$(call a1_run,route,$(OPENROAD) eco/a1_route.tcl)

# Sign-off's last findings on the routed A1, routed again
$(A1_REPAIRED_DB): $(A1_ROUTE_DB) eco/a1_repair.tcl flow/macro_blockage.tcl
	$(call a1_run,repair,$(OPENROAD) eco/a1_repair.tcl)

# DATABASE, NETLIST, DEF AND GDS
# The A0 final and stream steps, pointed at the A1 folder
A1_FINAL_ENV = ROUTE_DB=$(A1_REPAIRED_DB) ECO_DB=$(A1_REPAIRED_DB) ORDERED_DB=$(A1_DIR)/ordered.odb REPORTS_DIR=$(A1_REPORTS_DIR) FINAL_DB=$(A1_DIR)/final.odb \
  FINAL_DEF=$(A1_DIR)/final.def FINAL_GDS=$(A1_DIR)/final.gds FINAL_NETLIST=$(A1_DIR)/final.v \
  FINAL_POWER_NETLIST=$(A1_DIR)/final_power.v ROUTE_SPEF=$(A1_DIR)/route.spef

$(A1_DIR)/final.gds: $(A1_REPAIRED_DB) flow/wire_order.py flow/final.tcl flow/stream.py
	$(call a1_run,wire_order,env WIRE_ORDER_IN=$(A1_REPAIRED_DB) WIRE_ORDER_OUT=$(A1_DIR)/ordered.odb \
	  WIRE_ORDER_REPORT=$(A1_REPORTS_DIR)/wire_order.txt $(OPENROAD) -python flow/wire_order.py)
	$(call a1_run,final,env $(A1_FINAL_ENV) $(OPENROAD) flow/final.tcl)
	$(call a1_run,stream,env $(A1_FINAL_ENV) $(PYTHON_EXE) flow/stream.py)

# The A1 rank registers, by their A1 names
export A1_GRANT_RANK = u_xbar.r[eo][ft][ua]*

$(A1_REPORTS_DIR)/grant_timing.txt: $(A1_DIR)/final.gds eco/a1_grant.tcl flow/grant.tcl
	$(call a1_run,grant,env A1_FINAL_DB=$(A1_DIR)/final.odb A1_ROUTE_SPEF=$(A1_DIR)/route.spef $(OPENROAD) eco/a1_grant.tcl)

# RESET CROSSINGS
.PHONY: a1-reset-crossings
a1-reset-crossings: $(A1_DIR)/synth.v
	python3 checks/reset_crossings.py $(A1_DIR)/synth.v checks/reset_crossings.toml $(RESET_CROSSING_LIBS) \
	  --more eco/reset_crossings.toml --paths $(A1_REPORTS_DIR)/reset_crossings.txt

# LAYER COMPARISON
# Every layer below Metal1 equals A0's.
$(A1_REPORTS_DIR)/layer_compare.txt: $(A1_DIR)/final.gds $(A1_BASE_GDS) checks/layer_compare.py
	$(PYTHON_EXE) checks/layer_compare.py $(A1_BASE_GDS) $(A1_DIR)/final.gds --threads $(NUM_THREADS) --report $@

# OWN CHECKS
# A0's checks on A1's final database and netlist, each writing to A1's folder. A1 keeps A0's scan chains, so the
# scan simulation holds them to A0's stitching report, with the spare flops that the ECO renamed under their A1
# names. The spare check reads the ECO's renames from A1_DIR and the floorplan from A0's folder, which A1 keeps.
A1_OWN_CHECKS = \
	"python3 checks/clock_tree.py $(A1_DIR)/final.odb" \
	"python3 checks/top_metal2.py $(A1_DIR)/final.gds" \
	"env DESIGN_JSON=$(A1_DESIGN_JSON) A1_DIR=$(A1_DIR) python3 checks/spares.py $(A1_DIR)/final.odb" \
	"python3 checks/scan_shift.py $(A1_DIR)/final.v --report $(REPORTS_DIR)/scan_chains.txt --renamed $(A1_REPORTS_DIR)/a1_edits.txt --out $(A1_DIR)/scan_sim" \
	"env DESIGN_JSON=$(A1_DESIGN_JSON) XCHECK_DIR=$(A1_DIR)/xcheck bash checks/xcheck.sh" \
	"$(MAKE) --no-print-directory a1-skip-wait-states" \
	"$(MAKE) --no-print-directory a1-reset-crossings"

.PHONY: a1-skip-wait-states a1-own-checks

a1-skip-wait-states: $(A1_RTL_DIR)/patched
	env SKIP_WAIT_STATES_DIR=$(A1_DIR)/skip_wait_states bash checks/skip_wait_states.sh $(A1_RTL_DIR)/rtl


a1-own-checks: a1-final
	@$(call run_checks,$(A1_OWN_CHECKS)); exit $$failed

# SPARE-MAPPED PATCHES
# Regenerates eco/spare_map from the RTL patches and a fresh A0 and A1 synthesis.
a1-spare-map:
	bash eco/a1_count.sh build/a1_count
	cp build/a1_count/spare/eco_*.v build/a1_count/check/ports.md $(A1_SPARE_MAP)/
	python3 -c 'import json; json.dump(json.load(open("build/a1_count/check/eco_check.json"))["ports"], open("$(A1_SPARE_MAP)/ports.json", "w"), indent=1)'

# HAND-OFF VIEWS OF A1
# The A0 views step, pointed at the A1 database
A1_VIEWS_ENV = FINAL_DB=$(A1_DIR)/final.odb FINAL_NETLIST=$(A1_DIR)/final.v VIEWS_DIR=$(A1_DIR)/views
.PHONY: a1-views
a1-views: $(A1_DIR)/views/$(DESIGN_TOP)_fast.lib

$(A1_DIR)/views/$(DESIGN_TOP)_fast.lib: $(A1_DIR)/final.gds flow/views.tcl flow/parasitics.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call a1_run,views_abstract,env VIEW=abstract $(A1_VIEWS_ENV) $(OPENROAD) flow/views.tcl)
	$(call a1_run,views_shift,env VIEW=shift $(A1_VIEWS_ENV) $(OPENROAD) flow/views.tcl)
	$(call a1_run,views_slow,env VIEW=slow $(A1_VIEWS_ENV) $(OPENROAD) flow/views.tcl)
	$(call a1_run,views_typ,env VIEW=typ $(A1_VIEWS_ENV) $(OPENROAD) flow/views.tcl)
	$(call a1_run,views_fast,env VIEW=fast $(A1_VIEWS_ENV) $(OPENROAD) flow/views.tcl)
	cp $(A1_DIR)/final.gds $(A1_DIR)/views/$(DESIGN_TOP).gds
